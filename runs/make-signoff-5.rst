Early branch repeaters and balance on the routed top
====================================================

Run ``make-signoff-5``: ``make signoff`` in the build folder of run ``make-signoff-4``, on commit 72525a1, twelve threads for both flows, ``-j 3`` for the partition's sign-off and ``-j 12`` for the top's.
Every stage reruns when the digest of its inputs changes. The partition's stages and the top's stages up to the hold stage kept their digests and were not run again, so the run is the one that a clean checkout of 72525a1 gives, with those stages taken from ``make-signoff-4``.

Cause
-----

Run ``make-signoff-4`` stopped in the top's last hold round, whose slow session found the early branch's eastern taps over the slew limit (``early_tap_7/A`` 529.2 ps and ``early_tap_3/A`` 482.3 ps at SS, limit 320).
A session on the hold stage's database read both halves of the early branch as one routed net each, from a BUFx24 to eight loads over some 190 x 125 um: the taps of four bank gaps above the SRAM row and four clock gates' delay chains above and below it.
The loads of the eastern half arrived from 216 to 337 ps at SS, against 143 ps at the driver.
The delay chains that the tree stage had set on placement estimates no longer matched. Gate registers ran from 408.5 ps (``u_regs/g_port[7]`` copy registers, behind the slew stage's repeater) to 523.8 ps (bank pair 7's read registers, behind the slowest tap), against an ungated mean of 465.6 ps, and the flow's core skew read 114.5 ps.

Fix
---

Two stages now run between the hold stage and the clock stage (commits 2b1caa2 and 72525a1):

- ``early_split`` gives every net of the early branch with a load over 300 ps at SS a chain of BUFx12f repeaters to each group of loads within 15 um, the first 8 um from the driver and one more for every 60 um beyond.
- ``early_balance`` then sets delay chains on the extracted wires, to the tree stage's targets: each SRAM clock 80 ps ahead of the registers' mean at FF, in front of the SRAM's own clock buffer, and each gate's registers on the ungated mean at SS. Chains are only added.

In the first trial the SRAM chains stood at the macro's clock pin, and the clock stage stopped on a BUFx2 that drove ``u_bank_p5_b1``'s clock pin at 77.7 ps at TT (FLW-0581). Commit 72525a1 moved them in front of the SRAM's clock buffer, and the stage was run again from the split's database.

Result of the two stages
------------------------

``early_split`` found two nets over the limit, ``clknet_1_1_0_core_clock_early`` (529.2 ps) and ``clknet_1_0_0_core_clock_early`` (312.5 ps), and put 42 repeaters on them. ``early_balance`` put 46 delay buffers on 4 SRAMs and 24 gates.
Each stage's detailed route ended with no violation, in 27 and 29 minutes.
On the result the early branch's worst input slew is 65.3 ps at SS, at ``u_bank_p7_b1``'s macro clock pin, and the taps of gaps 3 and 7 read 22.6 and 35.5 ps.

=====================================  ==========================  ==========================
Top, flow figures                      hold stage                  early branch stages
=====================================  ==========================  ==========================
Early branch, worst input slew, SS     529.2 ps                    65.3 ps
Top registers, SS                      407.8 to 522.3 ps           432.8 to 500.9 ps
Core skew, SS (flow)                   114.5 ps                    95.9 ps
Core skew, FF (flow)                   120.3 ps                    64.1 ps
Setup, SS, slow corner alone           +7.4 ps (``nbr_out[352]``)  +4.7 ps (``nbr_out[352]``)
Hold, SS, slow corner alone            +14.0 ps                    +18.0 ps
Hold, FF, fast corner alone            +8.5 ps                     -3.3 ps (``u_port2/cfg_wdata[30]``)
=====================================  ==========================  ==========================

The setup and hold rows were read in sessions of their own with one corner loaded, on each stage's database and SPEF. The hold misses at FF are at ``u_port2``'s configuration inputs, whose copy registers the new chains put 16 ps earlier than in the hold stage, and the last hold round repairs them.
The skew is the flow's, which adds each partition's least and largest insertion from its view to its pin's arrival. Its ends are now partitions' registers, ``u_port4``'s earliest at 414.9 ps and ``u_port7``'s latest at 510.9 ps, whose pins arrive from 249.2 to 295.2 ps at SS.
One gate's registers stayed late: ``u_regs/g_port[4]``'s copy registers at 490.5 ps against 468.0 ps, which the repeaters had made 12 ps later and which a chain that is only added cannot bring back.
The SRAM clocks at FF read 205 to 258 ps against a target of 217.2 ps. Those of bank pairs 0, 4 and 7 stay 22 to 41 ps behind the target, as before the stages, and the hold round carries their input hold.
The stages' own two-corner sessions read setup at -4.4 ps at SS, on the same output, where the slow corner alone reads +4.7 ps, as sign-off does.

Last hold round and final layout
--------------------------------

The clock stage found no clock pin over 56 ps at TT and no trunk buffer at a row end, so it changed nothing.
Every session of the last hold round ran: no pin over 320 ps of slew at SS, the worst clock pin 43.8 ps at TT (``u_bank_p7_b1``'s macro), and 484 entries under the 8 ps margin over the twelve sessions, most of them in the fast functional ones.
The round put 380 hold buffers at 273 pins, and its route ended with no violation in 30 minutes.
Its report read setup +4.4 ps at SS and hold +17.7 ps at SS and +7.2 ps at FF, with 3,036 hold buffers, 3.41% of the top's cell area.
The final layout has 45,339 cells, 267 of them SLVT (0.6%).

Sign-off and the project's checks
---------------------------------

``signoff run signoff/ibuf_top.toml`` gave SIGNOFF FAIL with 24 checks passed, slack among them (36 of 36 items, every setup and hold item of both modes at SS, TT and FF), and drc, lvs, routing, clocks and electrical::

    FAIL  equiv        5 of 6 items passed, 172 s
            fail registers: 5 of 6772 registers' next states differ from the synthesised netlist: u_xbar.column_out[0][340], u_xbar.column_out[0][404], u_xbar.column_out[0][468], u_xbar.column_out[0][532], u_xbar.column_out[0][596]
    FAIL  gatesim      14 of 24 items passed, 315 s
            fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: BENCH ERROR at 158 ns: frame port 1 seq 1 (94 bytes, class 1) segment 7 byte 2 is 8c, expected 9c (lane 0)
    ERROR power        0 of 1 items passed, 420 s
    ERROR ir           0 of 1 items passed, 420 s
    FAIL  rtl          5 of 6 items passed, 603 s
            fail registers: 804 of 6341 registers' next states differ from the RTL: u_packer.deficit[1][0], u_packer.deficit[1][10], u_packer.deficit[1][11], u_packer.deficit[1][12], u_packer.deficit[1][1] and 799 more
    FAIL  record       13 of 16 items passed, 0 s
    SIGNOFF FAIL ibuf_top (not signed off): 24 passed; failed: gatesim, equiv, rtl, power, ir, record; not applicable: frozen, antenna, rebuilt, faults

Power and drop did not run, since the workload fails on the final netlist, so the drop of this layout is still unread. The record check fails on the unmeasured power and on the cell area and excepted endpoints, which moved with the RTL.

Equivalence and the gate-level runs fail on one net. The tree stage re-stitches the top's scan chains in the tree's order, and the chain's tail walk (``chain_tail`` in the scan script) went back from ``scan_out[32]`` through every buffer to the chain's last flop. One of those buffers, ``wire18765``, was a repair buffer that drove both the scan-out path and five ``u_xbar`` registers' logic from ``u_bank_p1_b1``'s ``read_data[84]``, and its input moved to the new last flop (``u_regs`` ``slot_count[4]``). On the tree stage's input database (``tree_main.odb``) the connection is right, and on its output (``tree.odb``) it is wrong. Bit 20 of every segment of column 0 then carried the wrong data, which is the bit that every gate-level run flags. Commit 87b94ae stops the walk at the first net with other loads. On the tree stage's input database the new walk gives the same tail pin for chains 33 to 36 and ``wire18764/A`` in place of ``wire18765/A`` for chain 32. The fix needs a new layout from the placement stage on. On the tree stage's output of run ``make-signoff-6``, which has the fix, ``signoff run --only equiv`` (in a scratch folder, with that database as the final one) passes 6 of 6 items, and ``wire18765`` keeps its input.

The rtl check fails on 804 registers of the packer, the crossbar, the slot output and the register block's segment counter, with 415 registers of the RTL and 388 of the netlist left without a partner, among them ``u_packer.deficit[8][*]`` and ``u_packer.deficit[0][13..25]``. It fails the same way on the tree stage's input database, before the scan fault, so the scan fault is not its cause. The same check on the layout and RTL of run ``make-signoff-3`` passes again today (run in a scratch folder, 133 s). The packer's RTL has not changed since that run, but its synthesized netlist has: 7,974 cells in this run's netlist against 8,088 in that of ``make-signoff-3``. A new synthesis of the present RTL in a scratch folder gives this run's netlist byte for byte. A sequential check of the two packer netlists from a zero state was not meaningful, since the two netlists store some registers inverted. Sign-off's gate-level check runs all twelve bench runs on the synthesized netlist, from four start states each, and every one passes, the scheduling and workload runs among them. The registers left without a partner are bits of flattened arrays. Synthesis names the packer's sixteen 13-bit deficits ``deficit[0][0..103]`` and ``deficit[1][0..103]``, eight queues each, so the netlist's ``deficit[1][0]`` is queue 8's bit 0: a script that walks that register's input cone in the synthesized netlist reaches ``quantum[88]``, in this run's netlist and in that of ``make-signoff-3`` alike. The RTL's ``deficit[1][0]`` is queue 1's. The check reports exactly that pair as different and leaves the RTL's ``deficit[8]`` and the netlist's ``deficit[0][13..25]`` (queue 1) without a partner, so it paired the two by their equal names, and the registers that they feed then differ too. The crossbar's ``column_out`` and ``select`` arrays are named the same way. Why the same names passed in ``make-signoff-3`` is not known.
To test the pairing, the two arrays' registers in a copy of the tree stage's output of run ``make-signoff-6`` were renamed to their RTL names (``deficit[h][13q+b]`` to ``deficit[8h+q][b]``, and ``head_length`` with 11 bits), and ``signoff run --only rtl`` on that copy passed 6 of 6 items, the crossbar and slot output among them.
Commit 4b592e2 therefore gives those registers their RTL names: ``register_names.py`` writes ``synth_named.v``, the netlist that sign-off now compares, and the final stage renames the same registers in the database, both from one table. With that netlist and the renamed copy, ``--only equiv,rtl`` passed both checks, 6 of 6 items each. This is the first rtl check of the top on the present RTL.

The project's checks on the same layout:

- The four-state reset check, the scan flush of the partition's final netlist and that of the whole hierarchy (37 chains, 4,522 shifts) pass. The scan flush does not see the fault above, because it follows the scan path and not the functional one.
- Flat timing fails on one path, hold at FF, -2.2 ps from ``u_regs/g_port[0].copy_wdata[10]`` into ``u_port0/u_regs/wdata_q[10]``, with a hold buffer of the last round already on it. The round's flat session had listed that partition pin (``u_port0/cfg_wdata[10]``) at +4.1 ps, inside the 8 ps margin, and the round's delay buffer on it (``hold_eco_259_0``) takes 29.0 ps of the final path, and yet the path came out faster. Flat sessions on the netlist before and after the round show why::

    before  u_regs/_3703_/Y (INVx1)      cap 15.8  slew 80.8  delay 26.6
            u_port0/input1949/Y (BUFx2)                       delay 32.0   arrival 364.6
    after   u_regs/_3703_/Y (INVx1)      cap  8.2  slew 43.3  delay 12.1
            hold_eco_259_0/Y (BUFx2)                          delay 29.0
            u_port0/input1949/Y (BUFx2)             slew  7.0  delay 10.4   arrival 357.5

The buffer at the partition's pin took the top's long wire off the partition's input buffer and gave that buffer a sharp input, so the path lost 36.1 ps there against the buffer's 29.0 ps. The hold stage's gain of 9 ps a buffer at FF does not hold for the first buffer at such a pin, and every hold chain at a partition's pin now gets one buffer more (commit edd9598). On this run's inputs to the round that plans 542 buffers at 273 pins, against 380. Every other flat item passes (setup +8.6 ps at SS, shift-mode hold +8.5 ps at FF).
- The target scripts pass every item but the drop, which they cannot read: core insertion 432.7 to 517.1 ps at SS over 20,473 flops, skew 84.3 ps at SS and 65.8 ps at FF, the SRAM clock pins 82.5 to 155.7 ps ahead of the flops' mean at SS, receive skew 23.0 ps at SS, channels 11.94 to 11.99 um, hold buffers 3.41% of the top's cell area.

=============================  ======================  ======================
Top, flat and target scripts   ``make-signoff-3``      ``make-signoff-5``
=============================  ======================  ======================
Core skew, SS                  98.7 ps                 84.3 ps
Core skew, FF                  89.1 ps                 65.8 ps
SRAM clocks ahead, SS          67.4 ps at least        82.5 ps at least
Flat setup, SS                 +3.3 ps                 +8.6 ps
Flat hold, FF                  +4.2 ps                 -2.2 ps
Hold buffers                   2.30%                   3.41%
Static drop                    1.55% VDD               not read
=============================  ======================  ======================

Next
----

A new layout of the top from the placement stage, with the chain fix and the row-end move for every strong clock buffer (commit d0871aa), was started as run ``make-signoff-6``, in a new clone whose build folder began as a copy of this run's, so that only the stages whose inputs changed run again. The stages that it finishes are saved in its build folder. Its final stage will carry the register renaming of commit 4b592e2.
