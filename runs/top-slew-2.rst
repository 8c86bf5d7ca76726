Slew repair with the tree's spacing rule removed
================================================

Run ``top-slew-2``: a version of the slew repair stage (``flow/ibuf_top/slew.tcl``, ``make top-slew``) that was not committed, on the repaired and routed database of ``top-route-7``, with eight threads.
It is the stage of ``top-slew-1`` with two changes: the tree builder's non-default rule is taken off every net before routing, and the driver of the clock net over the limit is moved halfway to the centre of its loads' box.
The route converged and every slew passed, but hold at FF failed by 17.3 ps, so the clock move was dropped and the stage was run again as ``top-slew-3``.

Route
-----

With the rule removed (69 nets), the router read no M1 spacing error, and the route ended clean in its fifth pass, with no DRT-1231:

=====  ==========  ========
Pass   Violations  Time
=====  ==========  ========
0      3,468       14 min 51 s
1      194         15 min 19 s
2      103         50 s
3      2           27 s
4      0           1 s
=====  ==========  ========

The detailed route took 31 minutes at a peak of 23.9 GB, and the whole stage about 45 minutes.
The first attempt of this run stopped after that route on ``[ERROR ODB-0269] Unable to open $build_dir/reports/slew_drc.rpt``, since ``tee`` does not substitute variables inside a braced command, and the stage now passes it a list.
The stage changed 641 nets: the 14 signal nets over 300 ps with their 34 BUFx6f repeaters, the signal nets of 277 neighboring cells, and the two clock nets at the moved driver.

Clock move
----------

``clkbuf_1_0_0_core_clock_early`` (BUFx24) moved from x = 209.4 um to 168.0 um.
Placement estimates of this session had put the early taps of ports 0 and 4 about 8 ps earlier at FF and tap 5 about 20 ps later.
On the extracted routes every tap came later instead, since the driver's own input wire from ``clkbuf_0_core_clock_early`` (x = 272 um) grew by 104 um:

===================================  ===========  ===========
At FF, ps                            Before       After
===================================  ===========  ===========
``clkbuf_1_0_0`` delay with wire     28.7         57.0
``early_tap_5`` delay with wire      67.4         83.7
SRAM clock, ``u_bank_p5_b0``         226.3        267.5
SRAM clock, ``u_bank_p0_b0``         283.3        289.4
SRAM clock, ``u_bank_p4_b0``         278.2        284.2
===================================  ===========  ===========

The registers behind ``u_regs``' locked gate hang on tap 5, so the reset path into ``u_regs/ring_split[12]`` lost 43.8 ps of hold, and the SRAM inputs of ports 0 and 4 lost about 6 ps:

====================================  ==============  ============
Stage report                          Before (swaps)  After
====================================  ==============  ============
Setup at SS                           +19.2 ps        +9.0 ps
Hold at SS                            +8.4 ps         +8.5 ps
Hold at FF                            +1.9 ps         -17.3 ps
Pins over 320 ps, SS and FF           7               0
====================================  ==============  ============

The hold misses at FF: ``u_regs/ring_split[12]`` -17.3 ps, ``u_bank_p4_b0`` -4.3 ps, ``u_bank_p0_b1`` -3.4 ps.

Not done
--------

- No final stage, GDS or sign-off was run on this layout.
- Slew and hold are the flow's own figures from the stage's extraction, which gave the sign-off's 361.5 ps on the database before the stage.
