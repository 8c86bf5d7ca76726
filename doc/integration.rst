Integration
===========

``ibuf_top`` is the ingress buffer of eight 50GbE ports, and the switch carries four of them.
It is a 501.62 x 260 um hard block in ASAP7 with one supply, routed on M1 to M7, with its power mesh on M8 and M9.
The MAC receive ports enter on the north and south edges, the slot bus and ``nbr_out`` leave on the east edge, and ``nbr_in`` and APB enter on the west edge.
Port behaviour and registers are specified in *Interface*, and floorplan, clocking and budgets in *Plan*.
These notes list what the switch top must provide and what it receives.

Figures marked planned are estimates. The measured figures are those of run ``top-hold-1``, which is not signed off.

Clocks
------

=============  ==============================  =========================================================
Pin            Frequency                       Requirement
=============  ==============================  =========================================================
``core_clk``   1.0 GHz                         switch PLL, running whenever ``core_rst_n`` is asserted
``rxN_clk``    390.625 MHz, 100 ppm            the port's recovered clock, asynchronous to all others
``pclk``       100 MHz                         control fabric, asynchronous
``scan_clk``   100 MHz                         shift mode only, held low in functional mode
=============  ==============================  =========================================================

Each of the ten clock trees starts at an ``ibuf_clock_mux``, which passes ``scan_clk`` when ``test_mode`` is 1.

==========================  ================  ======================================  ==========================================
Mux                         Functional clock  Drives                                  Placed
==========================  ================  ======================================  ==========================================
``u_core_clock_mux``        ``core_clk``      top core logic, SRAMs and every         north edge, centre channel, next to the pin
                                              partition's ``core_clk``
``u_rx0_clock_mux`` to      ``rx0_clk`` to    ``rx_clk`` of partition N               within 20 um of that partition's
``u_rx7_clock_mux``         ``rx7_clk``                                               ``rx_clk`` pin
``u_apb_clock_mux``         ``pclk``          APB interface                           west end
==========================  ================  ======================================  ==========================================

The mux is a plain multiplexer, so ``test_mode`` must only change while the clocks are stopped or the block is held in reset.

Port budgets count from the mean clock arrival at the block's registers.
The switch top should therefore balance ``core_clk`` to that mean, which is planned at 550 ps after the pin (at most 600 ps), and each receive clock to its mean, planned at 300 ps (at most 350 ps).
In run ``top-hold-1`` the core flops sit 442.2 to 526.3 ps after the pin at SS, and the receive registers 245.9 to 269.2 ps.
The block's Liberty view gives the arcs against the pins, and the run records give the measured mean arrivals.

Resets
------

=================  ==========  ==============================================================================
Pin                Domain      Handling
=================  ==========  ==============================================================================
``core_rst_n``     core        asynchronous at the pin, synchronized inside, reaches all core logic about four
                               cycles after the pin changes
``rxN_rst_n``      receive N   asynchronous at the pin, synchronized in partition N
``presetn``        APB         asynchronous at the pin, synchronized in the APB interface
=================  ==========  ==============================================================================

Every reset is active low and must stay asserted for at least two cycles of its own clock, with that clock running.
What each reset clears is specified in *Interface*, section Resets.

- The downstream slot buffer must be reset with ``core_rst_n``. A core reset clears the credit count and the slots in flight, so a downstream buffer that keeps its contents would be overrun.
- Slots sent in the few cycles between the pin going low and the internal reset are lost together with the downstream buffer's contents.
- After a core reset the block sends nothing and discards every frame until software sets ``ENABLE``.
- A receive reset needs both that port's receive clock and ``core_clk`` running, because both sides of the elastic buffer must see it. While a receive clock is stopped, its port stays held and discards, and the other ports are not affected.

Credit interface
----------------

``slot_credit`` returns one credit for each cycle in which it is high, at 550 ps of input delay.
The count is loaded from ``CREDIT_INIT`` in the cycle after ``ENABLE`` is set, and credits returned while ``ENABLE`` is clear are ignored.
``CREDIT_INIT`` must not exceed the number of slots that the downstream buffer can take, and is normally set to it (16 for the planned buffer).

The block's own part of the loop is 7 cycles (5 from the decision to the slot bus, 2 from ``slot_credit`` back to the decision).
If the downstream takes D cycles from receiving a slot to returning its credit, the block keeps one slot a cycle only while ``CREDIT_INIT`` is at least 7 + D.
With 16 credits D may be up to 9 cycles.

The slot bus leaves from registers at the east edge with 500 ps of output delay.

Neighbor bus
------------

``nbr_out`` is ``nbr_in`` two core cycles later, through two register stages at about one third and two thirds of the block width.
The bus has no reset, so ``nbr_out`` is unknown for the first two cycles after power-up and after scan shift.

Both ports have 550 ps of external delay.
The block keeps 420 ps for its own part at each end, so when blocks are chained the switch top has 1,000 - 30 - 420 - 420 = 130 ps for the wire between ``nbr_out`` of one block and ``nbr_in`` of the next, including any difference of their mean clock arrivals.
The blocks should therefore sit side by side, east edge to west edge, with the bus routed straight across.

APB map
-------

APB3 is 32 bits wide with a 12-bit byte address.
Every access takes wait states while it crosses into the core clock and back.
``pslverr`` is returned only around a core reset, as specified in *Interface*, section APB, and unmapped addresses read 0.

=========================  ==================================================================
Byte address               Contents
=========================  ==================================================================
0x000 to 0x014             ``CTRL``, ``STATUS``, ``CREDIT_INIT``, ``CREDIT``, ``SLOT_COUNT``,
                           ``SEGMENT_COUNT``
0x040 to 0x07C             ``QUANTUM[0]`` to ``QUANTUM[15]``, queue q = 2 x port + class
0x080 to 0x09C             ``RING_SPLIT[0]`` to ``RING_SPLIT[7]``
0x800 + 0x100 p            port p, offsets 0x00 to 0x38 (classes, thresholds, fills,
                           counters)
=========================  ==================================================================

Fields and reset values are in *Interface*, section Registers.

Software bring-up
-----------------

1. Release ``presetn``, and release ``core_rst_n`` together with the downstream slot buffer's reset, with ``core_clk`` and ``pclk`` running.
   A port whose receive clock starts later is brought up by its own receive reset, given with both its receive clock and ``core_clk`` running.
2. Read ``STATUS`` until the access completes without ``pslverr``.
3. Write ``RING_SPLIT[p]`` for each port (even, 128 to 384 words) and read it back, because other values are ignored.
4. Write ``PCP_MAP``, ``DEFAULT_CLASS``, ``THRESH_LOW`` and ``THRESH_HIGH`` of each port.
5. Write ``QUANTUM[q]`` for each queue.
6. Write ``CREDIT_INIT`` with the downstream buffer depth.
7. Write 1 to ``CTRL``. ``STATUS`` bit 8 shows that ``ENABLE`` is set.

Thresholds, class maps, quanta and counters may be written at any time.
``RING_SPLIT`` and ``CREDIT_INIT`` ignore writes while ``ENABLE`` is set, and ``ENABLE`` clears only by core reset, so changing them needs a core reset of the block and its downstream buffer and the whole sequence again.

Scan
----

Every flop is a scan flop and shifts on ``scan_clk``.
The scan output of the ASAP7 scan flop is inverted, so every chain inverts at each flop.
No chain crosses between clock trees.

================  ==================================  ==========================
Chains            Flops of                            Pins
================  ==================================  ==========================
4p, 4p+1          port p, receive tree                port p's outer edge
4p+2, 4p+3        port p, core tree                   port p's outer edge
32 to 35          top, core tree                      in on the west, out on
                                                      the east
36                top, APB tree                       west
================  ==================================  ==========================

Shift mode needs the following from the test controller:

- ``test_mode`` and ``scan_en`` at 1 and static for the whole shift. In functional mode both are 0.
- ``scan_clk`` at up to 100 MHz on one source. The layout gives it a tree of its own to the ten muxes, with a delay chain at each, so that every tree's registers see it at about the same time as the core tree's. No chain crosses trees, and the functional ports keep their budgets against the mean ``scan_clk`` arrival in shift mode.
- ``scan_in`` driven with 4.0 ns of maximum and 1.0 ns of minimum input delay, and ``scan_out`` sampled with 4.0 ns of output delay and a minimum of 0, all from the mean ``scan_clk`` arrival.

Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not a constrained mode of the block.
The chains are stitched by location on the placed layout.
Their lengths follow from the flops on each tree. The figures below come from the scan flush of run ``top-hold-1``, and the partition's rebuilt layout of run ``make-signoff-2`` has the same four chains.
Parity 1 means that a bit leaves at ``scan_out`` inverted, since every SDFH flop shifts through its QN output.

================  ====================  =======  ======
Chain             Tree                  Flops    Parity
================  ====================  =======  ======
4p                port p receive        2,229    1
4p + 1            port p receive        2,228    0
4p + 2            port p core           795      1
4p + 3            port p core           794      0
32, 33, 34        top core              1,670    0
35                top core              1,669    1
36                APB                   89       1
================  ====================  =======  ======

The longest chain shifts in about 22.3 us at 100 MHz.

Hand-off items
--------------

Each is built from the repository by its Makefile.
``make top-views`` writes the block's LEF and its Liberty for SS, TT and FF from the final layout, each corner in a session of its own and from the functional SDC without its driving cell.
The views of run ``top-hold-1`` were written that way, but that layout is not signed off.
The LEF blocks every layer from M1 to M9 over the whole die and gives the supplies as the M9 straps.

The timing model ends each clock's tree at the first hardened cell, so ``rx0_clk`` to ``rx7_clk`` show only the 38 ps (SS, run ``top-hold-1``) to the partitions' pins.
The partitions' own insertion is inside the arcs of the MAC inputs.
In the views of run ``top-hold-1``, ``rx3_data[115]`` must be held 201 ps at SS (151 ps at TT, 123 ps at FF) after ``rx3_clk`` at the pin.
A MAC that launches from the pin's clock must meet that, and one that launches from a clock balanced to the registers' mean arrival (their insertion is 245.9 to 269.2 ps at SS in that run) meets it with the 80 ps of the specification, as flat timing of the hierarchy shows.

============================================  ==============================================================
Item                                          Content
============================================  ==============================================================
block views                                   GDS, LEF (pins and M8, M9 power), netlist, SPEF per corner,
                                              SDC for ``func`` and ``shift``
block Liberty                                 slow, typical and fast, each written in a session of its own
routed databases                              ``ibuf_top`` and ``ibuf_port``
partition abstract                            LEF and Liberty of ``ibuf_port`` per corner, with its mean
                                              ``rx_clk`` insertion per corner (``ibuf_port_CORNER_clocks.tcl``,
                                              read by the top's constraints)
hold-buffer area per level                    measured against 8% of cell area in a partition and 10% at
                                              the top. Measured, 0.00% in the partition (2 cells, run
                                              ``port-route-3``) and 2.05% at the top (1,723 cells, run
                                              ``top-hold-1``)
clock latencies                               measured mean arrival at ``core_clk``, each ``rxN_clk`` and
                                              ``pclk``
scan chains                                   length and inversion parity of the 37 chains (above)
============================================  ==============================================================

Power
-----

The block has one supply, VDD and VSS.
Its grid is an M8 and M9 mesh over M5 to M7 straps and M1 and M2 rails, and the switch feeds it through bumps.
We assume one VDD and one VSS bump every 50 um on each axis over the block, the two arrays 25 um apart and centred on the die (50 of each), and a 16 um pad for each bump that lands on the M9 straps of its supply under it. Sign-off takes points every 2 um along those straps as the power sources.
The switch's bump map must provide bumps on that grid, or the grid must be checked again against the real positions.

The static drop limit is 2% of the supply from the bumps to any cell, split as 1.5% for the top and 0.5% for a partition.
Drop in the package and in the switch's own bump connection is outside this budget.
The SRAMs are taken at 3 mW each, 48 mW for all sixteen.
The logic's power comes from the sustained workload run, which sign-off simulates on the final netlist. It gave 144.9 mW for the whole block on the routed top of run ``top-hold-1``.
