make signoff after the repairs of the APB crossing, the writer and the receive start
====================================================================================

Run ``make-signoff-4``: ``make signoff`` in a fresh clone with an empty build folder, twelve threads for both flows, ``-j 3`` for the partition's sign-off and ``-j 12`` for the top's.
It was started from commit 02fe280 and fast-forwarded during the partition's route to 96b377a (registers on branch nets), b0baafd (plan), e217ead and 674f476 (bench), none of which touches a stage that had run, and to e4986b0 once the partition's ECO stage was known to leave its timing 0.3 ps above zero (below).
Every stage reruns when the digest of its inputs changes, so the run is the one that a clean checkout of e4986b0 gives.

What changed
------------

Three cases left by the last repairs changed the RTL, each with a bench case that fails on the RTL of commit 4326411 and passes after the repair:

- ``ibuf_apb`` (commit d66cff2): a core reset that had ended before an access's request rose could still show on the APB side one edge later, so the request was withdrawn after the core side had served it and raised again while the old acknowledge was in its synchronizer. The APB side then completed on that acknowledge while the second access reloaded ``held_rdata`` (``a_rdata_held``). The request is now withdrawn only on a core reset seen at or after the edge that raised it, and raised again one edge after a withdrawal at the earliest. Bench run ``apb_reset,apb_resume``: 287 accesses after core resets of 2 to 8 cycles, set up 0 to 40 core cycles after the rise.
- ``ibuf_writer`` (commit cac98ad): frames ended by the next start of frame have no end word, so all their words were written, and every frame starts in bank 0. One-word frames of this kind loaded bank 0 at 0.39 words a cycle against its handshake's 0.33, the elastic buffer filled, and frames were cut and lost uncounted. A stored word now waits in a held register and is written when the next word of its frame is taken, and dropped when the frame ends badly. Bench run ``runts,restarts``: on 4326411 ``RX_FRAMES`` read 295 of 301 and 1,828 of 1,830.
- ``ibuf_elastic`` (commit 8f902e0): in the first two edges of a receive clock that starts after power-up, the receive side flushed on power-up values and let the core side out of its clear state, and a word written in the next edge was read and then cut. The receive side now stays stopped for the two edges after each flush. Bench run ``late_clocks`` (seed 15 in CI) and ``make late-clocks-seeds``: 8 of 100 random starts fail on 4326411, none on the repaired RTL.

The top's tree stage changed too. Strong buffers of the ungated trunk and the early branch that stand between a row end and their rail's first VDD via move onto it before routing (commit 02fe280), and registers that the tree builder hangs on a branch net get a delay chain of their own (commit 96b377a).
On the tree of ``make-signoff-3`` the first moves 11 buffers and the second delays 73 registers, and the placement estimate of the core skew at SS fell from 84.4 to 48.9 ps.

Partition
---------

The partition grew with the held register: 23,066 cells at synthesis (22,266 before), a die of 115.02 x 57.51 um at the same utilization.
After routing its read pointer's path into the classifier's word register was -24.4 ps at SS, and the ECO stage's SLVT swaps, which stopped at zero slack, left it at +0.3 ps::

    Startpoint: u_elastic/read_pointer[0]$_SDFFE_PP0P_
    Endpoint: u_classify/word_data[40]$_DFF_P_
       52   37.8  129.4  193.8  556.2 v u_elastic/place1727/Y (BUFx3_ASAP7_75t_L)
                                  0.3   slack (MET)

Flat timing of the hierarchy read this path 8.6 ps worse than the partition's own sign-off in ``make-signoff-3``, so the swaps now go on to the 10 ps margin (commit e4986b0).
The ECO stage, final layout and views were run again in a copy of the partition's build folder: 47 cells took SLVT, setup became +10.6 ps at SS and hold +8.0 ps at FF, and the four views came out byte for byte the same, since no swapped cell lies on a boundary path.
That build folder replaced the run's, so the top, which had started on those views, went on unchanged.

Replacing the partition's sign-off took a ``pkill`` whose pattern also matched the shell of ``make signoff``, which stopped.
Its ``make top-final`` went on, and the rest of the recipe (the top's sign-off, the reset check, both scan flushes, flat timing and the target scripts) ran from a script with the same commands once ``top-final`` had ended.

The partition's first sign-off on the new layout (signoff 1.6d) passed 26 checks and failed only the record check, on figures that moved with the new RTL::

    FAIL  record       11 of 17 items passed, 0 s
            fail cell_area_um2: 3971.2, recorded as 3853.7 (within 77.1)
            fail synth_cells: 23066, recorded as 22266 (within 445)

Mutant 29 survives, the same change as mutant 27 of the last run (``rx_clear`` held at 1 in ``rx_flush``).

``signoff run signoff/ibuf_port.toml -j 3 --record`` on the same layout then gave SIGNOFF PASS with 26 checks, and wrote the partition's figures to ``runs/signoff.csv``.
The partition's target scripts, the scan flush of its final netlist (four chains, 4,522 shifts) and the four-state reset check pass.

==============================  ====================  ====================
Partition                       ``make-signoff-3``    ``make-signoff-4``
==============================  ====================  ====================
Setup, SS                       +11.9 ps              +10.6 ps (output ``wr0_addr[1]``), +16.3 ps into registers
Hold, functional, FF            +10.0 ps              +8.0 ps
Hold, shift, FF                 +8.6 ps               +8.0 ps
Static drop                     0.22%                 0.24%
Power                           3.16 mW               3.29 mW
Cells at synthesis              22,266                23,066
Cell area                       3,853.7 um2           3,971.2 um2
Utilization                     58.2%                 58.3%
SLVT share                      0.1% (12 cells)       0.2% (58 cells)
Hold buffers                    1 cell (0.00%)        1 cell (0.00%)
Core tree spread, SS            22.0 ps               41.2 ps
==============================  ====================  ====================

The partition's core tree spread nearly doubled.
Its earliest registers are the 128 flops of the writer's held word, behind their own clock gate, at 184.6 ps against a mean of 211.0 ps at SS, which the stock tree builder does not balance against the ungated registers.
The whole hierarchy's core skew, which the specification limits to 100 ps, is measured on the flat top and depends on it.

Top
---

The top was synthesized from the new RTL (29,827 cells) and placed on the new partition's views.
In the tree stage the balance session delayed 48 registers that the tree builder had hung on branch nets, ``u_core_reset_sync``'s first flop among them, and moved 7 strong trunk buffers off row ends, ``clkbuf_1_0_0_core_clock_early`` now at x 212.27 um against 209.41 um on the tree of ``make-signoff-3``.
On the routed layout no buffer of a ``core_clock`` net stands between a row end and its rail's first via.

=================  ==============================  ==============================
Stage              ``make-signoff-3``              ``make-signoff-4``
=================  ==============================  ==============================
tree, repaired     skew 85.7                       skew 66.5
global route       setup +12.8, hold +10.0 (FF),   setup +9.3, hold +10.2 (SS),
                   skew 102.2                      +10.1 (FF), skew 99.7
routed             setup -24.9 (TNS -56.9),        setup -18.9 (TNS -49.7),
                   hold -15.5 (SS), -13.7 (FF)     hold -32.1 (SS), -18.4 (FF)
repair and swaps   setup +11.8, hold +7.5 (SS),    setup +8.5, hold +16.7 (SS),
                   -0.6 (FF), skew 104.0           +6.3 (FF), skew 95.8
slew stage         setup +12.1, hold +7.0 (SS),    setup +6.5, hold -17.7 (SS),
                   -0.7 (FF), skew 104.1           -64.4 (FF), skew 104.1
hold stage         setup +13.2, hold +7.8 (SS),    setup +10.2, hold +14.0 (SS),
                   +4.1 (FF)                       +8.5 (FF), skew 114.5
=================  ==============================  ==============================

Figures are the stages' own reports in ps, at SS unless marked, with the partitions' views.
The skew is the flow's, which adds the views' least and largest insertion to each partition pin's arrival, so it carries the new partition's 41.2 ps spread.
Detailed routing ended with no violation in 52 minutes.

The slew stage found 20 signal nets over its 300 ps working limit and one clock net over 320 ps, the early branch's eastern half (``clknet_1_1_0_core_clock_early``, 398.6 ps at ``early_tap_7/A`` and 412.9 ps at a clock gate's delay buffer).
It put 52 repeaters on the signal nets and one on the clock net, which took the two slowest clock gates' delay buffers, and routed 661 nets again.
Those two gates' registers now launch later, and the stage's own timing read hold at -64.4 ps at FF from ``u_bank_p3_b0``'s read data register into ``u_bank_p3_b1``'s, and -37.8 ps into ``u_bank_p7_b1``'s SRAM address pins, for the hold stage that follows to mend.
The early branch's buffers did not move in the tree stage, so its higher slew comes from the new floorplan's geometry and not from the row-end move.

The hold stage put 1,721 delay buffers at 844 endpoints, none cut short by setup, where ``make-signoff-3`` had needed 111 at 108, and the top's hold buffers came to 2,656 cells, 3.00% of its cell area.
Its timing read setup +10.2 ps at SS and hold +14.0 ps at SS and +8.5 ps at FF, but the flow's core skew rose to 114.5 ps at SS.
A session on the hold stage's database (slow corner, its SPEF) read the earliest core registers as ``u_regs/g_port[7].copy_wdata`` and ``copy_addr``, at 407.8 ps against a mean of 465.4 ps, behind the clock gate whose delay buffer the slew stage had moved onto its clock repeater, and the latest as ``u_bank_p7_b0`` and ``u_bank_p7_b1``'s read data registers at 522.3 ps.
The tree stage had balanced that gate while its delay buffer's input slewed at 413 ps, and the repeater took that slope, and some 57 ps of arrival, away.
The early branch's eastern half therefore needs its repeater before the gates are balanced, in the tree stage, and not after routing.

The clock stage found no trunk buffer between a row end and its rail's first via, where the same stage of ``make-signoff-3`` had moved 7, and put one repeater on ``early_tap_net_7`` for a pin at 82.4 ps of clock slew at TT.
The last hold round then stopped in its slow functional session on its own slew check::

    early_tap_7/A                         320.00  529.19 -209.19 (VIOLATED)
    early_tap_3/A                         320.00  482.26 -162.26 (VIOLATED)
    u_regs_g_port_3__u_copy_gate_u_icg_clock_delay_0_0/A  320.00  392.30  -72.30 (VIOLATED)
    [ERROR FLW-0559] 5 pins over 320 ps of slew at SS:

The early branch's eastern half, ``clknet_1_1_0_core_clock_early``, is one net from ``clkbuf_1_1_0_core_clock_early`` to 8 loads over 189.6 x 125.5 um: the taps of bank gaps 3 and 7 in the strip above the SRAM row (y 174 um, x 411 and 474 um) and clock gates' delay buffers in the strip below it.
The slew stage's repeater went to the loads around its slowest pin, two gates' delay buffers at y 86 um, and left the two taps on the long net, where the later stages' routes took them from 365.8 and 398.6 ps to 482.3 and 529.2 ps at SS.
In ``make-signoff-3`` the same half had stayed near 302 ps, and the new floorplan (a die of 508.10 um against 501.62 um, with the wider partition) moved its loads apart.
The tree stage must give the early branch short nets, the taps apart from the gates, before it balances the gates, which would also keep the gates' arrivals (and the core skew above) from moving in the slew stage.

The top's flow of this run therefore ends at the last hold round, and the final layout, the top's sign-off and the project's checks of the hierarchy have not run.
The stages up to the clock stage are saved in the run's build folder.
