Interface
=========

This note specifies what is seen at the ports and registers of ``ibuf_top`` and of its partition ``ibuf_port``.
The testbench and the reference model are written from it. Sizes and register addresses are also in ``rtl/ibuf_pkg.sv``.

Frames and bytes
----------------

A frame arrives on the MAC receive port as 128-bit words. Byte ``i`` of a word is ``rx_data[8i+7:8i]``, and byte 0 is the first byte on the wire.
The word with ``rx_eop`` set holds ``16 - rx_empty`` valid bytes, in the low byte lanes. ``rx_sop``, ``rx_eop``, ``rx_empty`` and ``rx_error`` count only with ``rx_valid``, and ``rx_error`` only on the end-of-frame word.
The length of a frame is ``16 * words - empty`` bytes.

On the slot bus, segment ``s`` of a frame holds frame bytes ``8s`` to ``8s+7``, byte ``b`` of the segment in bits ``8b+7:8b`` of its lane. A frame of ``n`` bytes has ``ceil(n/8)`` segments.

Top ports
---------

=================================  ======  =======  ============  ================================================
Port                               Dir     Width    Clock         Notes
=================================  ======  =======  ============  ================================================
``core_clk``                       in      1                      1.0 GHz
``core_rst_n``                     in      1        async         active low, synchronized inside
``rxN_clk``, N = 0 to 7            in      1                      390.625 MHz, 100 ppm, one per port
``rxN_rst_n``                      in      1        async         active low
``rxN_data``                       in      128      ``rxN_clk``
``rxN_valid``                      in      1        ``rxN_clk``
``rxN_sop``, ``rxN_eop``           in      1 each   ``rxN_clk``
``rxN_empty``                      in      4        ``rxN_clk``   unused bytes of the end word
``rxN_error``                      in      1        ``rxN_clk``   frame is bad, on the end word
``slot_data``                      out     256      core          segment k in bits ``64k+63:64k``
``slot_valid``                     out     4        core          a prefix of the four segments
``slot_sop``, ``slot_eop``         out     4 each   core          first and last segment of a frame
``slot_class``                     out     4        core          1 for the high class
``slot_port``                      out     12       core          segment k in bits ``3k+2:3k``
``slot_bytes``                     out     4        core          valid bytes of the segment with ``slot_eop``
``slot_credit``                    in      1        core          one credit per cycle high
``nbr_in``                         in      520      core
``nbr_out``                        out     520      core          ``nbr_in`` two cycles later
``pclk``, ``presetn``              in      1 each                 APB clock and asynchronous reset
``psel``, ``penable``, ``pwrite``  in      1 each   ``pclk``      APB3
``paddr``                          in      12       ``pclk``      byte address, bits 1:0 ignored
``pwdata``                         in      32       ``pclk``
``prdata``                         out     32       ``pclk``
``pready``, ``pslverr``            out     1 each   ``pclk``
``scan_clk``                       in      1                      shift mode only
``scan_en``, ``test_mode``         in      1 each                 0 in functional mode
``scan_in``, ``scan_out``          in/out  37 each  ``scan_clk``  chains 4p to 4p+3 in port p, 32 to 36 at the top
=================================  ======  =======  ============  ================================================

``slot_bytes`` is 1 to 8 in a slot that has an end of frame, and 0 otherwise. ``slot_sop``, ``slot_eop``, ``slot_class`` and ``slot_port`` are 0 on invalid segments.
The data of invalid segments, and bytes beyond the frame's end in its last segment, are undefined.

Receive port
------------

- A frame starts with a word that has ``rx_sop`` and ends with a word that has ``rx_eop``. One word can have both.
- A valid word outside a frame and without ``rx_sop`` is discarded.
- A word with ``rx_sop`` inside an open frame ends the open frame in error and starts a new one.
- A frame is cut off and ends in error when the elastic buffer is full, or when the receive or core logic of the port enters reset during the frame. The receive side then discards words until the next ``rx_sop``.
  A frame whose first word meets a full elastic buffer is lost without being counted. At line rate the buffer does not fill.
- The port accepts every valid word while it is out of reset. There is no back-pressure toward the MAC.

Storage and admission
---------------------

Each port owns 512 words of 16 bytes in two banks: word ``j`` of a frame lies in bank ``j mod 2``, and both banks use one row (the pair address) for a word pair.
The low-class ring holds pairs ``RING_SPLIT/2`` to 255 and the high-class ring holds pairs 0 to ``RING_SPLIT/2 - 1``. A frame starts on an even word and is stored contiguously, wrapping from the end of its ring to its start.

- The class of a frame is ``PCP_MAP[pcp]`` if bytes 12 and 13 are 0x81 and 0x00 (TPID 0x8100), where ``pcp`` is bits 7:5 of byte 14. Otherwise it is ``DEFAULT_CLASS``. The class of a frame shorter than 15 bytes is free.
- At its first word a frame is admitted if the ring of its class holds fewer words than the threshold in force and the class's descriptor queue holds fewer than ``DESC_DEPTH`` entries. Otherwise the whole frame is discarded and counted in ``DROP_LOW`` or ``DROP_HIGH``.
  A good frame holds an entry of its class queue from its last word until the top reports it read (``rd_done``), so an entry still counts after its pop and while its descriptor waits for its bank writes.
- The threshold in force is the smaller of ``THRESH_LOW`` (``THRESH_HIGH``) and the ring's size less 126 words.
- A ring holds every word pair from the oldest frame that the top has not finished reading up to and including the pair of the last word written, the frame being written included. A frame of ``w`` words holds 2 x ceil(``w``/2) words.
- The writer stores at most 125 words of a frame. A frame that is shorter than 64 bytes, longer than 2,000 bytes or ends with the error flag is rewound at its end, its descriptor is never queued, and it is counted once: in ``ERROR_FRAMES`` if it has the error flag, else ``RUNT_FRAMES`` or ``OVERSIZE_FRAMES``. A dropped frame is counted only in the drop counter.
- A good frame's descriptor (pair address, length in bytes) is pushed into its class queue once every word of the frame has been written into its bank. Its space is released when the top reports that its last word has been read (``rd_done``), never at the pop.
- ``ENABLE`` clear: the core side discards every frame, without counting it, and the packer issues nothing.

Slot bus
--------

- Every slot that has at least one valid segment uses one credit. A slot is issued only with a credit in hand.
- The credit count is loaded from ``CREDIT_INIT`` in the cycle after ``ENABLE`` is set, and then moves by ``+slot_credit - issued``. Credits returned while ``ENABLE`` is clear are ignored.
- Frames are packed back to back in segments. A slot holds the rest of the frame that spilled from the slot before, then at most one new frame, which comes from another port. The valid segments of a slot form a prefix.
- A frame that is picked (S0) shows its first segment on the slot bus exactly five cycles later, when no write holds the bank. Its segments then follow in consecutive issued slots. A slot in which S0 issues nothing has no valid segment, and the frame in progress resumes in the next slot.
- While any port raises ``wrq_high``, S0 issues nothing in one cycle of every four. These cycles keep one phase from the core reset on, so any two of them are a multiple of four cycles apart.
- The downstream slot buffer must be reset with ``core_rst_n``, because a core reset reloads the credit count and discards the slots in flight.

Packer
------

Queue ``q = 2 * port + class`` has a signed deficit in bytes, cleared by core reset, and a ``QUANTUM`` register.

- A queue is eligible while it has a head, its deficit is above zero, it was not popped in the three cycles before, and its port is not the port of the frame that spills into the slot.
- Among eligible queues the high class goes first. A round-robin pointer per class picks the port, starting after the port last picked in that class. After a core reset each pointer starts at port 0.
- In a cycle in which a new frame could start and no queue with a head has a deficit above zero, leaving out queues in the three cycles after their pop, every deficit is raised by its quantum and capped at the quantum.
  A queue held out only by the three cycles after its pop therefore does not delay a replenish, while one held out only by the spill port does. Empty queues take part, and a queue that empties keeps its deficit.
- The picked frame's length is subtracted from its queue's deficit, so a deficit stays between -2,000 and the quantum.
- Only the order within one queue is specified. The order of frames of different queues on the slot bus is free within these rules.

Registers
---------

APB byte addresses. Registers are 32 bits, unused bits read 0 and ignore writes. An address with no register reads 0 and ignores writes, without ``pslverr``.

Top registers:

==========  =================  ======  =========  ===============================================================
Address     Name               Access  Reset      Fields
==========  =================  ======  =========  ===============================================================
0x000       ``CTRL``           RW1S    0          bit 0 ``ENABLE``: set by a write of 1, cleared only by core reset
0x004       ``STATUS``         RO      0          bits 7:0 ``wrq_high`` of each port, bit 8 ``ENABLE``
0x008       ``CREDIT_INIT``    RW      16         bits 6:0; writes are ignored while ``ENABLE`` is set
0x00C       ``CREDIT``         RO      0          bits 6:0, the credit count
0x010       ``SLOT_COUNT``     RW      0          slots issued
0x014       ``SEGMENT_COUNT``  RW      0          valid segments issued
0x040+4q    ``QUANTUM[q]``     RW      2000       bits 10:0, bytes added per replenish; 0 stops the queue
0x080+4p    ``RING_SPLIT[p]``  RW      256        bits 8:0, in words, even, 128 to 384; other values and writes while ``ENABLE`` is set are ignored
==========  =================  ======  =========  ===============================================================

Port registers, at ``0x800 + 0x100 * p`` plus:

==========  =====================  ======  =====  ===========================================================
Offset      Name                   Access  Reset  Fields
==========  =====================  ======  =====  ===========================================================
0x00        ``PCP_MAP``            RW      0xF0   bit i is the class of PCP value i
0x04        ``DEFAULT_CLASS``      RW      0      bit 0, the class of an untagged frame
0x08        ``THRESH_LOW``         RW      130    bits 9:0, in words
0x0C        ``THRESH_HIGH``        RW      130    bits 9:0, in words
0x10        ``RING_FILL``          RO      0      bits 9:0 low ring words held, bits 25:16 high ring words held
0x14        ``QUEUE_FILL``         RO      0      bits 5:0 low queue entries, bits 21:16 high queue entries, popped entries not counted
0x20        ``RX_FRAMES``          RW      0      frames seen by the core side
0x24        ``STORED_FRAMES``      RW      0      descriptors pushed
0x28        ``DROP_LOW``           RW      0      frames dropped at admission, low class
0x2C        ``DROP_HIGH``          RW      0      frames dropped at admission, high class
0x30        ``ERROR_FRAMES``       RW      0      frames ending with the error flag, from the MAC or cut off
0x34        ``RUNT_FRAMES``        RW      0      frames under 64 bytes
0x38        ``OVERSIZE_FRAMES``    RW      0      frames over 2,000 bytes
==========  =====================  ======  =====  ===========================================================

Counters are 32 bits and wrap. A write sets a counter to the written value, and an event in the same cycle is added to it.
Frames discarded while ``ENABLE`` is clear and frames cut while the core is in reset are not counted in ``RX_FRAMES``.

APB
---

- Every access takes wait states while it crosses to the core clock and back. ``pslverr`` is low unless stated.
- An access that starts while the core is in reset completes at once with ``pslverr`` and has no effect.
- The APB side sees the start and the end of a core reset through its own two-flop synchronizer, up to five core cycles and three ``pclk`` cycles after ``core_rst_n`` falls or rises. An access that starts in the window after the rise may still complete with ``pslverr``.
- In the window after the fall, an access already acknowledged by the core side may still complete with its result from before the reset, and an access that starts is treated as under way.
- An access under way at a core reset completes once, either with its result from before the reset or after the reset ends, carried out on the reset values.
- While ``presetn`` is low, ``pready`` is low. An APB reset alone clears the APB interface, and the next access waits until a core-side access still under way has finished.
- A read returns the register's value in the core cycle in which the access is carried out.

Requests that meet
------------------

=========================================  ====================================================================
Case                                       Outcome
=========================================  ====================================================================
read and write on one bank in one cycle    the read is carried out, the write waits for a cycle with no read
pop and push on one descriptor queue       both take effect; a push into an empty queue shows as its head one cycle later
admission and ``rd_done`` on one ring      admission sees the fill before the release
APB write and counter event in one cycle   the counter takes the written value plus the event
``RING_SPLIT`` or ``CREDIT_INIT`` write     ignored while ``ENABLE`` is set
APB access while the core is in reset      completes with ``pslverr``, no effect
start of frame in the first cycle after    accepted on the receive side when both sides of the elastic buffer have left reset; discarded before that
a reset ends
first core cycle after a core reset        every register is at its reset value, ``ENABLE`` is clear, and frames are discarded until software sets it
=========================================  ====================================================================

Resets
------

- Receive reset of port N alone: clears that port's receive side and both sides of its elastic buffer, and cuts off its open frame. Stored frames, queues and counters stay. The port accepts again from the next start of frame after both sides of its elastic buffer have left reset.
  A start of frame presented 12 or more receive cycles after ``rxN_rst_n`` rises is accepted.
- Core reset: clears the packer, queues, rings, counters and all registers. The slot bus shows no valid segment, and every receive side discards words until the reset ends.
- APB reset alone: clears the APB interface only.
- The neighbor bus has no reset.

Partition ports
---------------

The partition keeps the top's names without the port number on its outer edge (``rx_clk``, ``rx_rst_n``, ``rx_data`` to ``rx_error``, ``scan_in[3:0]``, ``scan_out[3:0]``). Its inner edge is on ``core_clk``:

============================  ===  =====  =================================================================
Port                          Dir  Width  Notes
============================  ===  =====  =================================================================
``core_clk``                  in   1
``core_rst_n``                in   1      synchronous to ``core_clk``, active low
``scan_en``                   in   1      test enable of the clock gates
``enable``                    in   1      ``CTRL.ENABLE``
``ring_split``                in   8      ``RING_SPLIT[p]`` in pairs, changes only while ``enable`` is low
``wrB_req``, B = 0, 1         out  1      toggles when a new word is offered to bank B
``wrB_ack``                   in   1      toggled by the bank when it has written the word
``wrB_addr``                  out  8      row of the offered word
``wrB_data``                  out  128
``rd_done``                   in   2      bit c: a frame of class c has been read completely
``wrq_high``                  out  1      the elastic buffer holds 24 words or more
``desc_valid``                out  2      bit c: class c queue has a head
``desc_len``                  out  22     bits 11c+10:11c, head length in bytes
``desc_addr``                 out  16     bits 8c+7:8c, head pair address
``desc_pop``                  in   2      bit c: remove the class c head
``cfg_sel``                   in   1      one-cycle request
``cfg_write``                 in   1
``cfg_addr``                  in   6      word index of a port register
``cfg_wdata``                 in   32
``cfg_rdata``                 out  32     valid in the cycle of ``cfg_ack``
``cfg_ack``                   out  1      one cycle, at least two cycles after ``cfg_sel``
============================  ===  =====  =================================================================

Every output leaves from a flop and every input is captured by a flop near its pin. ``wrB_addr`` and ``wrB_data`` are the only write register: ``ibuf_bank`` takes them straight to the SRAM pins.
A write is pending while ``wrB_req`` differs from ``wrB_ack``, and the partition holds ``wrB_addr`` and ``wrB_data`` until it is acknowledged.
``rd_done`` and ``desc_pop`` are one-cycle pulses. The top never pops a queue in the three cycles after popping it, because its head takes four register stages to show the pop.
