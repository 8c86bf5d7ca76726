Plan
====

Hammamet-IBUF is the ingress buffer of one quarter of a 32-port 50GbE aggregation switch.
Eight MAC receive ports, each 128 bits wide at 390.625 MHz, offer 400 Gb/s to a packet pipeline that accepts one 256-bit slot per 1 GHz core cycle, which is 256 Gb/s.
The block stores every admitted frame in its port's two SRAM banks, drops by class when a port runs out of room, and packs frames from all eight ports into the slot stream under credit flow control.

It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as eight hardened copies of one port partition, ``ibuf_port``, and a top, ``ibuf_top``.
The behaviour seen at the ports and registers is specified in *Interface*, and these notes do not repeat it.
They fix the structure, floorplan, clocking and power grid, and derive the main sizes and margins.

Cell area, delay and power figures marked as estimates are planning figures.
Measured figures stand beside them, each with the run that made it. The latest finished layouts are the partition of run ``make-signoff-4`` and the top of run ``make-signoff-3``, on the RTL before the last repairs.

Levels and units
----------------

=========  ==============  ===================  ===============  ==================================================================
Level      Module          Copies               Cells, estimate  Units
=========  ==============  ===================  ===============  ==================================================================
partition  ``ibuf_port``   8 (``u_port0`` to    22,000           ``ibuf_rx_in``, ``ibuf_elastic``, ``ibuf_classify``,
                           ``u_port7``)                          ``ibuf_writer``, ``ibuf_desc_queue`` (two), ``ibuf_port_regs``
top        ``ibuf_top``    1                    19,000           ``ibuf_bank`` (16), ``ibuf_packer``, ``ibuf_xbar``,
                                                                 ``ibuf_slot_out``, ``ibuf_passthru``, ``ibuf_apb``, ``ibuf_regs``,
                                                                 ten ``ibuf_clock_mux``
=========  ==============  ===================  ===============  ==================================================================

Every special cell sits behind a wrapper: ``ibuf_sram`` (fakeram_256x128), ``ibuf_clock_gate`` (ICG), ``ibuf_sync`` (two-flop synchronizer) and ``ibuf_clock_mux``.
Sizes live in ``ibuf_pkg``.
The top instantiates the partition without parameter overrides, so ``DESC_DEPTH`` is set in the package for all eight copies.

Data flow
---------

- Each partition registers its 135 MAC inputs on ``rx_clk`` and writes valid words into a 32-word Gray-pointer elastic buffer.
- On the core clock the partition pops one word a cycle, classifies the frame by VLAN PCP, decides admission at the first word and checks the length.
- The writer holds each stored word until the next word shows that its frame goes on, then offers it to bank ``j mod 2`` of its port at the top and keeps it in its output flops until the bank acknowledges it. The last word of a good frame is offered at once, and the last word of a frame that ends in error, as a runt or at a start of frame is never written. The elastic buffer is therefore the write queue.
- When every word of a good frame has been written, the writer pushes ``{pair address, length}`` into the class queue. Both queue heads are presented to the top.
- The packer picks one new frame per slot from the sixteen heads by deficit-weighted priority, plans the bank reads, and the crossbar assembles the slot from the registered read data.
- The top reports the last read of each frame on ``rd_done``, and only then does the partition release its ring space.

Core pipeline
-------------

=====  =============================================================  ==============================================================
Stage  Work                                                           Timing
=====  =============================================================  ==============================================================
S0     pick the new frame, update spill state, deficits and credit    the only single-cycle loop, in the packer at the band centre
S1     bank enables, row addresses and read-or-write select go        S0 registers to SRAM pins, up to 270 um, sampled by the SRAM
       from the S0 registers straight to the SRAM pins                on its early clock
S2     SRAM read, data registered in ``ibuf_bank``                    fakeram clock to output 218 ps, typical view only
S3     column stage selects sources for the four lanes and the carry  five registered 64-bit outputs per column
S4     lane merge across columns, carry register, slot register       the slot register sits at the east edge
=====  =============================================================  ==============================================================

A frame picked in S0 shows its first segment on the slot bus five cycles later.
The crossbar has 33 sources, the 32 half-words of registered read data and the carry register.
The carry holds the unused odd half-word of a frame that will spill, so a slot never needs two words from one bank.
The pop of a head reaches the new head through four registers (top pop, partition input, partition head, top head), so the packer masks a popped queue for three cycles.

Clocks, modes and resets
------------------------

==================  =============================  ===========  =================  ==========
SDC clock           Source port                    Period, ns   Uncertainty, ps    Mode
                                                                (hold, setup)
==================  =============================  ===========  =================  ==========
``core_clk``        ``core_clk``                   1.000        8, 30              func
``rx0_clk`` to      ``rx0_clk`` to ``rx7_clk``     2.5597       8, 77              func
``rx7_clk``         (partition ``rx_clk``)
``pclk``            ``pclk``                       10.0         8, 300             func
``scan_clk``        ``scan_clk`` (partition        10.0         8, 300             shift
                    ``core_clk`` and ``rx_clk``)
==================  =============================  ===========  =================  ==========

The receive period is that of 390.625 MHz plus 100 ppm.
The core, receive and APB clocks are asynchronous to each other, and the eight receive clocks are asynchronous to one another.
The functional mode has ``test_mode`` and ``scan_en`` at 0, and the shift mode has both at 1.

Every clock tree starts at an ``ibuf_clock_mux`` at the top (one core, eight receive, one APB), and ``test_mode`` puts ``scan_clk`` on all ten.
``scan_clk`` has a tree of its own from its pin to the ten muxes, with a delay chain at each mux, so that in shift mode every tree's registers see it with the core tree's, the tree with the longest insertion.
Crossings use three schemes only: the Gray-pointer FIFO from receive to core, a four-phase request and acknowledge with held data between APB and core, and ``ibuf_sync`` for resets and single status bits.

No ASAP7 scan flop has an asynchronous reset, so every register is reset synchronously from a synchronizer in its own domain.
The core reset is synchronized once at the top (``u_core_reset_sync``), then passes one top flop stage that feeds every partition's ``core_rst_n`` and a second stage that resets the top, while each partition registers it once more.
Top and partitions therefore leave reset in the same cycle.
What a reset of each domain does is specified in *Interface*, section Resets.

Memories
--------

Each port owns two fakeram_256x128 macros (16.72 x 84 um) at the top, instance ``u_bank_p{p}_b{b}``, behind ``ibuf_sram``.
The macro's signal pins are on its west edge on M4, and it blocks M1 to M4 over its whole area.
Its supply pins are horizontal M4 stripes every 0.768 um.
Only a typical timing view exists, so sign-off times the macro with a 10% derate and every figure that rests on it is an estimate.

The kit's simulation model ORs new data into the stored word, so RTL and netlist runs use the project's own model of the macro (plain overwrite, unknown read data while chip enable is low).
Read data is registered only after a read.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The outline is sized from the estimated cell area at 58% utilization and a 2:1 aspect ratio, snapped to the ASAP7 row (0.27 um) and site (0.054 um).

===========================================  ==================================================
Quantity                                     Value
===========================================  ==================================================
cells, estimate                              22,000, of which about 6,750 are scan flops
mean cell area, estimate                     0.20 um² (SDFHx1 at 0.365 um², the rest about 0.13)
cell area, estimate                          4,400 um²
outline area at 58%                          7,586 um²
height                                       sqrt(7,586 / 2) = 61.6 um, so 228 rows = 61.56 um
width                                        2 x 61.56 = 123.12 um (2,280 sites)
outline                                      123.12 x 61.56 um, 7,579 um², 58.1% utilization
===========================================  ==================================================

The first synthesis replaced this estimate (run ``port-route-1``, ``DESC_DEPTH`` 16).
The scan netlist has 3,513 um² of cells at the floorplan, far less than the planned 4,400 um², because the mean cell is smaller than assumed.
The floorplan is sized at 56%, so that taps, port buffers and the ``scan_en`` tree bring placement to 58%.

===========================================  ==================================================
Quantity                                     Measured
===========================================  ==================================================
cells after synthesis                        22,295
die                                          113.40 x 56.70 um (core 112.32 x 55.62 um)
utilization after placement                  58.4%
utilization after clock tree and routing     62.3% (clock buffers 231 um², 6% of cell area)
===========================================  ==================================================

The top die is derived from this outline (see Die below).
The receive logic is placed along the outer edge where its pins are, and the core logic along the inner edge, so data crosses the partition once.
The partition routes on M1 to M6, and its power pins are on M6.

Die
~~~

The partitions stand in two rows of four, and their inner (long) edges face a central band that holds the SRAMs, the top logic and the pass-through bus.
The upper row is placed in R0.
The lower row is placed in R180, which turns its inner edge to the band and also mirrors it in x.
The mirror puts each lower partition's write pins over its own bank pair, which lies on the right half of the column (see below). With MX the 276 write nets of every lower partition would have to jog about 62 um across the strip.

The planned die was 548 x 260 um, with a 123.12 um slot for each partition.
The measured partition is 113.4 um wide, and centring it in the planned slot left 21.72 um channels against the 12 um limit.
The die width therefore follows the measured outline: four partitions, three channels and an edge of 112 sites (6.048 um) at the west and east.
``place_macro`` puts a block on the 0.048 um grid of its pins, and with a partition 113.4 um wide a channel can then be 11.976 or 12.024 um, so the channels are 11.976 um.
With 222 sites (11.988 um) the blocks were moved up to 12.024 um apart (run top-route-2).

==========================================  =========================================  ============
Check                                       Sum                                        Result, um
==========================================  =========================================  ============
width, 4 partitions, 3 channels, 2 edges    4 x 113.40 + 3 x 11.976 + 2 x 6.048         501.62
height, 2 partitions, band, 2 edges         2 x 56.70 + 134.6 + 2 x 6                   260.00
die                                                                                    501.62 x 260
==========================================  =========================================  ============

The floorplan script computes the width from the partition's LEF, so a resized partition resizes the die with the same channels.
The north and south edges keep 6 um. The band takes the remaining 134.6 um.

Central band
~~~~~~~~~~~~

The band height is the SRAM height plus a logic strip above and below it, 84 + 2 x 25.3 = 134.6 um.
The sixteen SRAMs stand in one row as eight facing pairs, with equal gaps between the pairs and at both ends of the core.
Pair 2k holds port k's banks and pair 2k+1 port k+4's, so each column of two partitions has its four banks below it, the upper port's pair on the left and the lower one's on the right.
In each pair bank 0 is placed MY and bank 1 R0, so their pins face a 25 um gap that holds ``ibuf_bank`` with its write select and read data registers.

=======================================  =================================================
Item                                     Value, um
=======================================  =================================================
partition ``u_port{k}`` and              west edge at 6.048 + 125.388 k, 113.4 wide
``u_port{k+4}``
pair width                               16.72 + 25 + 16.72 = 58.44
gap between pairs and at the core ends   (499.5 - 8 x 58.44) / 9 = 3.55
pair p, west edge                        1.08 + 3.55 + 61.99 p (snapped to the site)
SRAM row, y                              88.00 to 172.00 (band 62.70 to 197.30)
=======================================  =================================================

The packer sits at the band centre, the APB interface and register block at the west end, and the slot register and credit register at the east end.
The per-port copies of the configuration bus are placed next to each partition's inner edge.
The two pass-through register stages sit near one third and two thirds of the width.

The band's logic is routing-bound, not area-bound.
The top's 3,800 um² of estimated cells fill about 8% of the band area outside the SRAMs, and the 6,122 um² of run ``top-hold-1`` about 13%.
Over the partitions the top has only M7, so every horizontal top route uses the band.
Over the SRAM row M5 and M6 are free apart from the M5 power straps.

===============================================  ========  ======================================
Horizontal demand at the worst cut (west of      Wires     Notes
the centre)
===============================================  ========  ======================================
neighbor bus                                     520       M6 over the SRAM row
lane bus, four lanes and carry                   320       merged at each column as it runs east
bank controls from S0                            90        half of 16 x 11
descriptor heads, pops, ``rd_done``              180       four ports
quanta, ring split, enable                       240       static, from the register block
configuration bus and read data                  170
total                                            1,520
capacity, M4 and M6 in the strips, M6 over SRAM  2,800     54% used
===============================================  ========  ======================================

The lane bus is the reason S4 merges column by column.
If every column's 320 outputs ran to the east end on their own, the last cut would carry 1,280 lane wires.

Pins
~~~~

Partition pins are on M5 (M3 may be used for the write group).
Top pins on the north and south edges are on M5, and those on the west and east edges alternate between M4 and M6.

=================================  =============================================  =====  ===========  ==========
Edge                               Pins                                           Count  Length, um   Pitch, um
=================================  =============================================  =====  ===========  ==========
partition outer                    MAC 135, ``rx_clk``, ``rx_rst_n``, scan 8      145    123.12       0.85
partition inner, write group       ``wr0_*``, ``wr1_*``                           276    58.44        0.21
partition inner, rest              clock, reset, control, descriptors, cfg        130    64.68        0.50
die north or south, per partition  MAC, receive clock and reset, chain ports      145    123.12       0.85
die north, centre channel          ``core_clk``, ``core_rst_n``, ``scan_clk``,    5      12           2.4
                                   ``scan_en``, ``test_mode``
die east (band)                    slot bus 288, ``slot_credit``, ``nbr_out``     813    124.88       0.154
                                   520, chain outputs 4
die west (band)                    ``nbr_in`` 520, APB 83, chain inputs 4,        609    124.88       0.205
                                   APB chain 2
=================================  =============================================  =====  ===========  ==========

The write group of each partition lies over the half of the inner edge that faces its bank pair, which the R180 placement of the lower row makes the same local position for both rows.
The partition's ``core_clk`` pin is at the centre of its inner edge and ``rx_clk`` at the centre of its outer edge.

Clock plan
----------

Insertion and skew
~~~~~~~~~~~~~~~~~~

The specification allows 600 ps from ``core_clk`` to any core flop with under 100 ps of skew over all core flops, partitions included, and 350 ps with 80 ps of skew for each receive tree.

=====================================================  ===============  ===========
Segment                                                Insertion, ps    Skew, ps
=====================================================  ===============  ===========
core trunk, pin and mux to the eight partition pins    350              20
core tree inside a partition                           200              40
top core flops, balanced to the partition total        550              40
SRAM clock pins, early branch                          about 470        not counted
all core flops, planned against 600 and 100            550              60
receive pin, mux and wire to the partition pin         50
receive tree inside a partition                        250              60
receive, planned against 350 and 80                    300              60
APB tree (no limit)                                    300
=====================================================  ===============  ===========

The core trunk runs from the pin down the centre channel into the band and along it to each partition's inner-edge pin, a path of about 280 um.
Each receive mux is placed in the edge margin within 20 um of its partition's ``rx_clk`` pin.

As built (run ``top-cts-2``), the tree builder makes three trees from a BUFx16f beside the core mux: the partitions' macro tree, the register tree, and an early branch that carries the 26 clock gates and the 16 SRAM clock pins.
The gates and SRAMs are taken off the core net before the first two are built, because the builder would otherwise put them on the macro tree behind its balancing buffers.
The early branch and the gated trees are built in a second session. Delay chains then bring each partition pin to the latest, the top's ungated registers to the partitions' mean, each gate's registers to the ungated mean and each SRAM to 80 ps ahead at the fast corner.
Inner levels use BUFx16f every 60 um, and each SRAM clock pin has its own buffer on the early branch.
At the clock tree the whole hierarchy's core insertion is 438 to 515 ps at SS with 77 ps of skew.

Later runs feed the SRAM pairs from tap buffers in the bank gaps (run ``top-groute-4``), and the slew stage drives the far end of the early branch's western half from a repeater (run ``top-hold-1``).
On the finished layout of run ``top-hold-1`` the hierarchy's core insertion is 442.2 to 526.3 ps at SS with 84.1 ps of skew, and the SRAM clock pins run 69.0 to 172.7 ps ahead of the flops' mean at SS.
The SRAMs behind tap 4 (69.0 ps) run less far ahead than the planned 80 ps, and delay buffers of the hold stage carry their input hold.
The tree builder sizes the early branch on placement estimates, and once routed each of its two halves can be one long net to eight loads (run ``make-signoff-4``: up to 529 ps of input slew at SS at the eastern taps, against 320).
After the hold stage an early-branch stage therefore gives every early-branch net with a load over 300 ps at SS a chain of BUFx12f repeaters to each group of loads within 15 um, the first 8 um from the driver and one more every 60 um.
Delay chains then bring the gates and SRAMs back to the targets above, on the repeaters' extracted wires. Chains are only added, so a gate that comes out late stays late.
On the routed top a last clock stage puts a repeater in front of any register or SRAM clock pin over 56 ps at TT (the specification allows 60 ps), for the loads within 15 um of that pin.

Port budgets count from the mean clock arrival at the level's registers, so insertion delay does not consume them.
The registers on port paths must therefore sit within 5% of the period (50 ps for the core) of that mean.
The MAC input registers are kept within 30 ps of the receive mean, because the 80 ps minimum input delay is their hold margin.
At the top the receive registers lie inside the partitions, which the top sees only through their timing views.
The top's constraints therefore time each port's MAC inputs against a virtual clock (``rx0_mac_clk`` to ``rx7_mac_clk``) whose source latency is that mean: the top's own arrival at the partition's ``rx_clk`` pin plus the partition's mean receive insertion, which the partition's view step writes for each corner.
Flat timing of the hierarchy takes the mean of the registers directly.

SRAM early branch and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM clock pins hang on a branch about 80 ps ahead of the mean core flop arrival.
The macro's 50 ps input hold is then met by the launching flop's own clock-to-output at the fast corner, and the write and read-plan paths pay the 80 ps from their setup margin.

===========================================================  ================  ==============
Hold at an SRAM input, fast corner, ps                       Balanced clock    Early branch
===========================================================  ================  ==============
SRAM hold plus hold uncertainty                              58                58
SRAM clock relative to the mean flop arrival                 0                 -80
launch flop 30 ps early, SRAM branch 20 ps late              +50               +50
delay needed after the launch flop's clock                   108               28
SDFHx1 clock to output at the fast corner                    29                29
delay cells per pin (HB1xp67, about 14 ps each)              6                 0
area over 2,208 SRAM inputs                                  773 um² (20%)     0
===========================================================  ================  ==============

A balanced SRAM clock would alone take twice the top's hold-buffer budget.
The read path gains the 80 ps, since the read data leaves the macro about 160 ps after the mean edge (218 ps plus 10%, less 80) and is captured in the gap at the next edge.

Hold-buffer budget
~~~~~~~~~~~~~~~~~~

=========  =====================  =====  ==============  ===================
Level      Cell area, estimate    Limit  Buffer area     HB1xp67 equivalents
=========  =====================  =====  ==============  ===================
partition  4,400 um²              8%     352 um²         6,000
top        3,800 um²              10%    380 um²         6,500
=========  =====================  =====  ==============  ===================

We plan about one delay cell for every four scan flops for shift-mode hold within a tree, which is about 100 um² at each level.
Boundary hold buffers sit in the top, because the top guarantees 50 ps from its flop to a partition input pin at the fast corner.
Measured, the partition of run ``make-signoff-3`` has 1 hold buffer (0.00% of its cell area) and the top of that run has 1,969 (2.30%).

Clock gates and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Elastic buffer rows, descriptor entries, bank read data registers and register banks each sit behind ``ibuf_clock_gate``, with the test enable on ``scan_en``.
Cells are LVT, and SLVT is used only on paths that need it, under the specification's 25% of cells.

Boundary budgets
----------------

Every path between a partition and the top is registered at both ends, except the write ports.
The split below sets the partition's port constraints, and flat timing of the whole hierarchy at every corner and mode holds it.
The partition's timing views read some boundary paths better than its netlist does in flat timing, by up to 21 ps of hold at FF (run ``make-signoff-3``).
The routed top's last hold repair therefore reads the hierarchy flat as well as on the views, one mode and corner a session, to a margin of 8 ps, and mends a path into a partition at the partition's pin.

===================================================================  ============
Registered boundary path, slow corner                                ps
===================================================================  ============
period                                                               1,000
setup uncertainty                                                    -30
clock OCV, 5% on about 300 ps of launch and capture branch each      -30
difference of the two levels' mean arrivals                          -40
data path                                                            900
partition side (clock to pin, or pin to flop with setup)             200
top side (flop, repeated wire, flop)                                 600
reserve                                                              100
===================================================================  ============

The partition's core inputs and outputs therefore get 770 ps of external delay (1,000 - 30 - 200) from the mean ``core_clk`` arrival.
For hold, partition inputs get 50 ps of minimum input delay, and partition outputs must take at least 20 ps from clock to pin.
We plan with 1 ps per um of buffered wire at the slow corner, which is deliberately pessimistic, so the top side covers about 500 um.

The write ports run from the partition's candidate flops through ``ibuf_bank``'s select to the SRAM pins, which sample on the early clock.

===================================================================  ============
Write port path, slow corner                                         ps
===================================================================  ============
period                                                               1,000
setup uncertainty                                                    -30
SRAM clock ahead of the mean flop arrival                            -80
SRAM setup, 50 ps with the 10% derate                                -55
clock OCV                                                            -30
data path                                                            805
partition side, as for other outputs                                 200
top, wire into the bank gap, request compare and select              350
reserve                                                              255
===================================================================  ============

The S1 read plan meets the same 805 ps from the packer's S0 flops, with up to 270 um of wire and the select (about 400 ps planned).

The top's external ports count from the mean arrival as well.

================  ==========================  ===================================================
Port              External delay              Left inside the block, ps
================  ==========================  ===================================================
MAC receive       1,150 max, 80 min           1,333 to the input register
slot bus          500 out                     470 from the slot register at the east edge
``slot_credit``   550 in                      420 to the credit register at the east edge
``nbr_in``        550 in                      420 to the first stage, about 180 um away
``nbr_out``       550 out                     420 from the second stage, about 180 um away
APB               4.0 ns each way             5.7 ns on the 10 ns ``pclk``
================  ==========================  ===================================================

Write loop and elastic buffer
-----------------------------

Reads win at the bank, and a write waits for a cycle with no read of that bank.
A bank's handshake takes three cycles a word.

=====  =========================================================================
Cycle  Bank b of port p
=====  =========================================================================
n      candidate word pending (``wrB_req`` differs from ``wrB_ack``), bank
       writes it and toggles ``wrB_ack``
n+1    partition captures ``wrB_ack``
n+2    partition loads the next word for bank b and toggles ``wrB_req``
n+3    bank writes the next word
=====  =========================================================================

With both banks free a port writes two words every three cycles, 0.67 words a cycle.
Line rate is 50 Gb/s / 128 bits = 0.39 words per core cycle.

A 2,000-byte frame is 125 words, which the packer reads as 63 slots, one word from each bank per slot.
Both banks of its port are then busy for 63 cycles while 63 x 0.39 = 24.6 words arrive.
One such read from an empty buffer leaves about 24 words, and a second read back to back would overflow the 32-word buffer after about 20 more cycles.
The port therefore raises ``wrq_high`` at 24 words, and while any port has it raised S0 leaves one cycle in four free.
A free cycle writes one word to each bank, so the port drains 0.5 words a cycle against 0.39 arriving.
Every frame starts in bank 0, and only a good frame has its last word written.
A frame of k words that ends at the next start of frame writes only its words 0 to k-2, and one whose end word carries an error or makes it a runt only words 0 to k-3, so bank 0 takes at most half of such a frame's words, and a one-word frame writes nothing.
A good frame has at least four words, and a 5-word frame puts three of its five words in bank 0, so at most three of every five arriving words go to one bank.
That bank then takes at most 0.6 x 0.39 = 0.234 words a cycle, within the 0.33 of its handshake and the 0.25 of the free cycles, and the port drains at least 0.25 / 0.6 = 0.42 words a cycle in the free cycles.

=================================================================  ===========  =============
Delay from 24 words to the writer's first visible pop              Core cycles  Words at 0.39
=================================================================  ===========  =============
write pointer into the core domain                                 3            1.2
``wrq_high`` flop, top capture flop                                2            0.8
wait for the next free cycle of the pattern                        up to 3      1.2
bank write, acknowledge capture, pop                               2            0.8
read pointer back into the receive domain (three receive cycles)   8            3.0
total                                                              18           7.0
=================================================================  ===========  =============

The buffer peaks at about 31 of its 32 words, a margin of one word.
Any stage added to this loop in the RTL must be matched by a lower mark.

Descriptor queue depth
----------------------

``DESC_DEPTH`` is the main area lever, 32 as planned and 16 to 48 accepted.
It limits how many short frames a port holds before dropping, not the slot rate.
At the reset threshold of 130 words a ring holds 32 frames of 64 bytes (two pairs each), which matches a depth of 32.
At depth 16 the queue, not the ring, limits every frame up to 128 bytes.

Each 16 entries per class add 608 scan flops, their read multiplexers and 32 clock gates, about 1,100 cells and 280 um².

==========  =========  ============  =================  ===========================
Depth       Cells      Cell area     Outline at 58%     Die width with 12 um and
                                                        6 um spacing
==========  =========  ============  =================  ===========================
16          20,900     4,120 um²     119.34 x 59.67     525.4 um, fits
32          22,000     4,400 um²     123.12 x 61.56     540.5 um, fits
48          23,100     4,680 um²     126.90 x 63.45     555.6 um, needs 556 x 263
==========  =========  ============  =================  ===========================

Depth 48 does not fit the 548 x 260 die at the planning density.

Credit loop
-----------

The credit count is loaded from ``CREDIT_INIT`` when ``ENABLE`` is set and falls by one for every slot that S0 sends.
Each cycle with ``slot_credit`` high returns one credit.

=============================================================  ===========
Loop                                                           Core cycles
=============================================================  ===========
S0 decrement to the slot on the bus                            5
credit register at the east edge                               1
count update, seen by S0                                       1
downstream, from taking a slot to returning its credit         D
=============================================================  ===========

The block sends one slot every cycle as long as ``CREDIT_INIT`` is at least 7 + D.
``CREDIT_INIT`` must also not exceed the downstream slot buffer, which holds 16 slots, so the reset value of 16 serves a downstream that returns a credit within 9 cycles.
A core reset clears the count and the slots in S1 to S4, so the downstream slot buffer must be reset with ``core_rst_n``.

Scan
----

Every flop becomes an SDFH scan flop.
Its scan output is QN, so chains invert.
No chain leaves its own clock tree, so the unequal insertion of the ten trees in shift mode sets no hold path between chains and no lockup latch is needed.
A lockup latch (DLLx1) would be required wherever a chain had to cross trees.
No chain ends on a synchronizer's first stage.

=========================  =======  ==================  =========================
Chains                     Count    Tree                Flops per chain, estimate
=========================  =======  ==================  =========================
``4p``, ``4p+1``           16       port p receive      2,250
``4p+2``, ``4p+3``         16       port p core         1,150
32 to 35                   4        top core            1,680
36                         1        APB                 100
=========================  =======  ==================  =========================

At 100 MHz the longest chain shifts in about 23 us.

Power grid
----------

The specification allows 2% static drop on each rail.
The drops of the two levels add, so the limit is split as 0.5% inside a partition and 1.5% at the top, from the bumps to a partition's M6 pins and to the SRAMs.
At 0.70 V that is 3.5 mV and 10.5 mV.
The partition's share is small because its current only has to travel from its M6 straps down to the rails over at most 62 um.
The top carries the whole block's current from the bumps and feeds the SRAMs, at the assumed 3 mW each (4.3 mA at 0.70 V, 69 mA for all sixteen).

=========  ===============================================================================
Level      Grid
=========  ===============================================================================
partition  M1 and M2 rails, M5 and M6 straps, VDD and VSS pins on M6
top        M1 and M2 rails, M5, M6 and M7 straps in the band and channels, M5 straps over
           the SRAMs' M4 supply stripes, M7 straps onto the partitions' M6 pins, M8 and M9
           mesh of 1.8 um straps at a 6 um pitch for each supply
bumps      one VDD and one VSS bump every 50 um on each axis, the two arrays 25 um apart
           and centred on the die (50 of each), each a 16 um pad on the M9 straps of its
           supply, given to sign-off as points every 2 um along those straps
=========  ===============================================================================

The first grid (1.6 um mesh straps at a 10 um pitch, M5 stacked straight to M8 in the band, one source point a bump) dropped 2.37% on VDD and 3.18% on VSS in sign-off (run top-route-2).
Most of the loss was in the M8 and M9 mesh and at the single feed point of each bump.
The stacks from M5 to M8 also left M6 pads taller than the deck's 0.64 um and V6 cuts closer than 45 nm.
An analysis of the same routed layout with the present grid and bump model (run ``top-route-3``) gave 1.21% on VSS, where the worst point lies in the fenced pass-through stage under the SRAM row.

The rails themselves matter where a strong cell draws current far from a via.
The M1 and M2 rails are 18 nm wide and meet the M5 straps every 5.4 um, so a cell between two straps is at most 2.7 um from a via.
At a row's end beside an SRAM column the first via can be 4 um or more away, and current then runs along the rails in one direction only.
In run ``make-signoff-3`` the core trunk's first two BUFx16f stood there side by side, and the drop under them was 1.93% on VDD, against 0.5% 4 um further along the row.
The tree stage therefore moves every strong buffer of the ungated core trunk and of the early branch that stands between a row's end and its rail's first via, farther than half the strap pitch from it, onto that via before any clock net is routed.
Moved after routing, the early branch's root took its far taps' input slew from 302 to 344 ps at SS, against 320 ps, once its net was routed again.
The routed top's clock stage repeats the move for the ungated trunk alone.

Open points
-----------

- The ``wrq_high`` mark leaves about one word of margin in the elastic buffer. The long-frame run must show the receive error counter at zero.
- Depth 48 needs a larger die. Depths up to about 39 fit the present die at the planning density.
- The SRAMs behind tap 4 run 69.0 ps ahead of the flops' mean at SS (run ``top-hold-1``), less than the planned 80 ps.
