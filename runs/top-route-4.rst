Top rebuilt with clock cells held and a routed repair stage
===========================================================

Run ``top-route-4``: ``make top-final`` on a new machine with an empty build folder, eight threads, on the views of ``port-route-3``.
The flow is that of commit 70058a8 through detailed route, and of commit 1786d8e from the repair stage on (two faults of the new repair stage were mended on the way, below).
Synthesis gave 29,560 cells.

Changes against ``top-route-3``
-------------------------------

===============================================  ==========================================================
Change                                           Miss in ``top-route-3``
===============================================  ==========================================================
clock cells held in place while repair buffers   bank pair 2's read clocks 110 ps late at global route,
are legalized (clock tree repair, global route)  core skew 314.3 ps at SS, 1,761 hold buffers at global route
repair stage: design repair on the extracted     54 pins over the slew limit at SS
wires
repair stage: hold buffers in functional mode,   flat timing hold -3.8 ps at SS and -9.8 ps at FF
8 ps margin
repair stage: SLVT swaps under 5 ps of setup     ``nbr_out[488]`` -0.4 ps at SS in sign-off, +1.5 in the flow
repair stage: shift-mode delay chains at the     MAC inputs -64.1 ps of shift hold at SS
clock muxes' scan inputs, from extracted timing
receive input check waits for the first reset    gatesim: ``ibuf_rx_in`` check fired from random starts
(RTL, commit 8c19d32, in the partition views)
===============================================  ==========================================================

Clock tree and global route
---------------------------

Up to the tree's repair the run gave the figures of ``top-route-3`` (core skew 71.6 ps at SS, 1,578 hold buffers).
Holding the clock cells during the repairs' legalization kept the trees as balanced:

========================================  ================  ================
Item, after global route and repair       ``top-route-3``   ``top-route-4``
========================================  ================  ================
setup, SS                                 +6.7 ps           +7.0 ps
hold, SS / FF                             +7.1 / +9.8 ps    +10.0 / +9.6 ps
core insertion, whole hierarchy, SS       451.0 to 651.7    465.1 to 549.1 ps
core skew, SS / FF                        200.7 / 165.9 ps  83.9 / 76.3 ps
hold buffers                              4,322 (5.06%)     3,029 (3.58%)
========================================  ================  ================

Bank pair 2's read clocks still came out late on the first global route (``u_bank_p2_b1/read_data`` clocked at 612.7 ps at SS against a mean of 510 ps, hold -50.3 ps) and were mended by hold buffers.
The cause and a fix are in run ``top-groute-4``.

Detailed route and repair
-------------------------

The router took 60 minutes to no violations.
On the extracted layout setup was -27.1 ps at SS (TNS -81.1 ps), hold -13.7 ps at SS and -23.8 ps at FF, and 72 pins were over the slew limit (580.3 ps at worst, in the crossbar).

The shift-mode session read the MAC inputs' hold against the scan clock: the receive trees of the lower partitions shifted late (-56.9 ps at SS on ``rx6_data[115]``, -40.7 on ``rx5``, -25.2 on ``rx7``, -9.5 on ``rx4``), the upper ones had 26.8 to 45.2 ps, and no path out of a receive tree was under 300 ps.
It chose four delay buffers at the core and APB muxes' scan inputs and 3, 4, 4, 4, 2, 1, 0 and 1 at the receive muxes, which leaves at least 30 ps on every receive tree by its estimate.
The repair session then swapped 59 cells on paths under 5 ps of setup and 30 slew drivers to SLVT, design repair inserted 93 buffers (13 pins still over), hold repair inserted 1,510 buffers for 1,304 endpoints under the 8 ps margin, and 27 delay buffers went in at the muxes: 1,719 new or changed cells and 3,357 nets to route again.

Two faults of the new stage showed on the way and were mended:

- OpenSTA crashed (signal 11 in ``getProperty``) when the shift-mode session read the path ends of a search after starting the next one, which frees them (commit 34d061f).
- The router stopped in its second pass with ``DRT-1231`` (``Pin u_port5/wr0_data[57] does not have access point``), a write data pin of a partition, as in run ``top-route-2``. The stage's pattern for the pin name missed the router's wording, so it stopped instead of removing that net's wires and routing again (commit 1786d8e).

After the pattern was mended, the repair stage removed that net's wires and routed again. The second route stopped at the start of its second pass on the next pin, ``u_port5/wr0_data[58]``, so the cause is more likely the access to that group of partition pins (new cells or wires near the partition's edge) than one net, and removing one net's wires a round will not reach the end.
The run was stopped there, so ``top-route-4`` has no final layout, flat timing, target figures or sign-off.

Not done and next
-----------------

- Find what blocks access to ``u_port5``'s write data pins after the repair (hold buffers for the SRAM inputs legalized against the partition's edge are the first suspect), and keep the repair's new cells clear of the partition pins, or remove the wires of every net on that edge before routing again.
- Then finish the repair stage and sign off, or rebuild from the tree stage with the clock tree changes of run ``top-groute-4``.
