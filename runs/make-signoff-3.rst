make signoff after the three RTL repairs
========================================

Run ``make-signoff-3``: ``make signoff`` in a fresh clone with an empty build folder, twelve threads for both flows, ``-j 3`` for the partition's sign-off beside the top's flow and ``-j 12`` for the top's.
It was started from commit a24cb26 and fast-forwarded while it stood in stages that the new commits did not touch: to c1283b6 and b247347 (the top's hold stage and insertion report) during the partition's route, and to c813427 before the top's floorplan, after the partition's views changed (below).
Every stage reruns when the digest of its inputs changes, so the run is the one that a clean checkout of the last commit gives.

What changed
------------

Three faults found in verification changed the RTL (commit f03b3f4), each with a bench run that fails on the RTL of commit 3d48c16 and passes after the repair (commit a24cb26):

- ``ibuf_elastic``: the core side left its clear state on levels from receive flops that had not been clocked since power-up, and popped words that were never written. It now waits for ``rx_flushed`` to read low with its own flush request low, raises the request and waits for ``rx_flushed`` to read high. The receive side zeroes its pointers only while it is stopped and sees that request. Bench run ``powerup``, and ``make powerup-seeds`` from 60 random starts (44 fail on the old buffer, none on the new).
- ``ibuf_writer``: back-to-back one-word runts loaded bank 0 alone, faster than its handshake drains, and the elastic buffer overflowed. The end word of a runt or an errored frame is no longer stored, since the frame is rewound. Bench run ``runts``.
- ``ibuf_apb``: a core reset shorter than a ``pclk`` cycle could pass unseen on the APB side while the core side served the still-raised request again and reloaded ``held_rdata`` under the APB side's sample. After a reset the core side now serves nothing until the request has fallen, and the APB side synchronizes the core side's open state. Bench run ``apb_reset`` and assertion ``a_rdata_held``.

The assertion guards of ``ibuf_elastic``, ``ibuf_desc_queue`` and ``ibuf_bank`` now arm only after a reset seen low in four cycles in a row, since from random starts a one-cycle low out of the reset pipeline armed them before any real reset (nine of 40 seeds of the power-up run).

The constraints changed too. The top times each port's MAC inputs against a virtual clock at the mean arrival at the partition's receive registers (the top's arrival at the partition's ``rx_clk`` pin plus the partition's mean insertion, which the partition's view step writes for five transitions at the pin), so sign-off judges their hold and the pending row that covered the top's functional hold is gone.
The top's hold stage gives paths that start or end in a partition an 18 ps margin instead of 8 ps.

Partition
---------

The partition was rebuilt from the new RTL (22,266 cells at synthesis) and routed clean.
Its first sign-off (signoff 1.6d, inside ``make signoff``) passed 25 checks and failed two::

    FAIL  crossings    3 of 6 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_elastic.core_clear (core_clk)
            to u_elastic.u_core_clear_sync.stage1 (rx_clk)
            fail synchroniser/u_elastic*rx_request: u_elastic*core_request: matches no crossing
    FAIL  record       16 of 17 items passed
            fail excepted_endpoints: 350, recorded as 353 (within 0.02)

The core side's clear flop is named ``core_clear`` in the netlist, after the output that it drives, so the configuration now names it so (commit 229aa83).
The three excepted endpoints fewer are the synchronizer ``u_rx_clear_sync``, which the new handshake no longer has.
