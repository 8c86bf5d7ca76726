Clock repeater and hold repair stage on the routed top
======================================================

Run ``top-hold-1``: ``make top-slew top-hold top-final`` with eight threads, on the repaired and routed database of ``top-route-7`` (``eco.odb`` with the swaps of ``eco_swaps.txt``) and the views of ``port-route-3``, then ``signoff run signoff/ibuf_top.toml`` and the project's own checks.
The slew stage now also takes a clock net over the limit: the loads within 70 um of its slowest pin move to a BUFx12f_L repeater at their centre, the net's driver staying where it is.
A new hold stage follows it on the routed and extracted database and puts chains of BUFx2 at every endpoint under 8 ps of hold, with the repair stage's rule, before fill and the outputs.

The slew stage ran once, in a separate build folder with the same inputs, the same script and eight threads, and its database and reports were taken into the build folder as the stage's output (``make`` then found its signature current).

Slew stage
----------

As in ``top-slew-3``, 14 signal nets over 300 ps got 34 BUFx6f_L repeaters.
The clock net ``clknet_1_0_0_core_clock_early`` (early branch, western half) was the only clock net over 320 ps.
Its far end, ``early_tap_0`` and ``early_tap_4`` (62 um apart), moved to ``clock_repeater_0`` at (65.2, 174.2) um, between them.
With the signal nets of the 262 cells beside the new cells, 610 nets were touched and 575 wires removed.
The detailed route ended clean in its sixth pass (3,258, 181, 81, 1, 1, 0 violations; 32 minutes at a peak of 25.7 GB).

Slews and arrivals on this half, in flow STA sessions that read the last stage's database and extraction of each run (``slew.odb`` of ``top-slew-3``, ``hold.odb`` of ``top-hold-1``):

===============================  ===================  ===================
Pin                              top-slew-3, SS / FF  top-hold-1, SS / FF
===============================  ===================  ===================
``early_tap_0/A`` slew, SS       331.3 ps             31.5 ps
``early_tap_4/A`` slew, SS       305.5 ps             31.6 ps
``early_tap_0/A`` arrival        284.3 / 225.1 ps     316.7 / 234.2 ps
``early_tap_4/A`` arrival        275.4 / 216.0 ps     316.8 / 234.2 ps
``early_tap_1/A`` arrival        254.6 / 195.1 ps     248.1 / 188.2 ps
``early_tap_5/A`` arrival        224.2 / 164.8 ps     224.2 / 164.5 ps
Port 4 copy gate's delay cell    265.0 / 203.0 ps     277.8 / 215.4 ps
Worst slew on the net, SS        331.3 ps             305.3 ps (port 4
                                                      copy gate's delay
                                                      cell)
===============================  ===================  ===================

The repeater takes 46 ps at SS and 23 ps at FF, with a 279 ps edge at its input, and the new route of the driver's net reached port 4's copy gate by a longer path, so taps 0 and 4 came 9 and 18 ps later at FF.
The SRAM inputs behind tap 4 then missed hold at FF by up to 6.5 ps (``u_bank_p4_b0`` ``addr_in[1]``), with more than 450 ps of setup slack.

============================  ============  ============
Stage report, slew            top-slew-3    top-hold-1
============================  ============  ============
Setup at SS                   +19.3 ps      +16.2 ps
Hold at SS                    +8.5 ps       +8.5 ps
Hold at FF                    +1.8 ps       -6.5 ps
============================  ============  ============

Hold stage
----------

The stage found 77 endpoints under 8 ps, all at FF, and gave them 81 BUFx2_L (no chain cut short by setup, no port).
With the signal nets of the 310 cells beside them, 434 nets were touched and 353 wires removed; the new buffers moved at most 3.6 um in legalization.
The detailed route ended clean in its fourth pass (1,452, 55, 5, 0 violations; 33 minutes at a peak of 23.7 GB).

============================  ============  ============
Stage report                  Before        After
============================  ============  ============
Setup at SS                   +15.1 ps      +15.0 ps
Hold at SS                    +8.5 ps       +8.5 ps
Hold at FF                    -6.5 ps       +6.3 ps
Hold buffers                  1,642         1,723 (2.05%
                                            of cell area)
============================  ============  ============

Sign-off
--------

``signoff run signoff/ibuf_top.toml -j 8 --record`` (signoff 1.6d) ran twice on this layout.
The first run (about 45 min, beside the project's own checks) gave SIGNOFF FAIL, 27 checks passed, failed: electrical, open: slack.
Electrical failed only on the pending row for the slew limit, since nothing failed under it any more: ``nothing fails under the pending row ibuf_top:electrical:slew/*: remove the row``.
With that row removed from ``signoff/pending``, the second run (46 min 31 s) gave the same figures and SIGNOFF OPEN, 28 checks passed, open: slack.

::

    fail hold/func/SS: -0.14016 ns (at least 0), rx3_data[115] to u_port3/rx_data[115]
    slew/func/SS pass 0 pins over; worst u_regs_g_port_4__u_copy_gate_u_icg_clock_delay_0_0/A 0.3053 ns (at most 0.32)

Slack is open on the tool row only (functional hold at the MAC inputs, -140.2 ps at SS, -91.4 at TT, -61.7 at FF, the same as in ``top-slew-3``).
Every other check passes, DRC and LVS among them.

==============================  ==============  ==============
Sign-off                        top-slew-3      top-hold-1
==============================  ==============  ==============
Setup at SS                     +11.5 ps        +11.8 ps
Shift hold at SS, TT, FF        +6.3, +6.4,     +4.6, +6.5,
                                +1.8 ps         +1.5 ps
Pins over the slew limit        1 (331.3 ps)    0 (305.3 ps)
Static drop on VDD, VSS         1.49%, 1.34%    1.45%, 1.30%
Power                           144.9 mW        144.9 mW
Cell area                       6,116 um2       6,122 um2
==============================  ==============  ==============

The worst shift hold is at ``nbr_in[280]`` at SS and at ``pwdata[20]`` at FF, inputs whose budgets count from the mean arrival of every scan_clk register.
Mutants 6 and 32 stand as survivors in the mutants check, which passes, as in ``top-slew-3``.

Mutant 32 (``ibuf_writer`` line 127, ``push_fire`` stuck at 0) survives because its equivalence proof ended without a result, here and in CI on commit 40f4a63, where earlier CI runs of the same RTL had given it the verdict equivalent.
By reasoning, not by a proof that ended, no test can tell it apart.
The mutant stalls a frame's good last word only in the cycle when the previous frame's descriptor is pushed.
That descriptor waits for the acknowledgements of both banks, and a frame's word waits until its bank is no longer pending.
By the time the next frame's second word is taken both banks have cleared, and the push follows within one cycle.
That frame's last good word comes at least two words later, because a frame of three words or fewer is a runt.
No test was added for it.
Mutant 6 (``ibuf_rx_in`` line 73, an ``empty`` bit of a restart word) changes no output either: the bit is dropped when ``eop`` is clear and gated by the error flag otherwise.

Own checks
----------

Flat timing of the hierarchy (``make flat-timing``) passes in both modes at every corner: functional setup +14.2 ps and hold +8.5 ps at SS, hold +0.5 ps at FF, shift hold +2.9 ps at SS and +1.6 ps at FF.
The thinnest shift hold at SS is now at the receive inputs of ``u_port5`` (``rx5_data[115]``), whose budget counts from the mean arrival of every scan_clk register.
The scan flush of the whole hierarchy (``make scan-flush-top``, 37 chains) and the four-state reset check (``make reset-x``) pass.
The target scripts (``make targets-top``) pass: channels 11.98 um, SLVT 313 of 40,554 cells (0.8%), hold buffers 1,723 cells and 2.05% of cell area, core insertion 442.2 to 526.3 ps at SS with 84.1 ps of skew (79.3 ps at FF), receive insertion at most 269.2 ps with 22.7 ps of skew, and static drop 1.650% on VDD and 1.490% on VSS with the partition's share.
The SRAM clock pins run 69.0 to 172.7 ps ahead of the flops' mean at SS (80.1 to 172.6 in ``top-slew-3``): behind the repeater, port 4's two SRAMs came 17 ps later at SS and port 0's 7 ps (the flow's stage reports), so ``u_bank_p4_b0``'s clock pin, at 410.9 ps, now runs only 69.0 ps ahead, less than the plan's 80 ps; the hold stage's delay buffers carry its inputs' hold.
The first targets run counted 1,642 hold buffers, since its name pattern did not know the hold stage's ``hold_fix`` cells. The pattern in ``scripts/targets.py`` now does, and the figures above are from its second run.

Not done
--------

- ``make signoff`` was not run from a clean checkout on this flow.
- The hold stage is seen here only on one layout; a layout with no endpoint under the margin passes through it unchanged by design, which no run has shown.
