Runs
====

Each run is named in the table and, where it decided something, has a record of its own.
Timing is at SS with 5% OCV and the specification's uncertainty, from the functional SDC.
Figures before the clock tree use ideal clocks.

===================  ==========  ===========  =================  ========  ========  =========  =========  ====================
Run                  Commit      Stage        WNS, ps            TNS, ps   Hold, ps  Overflow   DRC count  Area, um2 (util.)
===================  ==========  ===========  =================  ========  ========  =========  =========  ====================
port-synth-depth     991bd6f     synthesis    not timed          n/a       n/a       n/a        n/a        3,193 at depth 16
port-place-1         da320e7     placement    +0.9               0         +40       not run    not run    4,034 (60.4%)
top-place-1          0854897     placement    +57.8              0         +29.9     0 (trial)  not run    4,847 cells + taps
port-route-1         48f1a0c     routed       +14.2 (sign-off)   0         +7.8      0          0          3,868 (62.3%)
top-cts-1            7c4b633     clock tree   +2.6               0         +6.1      not run    not run    5,756 (57%)
top-cts-2            76dd080     clock tree   +55.6              0         +8.5      6,462      not run    5,798 cells
top-place-fence      none        groute       not judged         n/a       n/a       52,338     not run    not kept
top-route-1          2ba5bd6     routing      -15.2 (groute)     -15.2     -18.1     0          2,982 *    5,868 cells
flat-groute-1        2ba5bd6     groute       -28.7 (flat)       n/a       -65.8     n/a        n/a        n/a
top-route-2          5a8e736     routed       +1.2 (sign-off)    0         -167.2 †  0          61,324 ‡   5,934 cells
port-route-2         43bbf86     routed       +9.3 (sign-off)    0         +9.5      0          0          3,852 (62%)
top-route-3          3d4180d     routed       +1.5 (flow)        0         -3.8      0          0 (route)  6,222 cells at groute
make-signoff-1       59e01c7     sign-off     +1.2 (sign-off)    0         -167.2 †  0          61,324 ‡   as top-route-2
port-route-3         8c19d32     routed       +9.3 (sign-off)    0         +9.5      0          0          3,852 (62%)
top-route-4          1786d8e     repair       -27.1 (routed)     -81.1     -23.8     0          0 (route)  6,162 at groute
top-groute-4         f6a231c     groute       +13.0 (groute)     0         +10.0     0          not run    6,051 at groute
top-route-5          c62cf6b     sign-off     -12.6 (sign-off)   -12.6     -140.2 †  0          0          6,086 cells
top-route-6          50f38b6     sign-off     -96.8 (sign-off)   -2,954    -140.2 †  0          0          6,177 cells
top-route-7          a0510e6     sign-off     +11.7 (sign-off)   0         -140.2 †  0          0          6,111 cells
top-slew-1           none        droute       not reached        n/a       n/a       n/a        304 §      not kept
top-slew-2           none        slew stage   +9.0 (stage)       0         -17.3 FF  0          0 (route)  not kept
top-slew-3           1ca9603     sign-off     +11.5 (sign-off)   0         -140.2 †  0          0          6,116 cells
top-cts-3            none        groute       +12.0 (groute)     0         -0.6 FF   0          not run    6,020 at groute
top-hold-1           ee41427     sign-off     +11.8 (sign-off)   0         -140.2 †  0          0          6,122 cells
make-signoff-2       bd7d133     partition    +10.0 (sign-off)   0         +8.7      0          0          3,848 (62%)
make-signoff-2 top   bd7d133     final        +8.6 (flow)        0         +6.3 FF   0          0 (route)  40,695 cells
make-signoff-3       229aa83     partition    +11.9 (sign-off)   0         +8.6      0          0          3,854 (62%)
make-signoff-3 top   f4eb41d     sign-off     +8.1 (sign-off)    0         +7.0      0          0          6,232 cells
make-signoff-4       e4986b0     partition    +10.6 (sign-off)   0         +8.0      0          0          3,971 (62%)
make-signoff-4 top   e4986b0     hold stage   +10.2 (flow)       0         +8.5 FF   0          0 (route)  6,451 um2 cells
make-signoff-5 top   72525a1     sign-off     +4.0 (sign-off)    0         +3.9      0          0          6,493 cells
make-signoff-7       e3ef29a     partition    +10.6 (sign-off)   0         +8.0      0          0          3,971 (62%)
make-signoff-7 top   e3ef29a     hold stage   +3.3 (flow)        0         +6.6 FF   0          0 (route)  6,599 um2 cells
===================  ==========  ===========  =================  ========  ========  =========  =========  ====================

- ``port-synth-depth``: the partition at ``DESC_DEPTH`` 16, 32 and 48, see *Partition synthesis and descriptor queue depth*.
- ``port-place-1``: the partition at ``DESC_DEPTH`` 32 with a 58% floorplan, through placement, repair and scan stitching. It placed at 60.4%, which led to the 56% floorplan of ``port-route-1``.
- ``top-place-1``: the top with the partition views of ``port-place-1``, through placement and a trial global route. Top-internal paths only; paths into the partitions used views with ideal clocks.
- ``top-cts-1``: the flow of commit 7c4b633 run to its clock tree stage, the top with scan (6,768 flops swapped, chains 32 to 35 on the core tree with 1,669 or 1,670 flops and chain 36 on the APB tree with 89), clock trees and repair at SS and FF, on the views of ``port-route-1``. Core insertion at SS is 513 to 635 ps over every register of the hierarchy with 122 ps of skew, against 600 and 100 ps. Hold buffers are 453 cells, 0.57% of cell area. The first global route did not converge and was stopped.
- ``top-cts-2``: the top on the 501.66 um die through the clock tree and a trial global route, see *Top clock trees on the narrower die*. The trial global route overflowed by 6,462 (5,040 on M6), with nine tenths of the crossbar placed in the bank gaps between SRAMs.
- ``top-place-fence``: the same with fences, never committed, that held the bank gaps for the bank units only. The crossbar moved into the 23 um strip below the SRAM row and over the lower partitions' inner edges, and a two-iteration global route overflowed by 52,338, so the fences were dropped.
- ``top-route-1``: the top through global route with no overflow and into detailed route, which was stopped in its third pass (\* violations at that point), see *Top to global route and detailed route*.
- ``flat-groute-1``: flat timing of the hierarchy on the global-route database of ``top-route-1`` with estimated parasitics, same record.
- ``top-route-2``: the top with a scan clock tree, a second repair round at global route and threshold swaps on the routed layout, to GDS and through sign-off (SIGNOFF OPEN), see *Top to the finished layout, with a scan clock tree*. † The receive inputs' functional hold, the tool row of ``signoff/pending``. ‡ DRC markers in the grid's via stacks, in the 266 windows that the deck checked.
- ``port-route-1``: the partition from synthesis to the finished layout and its full sign-off, see *Partition to the finished layout*.
- ``make-signoff-1``: ``make signoff`` from a clean checkout of commit 59e01c7, both levels to GDS and every check, see *make signoff from a clean checkout*.
- ``top-route-3``: the top with a new grid and bump model, port buffers, narrower channels, split clock leaves and a slew reserve, see *Top with a new grid, bump model and port buffers*.
- ``port-route-2``: the partition rebuilt from synthesis after the assertion change of commit 43e171b, with path cells swapped to SLVT on the routed layout, SIGNOFF PASS (26 checks), see *Partition rebuilt after the assertion change*.
- ``port-route-3``: the partition rebuilt on a new machine after the receive check change of commit 8c19d32, figure for figure as ``port-route-2``, SIGNOFF PASS (26 checks), see *Partition rebuilt after the receive check change*.
- ``top-route-4``: the top rebuilt on a new machine with the clock cells held during repair and a repair stage on the routed layout (design repair, hold buffers, shift-mode delay chains, routed again), see *Top rebuilt with clock cells held and a routed repair stage*. Figures are the routed layout's before the repair stage, whose detailed route stopped twice on DRT-1231 at ``u_port5``'s write data pins.
- ``top-groute-4``: a trial of tap buffers for the early clock branch, split gated leaves and leaf buffers moved back to their registers, on the placement of ``top-route-4``, through global route with repair, see *Top clock trees with gap taps, judged at global route*. Its flow is that of commit f6a231c.
- ``top-route-5``: the top from the clock tree stage with the gap taps of ``top-groute-4`` and a repair stage that routes the whole top again, to GDS and through sign-off (SIGNOFF FAIL, 21 checks passed), see *Top rebuilt with gap taps and a full route after the repair*. † The tool row. Twelve misoriented leaf buffers short VDD to VSS.
- ``top-route-6``: the top from the clock tree stage with every cell in its row's orientation and a new repair stage (one buffer per slow net, no buffers on clock nets, SLVT swaps under 15 ps, 15 ps of extra hold margin on the top's inputs), on the partition RTL of commit ea29538, to GDS and through sign-off (SIGNOFF FAIL, 22 checks passed, every remaining miss pending), see *Top rebuilt with cells in their rows' orientation and a new repair stage*. † The tool row.
- ``top-route-7``: the top from the repair stage of ``top-route-6``'s routed layout, with hold chains at the endpoints and lumped loads on changed nets (commit 1884a45), then a threshold swap stage on the routed layout (commit a0510e6), to GDS and through sign-off three times (SIGNOFF FAIL with 26 and then 27 checks passed, then SIGNOFF OPEN with 27 passed after the stale pending rows were removed; left open: the tool row and 7 slew pins), see *Top repair stage with hold chains and lumped loads, then threshold swaps*. † The tool row.
- ``top-slew-1``: three trials of a slew repair stage (repeaters on the 14 signal nets over 300 ps, three ways of routing the clock net) on the routed database of ``top-route-7``, and a detailed route of that database with no change, never committed, see *Slew repair trials on the routed top*. § The router reads 134 M1 and 170 M2 spacing errors into the saved database with nothing changed, and no trial's route converged.
- ``top-slew-2``: the slew repair stage with the tree builder's spacing rule taken off every net and the early branch's western half root moved halfway to its loads, never committed, see *Slew repair with the tree's spacing rule removed*. The route converged and every pin met the slew limit, but the move made the branch's taps later and hold at FF failed by 17.3 ps (the stage's own extraction).
- ``top-slew-3``: the slew repair stage without the clock move (``make top-slew top-final``), then sign-off (SIGNOFF OPEN, 27 checks passed; left open: the tool row and one clock pin over the slew limit), see *Slew repair stage on the routed top*. † The tool row.
- ``top-cts-3``: a trial of the tree stage that moves the early branch's upper buffers to the centre of their loads, judged at global route and not committed, see *Early branch roots moved to their loads' centre, judged at global route*. ``early_tap_0`` met the slew limit there, but core skew at SS rose to 107.6 ps with ``u_port4``'s clock pin early.
- ``top-hold-1``: the slew stage with a repeater at the far end of the early branch's western half and the new hold stage (``make top-slew top-hold top-final``), then sign-off twice: the first run failed only on the stale pending row for the slew limit, which it asked to remove, and the second, with the row removed, gave SIGNOFF OPEN, 28 checks passed, with only the tool row open; see *Clock repeater and hold repair stage on the routed top*. † The tool row.
- ``make-signoff-2``: ``make signoff`` from a clean checkout on the present flow. The partition, rebuilt from the frozen RTL, failed its first sign-off on one net over the slew limit and on shift-mode hold at five crossing flops, passed after the fix of commit f525e60 (SIGNOFF PASS, 25 checks), and the top reached its final layout (flow figures in the second row) but its sign-off had not ended when these rows were written, and flat timing failed on hold (-1.7 ps at FF, -13.9 ps in shift mode at SS), see *make signoff on the present flow, from a clean checkout*.
- ``make-signoff-3``: ``make signoff`` from a clean checkout after the RTL repairs of commit f03b3f4 and the top's new MAC input constraints. The partition failed its first sign-off on two crossing names and the recorded count of excepted endpoints, and passed after commit 229aa83 (SIGNOFF PASS, 26 checks, recording run), and again on the files of 7756f02 (27 checks). The top's slew stage stopped once on a partition bus pin (fixed in 888010b). Its first sign-off, the first to judge every functional hold item, failed on shift-mode hold at SS, clock-pin slew at TT and static drop, and flat timing on hold at FF. The last repair stages of commits 7b214a6 to f4eb41d followed, and the third sign-off (second row, ``--record``) failed only on static drop on VDD, 1.55% against 1.5%. See *make signoff after the three RTL repairs*.
- ``make-signoff-4``: ``make signoff`` from a clean checkout after the RTL repairs of commits d66cff2, 8f902e0 and cac98ad and the top's new tree steps. The partition's ECO stage now swaps to the 10 ps margin (commit e4986b0), and the partition passed sign-off on the second try (SIGNOFF PASS, 26 checks, recording run), the first failing only the record check on figures that moved with the RTL. The top's flow stopped in its last hold round on the early branch's eastern taps over the slew limit (529.2 ps at SS), with the flow figures after the hold stage in the second row and a core skew of 114.5 ps in the flow. See *make signoff after the repairs of the APB crossing, the writer and the receive start*.
- ``make-signoff-5``: ``make signoff`` in the build folder of ``make-signoff-4`` with two new stages after the hold stage that put repeaters on the early branch's long nets and balance its gates and SRAMs again (commits 2b1caa2 and 72525a1). The early branch's worst input slew fell from 529.2 to 65.3 ps at SS and flat core skew read 84.3 ps at SS. Sign-off failed (SIGNOFF FAIL, 24 checks passed, slack among them) on equivalence and the gate-level runs, from a functional net that the tree stage's scan re-stitching moved (fixed in 87b94ae), on the rtl check, which paired registers by names that synthesis gives to other elements of the packer's arrays (fixed in 4b592e2), and on power and drop, which could not run. Flat timing failed on one hold path at FF (-2.2 ps). See *Early branch repeaters and balance on the routed top*.
- ``make-signoff-7``: ``make signoff`` from a clean checkout of commit e3ef29a, with the top's fixes of commits 87b94ae, 4b592e2, edd9598 and d0871aa. The partition came out figure for figure as in ``make-signoff-4`` (SIGNOFF PASS, 27 checks). The top's tree stage output passes the equivalence check, and the top had passed the hold and early split stages with no route violation (flow figures of the hold stage in the second row) when these rows were written; its later stages and sign-off had not run. The slew stage's second route after a DRT-1231 stop kept the stopped route's count of 4,531 violations, which the saved wires do not have. See *Top rebuilt from synthesis with the scan, naming and hold fixes*.

The lint check in ``make ci`` was seen to fail (exit 2) on a copy of the RTL with a semicolon removed from ``ibuf_xbar``.
The floorplan check (``scripts/check_floorplan.py``) was seen to fail (exit 1) on a copy of the placed DEF with ``rx_clk`` moved to the south edge.
The scan flush was seen to fail on netlist copies with one scan input cut, one flop moved to the other clock tree, and one scan enable tied low.
Flat timing's annotation check was seen to fail on a copy of the top's slow SPEF with one loaded net removed (run ``top-route-2``).
The long scheduling run (``make sched-long``) was seen to fail on a copy of the packer whose refill has no cap, on ``a_deficit_cap`` at 1.0 us. With the three deficit assertions also removed, that copy passed it, so its share check alone does not see a missing cap.
The power-up seed sweep (``make powerup-seeds``) was seen to fail on 44 of its 60 random starts with the elastic buffer of commit 3d48c16.
The late receive clock sweep (``make late-clocks-seeds``) was seen to fail on 8 of its 100 random starts with the RTL of commit 4326411.

The RTL changed at commit f03b3f4 for three faults found in verification (the elastic buffer's reset handshake, the writer's store of a runt's end word and the APB crossing across a short core reset), and at commit a24cb26 in its assertion guards only.
Runs up to ``make-signoff-2`` were built on the RTL before f03b3f4. It had been frozen at commit ea29538, after the first freeze at commit b6eb367 and three changes to simulation checks only (commits 43e171b, 8c19d32 and ea29538), each for a failing gate-level run of the top.
The layout of ``port-route-3`` was built from the netlist of commit 8c19d32, since ea29538 changes that netlist's cell names and not its logic. Run ``make-signoff-2`` built the partition from the netlist of ea29538.
