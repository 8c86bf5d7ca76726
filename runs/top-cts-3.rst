Early branch roots moved to their loads' centre, judged at global route
=======================================================================

Run ``top-cts-3``: a trial of the clock tree stage that was not committed, with eight threads, in a build folder of its own.
It started from the tree database of the first tree session of ``top-route-6`` (``tree_main.odb``, ``tree_loads.tcl``), ran ``cts_balance.tcl`` with one addition, then ``cts_repair.tcl`` and ``groute.tcl`` as committed, and stopped at global route.
The addition moves each upper buffer of the early branch to the centre of its loads' box right after the tree builder, the half roots first, before legalization:

::

    [INFO FLW-0399] clkbuf_1_0_0_core_clock_early of clknet_1_0_0_core_clock_early moved from 189.378 129.954 to 126.364 129.934
    [INFO FLW-0399] clkbuf_1_1_0_core_clock_early of clknet_1_1_0_core_clock_early moved from 310.966 129.954 to 373.036 129.685
    [INFO FLW-0399] clkbuf_0_core_clock_early of clknet_0_core_clock_early moved from 250.801 129.954 to 249.145 129.809

Unlike the move on the routed layout (``top-slew-2``), the balancing that follows sees the new places and sets the delay chains from them.

Results
-------

Against the global route of ``top-route-6``, which is the one under the layout of record (``reports/groute.rpt``, estimated parasitics of the global routes):

===================================  =============  =============
At global route                      top-route-6    top-cts-3
===================================  =============  =============
Setup at SS                          +11.6 ps       +12.0 ps
Hold at SS                           +10.0 ps       +10.8 ps
Hold at FF                           +10.0 ps       -0.6 ps
Core skew at SS, all flops           86.0 ps        107.6 ps
Core skew at FF                      84.9 ps        72.6 ps
Pins over 320 ps                     35             15
``early_tap_0`` A                    343.7 ps       under 320
Hold buffers                         1.35%          1.39%
Overflow                             0              0
===================================  =============  =============

At the tree stage (placement estimates), the SRAM clock pins spread over 254 to 289 ps at FF against 223 to 290, and the tree session needed 314 hold buffers against 495.
The early tap of port 0 no longer breaks the slew limit at global route.
The SS skew of 107.6 ps breaks the 100 ps target: ``u_port4``'s clock pin arrives at 261.6 ps at SS against 299.9 to 320.7 ps for the other partitions (276.6 ps in ``top-route-6``), although the tree stage's report had it at 289.0 ps in both runs.
The one hold miss at FF is the neighbor input ``nbr_in[111]`` into ``u_passthru/stage[111]``.

Not done
--------

- The cause of the early ``u_port4`` pin at global route was not traced. The move changes only the early branch, so the likely cause is the global routes of the partition trunk near the moved half root.
- No detailed route, extraction or sign-off was run on this trial, and the change is not in the flow. Committed, it reruns the whole top from the tree stage.
