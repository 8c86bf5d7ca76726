Top clock trees on the narrower die
===================================

Run ``top-cts-2``: ``make top-cts`` at commit 76dd080, four threads, on the views of ``port-route-1`` (the partition netlist of commit b6eb367 is byte-identical).
The die is 501.66 x 260 um, so the channels between partitions are 11.988 um.

Core tree
---------

In ``top-cts-1`` the tree builder put the 26 clock gates on the partitions' macro tree, behind its balancing delay buffers.
At global route the gated registers came out up to 906 ps after the pin (skew 332 ps).
The gates are now taken off the root with the SRAMs before the tree is built.
A second session builds the gated trees and an early branch from the root that carries the 26 gates and 16 SRAM clock pins, and delay chains then bring each load to its arrival.

Each step was judged on the slow-corner insertion over every register of the hierarchy (partition registers as pin arrival plus the view's insertion):

=====================================================  =================  =========  ===========
Trial                                                  Insertion, ps      Skew, ps   Hold, ps
=====================================================  =================  =========  ===========
gates on taps of the register tree                     491 to 614         122        +12.8
inner levels BUFx16f every 60 um, leaves balanced      447 to 587         140        -71.4
tap buffers on the register tree                       452 to 660         208        -32.3
early branch, SRAMs padded after the gates             412 to 515         103        +8.5
early branch, SRAMs padded ahead of the gates          438 to 515         77         +8.5
=====================================================  =================  =========  ===========

The causes, in order:

- A clock gate or SRAM tapped onto an upper branch of the register tree hung up to 190 um of wire on it and slowed every register below by about 50 ps.
- The builder's inner levels were BUFx8 on wires of up to 100 um. With ``-tree_buf BUFx16f_ASAP7_75t_L -distance_between_buffers 60`` the ungated registers moved from 477 to 546 ps down to 412 to 482 ps, and the partition pins from 330 to 285 ps.
- Taps early enough for the gates exist only near the root, so far gates and SRAMs got long tap wires (603 to 645 ps). The early branch removes the taps altogether.
- The SRAM clock pins are heavy loads on the early branch. Their delay chains made the rest of it 40 ps faster, which left the register-block gates early. They are now padded first.

Without ``-macro_clustering_size 4 -macro_clustering_max_diameter 40 -repair_clock_nets`` the early branch drove 200 um nets from three levels and reached the SRAMs at up to 570 ps at FF.
The second tree-builder call crashed in ``placeDummyCell`` until ``-dont_use_dummy_load`` was given.

test_mode
---------

``test_mode`` is held by case analysis in both modes, so no repair saw its wire to the ten clock muxes, which had 3.3 to 4.1 ns of slew.
The clock-tree repair frees it for ``repair_design`` only.

Figures
-------

======================================  ========================================
Item                                    Value, flow's report after repair
======================================  ========================================
setup, SS                               +55.6 ps
hold, SS and FF                         +9.2 ps, +8.5 ps
core insertion, whole hierarchy, SS     438 to 515 ps, skew 77 ps
core insertion, whole hierarchy, FF     292 to 346 ps, skew 54 ps
receive insertion, SS                   231 to 262 ps, skew 31 ps
SRAM clocks, FF                         208 to 315 ps against 214 ps
hold buffers                            1,832 cells, 2.3% of cell area
======================================  ========================================

Open
----

- Four SRAM clocks (ports 0 and 5) arrive 60 to 100 ps after their target at FF, so their write inputs take hold buffers.
- The top has no receive register, so receive-input hold stays out of the flow's repair (see the README).
