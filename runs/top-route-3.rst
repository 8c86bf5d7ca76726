Top with a new grid, bump model and port buffers
================================================

Run ``top-route-3``: ``make top-final`` with the flow of commit 3d4180d (the shift constraints of 62f1378), eight threads, on the views of ``port-route-2``.
The flow is that of ``top-route-2`` with these changes, each for a miss of that run's sign-off:

=============================================  ==========================================================
Change                                         Miss in ``top-route-2``
=============================================  ==========================================================
M7 straps in the band and channels, no stack   DRC: V6 spacing 60,396, M6 maximum width 888, V7 spacing 24
from M5 to M8, cut pitch 0.078 um from M6 up   and width 16, all in the grid's via stacks
M8 and M9 straps 1.8 um at 6 um (1.6 at 10)    IR drop 2.37% on VDD and 3.18% on VSS against 1.5%
bumps as 16 um pads on the M9 straps of their  (same)
net, points every 2 um, arrays centred
channels of 11.976 um, checked in floorplan    widest channel 12.02 um against 12
``buffer_ports`` on every data port            1,170 ports without a buffer
leaf nets over 40 um split in two              30 register clock pins over 60 ps of slew at TT
20% slew and load reserve at global route      161 pins over the 320 ps slew limit at SS
=============================================  ==========================================================

Grid and bumps
--------------

We judged the grid on the routed layout of ``top-route-2`` before the run, with OpenROAD's static analysis, the same layer resistances and the cell powers that sign-off had used.
With the old grid and one point a bump it gave 3.18% on VSS, as sign-off did.
The loss was mostly in M8 and M9 (0.72 of 1.2 mW dissipated in the grid) and at the single feed point of each bump.

==========================================  ==============
Grid and sources, VSS                       Static drop
==========================================  ==============
old grid, one point a bump                  3.18%
new grid, 16 um pads                        1.21%
==========================================  ==============

Clock tree and global route
---------------------------

The leaf split took 18 leaf nets.
At the clock tree stage the core tree spread 454.8 to 526.4 ps at SS over the hierarchy (71.6 ps), setup was +17.2 ps and hold +5.3 ps at FF, with 1,578 hold buffers (1.93%).

Global route had no overflow.
On its wires the read clock trees of bank pair 2 (``u_bank_p2_b0`` and ``u_bank_p2_b1``, behind their clock gates) came out up to 114 ps later than the placement estimate, the top's registers then spread to 651.7 ps, and hold at the banks' read data registers missed by 130.0 ps at SS.
The two repair rounds inserted 1,476 and 285 hold buffers:

========================================  ================  ================
Item                                      Clock tree        Global route
========================================  ================  ================
setup, SS                                 +17.2 ps          +6.7 ps
hold, SS / FF                             +6.0 / +5.3 ps    +7.1 / +9.8 ps
core insertion, whole hierarchy, SS       454.8 to 526.4    451.0 to 651.7 ps
core skew, SS / FF                        71.6 / 67.7 ps    200.7 / 165.9 ps
hold buffers                              1,578 (1.93%)     4,322 (5.06%)
========================================  ================  ================

Why the pair-2 read clocks route so much longer than estimated was not found in this run.

Detailed route and repair
-------------------------

On eight threads the router took 74 minutes to no violations.
The repair stage swapped 10 cells on paths under zero setup slack and 48 drivers of nets over the slew limit to SLVT:

========================================  ===============  ===============
Item, extracted                           Routed           After swaps
========================================  ===============  ===============
setup, SS                                 -15.2 ps         +1.5 ps
hold, SS / FF                             -3.8 / +0.4 ps   -3.8 / +0.4 ps
core skew, SS / FF                                         216.3 / 176.3 ps
========================================  ===============  ===============

In shift mode the flow's own report lists 7 endpoints under 5 ps of hold (-6.6 ps at worst, ``u_apb/held_wdata[16]``); the flow leaves the MAC inputs out of that report.

Sign-off
--------

``signoff run signoff/ibuf_top.toml --record`` (signoff 1.6d) on this layout first gave SIGNOFF FAIL with 23 checks passed, because four rows of ``signoff/pending`` now had nothing under them (port buffers, port skew, IR drop, DRC) and one neighbor output missed setup by 0.4 ps with no row.
The rows were removed, the new miss was listed, and the run was repeated.

==============  ======================================  ======================================
Check           ``top-route-2``                         ``top-route-3``
==============  ======================================  ======================================
drc             61,324 markers in the grid's stacks     pass (266 windows)
ir              2.37% VDD, 3.18% VSS                    pass, 1.29% VDD, 1.18% VSS
port buffers    1,170 ports without a buffer            pass
port skew       50.3 ps against 50                      pass
slew            161 pins over at SS (535.5 ps)          54 pins over at SS (492.7 ps)
clock slew      30 pins over 60 ps at TT (80.5 ps)      59 pins over (189.9 ps, bank pair 2)
setup           +1.2 ps at SS                           -0.4 ps at SS (``nbr_out[488]``)
hold, func      -167.2 ps at SS (tool row)              -140.0 ps at SS (tool row)
hold, shift     -78.5 ps at SS, 578 endpoints           -64.1 ps at SS, 525 endpoints
gatesim         ``ibuf_elastic`` fill check             ``ibuf_rx_in`` line 89 check
power           143.75 mW                               145.11 mW
==============  ======================================  ======================================

The gate-level runs still fail from random starts, now on the receive input check of ``ibuf_rx_in``, an immediate assertion inside a clocked block with no reset condition, which the first round of the change did not cover.
The clock slew misses are all on bank pair 2's read clock trees, whose leaf buffers stand up to 50 um east of their registers (``clkbuf_4_10__f_u_bank_p2_b1/read_clk`` at x = 333.4 um for registers from 282 um).

The repeated run gave SIGNOFF OPEN: 25 checks passed, and gatesim, slack, clocks and electrical are open, all under rows of ``signoff/pending``.

Own checks
----------

The scan flush of all 37 chains passed on the final netlists (``make scan-flush-top``, 165 s), now with random values on every data input at each shift.
Flat timing of the hierarchy (``make flat-timing``):

==========  ====================  ====================  ===============================================
Mode        SS                    FF                    Worst path
==========  ====================  ====================  ===============================================
func setup  -2.1 ps               +174.1 ps             ``nbr_out[488]``
func hold   -3.8 ps               -9.8 ps               SRAM into read data (SS), ``u_regs`` into
                                                        ``u_port4`` (FF)
shift hold  -80.2 ps              -37.4 ps              ``rx6_data`` into ``u_port6``
==========  ====================  ====================  ===============================================

The target script (``make targets-top``): channels 11.98 um, SLVT 0.2%, hold buffers 5.06% and the hierarchy's static drop (1.49% on VDD, 1.37% on VSS, partition and top added) pass; core insertion up to 630.0 ps at SS and core skew 314.3 ps at SS and 248.6 ps at FF fail.

Next
----

- Hold the clock buffers in place after the tree, and find why bank pair 2's read clock trees route so long, since they set the skew, the clock slew misses and most of the hold buffers.
- Give ``ibuf_rx_in``'s receive input check the same wait for the first reset, then rebuild both levels.
- Balance the scan clock's receive trees on routed wires for the shift hold at the MAC inputs.
