make signoff on the present flow, from a clean checkout
=======================================================

Run ``make-signoff-2``: ``make signoff`` in a fresh clone with an empty build folder, eight threads for the flows, ``-j 6`` for the partition's sign-off beside the top's flow and ``-j 8`` for the top's.
It started from commit 7e7ba3c.
The clone was fast-forwarded twice while the run stood in stages that none of the new commits touched: to commit 5bcf357 during the partition's detailed route (the top's hand-off views, the scheduling plusarg, documents), and to commit bd7d133 after the partition fix below.
Every stage reruns when the digest of its inputs changes, so the run is the one that a clean checkout of the last commit gives.

Partition rebuilt from its RTL
------------------------------

The partition's layout of record, ``port-route-3``, was built from the RTL of commit 8c19d32.
Commit ea29538 renamed cells in the synthesized netlist, so this run placed and routed a different netlist, and the layout came out different: at 70% of its first pass the detailed route had 6,821 violations where ``port-route-3`` had 6,985, and it ended clean in 54 minutes.

The first sign-off of that layout (signoff 1.6d) failed on two checks::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 12 pins over; worst u_elastic/place1583/A 0.3262 ns (at most 0.32)
    FAIL  slack        29 of 30 items passed
            fail hold/shift/FF: -0.003483 ns (at least 0), u_elastic/read_gray[4]$_SDFFE_PP0P_/QN to
            u_elastic/u_read_pointer_sync/stage1[4]$_SDFF_PN0_/D; 5 of 12160 endpoints miss

- All twelve slew pins are loads of one net (``u_elastic/net1585``, 77 loads) from a BUFx6f placement buffer. The wire, not the driver, takes most of the transition. The ECO stage now swaps the driver of any net over the limit to its SLVT flavour, which keeps its footprint and its wires. That took the worst pin from 326.2 to 316.2 ps.
- The hold misses are the read pointer's Gray bits into the first stage of their synchronizer, from the core tree (102 ps at FF) to the receive tree (140 ps). In shift mode ``scan_en`` holds SE at 1 on every scan flop (``report_constant`` gives SE 1 at that flop), and the SDFH cell's hold checks on D carry the Liberty conditions ``!SE * SI`` and ``!SE * !SI``. The timer does not apply those conditions, so it still checks D. The shift SDC now drops the hold check on D at the first stages of the elastic buffer's crossings, as the functional SDC does, and flat timing does the same on every copy. The scan inputs of those flops keep their checks. In ``port-route-3`` the same paths passed by chance.

Both changes are in commit f525e60.
The ECO stage, the final stage and the views ran again (3.6 minutes), and the flow's report gave shift hold at FF +9.0 ps and no pin over the slew limit.
The partition's timing views came out unchanged, so the top's stages up to the clock tree, which had already run on them, stood.

``signoff run signoff/ibuf_port.toml -j 14 --record`` then gave SIGNOFF PASS, 25 checks (the record check is not compared in a recording run).
The new exception raised the exception count from 12 to 13 and the excepted endpoints from 336 to 353, and the recorded figures were committed in bd7d133.

==============================  ====================  ====================
Partition                       ``port-route-3``      ``make-signoff-2``
==============================  ====================  ====================
Setup, SS                       +9.3 ps               +10.0 ps
Hold, functional, FF            +9.5 ps               +9.0 ps
Hold, shift, FF                 +9.5 ps               +8.7 ps
Slew, worst pin                 under 320 ps          316.2 ps
Static drop                     0.20%                 0.22%
Power                           3.16 mW               3.15 mW
Cells at synthesis              22,234                22,235
Cell area                       3,852.4 um2           3,848.2 um2
SLVT share                      0.8%                  0.1%
Hold buffers                    2 cells               5 cells (0.01%)
==============================  ====================  ====================

The partition's target scripts (``make targets-port``) and the scan flush of its final netlist (``make scan-flush-port-final``, four chains, 4,522 shifts) pass on this layout.

Top
---

The top's flow went on from its global route stage on the partition's views of this layout, since its stages up to the clock tree had run on the same views before the partition fix.
The stages' own reports (flow timing with the partitions' views, SS and FF, and the flow's clock report, which reads the partitions' insertion from their views and so gives more skew than flat timing does) compare with those of the top of run ``top-hold-1`` as follows:

=================  ==============================  ==============================
Stage              ``top-hold-1``                  ``make-signoff-2``
=================  ==============================  ==============================
global route       setup +11.6, hold +10.0 (FF),   setup +9.7, hold +6.6 (FF),
                   skew 86.0                       skew 94.8
routed             setup -19.6, hold -11.2 (FF)    setup -32.4 (TNS -120.2),
                                                   hold -14.0 (FF)
threshold swaps    setup +12.4, hold +1.9 (FF),    setup +5.7, hold -15.3 (FF),
                   skew 108.2                      skew 120.2
slew stage         setup +16.2, hold -6.5 (FF),    setup +4.2, hold -3.8 (SS) and
                   skew 108.4                      -15.2 (FF), skew 101.2
hold stage         setup +15.0, hold +6.3 (FF)     setup +8.6, hold +9.0 (SS) and
                                                   +6.3 (FF), skew 101.5
=================  ==============================  ==============================

Figures are in ps, at SS unless marked.
The repair stage routed the whole top again (0 violations after its passes), and the slew stage put 27 repeaters on 13 signal nets and one on a net of the early clock branch that was over the limit.
The hold misses before the hold stage are ``nbr_in`` inputs into the pass-through's first stage, ``u_port4``'s outputs into the packer's head rows and one SRAM read data bit into the crossbar, the endpoints that the hold stage is there for.

The hold stage gave 90 delay buffers to the 83 endpoints under its 8 ps margin, routed them and their neighbours' nets again with no violation left, and left the flow's hold at +6.3 ps at FF.
The final layout has 40,695 cells, 403 of them SLVT (1.0%), and the GDS, SPEF, netlist and the top's hand-off views were written.

In ``make signoff`` the partition's sign-off, run beside the top's flow, gave SIGNOFF PASS with 26 checks, the record check included.
The clone had no locked copy of the limits beside it, so the lock check was not applicable there. CI compares the limits files with their locked copy on every landing.

The project's checks that ended before this record was written: the four-state reset check, the scan flush of the partition's final netlist and of the whole hierarchy (37 chains, the same lengths and parities as in ``top-hold-1``) pass.
Flat timing of the hierarchy fails on hold::

    FAIL flat hold func fast: worst slack -1.7 ps
         u_port6/g_queue[0].u_queue/head_len[2] to u_packer/head_length[1][46]
    FAIL flat hold shift slow: worst slack -13.9 ps
         rx6_data[118] to u_port6/u_rx_in/data_q[118]
    FAIL flat hold shift typical: worst slack -7.4 ps

Setup passes in both modes at every corner (+8.0 ps at SS), and so do functional hold at SS (+9.0 ps) and TT (+6.6 ps) and shift hold at FF (+2.0 ps).
The functional misses are the boundary paths that were thinnest in ``top-hold-1`` (+0.5 ps at FF there): partition outputs into the packer's head registers, and one configuration copy into ``u_port7``.
The top's hold stage times them against the partition's view, which is a few picoseconds kinder than the flat netlist.
The shift misses are ``u_port6``'s MAC inputs, whose 80 ps minimum delay counts from the mean ``scan_clk`` arrival of every register, in this top later than those receive registers.
Neither was looked into further in this session.

Not done
--------

- The top's sign-off and the project's checks had started, beside each other, when this record was written, and no result of them is given.
  ``make signoff`` in the same clone takes them up again, and every stage of both flows is up to date there.
- The figures above are the flow's own. The top's sign-off of record is still that of run ``top-hold-1``, on the partition layout of ``port-route-3``.
