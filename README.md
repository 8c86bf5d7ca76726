# Hammamet-IBUF

Hammamet-IBUF is the ingress buffer of one quarter of a 32-port 50GbE aggregation switch, built in ASAP7 for a 1.0 GHz core clock at SS, 0.63 V, 100 C. Eight receive ports of 128 bits at 390.625 MHz pass through elastic buffers into the core clock, are classified into two priorities and tail-dropped, and are stored in two SRAM banks per port. A packer at the top fills one 256-bit slot per core cycle from the sixteen queue heads by deficit-weighted priority. The design is eight hardened copies of the port partition `ibuf_port` and a top `ibuf_top` with sixteen fakeram_256x128 macros.

![Routed ibuf_port partition, run port-route-1](doc/ibuf_port_layout.png)

The routed port partition `ibuf_port` (113.4 x 56.7 um, run `port-route-1`).

![Placed ibuf_top, run top-route-1](doc/ibuf_top_placed.png)

The placed top `ibuf_top` (501.66 x 260 um, run `top-route-1`): partitions in grey, SRAMs in blue, top cells coloured by unit. The picture is written by `flow/ibuf_top/picture.py` at placement.

## Status

The partition `ibuf_port` is signed off: `signoff run signoff/ibuf_port.toml` gave SIGNOFF PASS (26 checks) on the routed layout of run `port-route-1`, last run on the RTL of commit b6eb367, whose partition netlist is byte-identical to that of the routed layout. The top `ibuf_top` (run `top-route-1`) reached global route with no overflow, and its detailed route was stopped unfinished when the session's time ran out. It has no GDS or sign-off yet, so the design as a whole is not signed off.

Landed and checked in CI: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the design review table (`doc/design_review.rst`), the integration notes (`doc/integration.rst`), the RTL, the reference model (`model/`), the top-level testbench (`tb/ibuf_tb.sv`, eight runs), the constraints of both levels in both modes (`constraints/`), and the flows of both levels (`flow/`).

Open:

- The top has no finished detailed route, GDS or sign-off. Its detailed route on four threads left 23,732 violations after the first pass and 3,684 after the second, and was stopped in the third at 2,982, after 95 minutes. After global route and repair the flow's estimate misses setup by 15.2 ps on one path (a partition counter read into `u_regs`) and hold by up to 18.1 ps on `nbr_in` inputs into the pass-through stage.
- Flat timing of the hierarchy (run `flat-groute-1`, on the top's global-route database with estimated parasitics, so a trial) misses setup by 28.7 ps at the `nbr_out` ports and hold by 65.8 ps at the `nbr_in` ports, since the neighbor registers sit about 50 ps from the core mean that their budgets count from. In shift mode it shows hold misses of up to 322 ps on functional paths between the core and APB trees, which have not been looked at. It met the MAC inputs' hold by 48.4 ps.
- Four SRAM clocks arrive up to 60 ps after their target at FF, so their write inputs take hold buffers (2.3% of the top's cell area in all).
- The top's target script and the top's scan flush have not run on final netlists. The scan flush passed on the top of the clock-tree stage with the routed partition netlist (37 chains).
- Receive inputs at the top miss hold by up to 168 ps at SS in the flow's timing. The 80 ps minimum input delay counts from the mean clock arrival at the receive registers, which sit inside the partitions about 240 ps down their trees. The command's `at_mean_arrival` leaves hardened blocks out, so at the top, which has no receive register, the budget counts from the die pin instead. This stands in `signoff/pending` as a tool row on the top's functional hold items, which covers any other functional hold miss of the top as well (the `nbr_in` misses above). Flat timing, which sees the receive registers, stands in for it. The top flow leaves these inputs out of hold repair (a flow-only exception in `flow/ibuf_top/stage.tcl`), and the sign-off constraints keep the check.
- The R6 scheduling run idles a queue for 3,000 cycles, not the 100,000 of the review case, to stay within the bench's time budget.
- One mutant survives (an `empty` bit of a restart word in `ibuf_rx_in`), which we judge to change no output. The tool did not prove it.
- Cell counts are above the specification's estimates (below). The locked cell limits (44,000 and 38,000) are twice those estimates and stand as they are.
- RTL freeze is not declared yet, because the top has not been through sign-off.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS | setup +14.2 ps, hold +10.2 ps (func), +7.8 ps (shift), all corners | port-route-1 |
| Core clock, top | 1.0 GHz at SS | setup -15.2 ps, hold -18.1 ps (SS), -16.0 ps (FF) after global route and repair, flow's estimate | top-route-1 (global route) |
| Cells, partition | 22,000 | 22,295 at synthesis (`DESC_DEPTH` 16) | port-synth-depth |
| Cells, top | 19,000 | 29,856 at synthesis, 35,413 placed | top-route-1 |
| Segment fill, sustained workload | at least 90% | 99.94% | bench, commit 48f1a0c |
| Partition utilization | 58%, 2:1 | 58.4% placed, 2:1 | port-route-1 |
| Core insertion and skew | 600 ps, 100 ps | 450 to 542 ps at SS, skew 92 ps (whole hierarchy, global route) | top-route-1 |
| Receive insertion and skew | 350 ps, 80 ps | 232 to 263 ps at SS, skew 31 ps (pin to partition registers) | top-route-1 |
| Top channels | at most 12 um | 11.988 um (floorplan) | top-route-1 |
| SLVT share | at most 25% of cells | 0.3% (partition) | port-route-1 |
| Static IR drop | 0.5% partition, 1.5% top | 0.23% (partition) | port-route-1 |
| Hold-buffer area | under 8% partition, 10% top | 0.00% partition (2 cells), 2.3% top (global route) | port-route-1, top-route-1 |

The fakeram_256x128 macro has a typical view only, so every top figure that involves it is an estimate.
`runs/index.rst` lists every run.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off. It also needs OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog and Python 3.

## Test

    make ci

runs `signoff lock`, a Verilator lint of every RTL unit, the four-state reset check (`make reset-x`: Icarus Verilog, no slot, APB, chain or neighbor output unknown for 500 core cycles after reset; a copy of the packer without the reset of its last slot stage fails it), `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench,coverage` on the partition, the partition flow through placement with the floorplan check (`scripts/check_floorplan.py`), the scan flush of its four chains and `signoff run --early` on the placed partition, and `signoff run --early` on the synthesized top with views of the placed partition. CI calls it through `.ci/run`.

`make port-final` builds the routed partition, its GDS, SPEF, netlist and views, and `signoff run signoff/ibuf_port.toml` signs it off. `make top-final` builds the top to GDS on those views.

`make signoff` rebuilds both levels from the sources to GDS, runs `signoff run` on `ibuf_port` and then on `ibuf_top`, and then the project's own checks: the four-state reset check, the scan flush of the partition's final netlist and of the whole hierarchy (`scripts/scan_flush_top.py`, 37 chains, Verilator), flat timing of the hierarchy (`make flat-timing`, which also sets the partitions' own crossing exceptions on every copy) and the target scripts (`make targets-port targets-top`). It has not yet run to its end from a clean checkout.
