make signoff from a clean checkout
==================================

Run ``make-signoff-1``: ``make signoff`` in a fresh clone of commit 59e01c7 with an empty build folder, eight threads for the flows and ``-j 8`` for sign-off.

The first attempt ended after 155 minutes, in the top's detailed route, on a stop command that was meant for another run.
``make signoff`` was then started again in the same clone, and it went on from the top's global-route database, since every stage reruns only when the digest of its inputs changes.
The second part took 161 minutes, so the whole run took about 5 hours 15 minutes of wall time on a machine shared with other runs.

It rebuilt both levels from the sources to GDS and gave the figures of runs ``port-route-1`` and ``top-route-2`` again, which that commit's layouts came from:

======================================  ===============================================================
Step                                    Result
======================================  ===============================================================
``signoff run`` on ``ibuf_port``        SIGNOFF PASS, 27 checks
``signoff run`` on ``ibuf_top``         SIGNOFF OPEN, 24 passed, open: gatesim, ir, drc, slack, clocks,
                                        electrical (the rows of ``signoff/pending``)
four-state reset check                  PASS, 500 core cycles
scan flush, partition and hierarchy     PASS, 4 and 37 chains
flat timing                             FAIL: func setup -11.0 ps at SS, func hold -17.9 ps at FF, shift
                                        hold -87.2 ps at SS
partition targets                       PASS
top targets                             FAIL: channels 12.02 um, IR 2.58% and 3.42%, core skew 215.3 ps
======================================  ===============================================================

The command ended with exit status 1, as it must while any check fails.
