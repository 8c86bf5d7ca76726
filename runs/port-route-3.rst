Partition rebuilt after the receive check change
================================================

Run ``port-route-3``: ``make port-final port-timing`` at commit 8c19d32 on a new machine with an empty build folder, eight threads, then ``signoff run signoff/ibuf_port.toml --record`` (signoff 1.6d, four threads), ``make targets-port`` and ``make scan-flush-port-final``.

Why it ran
----------

The receive input check of ``ibuf_rx_in`` fired from random starts in the top's gate-level runs of run ``top-route-3``.
Commit 8c19d32 makes it a concurrent assertion that waits for a cycle with ``rx_ready`` low, as the elastic buffer's and descriptor queue's checks already do.
The flag drives nothing, and synthesis gave 22,234 cells as in run ``port-route-2``.

Result
------

The layout reproduced run ``port-route-2`` figure for figure: the 15 figures that ``--record`` writes to ``runs/signoff.csv`` did not change, and the flow's reports give the same insertion and slack.
SIGNOFF PASS, 26 checks passed (frozen, macros, antenna, rebuilt, levels, goals, faults and record not applicable), gatesim 16 of 16 items.

======================================  ========================================
Item                                    Value
======================================  ========================================
setup / hold, func                      +9.3 ps / +9.5 ps (sign-off)
power (workload)                        3.16 mW
cells at synthesis                      22,234
SLVT                                    188 of 23,144 cells (0.8%)
hold buffers                            2 cells, 0.00% of cell area
utilization, aspect                     58.1%, 2.000:1
core insertion, SS                      196.7 to 235.6 ps, spread 38.9 ps
receive insertion, SS                   209.8 to 232.6 ps, spread 22.7 ps
scan flush, final netlist               4 chains, 4,522 shifts, pass
======================================  ========================================

The detailed route took about 45 minutes to no violations, with seven violations left for four passes before the stubborn-tiles pass cleared them.
