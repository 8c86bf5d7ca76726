Partition rebuilt after the assertion change
============================================

Run ``port-route-2``: ``make port-final port-timing`` at commit 43bbf86 (RTL of commit 43e171b), eight threads, then ``signoff run signoff/ibuf_port.toml --record`` (signoff 1.6d) and ``make targets-port``.

Why it ran
----------

Sign-off's gate-level runs of the top start from random register values, and in run ``top-route-2`` the elastic buffer's ``a_core_fill`` fired at the first clock edge, before the core reset had passed the top's synchronizer into the partitions.
The assertions of ``ibuf_elastic`` and ``ibuf_desc_queue`` now wait for a flag that their side's first clear sets (commit 43e171b).
The flags drive nothing, but Yosys gave a different netlist all the same (22,234 cells against 22,295), so the partition was built again from synthesis.

Routed setup
------------

The new netlist's elastic buffer read pointer drives the row select through six buffers, and after routing that path was short at SS:

===========================  ==============  ===================  ===================
Item, extracted, func        Routed          Registers to SLVT    Path cells to SLVT
===========================  ==============  ===================  ===================
setup, SS                    -24.7 ps        -3.8 ps              +9.8 ps
hold, FF                     +10.2 ps        +9.5 ps              +9.5 ps
===========================  ==============  ===================  ===================

The repair stage (``flow/ibuf_port/eco.tcl``) now also swaps every cell on a path still under zero slack to SLVT, two rounds, which took 11 cells.
The footprints stay, so no net is routed again.

Sign-off
--------

SIGNOFF PASS, 26 checks passed (frozen, macros, antenna, rebuilt, levels, goals, faults and record not applicable):

======================================  ========================================
Item                                    Value
======================================  ========================================
setup, func                             SS +9.3, TT +51.2, FF +71.2 ps
hold, func                              SS +21.8, TT +14.7, FF +9.5 ps
setup / hold, shift (worst corner)      +929.4 / +9.5 ps
power (workload)                        3.16 mW
static IR drop                          0.20% (1.39 mV)
cells at synthesis                      22,234
SLVT                                    188 of 23,144 cells (0.8%)
hold buffers                            2 cells, 0.00% of cell area
utilization, aspect                     58.1%, 2.000:1
core insertion, SS                      196.7 to 235.6 ps, spread 38.9 ps
receive insertion, SS                   209.8 to 232.6 ps, spread 22.7 ps
======================================  ========================================

Mutants passed both bars with five survivors noted by the tool (``ibuf_writer`` lines 122 and 201, ``ibuf_elastic`` line 102, ``ibuf_port_regs`` line 101, ``ibuf_classify`` line 45).
They are not yet answered with better tests.
The deck ran on 36 of the die's 72 windows, as it draws them.
