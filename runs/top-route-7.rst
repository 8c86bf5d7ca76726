Top repair stage with hold chains and lumped loads, then threshold swaps
=======================================================================

Run ``top-route-7``: ``make top-final`` with eight threads on the views of ``port-route-3``.
The clock tree, global route and detailed route are those of ``top-route-6``, whose signatures had not changed, so the run started at the repair stage (flow of commit 1884a45) and, after a first sign-off, went on through the new threshold swap stage (commit a0510e6).

Cause
-----

In ``top-route-6`` setup missed by 96.8 ps on 102 neighbor bus inputs.
Reading the routed database before the repair showed ``nbr_in[368]`` at +141.2 ps of setup and +4.6 ps of hold at FF with the 15 ps shift-mode input margin, so it lacked 3.4 ps against the 8 ps hold margin.
The resizer gave it five more buffers.
Its log has ``EST-0027 no estimated parasitics. Using wire load models`` at both design repair and hold repair: with extracted parasitics loaded, every net that the session changes is read as bare pins.
Design repair had put a repeater on the same path, whose nets then read much faster than routed, so the hold repair added buffers against a shortfall that was not there.
The same blindness gave the slew misses: design repair put ``BUFx2`` in front of 49 to 55 fF of wire (about 120 um), which read 557 ps once routed.

Placement and global route estimates were compared with the extraction on the same routed database and did not serve instead: on the 231 setup endpoints under 60 ps, placement estimates read ``nbr_out[507]`` at +66.4 ps against -19.6 ps extracted, and a session that read the SPEF again after an estimate stopped design repair with ``EST-0104 inconsistent parasitics state``.

Fix
---

- Every net that the repair changes gets a lumped wire load from its pin box, 0.46 fF/um, the extracted figure of the long crossbar nets of ``top-route-6``, once after design repair and again after the new cells are legalized.
- Design repair starts at ``BUFx6f``.
- Hold is repaired after the slew work by a chain of ``BUFx2`` at each endpoint under the 8 ps margin, sized at 9 ps a buffer at FF and 16 ps at SS, and cut short where setup would fall under 10 ps at 20 ps a buffer. The resizer's hold repair is no longer used here.
- A new stage after the repair extracts the repaired layout and lists threshold swaps, which keep footprints and routes: SLVT on paths under 5 ps of setup, SLVT drivers for pins over 310 ps, and the early clock branch's root buffer in LVT while no worst slack falls below zero. The final stage applies the list.

Repair stage
------------

==============================================  ===============  ===============
Item                                            ``top-route-6``  ``top-route-7``
==============================================  ===============  ===============
design repair buffers                           313              313 (BUFx6f up)
pins over 290 ps after design repair            35               26
hold endpoints, hold buffers                    477, 1,711       386, 509
chains cut short by setup                       n/a              0
whole-top reroute                               54 min           69 min, 0 violations
threshold swaps after the route                 none             16 cells
final cells, SLVT                               41,640, 1.4%     40,438, 0.8%
hold buffers (all stages), share of cell area   2,687, 3.17%     1,642, 1.96%
==============================================  ===============  ===============

The swap stage's extracted view (``reports/swap_before.rpt`` and ``reports/swap.rpt``): setup at SS +1.9 ps before and +12.4 ps after, hold at FF +4.3 and +1.9 ps, hold at SS +8.4 ps.
Nine cells on paths under 5 ps and six drivers of eight pins over 310 ps took SLVT, and the early root buffer stayed in LVT.

Sign-off
--------

``signoff run signoff/ibuf_top.toml -j 8 --record`` (signoff 1.6d), twice.

Before the swap stage, on the repaired layout: SIGNOFF FAIL, 26 checks passed.
Setup and shift-mode hold passed at every corner, and DRC passed.
Output setup missed by 0.6 ps on ``nbr_out[508]`` at SS, slew on 7 pins at SS (371 ps), and the static drop on VDD was 1.545% at ``clkbuf_1_0_0_core_clock_early``, against 1.5%.

After the swap stage (the sign-off of record): SIGNOFF FAIL, 27 checks passed, failed: slack, open: electrical, in 44 minutes.
Setup passes at every corner (+11.7 ps at SS), shift-mode hold and output setup pass, and DRC, LVS, routing, the grid, IR drop (1.49% on VDD, 1.34% on VSS), gate-level runs (16 of 16), clocks, power (144.9 mW) and the constraints pass.
The slack check failed on the functional hold of the MAC inputs (the tool row) and on two pending rows under which nothing fails any more (shift-mode hold, setup at SS). Those rows are removed from ``signoff/pending`` with this record, and the sign-off was not run again with the shorter list, which leaves the tool row and the slew row

::

    fail slew/func/SS: 7 pins over; worst u_xbar/column_out[1][622]$_DFF_P_/D 0.3615 ns (at most 0.32), u_xbar/column_out[0][551]$_DFF_P_/D 0.3615 ns (at most 0.32)
    fail pending/hold/shift/*: nothing fails under the pending row ibuf_top:slack:hold/shift/*: remove the row
    fail pending/setup/func/SS: nothing fails under the pending row ibuf_top:slack:setup/func/SS: remove the row
    fail hold/func/SS: -0.14016 ns (at least 0), rx3_data[115] to u_port3/rx_data[115]; 1088 of 17333 endpoints miss, by 144.2 ns in all

Functional hold at the MAC inputs is the tool row (tried again, same 140.2 ps).
The slew misses are the crossbar column register inputs of ``top-route-6``, now at 361.5 ps. Their drivers took SLVT in the swap stage, which took 10 ps off. A larger driver or a buffer needs a route, which the swap stage does not make.
The mutants check passed with two survivors noted. Mutant 32 (``ibuf_writer`` line 127, ``push_fire`` stuck at 0 in ``word_ready``) was given the verdict equivalent in CI's run of this RTL on 2026-12-23, with its proof done in 18 s. In both sign-off runs here its proof stopped earlier and it stands as a survivor. The first of the two had flat timing running beside it.

Own checks on the final layout
------------------------------

Flat timing of the hierarchy (``make flat-timing``) passes in both modes at every corner: functional setup +17.2 ps and hold +8.4 ps at SS, hold +0.3 ps at FF, shift hold +4.9 ps at SS and +1.5 ps at FF.
The scan flush of all 37 chains and the four-state reset check pass.
``make targets-top``: channels 11.98 um, SLVT 313 of 40,438 cells (0.8%), IR drop with the partition's 1.692% on VDD and 1.526% on VSS against 2%, all pass.
Its hold buffer count read 1,114 cells, because its name pattern knew only the resizer's buffers. With the pattern extended to the hold chains and the shift-mode chains, ``scripts/targets.py`` alone gave 1,642 cells, 1.96% of cell area (top-route-6's 3.17% had also left out its 19 shift-mode buffers).
The clock reports now judge insertion and skew over flops and list the SRAM clock pins apart (commit e1fb406). The core clock spans 442.2 to 526.1 ps at SS over 19,391 core flops, skew 83.8 ps at SS and 78.9 ps at FF, against 600 and 100 ps. The sixteen SRAM clock pins run 80.0 to 172.6 ps ahead of the flops' mean at SS, which is earlier than the plan's 80 ps for some of them. With those pins in the set, the same report had failed top-route-6 at 221.0 ps.

Before and after
----------------

=====================================  ===============  ===============
Sign-off item at SS                    ``top-route-6``  ``top-route-7``
=====================================  ===============  ===============
setup                                  -96.8 ps         +11.7 ps
hold, shift mode                       -5.9 ps          pass
slew                                   27 pins, 557 ps  7 pins, 362 ps
static drop VDD, VSS                   1.50%, 1.34%     1.49%, 1.34%
flat setup, flat hold at FF            -100.5, +1.5 ps  +17.2, +0.3 ps
=====================================  ===============  ===============

The static drop on VDD passes by 0.01%, and the hold at FF in flat timing by 0.3 ps, so both stand on thin margins.

Sign-off with the shorter pending list
--------------------------------------

``signoff run signoff/ibuf_top.toml -j 8 --record`` (signoff 1.6d) was run a third time on the same layout, after the two stale rows were removed, in 41 minutes:

::

    SIGNOFF OPEN ibuf_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The slack check is open on the tool row alone (hold at SS -140.2 ps, TT -91.4 ps, FF -61.7 ps, at ``rx3_data[115]``, tried again), and electrical on the slew row (7 pins at SS, 6 at TT and 5 at FF, 361.5 ps at worst).
Setup (+11.7 ps at SS), the static drop on VDD (1.49%) and power (144.9 mW) are as before, DRC and LVS pass, and mutant 32 again stands as a survivor.

