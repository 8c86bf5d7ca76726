Slew repair trials on the routed top
====================================

Run ``top-slew-1``: three trials of a slew repair stage on the repaired and routed database of ``top-route-7`` (``eco.odb`` with the swaps of ``eco_swaps.txt``), with eight threads, and one detailed route of that database with nothing changed.
None of the trials reached the end of its detailed route, so the stage was not committed, and the layout of record stays that of ``top-route-7``.

Cause
-----

The 7 pins over the slew limit in the sign-off of ``top-route-7`` sit on nets whose routes run far beyond their pin boxes through the crossbar, on the extracted layout (``final.odb``, ``final_slow.spef``):

============================================  ==========  =========  ============  ==========
Pin at SS                                     Slew, ps    Driver     Pin box, um   Routed, um
============================================  ==========  =========  ============  ==========
``u_xbar/column_out[1][622]`` D               361.5       BUFx6f     119.7 x 0.5   310.1
``u_xbar/column_out[0][551]`` D               361.5       BUFx6f     108.4 x 0.3   248.9
``u_xbar/place12424`` A (19 loads)            346.3       BUFx6f     59.7 x 24.3   231.8
``u_xbar/column_out[0][536]`` D               344.1       BUFx4      105.7 x 0.6   229.3
``u_xbar/column_out[0][531]`` D               340.1       BUFx6f     111.4 x 0.3   196.8
``early_tap_0`` A (clock, 8 loads)            331.3       BUFx24     185.4 x 127.2 502.5
``u_xbar/column_out[0][537]`` D               324.9       BUFx6f     119.0 x 0.0   213.0
============================================  ==========  =========  ============  ==========

The repair stage had given these nets a lumped load from their pin box, so its estimate had no resistance and none of the detour.
The clock net is the early branch's western half (root ``clkbuf_1_0_0_core_clock_early`` at x = 209 um, taps from x = 34 to 220 um), and its slew is set by the wire.
With the root buffer in SLVT, before the swap stage, the same pin read 328.0 ps.

Trials
------

The stage read ``eco.odb`` and ``eco.spef``, applied the swaps, and took every net over 300 ps at SS or FF: 14 signal nets and the clock net.
Each signal net got BUFx6f repeaters from its driver towards each group of loads (groups of at most 15 um, one repeater for every 40 um beyond the first), 34 in all, legalized with every other cell locked.
The touched nets lost their wires, and ``global_route -start_incremental`` and ``-end_incremental`` then ``detailed_route`` routed them again.

1. Clock net with a rule of twice the width and spacing on M4 to M7: the router's first pass took 23 minutes over the whole die, as a full route does, and the third pass stopped on ``[ERROR DRT-1231] Pin u_regs/g_port\[5\].copy_wdata\[2\]$_DFF_P_/D does not have access point``. The stage removed that net's wires and routed again, which passed the third pass, but the count then stood at 503 from the 12th to the 22nd pass (134 M1 and 170 M2 spacing, 138 rectangle-only on M5, 18 on M4), and the run was stopped.
2. Clock net routed on M6 and M7 only, and every signal net of a cell within 1.5 um of a repeater routed again too (260 cells, 573 wires removed): the first pass ended with 3,371 violations, among them the same 134 M1 spacing errors, and the second with 134 M1 and 171 M2 spacing errors. The third pass stopped on the same DRT-1231, and the run was stopped in the route that followed.
3. Clock net left as it was: the first pass gave the same 134 M1 spacing errors. The run was stopped.

The unchanged count led to the fourth run, a detailed route of ``eco.odb`` with no change at all (incremental global route with no edits, then ``detailed_route -droute_end_iter 1``)

::

    Viol/Layer          M1     M2
    Metal Spacing      134    170

after its first pass. The repair stage's own route had ended with no violation in its session (``top-route-7``), and the sign-off DRC of ``top-route-7`` passed on the GDS of the same routes.
So the router reads 304 spacing errors into the saved database, which it cannot clear and which do not depend on what the slew repair changes, and a route on this database runs its full 64 passes with them.
Its error report (``-output_drc``) puts every one of them on a clock net that carries the tree builder's rule of double spacing, at that net's pins on M1 and M2, in 181 cases against a supply rail:

::

    violation type: Metal Spacing
        srcs: net:VSS net:clknet_0_u_bank_p0_b0\/read_clk
        bbox = (32.1700, 103.6890) - (32.2070, 103.7160) on Layer M2

The nets are the bank read clocks and their roots, the APB clock, the register copy clocks and the core clock root. The others of the 304 lie against a neighbor's pin or wire, or within the net.
The rule asks for 36 nm of spacing on M1 and M2, twice the standard, and the sign-off deck, which checks the standard rules, passed the same wires.
A next trial can take the rule off the clock nets that it does not route again (``setNonDefaultRule NULL``), so that their existing wires are checked by the standard spacing.
The DRT-1231 pin is 4 um from ``u_regs_g_port_5__u_copy_gate_u_icg_clock_delay_0_0``, one of the clock net's loads. It stopped the third pass of trials 1 and 2, both with that net routed again, and trial 3 was stopped before its third pass.

Not done
--------

- No GDS was written from a trial, so the deck did not see the trials' wires.
- No trial reached extraction, so the repeaters' effect on slew, setup and hold was not measured.
- The clock net needs its half root nearer its taps, or a tap of its own for the western pair. Either moves the SRAM clocks of ports 0 and 4, whose inputs hold by 1.9 to 4.8 ps at FF (``u_bank_p4_b0`` 1.9 ps, read on ``final.odb``), so it belongs in the tree stage, not in a repair on the routed layout.

Figures
-------

The sign-off of record stays that of ``top-route-7``: 7 pins over the slew limit at SS, 361.5 ps at worst.
Each first pass of the router took 21 to 23 minutes on eight threads at 22 to 24 GB.
