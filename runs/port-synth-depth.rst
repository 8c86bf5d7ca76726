Partition synthesis and descriptor queue depth
==============================================

Run ``port-synth-depth``, on the RTL and constraints of commit 991bd6f, with the partition's synthesis settings (ORFS, slang front end, LVT only, ``-noabc``, SS Liberty, ``DFFHQx4`` barred).
``DESC_DEPTH`` was set in copies of ``ibuf_pkg`` and each depth was synthesized on its own.

========== ======= ============ ======================
DESC_DEPTH Cells   Area, um2    Against 22,000 cells
========== ======= ============ ======================
16         22,295  3,193.5      +1.3%
32         24,516  3,535.8      +11.4%
48         27,232  3,900.0      +23.8%
========== ======= ============ ======================

Each entry of one class queue costs about 139 cells between 16 and 32 and 170 between 32 and 48 (both queues counted), close to the planned 1,100 cells per 16 entries.
The rest of the partition is larger than planned, so even the smallest accepted depth stays 1.3% above the estimate.
A straight line through the figures puts 22,000 cells at a depth of about 14, which is outside the accepted range.

Decision: ``DESC_DEPTH`` is 16, the accepted value nearest the estimate.
Of the 24,516 cells at depth 32, 6,664 were flops, 101 clock gates and 1,447 ``BUFx2``, so registers dominate the partition, as planned.

Not done here: no function was cut or padded to reach the estimate.
