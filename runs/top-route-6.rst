Top rebuilt with cells in their rows' orientation and a new repair stage
========================================================================

Run ``top-route-6``: ``make top-final`` with eight threads on the views of ``port-route-3``, flow of commit 50f38b6.
Synthesis, floorplan, grid and placement were those of ``top-route-5``, whose signatures had not changed, so the run started at the clock tree stage.
The partition's RTL changed in commit ea29538 (below), which changes no logic but renames cells in its synthesized netlist, so the partition was not rebuilt: its layout is that of ``port-route-3`` and its sign-off was run again on the new RTL.

What changed
------------

- Clock tree stage (commit df8b17e): every cell is flipped to its row's orientation after the leaf buffers change places with logic cells (``orient_to_rows``). It flipped 5 cells in the tree stage and 12 in the balancing stage, and a check of every core cell against its row found none left in the clock tree stage's output database.
- Partition checks (commit ea29538): the fill checks of ``ibuf_elastic`` start once both sides have held their flush for four cycles in a row, and the checks of ``ibuf_writer`` once the core reset has been seen. From random starts a clear that lasted a cycle had armed the old flags, and the top's gate-level runs stopped within 6 ns. The sign-off's own commands for the 32 runs of the synthesized top, rebuilt on the new RTL, all passed before the layout was signed off.
- Repair stage (commit 50f38b6): one buffer per net still over the slew limit, between the driver and its loads, in place of a buffer halfway to each load pin; no buffer on a clock net; slew worked to 290 ps; SLVT swaps on paths under 15 ps of setup slack (5 before); hold buffers leave 5 ps of setup slack; the least input delay of ``nbr_in``, ``slot_credit`` and the APB inputs 15 ps lower in the repair session only, for their shift-mode hold.

A shift-mode hold repair in a session of its own, ahead of the functional one, was tried on the routed database of ``top-route-5`` and dropped: it inserted 535 buffers for 192 endpoints with no view of functional setup, and was never committed.

Clock tree, global route and route
----------------------------------

The clock tree and global route figures equal those of ``top-route-5`` (core skew 66.0 ps at SS and 74.3 ps at FF after the tree, 86.0 and 84.9 ps after global route repair, setup +11.6 ps, hold +10.0 ps, 1,114 hold buffers).
On the extracted routed layout setup was -19.6 ps at SS (TNS -55.3 ps) and hold -6.1 ps at SS and -11.2 ps at FF.

Repair stage
------------

==============================================  ===============  ===============
Item                                            ``top-route-5``  ``top-route-6``
==============================================  ===============  ===============
cells swapped to SLVT for setup                 92               156
slew drivers swapped to SLVT                    45               124
design repair buffers                           94               313 (at 290 ps)
pins over the limit after upsizing              21               23
buffers on nets still over the limit            21 (per pin)     2 (per net)
hold endpoints, hold buffers                    267, 678         477, 1,711
whole-top reroute                               60 min           54 min
final cells, SLVT                               40,407, 0.7%     41,640, 1.4%
==============================================  ===============  ===============

The repair session's new nets have no parasitics until the route, and design repair warned ``EST-0027 no estimated parasitics. Using wire load models``.
The hold repair therefore saw neither the new buffers' wires nor the longer wires after legalization.

Sign-off
--------

``signoff run signoff/ibuf_top.toml -j 8 --record`` (signoff 1.6d) on this layout, after the partition's own run on the new RTL gave SIGNOFF PASS (26 checks, layout of ``port-route-3``).

It gave SIGNOFF FAIL, 22 checks passed, in 46 minutes.
DRC, LVS's own items, routing, the grid, IR drop (1.50% on VDD and 1.34% on VSS against 1.5%, worst at the early clock branch's root buffer), gate-level runs (16 of 16), equivalence, crossings, the bench, coverage, mutants, clocks, power (145.6 mW) and the constraints pass.
Six checks failed only on pending rows under which nothing failed any more (gatesim, grid, LVS shorts and opens, routing shorts, IR drop, output setup); those rows are removed from ``signoff/pending`` with this record, and the sign-off was not run again with the new list.
What still misses stands in ``signoff/pending``:

::

    fail setup/func/SS: -0.096794 ns (at least 0), nbr_in[368] to u_passthru/stage[368]$_DFF_P_/D; 102 of 17346 endpoints miss
    fail hold/func/SS: -0.14016 ns (at least 0), rx3_data[115] to u_port3/rx_data[115]; 1088 of 17333 endpoints miss
    fail hold/shift/SS: -0.005901 ns (at least 0), nbr_in[67] to u_passthru/stage[67]$_DFF_P_/D; 1 of 11174 endpoints miss
    fail slew/func/SS: 27 pins over; worst u_xbar/column_out[1][622]$_DFF_P_/D 0.5567 ns (at most 0.32)

Own checks on the final layout: the scan flush of all 37 chains and the four-state reset check pass.
``make targets-top``: channels 11.98 um, SLVT 580 of 41,640 cells (1.4%), hold buffers 2,687 cells (3.17% of cell area) pass.
Its IR drop reader stopped on the sign-off item of the stale IR pending row and failed, as it must on an item that it cannot read; with the reader fixed to pass over pending-row items (commit d2f3af6), ``scripts/targets.py`` alone gave 1.696% on VDD and 1.530% on VSS with the partition's drop, against 2%.
The clock reports of ``make targets-top`` give the core clock 307.7 to 528.7 ps at SS over all 19,407 core registers, skew 221.0 ps at SS and 169.2 ps at FF (233.9 and 180.1 ps in ``top-route-5``), against 100 ps, and the receive clocks 22.7 ps of skew at SS.
``make targets-top`` exits 2 for the core skew and for the IR reader above.
Flat timing of the hierarchy (``make flat-timing``) meets hold in both modes at every corner (+9.4 ps functional at SS, +1.5 ps at FF, shift +1.8 ps at SS), and misses setup by 100.5 ps at SS on ``nbr_in[368]``.

Causes, as far as read
----------------------

- Grid, LVS, routing: the misoriented leaf buffers of ``top-route-5`` are gone, and these checks pass.
- Gate-level runs: all 16 pass on both netlists.
- Setup: the worst path, ``nbr_in[368]`` into ``u_passthru/stage[368]``, carries seven hold buffers (``BUFx2``), some of them driving 16 to 22 fF of routed wire at 60 to 78 ps each. Its capture register is clocked 76 ps before the reference register. The hold repair added them for the 15 ps of extra input margin, judged on wire-load estimates of the new nets, so the 5 ps setup margin did not hold once the nets were routed.
- Shift-mode hold: one neighbor input is left at -5.9 ps at SS (19 inputs and 99 SRAM address paths in ``top-route-5``). With no buffer on the SRAM early clock, the address paths pass at FF.
- Slew: the worst pins are crossbar column register inputs (556.7 ps at SS), on nets that the router lengthened after the repair.

Next: give the repair session placement-based estimates for its new nets, or legalize and route them before the hold repair, and keep the input margin only where the capture register is not early.
