Top to global route and detailed route
======================================

Run ``top-route-1``: ``make top-groute top-route top-final`` at commit 2ba5bd6, four threads, on the views of ``port-route-1``.
The placement, trees and early branch are those of ``top-cts-2`` with local buffers at the SRAM clock pins.

Global route
------------

With the stock reserve of 0.25 on every layer, the router overflowed by 6,462, 5,040 of it on M6 over the SRAM row, where M6 is the only horizontal layer.
It was still iterating after ten rounds of a minute each and was stopped.
Fences that kept the bank gaps for the bank units moved the crossbar into the strip below the SRAM row and made it worse (``top-place-fence``).
A reserve of 0.10 routed with no overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6             1776364        463783           26.11%             0 /  0 /  0
    Total         11479099       2297404           20.01%             0 /  0 /  0

Repair at global route
----------------------

========================================  ===========  ============================
Item                                      Clock tree   Global route, after repair
========================================  ===========  ============================
setup, SS                                 +51.3 ps     -15.2 ps (one path)
hold, SS                                  +9.6 ps      -18.1 ps
hold, FF                                  +8.5 ps      -16.0 ps
core insertion, whole hierarchy, SS       439 to 515   450 to 542 ps
core skew, SS                             76 ps        92 ps
hold buffers                              0.56%        2.3% of cell area
========================================  ===========  ============================

The setup miss is a partition counter read, ``u_port2`` to ``u_regs/access_rdata[31]``.
The hold misses are ``nbr_in`` inputs into the pass-through stage, whose registers sit later than the core mean that their budget counts from.
Hold repair at global route inserted 1,622 buffers against 956 endpoints, most of them SRAM read data and write inputs.

Detailed route
--------------

Detailed routing on four threads took 40 minutes for its first pass, which ended with 23,732 violations (the partition's first pass had 12,680 on eight threads).
The second pass took about 40 minutes and ended with 3,684 violations. The third pass was at 2,982, 80% through, after 15 minutes, when the session's time ran out and the run was stopped.
The top has therefore no routed database, GDS or sign-off from this run.

Flat timing at global route
---------------------------

``make flat-timing`` needs the final netlists. For a trial it was run on the top's global-route database, with the top netlist written from it and the global-route parasitics written by ``estimate_parasitics -global_routing -spef_file``, beside the routed partition of ``port-route-1``.

The first trial read only the top's constraints and failed by up to 605 ps on the partitions' own crossings (elastic buffer rows and Gray pointers), whose exceptions are in the partition's constraints.
``scripts/flat_timing.tcl`` now sets those exceptions for every copy of the partition, under ``current_instance``, and fails if it finds none of their cells.

====================================  ==============  ======================================
Item, functional mode                 SS              Note
====================================  ==============  ======================================
setup                                 -28.7 ps        ``nbr_out`` registers to their ports
hold                                  -65.8 ps        ``nbr_in`` ports to the pass-through stage
MAC inputs, hold                      +48.4 ps        +51.2 ps at FF
unannotated drivers                   1,666           ports, tie cells and dummy loads
====================================  ==============  ======================================

The MAC inputs meet hold with 48 ps to spare once the budget counts from the partition's receive registers (mean arrival 238.9 ps at SS), which flat timing sees and the top's own timing does not.
The neighbor bus misses at both ends because its port registers sit some 50 ps from the core mean that its budgets count from, once the partitions' registers join that mean.
The unannotated drivers come from the estimated parasitics, which cover no port and no tie cell, and from the names ``core_clock_root`` and ``core_clock_early``, which were both an instance and a net. The flow now names the buffers ``core_clock_root_buffer`` and ``core_clock_early_buffer``.

Open
----

- Detailed route of the top did not finish. Its first pass left twice the partition's violations, and on four threads it had run for 95 minutes when it was stopped, with about 3,000 violations left.
- Hold at the ``nbr_in`` ports and setup at the ``nbr_out`` ports miss, in the flow (-18.1 ps) and more so flat (-65.8 ps).
- In shift mode, flat timing shows hold misses of up to 322 ps on functional paths between the core and APB trees (``u_apb/held_rdata`` to ``prdata``), which only the scan clock joins. They have not been looked at.
