Top to the finished layout, with a scan clock tree
===================================================

Run ``top-route-2``: ``make top-final`` with the flow of commit 5a8e736, eight threads, on the views of ``port-route-1``, then ``signoff run signoff/ibuf_top.toml`` and the project's own checks.
The flow is that of ``top-route-1`` with three changes: a tree of its own for ``scan_clk``, a second repair round at global route, and a repair stage on the routed layout (``flow/ibuf_top/eco.tcl``).

Scan clock
----------

In ``top-route-1`` the design repair had buffered ``scan_clk`` as a plain net, and it reached the APB and receive clock muxes about 600 ps after the core mux.
Read on its global-route database with the shift-mode constraints, the APB tree then shifted at 841 ps and the core tree at 479 ps (SS), and hold missed by up to 278 ps from the APB inputs into the APB tree and on the functional paths from core to APB registers.
``flow/ibuf_top/scan_clock.tcl`` takes that net apart and gives ``scan_clk`` a root buffer at its pin, chains of BUFx12f every 60 um to the ten muxes, and a delay chain at each mux, sized from the functional trees' insertion behind each mux.
At the clock tree stage of this run the ten trees' registers see ``scan_clk`` at 520 to 542 ps at SS and 308 to 344 ps at FF:

::

    shift-mode register means, slow: core 542, apb 528, rx0 524, rx1 529, rx2 527, rx3 520, rx4 534, rx5 521, rx6 535, rx7 530 ps
    shift-mode register means, fast: core 344, apb 339, rx0 315, rx1 310, rx2 308, rx3 311, rx4 336, rx5 321, rx6 327, rx7 332 ps

Its fourth round raised the target to the latest branch and delayed the core branch by one more buffer, so the core tree, which set the target, ends 12 ps after it.
The functional D inputs of scan flops take no hold check between registers in shift mode (``constraints/ibuf_top.shift.sdc``, section Functional data), since SE selects SI there; their setup checks and every path from a port keep their checks.

Clock tree
----------

========================================  ===========
Item                                      Clock tree
========================================  ===========
setup, SS                                 +51.1 ps
hold, SS / FF                             +9.5 / +8.5 ps
core insertion, whole hierarchy, SS       439 to 515 ps
core skew, SS                             76 ps
hold buffers                              924 inserted
========================================  ===========

Global route
------------

The global route had no overflow (reserve 0.10, as in ``top-route-1``).
The first repair round inserted 1,801 hold buffers, and after legalizing and routing them again the slow corner missed setup by 41.7 ps and the fast corner hold by 13.2 ps.
The second round, on the routed wires, brought both back:

========================================  ================  ================
Item                                      After round 1     After round 2
========================================  ================  ================
setup, SS                                 -41.7 ps          +7.2 ps
hold, SS                                  +0.5 ps           +10.0 ps
hold, FF                                  -13.2 ps          +9.9 ps
core insertion, whole hierarchy, SS       445 to 558 ps     445 to 558 ps
core skew, SS / FF                        113.5 / 114.8 ps  113.5 / 114.8 ps
hold buffers                              1,917 (2.37%)     2,095 (2.57%)
========================================  ================  ================

Core skew misses the plan's 100 ps at global route, and by more than in ``top-route-1`` (92 ps).
Two things set it. The partition clock pins, balanced to 277 to 301 ps at the clock tree stage, spread to 289 to 339 ps on the routed wires: the pins of ``u_port1``, ``u_port4`` and ``u_port5`` come late, and the design repair has put a BUFx24 (``wire16555``) on the macro tree's net to ``u_port0`` and ``u_port1``.
The top's own registers spread from 439 to 505 ps to 445 to 547 ps; the earliest are read data registers of ``u_bank_p0_b0`` at the west end of the SRAM row, the latest a few crossbar output registers near the die's centre.
Setup and hold are met at global route in spite of it, and the clock tree was not rebuilt in this run.

Detailed route
--------------

On eight threads the router took 70 minutes to no violations: 23,989 after the first pass (17 minutes), 3,870 after the second, and none after the last.

Repair on the routed layout
---------------------------

Extracted, the routed top missed setup by 50.0 ps at SS on eight ``nbr_out`` ports, whose flops (SDFHx1) drive 26 fF of wire with 340 ps of slew, and hold by 4.5 ps at SS on ``nbr_in``.
A first repair stage, with buffers and a detailed route of the changed nets, stopped twice.
The resizer's buffering failed on the neighbor outputs with RSZ-0074, since the routed layout keeps the global routes only in part, and the detailed route after sizing, 20 hold buffers and 54 shift-mode delay buffers stopped in its second pass with DRT-1231 (no access point on ``u_port7/wr1_data[71]``).
The stage that stands swaps cells to SLVT only, so the wires stay as routed: 26 cells on paths under zero setup slack and 192 drivers of nets over the slew limit.

========================================  ===============  ===============
Item, extracted                           Routed           After swaps
========================================  ===============  ===============
setup, SS                                 -50.0 ps         +0.5 ps
hold, SS / FF                             -4.5 / +0.1 ps   -4.5 / +0.1 ps
core insertion, whole hierarchy, SS       414 to 525 ps    414 to 525 ps
core skew, SS / FF                        111.0 / 97.2 ps  111.0 / 97.2 ps
SLVT cells                                                 237 of 39,091
hold buffers                              2,095 (2.57%)    2,095 (2.57%)
========================================  ===============  ===============

In shift mode 44 endpoints are under 5 ps of hold, 42 of them ``nbr_in`` inputs into the pass-through stage (-10.6 ps at worst), against 309 endpoints and -278 ps on the global-route database of ``top-route-1``.

GDS
---

The platform has no layout of fakeram_256x128, and the first stream stopped on the missing file.
The SRAMs are now empty cells in the GDS (``GDS_ALLOW_EMPTY``), and sign-off takes them as black boxes with their LEF pins.

Sign-off
--------

``signoff run signoff/ibuf_top.toml`` (signoff 1.6d) on this layout gave SIGNOFF FAIL with 21 checks passed.
Two of the failures were in the configuration and were mended before the recorded run: ``penable``, which the APB interface does not read, was not listed as an unread input, and the receive resets, which go straight to the partitions, had no crossing entry.
A second run with ``--record``, which also wrote the top's rows of ``runs/signoff.csv``, gave SIGNOFF OPEN: 23 checks passed, and the open ones are these.

==============  =======================================================================================
Check           Result
==============  =======================================================================================
slack           setup met in both modes at every corner (+1.2 ps at SS); functional hold misses by
                167.2 ps at SS at the receive inputs (tool row), shift hold by 78.5 ps at SS at the same
                inputs, 578 endpoints
clocks          one port register 50.3 ps from the core mean (limit 50), 30 clock pins over 60 ps at TT
electrical      161 pins over the slew limit at SS, 1,170 ports without a buffer
ir              2.37% on VDD and 3.18% on VSS, against 1.5%
drc             V6 spacing (60,396), M6 maximum width (888), V7 spacing (24) and width (16), all in the
                grid's via stacks, in the 266 windows checked
gatesim         the elastic buffer's fill assertion fires before the first reset from random starts
==============  =======================================================================================

LVS, routing, grid, placement, macros, power (143.75 mW), equivalence, the RTL match, structure, crossings, the bench, coverage, mutants and the levels check pass.
The functional hold failure at the receive inputs is the tool row that ``top-route-1`` already had; signoff 1.6d still counts their budget from the die pin.

Own checks
----------

The scan flush of all 37 chains passed on the final netlists (``make scan-flush-top``, 158 s with Verilator).
Flat timing of the hierarchy on the final netlists and parasitics (``make flat-timing``):

==========  ====================  ====================  =======================================
Mode        SS                    FF                    Worst path
==========  ====================  ====================  =======================================
func setup  -11.0 ps              +154.5 ps             ``u_port4`` ``cfg_ack`` into ``u_regs``
func hold   +5.2 ps               -17.9 ps              ``u_regs`` into ``u_port0`` at FF
shift setup +855.9 ps             +899.6 ps
shift hold  -87.2 ps              -36.9 ps              ``rx6_data`` into ``u_port6``
==========  ====================  ====================  =======================================

Both functional misses come from the core skew between the top's registers and the partitions' (``u_port4``'s registers 120 ps after the top's ``u_regs`` at SS).
The script first counted 1,664 drivers as unannotated: CTS dummy loads, one unused tie cell and the unread ``penable``, none of which drives a load.
It now leaves out drivers whose net has no load, and it was seen to fail again on a copy of the top's SPEF with one loaded net removed.
The target script (``make targets-top``) on the final layout:

::

    FAIL ibuf_top channels: 11.98 to 12.02 um, widest between u_port4 and u_port5 (at most 12)
    PASS ibuf_top slvt: 237 of 39091 cells, 0.6% (at most 25)
    PASS ibuf_top hold buffers: 2095 cells, 152.73 of 5933.7 um2, 2.57% (under 10)
    FAIL ibuf_top ir drop VDD: 0.210% in the partition + 2.371% at the top = 2.581% (under 2)
    FAIL ibuf_top ir drop VSS: 0.231% in the partition + 3.184% at the top = 3.415% (under 2)
    PASS insertion core_clk slow: min 310.0 mean 480.4 max 525.3 ps over 19407 registers (limit 600)
    FAIL skew core_clk slow: 215.3 ps (limit under 100)
    FAIL skew core_clk fast: 157.3 ps (limit under 100)
    PASS skew rx0_clk slow: 21.0 ps (limit under 80)

Measured flat over every core register, the skew is about twice the flow's figure, which takes each partition's registers from its view's least and largest insertion.
Which registers arrive at 310 ps has not been looked at.

Not done in this run: the block's own Liberty view, ``make signoff`` from a clean checkout, and a hold-buffer repair on the routed layout.
