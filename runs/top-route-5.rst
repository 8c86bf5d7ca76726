Top rebuilt with gap taps and a full route after the repair
===========================================================

Run ``top-route-5``: ``make top-final`` with eight threads on the views of ``port-route-3``.
Synthesis, floorplan, grid and placement were those of ``top-route-4``, whose signatures had not changed, so the run started at the clock tree stage with the flow of commit f6a231c.
The repair stage on the routed layout is that of commit c62cf6b (commits 48f47f8 and c62cf6b, below).

Clock tree and global route
---------------------------

The clock tree stage gave the figures of the trial ``top-groute-4`` at four threads (core skew 66.0 ps at SS and 74.3 ps at FF, 495 hold buffers).
The global route did not: with eight threads the partitions' clock pins came out closer together, and the core skew after repair was 86.0 ps at SS where the trial had 101.3.

==========================================  ===============  ===============  ===============
Item, after global route and repair         ``top-route-4``  ``top-groute-4``  ``top-route-5``
==========================================  ===============  ===============  ===============
first global route: setup / hold, SS        -18.5 / -50.3    -7.2 / -37.7     -7.5 / -25.3
setup, SS                                   +7.0 ps          +13.0 ps         +11.6 ps
hold, SS / FF                               +10.0 / +9.6     +10.2 / n/a      +10.0 / +10.0
core insertion, whole hierarchy, SS         465.1 to 549.1   not kept         453.1 to 539.1
core skew, SS / FF                          83.9 / 76.3      101.3 / n/a      86.0 / 84.9
hold buffers                                3,029 (3.58%)    1,465 (1.76%)    1,114 (1.35%)
==========================================  ===============  ===============  ===============

Detailed route and extraction
-----------------------------

The router took 71 minutes to no violations.
On the extracted layout setup was -22.9 ps at SS (TNS -86.9 ps), hold -5.6 ps at SS and -11.6 ps at FF, against -27.1, -13.7 and -23.8 ps in ``top-route-4``.
87 pins were over the slew limit at SS (462.6 ps at worst, ``u_bank_p6_b1``).
The core skew on extracted wires was 108.9 ps at SS and 76.5 ps at FF: the clock pins of ``u_port0`` and ``u_port4`` arrived at 248 ps at SS against 271 to 290 ps for the other partitions.

Repair stage
------------

The shift-mode session read the MAC inputs' hold against the scan clock at -24.7 ps (``rx7``), -24.6 (``rx5``), -20.0 (``rx6``) and +0.3 ps (``rx4``) at SS, and +34.6 to +43.3 ps on the upper partitions.
It chose three delay buffers at the core and APB muxes' scan inputs and 3, 3, 3, 3, 1, 0, 0 and 0 at the receive muxes.

The repair session swapped 92 cells on paths under 5 ps of setup and 45 slew drivers to SLVT.
Design repair inserted 94 buffers and left 25 pins over the slew limit, the new driver upsizing took that to 21, and 21 buffers went in halfway along those wires.
Hold repair inserted 678 buffers for 267 endpoints under the 8 ps margin (1,510 in ``top-route-4``).
949 cells were new or changed and 1,760 nets touched.

The stage then removed every signal wire (948 touched, 45,198 others) and routed the whole top again on the kept global routes (commit 48f47f8), since routing only the touched nets had stopped twice on DRT-1231 at partition pins of untouched nets in ``top-route-4``.
A trial on the repaired database of ``top-route-4`` in which only the partitions' nets lost their wires as well passed the router's first pass (9,568 violations) and was stopped in its second to free memory for this run, so it settled nothing.

The first full route ended with no violations after 66 minutes, and then the stage failed writing the router's DRC report (``ODB-0269 Unable to open $build_dir/reports/eco_drc.rpt``): the command stood inside the braces of a ``tee``, which left the variable unsubstituted, and nothing was saved.
The stage calls the router directly since commit c62cf6b, and was run again from the extraction.

The second repair stage gave the same counts and routed the whole top in 60 minutes to no violations.
The final layout has 40,407 cells, 265 of them SLVT (0.7%), and 1,341 hold buffers (1.61% of cell area).

Sign-off
--------

``signoff run signoff/ibuf_top.toml -j 8 --record`` (signoff 1.6d, 36 minutes) gave SIGNOFF FAIL, 21 checks passed.
DRC, clocks' slew (59 pins over in ``top-route-3``), equivalence, crossings, the bench, coverage, mutants, power (144.8 mW), macros, placement and the constraints pass.

::

    FAIL  grid      fail connected/VDD: 24 pins and shapes are cut off: clkbuf_4_0__f_u_bank_p0_b0/read_clk/VDD, ...
    FAIL  lvs       fail shorts: 2 shorts: VDD to VSS, VDD to VSS
    FAIL  routing   fail shorts: 1 shorts: VDD to VSS on M1 at 31.077 103.680 um
    ERROR ir        error drop/VDD: VDD is not in one piece; see the check grid
    FAIL  slack     fail setup/func/SS: -0.012647 ns (at least 0), nbr_in[463] to u_passthru/stage[463]$_DFF_P_/D
                    fail output_setup/func/SS: -0.006445 ns, u_passthru/nbr_out[481]$_DFF_P_/QN to nbr_out[481]; 3 of 879
                    fail hold/func/SS: -0.14016 ns, rx3_data[115] to u_port3/rx_data[115]; 1088 of 17333 endpoints
                    fail hold/shift/SS: -0.012675 ns, nbr_in[471] to u_passthru/stage[471]$_DFF_P_/D; 19 of 11174
                    fail hold/shift/FF: -0.016691 ns, u_packer/read_row[3]$_DFF_P_/QN to u_bank_p0_b0/u_sram/u_macro/addr_in[3]; 99 of 11174
    OPEN  electrical  fail slew/func/SS: 36 pins over; worst u_xbar/column_out[1][577]$_DFF_P_/D 0.5822 ns (at most 0.32)
    OPEN  gatesim   0 of 16 items passed
    FAIL  clocks    fail pending/slew/*: nothing fails under the pending row ibuf_top:clocks:slew/*: remove the row

Causes, as far as read:

- Grid, LVS, routing and IR drop: twelve leaf buffers (eleven of the read clock trees of ``u_bank_p0_b0`` and ``u_bank_p2_b1``, one of the core tree) stand in the orientation of the other row parity, so their supply pins lie on the opposite rails.
  A check of every cell's orientation against its row found the same twelve in the first clock tree database, right after the leaf buffers changed places with logic cells, and in every later one.
  The clock tree stage now flips every cell to its row's orientation after that step (``orient_to_rows``); on that database it flipped exactly these twelve. It has not been run through a layout yet.
- Shift-mode hold: the receive inputs, which missed by 64.1 ps in ``top-route-3``, now pass. What misses is neighbor bus and APB inputs and the packer's read row registers into the SRAM address pins at FF, which the repair stage's functional-mode hold repair does not see.
- Slew: the 21 buffers put halfway along wires all hang on one driver net, which now reaches their inputs at 534 to 560 ps. The halfway split is the wrong fix for a net of many loads, and design repair's estimates miss these wires.
- Gate-level runs: the top simulates its partitions as RTL, and from random starts their assertions fire within 6 ns, before any reset: an immediate assertion in ``ibuf_writer`` (line 294) guarded only by ``core_rst_n``, and the fill checks of ``ibuf_elastic``, whose reset flags the random start sets. The synthesized netlist fails the same way, so the layout is not the cause. A trial that gave the partition's final netlist as its simulation model was stopped and dropped, since a hardened block is simulated as its RTL at the top.
- Functional hold at the MAC inputs is the tool row, tried again with signoff 1.6d: 140.2 ps at SS, as in ``top-route-3``.

Own checks
----------

- Scan flush of the whole hierarchy: 37 of 37 chains (``make scan-flush-top``).
- Four-state reset check: pass (``make reset-x``).
- Flat timing (``make flat-timing``): setup -26.4 ps at SS (``nbr_in`` into the pass-through), functional hold +9.3 ps at SS and +5.9 at TT, -16.7 ps at FF (``u_packer/read_row[3]`` into ``u_bank_p0_b0``'s address), shift-mode hold +3.2 at SS and -16.7 ps at FF.
- Targets (``make targets-top``): channels 11.98 um, SLVT 0.7%, hold buffers 1.61%; the IR drop target could not be read, since sign-off computed no drop.

Next
----

- Run the top again from the clock tree stage with ``orient_to_rows``.
- Repair shift-mode hold in the repair stage as well (neighbor, APB and SRAM address paths), and replace the halfway split with buffering that follows the loads.
- Make the partitions' assertions hold from a random start (an RTL change for a failing sign-off check), then rebuild both levels.
- Move the clock pins of ``u_port0`` and ``u_port4`` about 20 ps later on routed wires.
