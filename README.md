# Hammamet-IBUF

Hammamet-IBUF is the ingress buffer of one quarter of a 32-port 50GbE aggregation switch, built in ASAP7 for a 1.0 GHz core clock at SS, 0.63 V, 100 C. Eight receive ports of 128 bits at 390.625 MHz pass through elastic buffers into the core clock, are classified into two priorities and tail-dropped, and are stored in two SRAM banks per port. A packer at the top fills one 256-bit slot per core cycle from the sixteen queue heads by deficit-weighted priority. The design is eight hardened copies of the port partition `ibuf_port` and a top `ibuf_top` with sixteen fakeram_256x128 macros.

![Routed ibuf_port partition, run port-route-3](doc/ibuf_port_layout.png)

The routed port partition `ibuf_port` (113.4 x 56.7 um, run `port-route-3`).

![Routed ibuf_top, run top-route-3](doc/ibuf_top_layout.png)

The routed top `ibuf_top` (501.62 x 260 um, run `top-route-3`): partitions at the north and south edges, the SRAM row and the top's logic in the central band. Fill and the supply grid are hidden.

## Status

The partition `ibuf_port` is signed off: `signoff run signoff/ibuf_port.toml` gave SIGNOFF PASS (26 checks, signoff 1.6d) on the routed layout of run `port-route-3`, built from the RTL of commit 8c19d32 on an empty build folder. It reproduced run `port-route-2` figure for figure.

The top `ibuf_top` is not signed off. Its last sign-off is that of run `top-route-3` (routed to GDS, new grid and bump model, port buffers, 11.976 um channels, split clock leaves, slew reserve at global route): `signoff run signoff/ibuf_top.toml` gave SIGNOFF OPEN, 25 checks passed, with gatesim, slack, clocks and electrical open. DRC, static IR drop (1.29% on VDD, 1.18% on VSS), port buffers, port skew, LVS, grid, routing, placement, macros, power (145.1 mW), equivalence, the RTL match, crossings, the bench, coverage and mutants pass. The failures are listed below and in `signoff/pending`.

The RTL is frozen at commit 8c19d32. It was first frozen at commit b6eb367, and two changes followed, each for a failing sign-off check of the top's gate-level runs from random starts: the assertions of the elastic buffer and the descriptor queue wait for their side's first reset (commit 43e171b, run `top-route-2`), and so does the receive input check of `ibuf_rx_in` (commit 8c19d32, run `top-route-3`). Neither changes the netlist. A change to `rtl/` needs a reason from a report, a review or a failing test, and a new run of both levels.

Landed and checked in CI: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the design review table (`doc/design_review.rst`), the integration notes (`doc/integration.rst`), the RTL, the reference model (`model/`), the top-level testbench (`tb/ibuf_tb.sv`, eight runs), the constraints of both levels in both modes (`constraints/`), and the flows of both levels (`flow/`).

The top was rebuilt on an empty build folder in run `top-route-4` (flow of commit 1786d8e) with the clock cells held in place while repair buffers are legalized, which took the core skew at global route from 200.7 to 83.9 ps at SS and the hold buffers from 4,322 to 3,029. Its new repair stage on the routed layout (design repair, hold buffers, shift-mode delay chains at the clock muxes chosen from extracted timing, and a detailed route of the changed nets) stopped in its detailed route on access to a group of partition pins (below), so `top-route-4` has no final layout or sign-off. A trial of the next clock tree changes, tap buffers for the early branch in each bank gap and split gated leaves, is judged at global route in run `top-groute-4` (commit f6a231c): it halves the hold buffers again and takes bank pair 2 off the worst hold endpoints.

Open at the top (run `top-route-3`, the last sign-off):

- Receive inputs miss hold in functional mode by up to 140.0 ps at SS in sign-off (167.2 ps in run `top-route-2`). The 80 ps minimum input delay counts from the mean clock arrival at the receive registers, which sit inside the partitions about 240 ps down their trees. The command's `at_mean_arrival` leaves hardened blocks out, so at the top, which has no receive register, the budget counts from the die pin instead. This stands as a tool row in `signoff/pending`, which covers every functional hold item of the top. Flat timing, which sees the receive registers, met the MAC inputs' hold in run `flat-groute-1`. The top flow leaves these inputs out of hold repair (a flow-only exception in `flow/ibuf_top/stage.tcl`), and the sign-off constraints keep the check.
- In shift mode the receive inputs miss hold by up to 64.1 ps at SS (525 endpoints), since the receive trees see the scan clock later than the core tree once routed. The scan clock tree was balanced on placement estimates. Dropping these checks in shift mode is not open to us: sign-off's constrained check fails a port that is timed for setup with its hold cut.
- One neighbor output (`nbr_out[488]`) misses setup by 0.4 ps at SS.
- Slew: 54 pins over the 320 ps limit at SS (492.7 ps at worst, crossbar column registers), against 161 in run `top-route-2`.
- Clock slew: 59 register clock pins over 60 ps at TT (189.9 ps at worst). The leaf buffers of bank pair 2's read clock trees stand up to 50 um east of their registers, and those trees come out about 110 ps later on routed wires than at the clock tree stage, which also set off 1,761 hold buffers at global route.
- Gate-level simulation of the top failed from random starts: the receive input check of `ibuf_rx_in` (an immediate assertion with no reset condition) fired before the receive reset had acted. The check now waits for the first reset (commit 8c19d32), and the partition is rebuilt with it (run `port-route-3`, gatesim 16 of 16), but the top's gate-level runs have not been repeated on a new top layout.
- Core clock over the whole hierarchy: skew of 314.3 ps at SS and 248.6 ps at FF over all 19,407 core registers, flat on the final netlists (`make targets-top`), against 100 ps, and the latest register sees the clock at 630.0 ps against 600.
- Flat timing of the hierarchy (`make flat-timing`) misses setup by 2.1 ps at SS (`nbr_out[488]`), hold by 3.8 ps at SS (an SRAM into its read data register) and by 9.8 ps at FF (`u_regs` into a partition register), and hold in shift mode by 80.2 ps at SS at the receive inputs (against -11.0, -17.9 and -87.2 ps in run `top-route-2`).
- The repair stage on the routed top now inserts buffers and routes the changed nets again (run `top-route-4`). Its first detailed route stopped in its second pass with DRT-1231 on a partition write data pin (`u_port5/wr0_data[57]`), and the stage removed that net's wires and routed again, which stopped on the next pin (`u_port5/wr0_data[58]`). Access to that group of partition pins after the repair is the open cause, and the run was stopped there.

Open elsewhere:

- The R6 scheduling run idles a queue for 3,000 cycles, not the 100,000 of the review case, to stay within the bench's time budget.
- One mutant of the partition survives (an `empty` bit of a restart word in `ibuf_rx_in`, line 73), which changes no output: the bit is dropped when `eop` is clear and gated by the error flag otherwise. The tool did not prove it. The five survivors that the partition's sign-off of run `port-route-2` noted are caught by directed cases added to `test=tail` and `test=resets` (30 of 30 and 20 of 20 caught).
- Cell counts are above the specification's estimates (below). The locked cell limits (44,000 and 38,000) are twice those estimates and stand as they are.
- `make signoff` ran to its end from a clean checkout of commit 59e01c7 (run `make-signoff-1`, about 5 h 15 min, stopped once by hand and resumed). It gave the figures of runs `port-route-1` and `top-route-2` again, and exit status 1 for the open checks. It has not run on the flow of `top-route-3`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS | setup +9.3 ps, hold +9.5 ps (func and shift), all corners (sign-off) | port-route-3 |
| Core clock, top | 1.0 GHz at SS | setup -0.4 ps at SS on one neighbor output (sign-off, both modes, every corner otherwise met); hold misses at the receive inputs (tool row) and in shift mode | top-route-3 |
| Cells, partition | 22,000 | 22,234 at synthesis (`DESC_DEPTH` 16) | port-route-3 |
| Cells, top | 19,000 | 29,536 at synthesis, 42,384 routed | top-route-3 |
| Segment fill, sustained workload | at least 90% | 99.94% | bench, commit 48f1a0c |
| Partition utilization | 58%, 2:1 | 58.1%, 2.000:1 | port-route-3 |
| Core insertion and skew | 600 ps, 100 ps | 315.7 to 630.0 ps at SS, skew 314.3 ps at SS and 248.6 ps at FF (all core registers, flat, extracted) | top-route-3 |
| Receive insertion and skew | 350 ps, 80 ps | 245.9 to 269.1 ps at SS, skew 22.7 ps (flat, extracted) | top-route-3 |
| Top channels | at most 12 um | 11.98 um | top-route-3 |
| SLVT share | at most 25% of cells | 0.8% (partition), 0.2% (top) | port-route-3, top-route-3 |
| Static IR drop | 0.5% partition, 1.5% top, 2% in all | 0.20% (partition), 1.29% VDD and 1.18% VSS (top), 1.49% and 1.37% added | port-route-3, top-route-3 |
| Hold-buffer area | under 8% partition, 10% top | 0.00% partition (2 cells), 5.06% top (4,322 cells) | port-route-3, top-route-3 |

The fakeram_256x128 macro has a typical view only, so every top figure that involves it is an estimate.
`runs/index.rst` lists every run.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off. It also needs OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog and Python 3.

## Test

    make ci

runs `signoff lock`, a Verilator lint of every RTL unit, the four-state reset check (`make reset-x`: Icarus Verilog, no slot, APB, chain or neighbor output unknown for 500 core cycles after reset; a copy of the packer without the reset of its last slot stage fails it), `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench,coverage` on the partition, the partition flow through placement with the floorplan check (`scripts/check_floorplan.py`), the scan flush of its four chains and `signoff run --early` on the placed partition, and `signoff run --early` on the synthesized top with views of the placed partition. CI calls it through `.ci/run`.

`make port-final` builds the routed partition, its GDS, SPEF, netlist and views, and `signoff run signoff/ibuf_port.toml` signs it off. `make top-final` builds the top to GDS on those views.

`make signoff` rebuilds both levels from the sources to GDS, runs `signoff run` on `ibuf_port` and then on `ibuf_top`, and then the project's own checks: the four-state reset check, the scan flush of the partition's final netlist and of the whole hierarchy (`scripts/scan_flush_top.py`, 37 chains, Verilator), flat timing of the hierarchy (`make flat-timing`, which also sets the partitions' own crossing exceptions on every copy) and the target scripts (`make targets-port targets-top`). It ran to its end from a clean checkout in run `make-signoff-1`.
