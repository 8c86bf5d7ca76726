Slew repair stage on the routed top
===================================

Run ``top-slew-3``: ``make top-slew top-final`` with eight threads, on the repaired and routed database of ``top-route-7`` (``eco.odb`` with the swaps of ``eco_swaps.txt``) and the views of ``port-route-3``, then ``signoff run signoff/ibuf_top.toml`` and the project's own checks.
The stage is that of ``top-slew-2`` without the clock move: repeaters on the signal nets over 300 ps, the tree builder's spacing rule taken off every net, and only the changed nets and their neighbors' routed again.

Stage
-----

The stage took 14 signal nets over 300 ps at SS or FF (7 over the 320 ps limit), gave them 34 BUFx6f_L repeaters, and routed them again with the signal nets of the 260 cells beside the repeaters (606 nets, 572 wires removed).
The clock net ``clknet_1_0_0_core_clock_early`` was left as it is, with a warning.
The detailed route ended clean in its seventh pass, with no DRT-1231:

=====  ==========  ===========
Pass   Violations  Time
=====  ==========  ===========
0      3,131       16 min 34 s
1      171         14 min 54 s
2      65          37 s
3      2           41 s
4, 5   1           1 s
6      0           14 s
=====  ==========  ===========

It took 33 minutes at a peak of 24.1 GB, and the stage about 42 minutes.
The stage's own extraction (``reports/slew_before.rpt`` and ``reports/slew.rpt``):

==============================  ===============  ============
Stage report                    Before           After
==============================  ===============  ============
Setup at SS                     +19.2 ps         +19.3 ps
Hold at SS                      +8.4 ps          +8.5 ps
Hold at FF                      +1.9 ps          +1.8 ps
Pins over 320 ps, SS and FF     7                1
Core skew at SS, all flops      108.2 ps         108.4 ps
==============================  ===============  ============

The pin left is ``early_tap_0/A`` at 331.3 ps, unchanged.

Sign-off
--------

``signoff run signoff/ibuf_top.toml -j 8 --record`` (signoff 1.6d, 38 min 28 s) gave SIGNOFF OPEN, 27 checks passed, open: slack and electrical.

::

    fail slew/func/SS: 1 pins over; worst early_tap_0/A 0.3313 ns (at most 0.32)
    fail hold/func/SS: -0.14016 ns (at least 0), rx3_data[115] to u_port3/rx_data[115]

Slack is open on the tool row only (functional hold at the MAC inputs, -140.2 ps at SS, -91.4 at TT, -61.7 at FF), and electrical on the one clock pin, in both modes at every corner.
Every other check passes, DRC and LVS among them.

==============================  ==============  ==============
Sign-off                        top-route-7     top-slew-3
==============================  ==============  ==============
Setup at SS                     +11.7 ps        +11.5 ps
Shift hold at SS, TT, FF        +6.7, +6.5,     +6.3, +6.4,
                                +1.9 ps         +1.8 ps
Pins over the slew limit, SS    7 (361.5 ps)    1 (331.3 ps)
Pins over it at TT, FF          6, 5            1, 1
Static drop on VDD              1.49%           1.49%
Power                           144.9 mW        144.9 mW
Cell area                       6,111 um2       6,116 um2
==============================  ==============  ==============

Mutants 6 and 32 stand as survivors in the mutants check, which passes, as in ``top-route-7``.

Own checks
----------

Flat timing of the hierarchy (``make flat-timing``) passes in both modes at every corner: functional setup +17.4 ps and hold +8.5 ps at SS, hold +0.6 ps at FF, shift hold +6.0 ps at SS and +1.8 ps at FF.
The scan flush of the whole hierarchy (``make scan-flush-top``, 37 chains) and the four-state reset check (``make reset-x``) pass.
The target scripts (``make targets-top``) pass: channels 11.98 um, SLVT 313 of 40,472 cells (0.8%), hold buffers 1.96% of cell area, core insertion 442.3 to 526.3 ps at SS with 84.0 ps of skew, receive insertion at most 269.2 ps with 22.7 ps of skew, and static drop 1.692% on VDD and 1.526% on VSS with the partition's share.
Their first run, started while the sign-off was still running, failed as it should on ``missing build/ibuf_top/signoff/report.json`` and was run again after it.

Clock pin
---------

The early branch's western half keeps its 331.3 ps at ``early_tap_0``.
Its route is 502.5 um long, 352 um of it on M4 and 124 um on M5, and about 94 ps of wire delay at FF separate the driver's output from that tap.
Wider wires or M6 and M7 would take about 40% of the resistance off (the platform's layer resistances), and by that estimate move the far taps 30 to 40 ps earlier at FF, which was not run.
On ``final.odb`` of this run, paths from the registers under this half to registers elsewhere hold at FF by 26.5 ps (tap 5) to 70.4 ps (tap 0), 37.7 ps from tap 4 and 27.9 ps from port 4's copy gate (flow STA, read in this session), so such a shift could break hold there.
Moving the driver on the routed layout (``top-slew-2``) made every tap later and broke hold.
The fix is therefore a clock tree stage that places the half root between its taps, followed by a new route of the top, which was not run.

Not done
--------

- ``make signoff`` was not run from a clean checkout on this flow.
- The clock tree stage was not changed, so the one clock pin stays over the slew limit.
