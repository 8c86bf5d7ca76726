Top rebuilt from synthesis with the scan, naming and hold fixes
===============================================================

Run ``make-signoff-7``: ``make signoff`` in a fresh clone of commit e3ef29a with an empty build folder, twelve threads for both flows, ``-j 3`` for the partition's sign-off and ``-j 12`` for the top's.
The top's synthesis was started by hand (``make top-synth``) beside the partition's flow in the same build folder, since it does not read the partition's views, and the run's own call then found it up to date.
The build folders of runs ``make-signoff-5`` and ``make-signoff-6`` were gone from this machine, so every stage of both levels ran.
The run had not ended when this record was written. Its finished stages are kept in its build folder, and a later ``make signoff`` in the same folder goes on from the first stage whose inputs changed or that did not finish.

Cause
-----

The top's last finished layout (run ``make-signoff-5``) failed equivalence and every gate-level run on a net that the tree stage's scan re-stitching had moved, and its rtl check on registers that synthesis names differently from the RTL.
The fixes for both (commits 87b94ae and 4b592e2), one hold buffer more on every hold chain at a partition's pin (commit edd9598) and the row-end move for every strong clock buffer (commit d0871aa) were in no finished layout.
No RTL or flow file changed for this run.

Partition
---------

The partition came out figure for figure as in run ``make-signoff-4``, and its sign-off passed again::

    figures: ... synth_cells=23066 ... cell_area_um2=3971.2 ... setup_slack_ns=0.010642 hold_slack_ns=0.008047 ...
    SIGNOFF PASS ibuf_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Top, through the hold stage
---------------------------

The stages from the floorplan to the end of global route took 72 minutes (global route with its repair rounds 59), the first detailed route 50, the ECO stage 48, the slew stage 44 and the hold stage 30.

On the tree stage's output (``cts.odb``), ``signoff run --only equiv``, run in a scratch folder with that database as the final one and the netlist without the register renaming as the synthesized one, passed 6 of 6 items.
The same check on the tree stage's output of ``make-signoff-5`` had failed on five ``u_xbar`` registers, so the scan fix holds on this layout's tree.

The first detailed route ended with one M2 spacing violation at a pin of ``u_bank_p2_b1``'s macro (net ``read_data[1622]``). The ECO stage removes every signal wire and routes again, and its route ended with no violation.

The slew stage's route stopped on DRT-1231 at 90% of its first pass, with 4,531 violations counted so far::

    [ERROR DRT-1231] Pin u_bank_p3_b1/read_data\[45\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0527] detailed route stopped with DRT-1231 on {u_bank_p3_b1/read_data\[45\]$_DFF_P_/SE}, 1 nets routed again

The stage's second route, in the same session, came down to 4,531 violations in its fifth pass and stayed there through pass 64, and the stage saved its database, since it checks only that every net is routed.
A script that read 229 of the reported shorts (every tenth) on the saved database found none at which both nets have a wire, so the count is that of the stopped route, which the router kept, and not of the saved wires.
The hold stage's route, in a session of its own on that database, ended with no violation.
The retry after DRT-1231 therefore reports a count that does not describe the layout. The flow does not read the count, and only sign-off's drc and routing checks judge the final layout.

=============================  ==================  ==================  ==================
Top, flow figures              global route        slew stage          hold stage
=============================  ==================  ==================  ==================
Overflow                       0                   n/a                 n/a
Setup, SS                      +7.2 ps             +5.2 ps             +3.3 ps
Hold, SS                       +10.1 ps            -32.9 ps            +23.8 ps
Hold, FF                       +10.0 ps            -64.5 ps            +6.6 ps
Core skew, SS (flow)           139.6 ps            130.9 ps            135.2 ps
Hold buffers                   0.63%               0.77%               1.87%
Detailed route violations      n/a                 see above           0
=============================  ==================  ==================  ==================

The figures are the flow's, from its two-corner sessions: the global route's on estimated wires, the others on the stage's own extraction.
The skew is the flow's, which adds each partition's least and largest insertion from its view to its pin's arrival, before the early branch stages balance the gates and SRAMs on the routed layout.
The hold stage's database of runs ``make-signoff-4`` and ``make-signoff-5`` read 114.5 ps, and the early branch stages of ``make-signoff-5`` took it to 95.9 ps.
The hold stage put 1,007 hold buffers at 657 endpoints.

Not run yet
-----------

The early split stage found one early branch net over 300 ps at SS (``clknet_1_1_0_core_clock_early``, 584.2 ps at its slowest pin), put 20 repeaters on it, and its route ended with no violation.
When this record was written the early balance stage was running. It, the clock, last hold and final stages, the top's sign-off, the scan flushes, the four-state reset check, flat timing and the target scripts have not run on this layout.
