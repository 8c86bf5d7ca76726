Partition to the finished layout
================================

Run ``port-route-1``: ``make port-place port-cts port-groute port-route port-final port-timing port-check`` at commit 48f1a0c (partition RTL as in f8be136, ``DESC_DEPTH`` 16), eight threads, followed by ``signoff run signoff/ibuf_port.toml``.

Shift hold after the clock tree
-------------------------------

With the chains stitched by placement, the shift paths between neighbouring flops on different leaves of the tree needed 5,288 hold buffers before repair gave up.
We re-chain each tree's flops in the order of the tree's own leaves after CTS, so consecutive flops mostly share a leaf.
Chains still stay on their own tree and never end on a synchronizer's first stage.
Shift hold repair then needed 2 buffers.

Routed setup
------------

Extracted timing after detailed routing showed two paths short at SS, both on the write ports, whose budget leaves 150 ps from clock to pin:

::

    slow max worst slack -5.1 ps
    tns max -5.7

An ECO stage swaps the three launching flops to their SLVT twins, which share the footprint, so no routing changes.

===========================  ===========  ==========
Item                         Before ECO   After ECO
===========================  ===========  ==========
setup, SS, func              -5.1 ps      +14.2 ps
hold, FF, func               +10.2 ps     +10.2 ps
SLVT cells                   58           61 (0.3%)
===========================  ===========  ==========

Figures
-------

======================================  ========================================
Item                                    Value
======================================  ========================================
setup, func                             SS +14.2, TT +51.3, FF +71.0 ps
hold, func                              FF +10.2, SS +20.9, TT +18.1 ps
hold, shift                             FF +7.8, SS +26.3, TT +18.1 ps
``core_clk`` insertion, SS              195 to 228 ps, mean 212 ps
``rx_clk`` insertion, SS                210 to 231 ps, mean 220 ps
clock skew, port skew, clock slew (TT)  35.6 ps, 22.9 ps, 28.8 ps
static IR drop                          0.23% (limit 0.5%)
cells                                   22,295 synthesized, 23,219 final without fill and taps
hold buffers                            2 cells, 0.1 um² (0.00% of cell area)
clock buffers                           1,058, 231 um² (6% of cell area)
global route overflow                   0
detailed route violations               0 after 60 minutes (12,680 in the first pass)
======================================  ========================================

Setup and hold figures are sign-off's. Insertion delays are the flow's own report on the routed database.

Open
----

- Detailed routing took 60 minutes and 10 GB, longer than expected for this size. The cause has not been looked at.
- The clock tree is large (1,058 buffers, 0.87 mW). A larger cluster size was not tried.
- Gate-level runs first failed on an assertion in the top's packer, which checked deficits before any reset had acted. The assertions of the top's units now start after a reset, and gatesim passes 16 of 16.

Sign-off
--------

``signoff run signoff/ibuf_port.toml --record -j 8`` on this layout and the RTL of commit 48f1a0c ended with::

    SIGNOFF PASS ibuf_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``.
DRC ran the deck on 36 of the die's 72 windows, as the command chooses them, and 18,075 markers in 14 rules that stock blocks also break were not judged.
