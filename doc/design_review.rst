Design review
=============

The plan was reviewed before design work by working concrete cases through it.
R1 to R11 are the faults that the review showed, and R12 to R14 were found on the plan afterwards.
The fixes are in the plan and, where they show at the ports or registers, in *Interface*.
Runs named ``+test=NAME`` are runs of the top-level testbench, and the other checks are RTL assertions or sign-off runs.
Every bench run and RTL assertion named below passes on RTL in CI (commit 5bcf357) and on the synthesized and routed netlists of both levels in their sign-off runs (runs ``port-route-3`` and ``top-hold-1``). The sign-off timing items of R2 and R10 pass on the partition and the top (run ``top-hold-1``), where setup is met, and flat timing of the hierarchy meets setup and hold on that layout. R7's receive reset under held bank writes was added to ``+test=resets`` after those runs and has run on RTL only.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A partition write decided in the cycle of a pick reaches the bank on the pick's first read, before a reservation (``rd_resv``) could stop it. The read wins, the word is lost, and the frame later leaves with stale data.
     - serious
     - Arbitration moved to ``ibuf_bank``. Each bank port holds one candidate word in the partition's output flops under the ``wrB_req`` and ``wrB_ack`` handshake, and the bank writes it in a cycle with no read. ``rd_resv`` is removed.
     - Assertions ``a_write_not_lost``, ``a_write_once`` and ``a_write_held`` in ``ibuf_bank``. ``+test=single``, one port at line rate with random credit, so that its writes are in flight when it is picked. Byte-exact scoreboard in every run.
   * - R2
     - Registering the read plan next to the bank and then letting the synchronous SRAM sample it adds a stage, so pick to slot takes six cycles against five.
     - serious
     - S1 drives the SRAM pins straight from the S0 registers, and the SRAM's own input sampling is the S1 stage.
     - Assertion ``a_pick_to_slot`` in ``ibuf_top``, the first segment on the slot bus five cycles after the pick. Flat timing of the packer to SRAM paths.
   * - R3
     - An odd-length spill that started on an even lane, followed by a pick from the column partner, needs five half-words from one column, but S3 registered four. Lane 0 of the next slot carries wrong data.
     - serious
     - Each column stage has a fifth registered output for the carry.
     - ``+test=spill``, an 88-byte spill from port 1 starting in lane 0 and then a 65-byte frame from port 5, and six more column-partner pairs, with a byte compare of every slot. Coverage point for a column-partner pick after such a spill.
   * - R4
     - The pop reaches the new head through four registers, but a popped queue was masked for two cycles. A 65- to 96-byte frame that is the only eligible one of its class is sent twice, its ring space freed twice, and an empty queue popped.
     - serious
     - The packer never picks a queue in the three cycles after popping it.
     - ``+test=single``, one port alone sending 64-, 65- and 96-byte frames, spaced and back to back, with a scoreboard that each frame leaves exactly once. Assertion ``a_pop_spacing`` in ``ibuf_packer``, and the assertion in ``ibuf_desc_queue`` that no pop meets an empty queue.
   * - R5
     - The kit's fakeram model writes ``wd_in | mem``, so the first frame after reset stores unknowns and a wrapped ring returns the OR of two frames.
     - serious
     - RTL and netlist runs use the project's own model of the macro, with plain overwrite and unknown read data while chip enable is low.
     - ``+test=single``, a byte compare of the first frame after reset and of a port whose rings wrap more than twice, on RTL and on the netlist.
   * - R6
     - Raising every deficit without a limit lets an idle queue bank credit (456,000 bytes after 100 us). It then takes its full line rate for about 180 us, or wraps negative and starves.
     - serious
     - Every deficit is capped at its queue's quantum, so a deficit stays between -2,000 bytes and the quantum. The first fix, which cleared a queue's deficit when it emptied, was replaced by R13.
     - Assertions ``a_deficit_floor`` and ``a_deficit_cap`` in ``ibuf_packer``. ``+test=sched``, queue 13 idle under full load, then every queue's share checked against its quantum: 3,000 cycles in the bench, 100,000 in ``make sched-long`` outside CI.
   * - R7
     - A receive reset alone clears the write pointer while the read pointer stays at 17. The Gray jump from 20 to 0 can be captured as 31, a clean capture reads 47 words, and stale words are stored as frames. A short core reset alone likewise pops 20 words of which 17 were delivered.
     - serious
     - Either reset clears both sides of the elastic buffer (pointers, their synchronizers, the writer's open frame), and each side waits until it has seen the other side's synchronized reset.
     - ``+test=resets``, a receive reset alone on each port in mid-frame and core resets of 1 and 100 cycles in mid-traffic, each followed by a start of frame in the first cycle after the reset ends. A receive reset of port 0 in mid-frame while reads of its own stored 2,000-byte frame hold its bank writes through the whole flush, after which the cut frame must never leave and the next frames must leave intact. Assertions in ``ibuf_elastic`` and ``ibuf_rx_in`` that the fill never passes 32. Scoreboard for stale or repeated frames.
   * - R8
     - Admission is decided at the first word, but the length is known only at the end. A 2,064-byte frame overwrites the oldest queued frame, and a 9,000-byte frame laps the ring twice.
     - serious
     - The writer stores at most 125 words of a frame, marks a longer one oversize, discards the rest and rewinds at its end. The threshold in force is at most the ring size less 126 words.
     - ``+test=tail``, port 0's high ring one word under its threshold, then frames of 2,001, 2,064 and 9,000 bytes. Stored frames must arrive intact and the long ones be dropped and counted. The same run rewinds errored and short frames mixed with good ones.
   * - R9
     - The downstream holds 16 slots and is stalled full. A core reset alone reloads the credit count and the block overruns the buffer, while the slots flushed from S1 to S4 lose their credits.
     - serious
     - The downstream slot buffer is reset with ``core_rst_n``, so the count and the buffer restart together. *Interface* and the integration notes state this as a rule.
     - ``+test=stall``, a bench downstream with a 16-slot buffer reset by ``core_rst_n`` that flags overflow, and a core reset while it is stalled full. ``+test=resets`` for core resets in mid-traffic. Assertion ``a_credit`` in ``ibuf_packer``.
   * - R10
     - With outputs referred to ``core_clk`` at the pin, 550 ps of insertion plus 550 ps of output delay exceed the period, so ``nbr_out`` misses by about 290 ps and ``slot_data`` by about 150 ps.
     - serious as raised
     - No change to the budgets. They count from the mean clock arrival at the level's registers, which is the convention of the specification's limits and of the switch top's tree balancing. The plan states it, and the port registers sit within 5% of the period of that mean.
     - Sign-off timing checks (sdc, clocks, slack) on the routed top at every corner, and the insertion and skew script.
   * - R11
     - A port receiving 2,000-byte frames while two stored 2,000-byte frames are read back to back overflows its 32-word elastic buffer 13 cycles into the second frame, and the arriving frame is cut off although its ring has room.
     - moderate
     - A free cycle writes one word to each bank. A port raises ``wrq_high`` at 24 words, and while any port has it raised S0 leaves one cycle in four free, which drains 0.5 words a cycle against 0.39 arriving.
     - ``+test=stall``, ``slot_credit`` held low for about 1 us so that port 0's high ring fills with 2,000-byte frames, then released while that port keeps receiving at line rate. No frame may be cut off and every admitted frame must come out intact.
   * - R12
     - Only the last word's acknowledge was awaited before the push. A 4-word frame whose word 3 is written in bank 1 while word 2 still waits behind reads of bank 0 is queued and picked, and its read of pair 1 returns stale data from bank 0.
     - serious
     - The writer pushes a descriptor only when every word of the frame has been acknowledged, by both banks.
     - Assertion in ``ibuf_writer`` that no descriptor is pushed while a word of its frame is pending. ``+test=stall``, port 0 read nearly every cycle while it receives frames of an even word count, so that one bank acknowledges a frame's last word before the other bank's words.
   * - R13
     - Clearing the deficit of a queue that empties made high-class frames wait behind low-class traffic and erased debt. A high queue that empties with 1,500 bytes left starts again at zero and waits until every low queue has spent its deficit, and a queue at -1,900 bytes that empties starts again at zero.
     - serious
     - A queue keeps its deficit when it empties. Every replenish raises all sixteen queues, empty ones included, and caps each at its quantum.
     - ``+test=sched``, queue 3 (port 1 high) empties and then takes a burst while the low queues are backlogged, with the shares and each low queue's longest wait checked. Assertion ``a_deficit_cap``.
   * - R14
     - Ring boundary and starting credit could not be programmed safely after a core reset. Ports admitted frames at once under the reset boundary, so a later ``RING_SPLIT`` write moved stored frames into the other ring, and the count started at 16 before software could set 8 for an 8-slot downstream buffer.
     - serious
     - A set-only ``ENABLE``, cleared by core reset, keeps the ports discarding and S0 idle while it is clear. ``RING_SPLIT`` and ``CREDIT_INIT`` take writes only while it is clear. The ring pointers and the credit count are initialized when it is set.
     - ``+test=registers``, ``ENABLE`` set-only and ``RING_SPLIT`` and ``CREDIT_INIT`` writes ignored while it is set, then traffic over the moved ring splits. ``+test=stall``, ``CREDIT_INIT`` of 8 written before ``ENABLE`` with the downstream stalled, which must then hold exactly 8 slots. ``+test=resets``, frames discarded after a core reset until ``ENABLE`` is set.
