Top clock trees with gap taps, judged at global route
=====================================================

Run ``top-groute-4``: a trial of clock tree changes on the placed database of run ``top-route-4`` (same commit, same placement), through the clock tree stages and global route with repair, four threads, in a build folder of its own.
It was not routed further.
The changes were committed after it (commit f6a231c), for the next build of the top.

Cause
-----

In runs ``top-route-3`` and ``top-route-4`` the read data registers of bank pair 2 (``u_bank_p2_b0``, ``u_bank_p2_b1``) were clocked about 110 ps late on global routes, against the clock tree stage's placement estimate.
Tracing the clock path of ``u_bank_p2_b1/read_data[14]`` on the tree database showed two causes:

- The early branch net ``clknet_2_2_0_core_clock_early`` (one BUFx16f) drove ten clock gates from x = 275 to 470 um across the SRAM row, where M6 is the only horizontal routing layer. The gates at its west end, pair 2's, lie beyond two SRAMs from the driver.
- The bank gaps are full of read data registers, so legalization had pushed the gated trees' leaf buffers up to 60 um away, into the next gap or the slit between pairs (``clkbuf_4_10__f_u_bank_p2_b1/read_clk`` at x = 333.4 um for registers centred at 287.3 um). The same held for bank pair 0 and for two leaves of the APB tree.

Four of pair 2's gated leaves also drove four registers each over 50 to 66 um, which the leaf split of the tree stage does not reach, since it looks only at the register tree's leaves.

Changes
-------

- The early branch's loads in each bank gap (the read clock gates and the SRAM clock buffers) hang on one tap buffer (BUFx12f) in the strip above the SRAM row at the gap's centre, so the tree builder joins the taps through the strip.
- The gated trees' leaves over 40 um are split in two, as the register tree's are.
- A leaf buffer more than 15 um from its registers' centre changes places with the nearest logic cell at least as wide, which legalization then settles (22 leaves moved).
- The delay chains of each balancing round are legalized, with the tree builder's buffers held, before the round measures them.

Figures
-------

=========================================  ======================  ======================
Item, placement estimate then global route  ``top-route-4``         ``top-groute-4``
=========================================  ======================  ======================
hold buffers after the tree                 1,578 (1.93%)           495 (0.61%)
core skew at the tree, SS / FF              71.6 / 67.7 ps          66.0 / 74.3 ps
first global route: setup, SS               -18.5 ps                -7.2 ps
first global route: hold, SS                -50.3 ps (pair 2)       -37.7 ps (neighbor bus)
first global route: top registers, SS       465.1 to 567.7 ps       487.1 to 551.6 ps
after repair: setup / hold, SS              +7.0 / +10.0 ps         +13.0 / +10.2 ps
after repair: core skew, SS                 83.9 ps                 101.3 ps
after repair: hold buffers                  3,029 (3.58%)           1,465 (1.76%)
=========================================  ======================  ======================

Pair 2's read data registers are no longer the worst hold endpoints at the first global route.
Two things got worse and are open for the next build:

- The SRAM clock pins now arrive 223 to 290 ps at FF at the tree stage against a target of 217 ps, since the taps add a stage and their loads are not delayed below the target.
- The clock pins of ``u_port0`` and ``u_port4`` came out 20 to 40 ps earlier on global routes than the other partitions', which set the skew of 101.3 ps.
