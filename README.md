# Hammamet-IBUF

Hammamet-IBUF is the ingress buffer of one quarter of a 32-port 50GbE aggregation switch, built in ASAP7 for a 1.0 GHz core clock at SS, 0.63 V, 100 C. Eight receive ports of 128 bits at 390.625 MHz pass through elastic buffers into the core clock, are classified into two priorities and tail-dropped, and are stored in two SRAM banks per port. A packer at the top fills one 256-bit slot per core cycle from the sixteen queue heads by deficit-weighted priority. The design is eight hardened copies of the port partition `ibuf_port` and a top `ibuf_top` with sixteen fakeram_256x128 macros.

![Routed ibuf_port partition, run port-route-2](doc/ibuf_port_layout.png)

The routed port partition `ibuf_port` (113.4 x 56.7 um, run `port-route-2`).

![Routed ibuf_top, run top-route-3](doc/ibuf_top_layout.png)

The routed top `ibuf_top` (501.62 x 260 um, run `top-route-3`): partitions at the north and south edges, the SRAM row and the top's logic in the central band. Fill and the supply grid are hidden.

## Status

The partition `ibuf_port` is signed off: `signoff run signoff/ibuf_port.toml` gave SIGNOFF PASS (26 checks, signoff 1.6d) on the routed layout of run `port-route-2`, built from the RTL of commit 43e171b.

The top `ibuf_top` is routed to GDS again in run `top-route-3` (new grid and bump model, port buffers, 11.976 um channels, split clock leaves, slew reserve), whose sign-off is recorded in `runs/top-route-3.rst`. The figures below are those of run `top-route-2` unless a row names `top-route-3`. The top is not signed off. `signoff run signoff/ibuf_top.toml` on that layout gave SIGNOFF OPEN: 23 checks passed, and gatesim, ir, drc, slack, clocks and electrical are open. Setup is met in both modes at every corner, LVS, grid, placement, macros, power, equivalence, the RTL match, the bench, coverage and mutants pass, and the failures are listed below and in `signoff/pending`.

The RTL was frozen at commit b6eb367. One change followed, for a failing sign-off check: the assertions of the elastic buffer and the descriptor queue wait for their side's first reset (commit 43e171b), because the top's gate-level runs from random starts fired them before the core reset had reached the partitions (run `top-route-2`). A change to `rtl/` needs a reason from a report, a review or a failing test, and a new run of both levels.

Landed and checked in CI: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the design review table (`doc/design_review.rst`), the integration notes (`doc/integration.rst`), the RTL, the reference model (`model/`), the top-level testbench (`tb/ibuf_tb.sv`, eight runs), the constraints of both levels in both modes (`constraints/`), and the flows of both levels (`flow/`).

Open at the top (run `top-route-2`):

- Receive inputs miss hold in functional mode by up to 167.2 ps at SS in sign-off. The 80 ps minimum input delay counts from the mean clock arrival at the receive registers, which sit inside the partitions about 240 ps down their trees. The command's `at_mean_arrival` leaves hardened blocks out, so at the top, which has no receive register, the budget counts from the die pin instead. This stands as a tool row in `signoff/pending`, which covers every functional hold item of the top, the `nbr_in` misses of 4.5 ps at SS included. Flat timing, which sees the receive registers, met the MAC inputs' hold in run `flat-groute-1`. The top flow leaves these inputs out of hold repair (a flow-only exception in `flow/ibuf_top/stage.tcl`), and the sign-off constraints keep the check.
- In shift mode the receive inputs miss hold by up to 78.5 ps at SS (578 endpoints), since the receive trees see the scan clock later than the core tree once routed. The scan clock tree was balanced on placement estimates.
- Slew: 161 pins over the 320 ps limit at SS (535.5 ps at worst, in the crossbar), and 30 register clock pins over 60 ps at TT (80.5 ps). The repair stage's SLVT swaps did not bring all of them under the limit.
- Port buffers: 1,170 top ports reach a partition pin or logic with no buffer between, because the top flow inserts none.
- Port skew: one pass-through register sits 50.3 ps before the core mean at SS (limit 50 ps).
- Static IR drop is 2.37% on VDD and 3.18% on VSS in the central band, against 1.5% for the top.
- Gate-level simulation of the top fails from random starts: the elastic buffer's fill assertion fires at the first clock edge, before the core reset has passed the top's synchronizer into the partitions. The assertion has to wait for the first reset, which is an RTL change and is left for the next round.
- DRC: the top's grid breaks via spacing and width rules in its via stacks (61,324 markers, V6 spacing most of them, in the 266 windows that the deck checked). Its M5 to M8 and M7 to M8 connections need a wider cut pitch.
- Core skew over the whole hierarchy misses 100 ps: 111.0 ps at SS in the flow's figure (partitions by their views) and 215.3 ps at SS, 157.3 ps at FF over all 19,407 core registers measured flat on the final netlists (`make targets-top`). The partitions' clock pins, balanced at the clock tree stage, spread by some 40 ps once routed.
- The widest top channel measures 12.02 um on the final layout (u_port4 to u_port5), against at most 12 um.
- The hierarchy's IR drop adds to 2.58% on VDD and 3.42% on VSS, against 2%.
- Flat timing of the hierarchy misses setup by 11.0 ps at SS (a partition's `cfg_ack` into `u_regs`) and hold by 17.9 ps at FF (`u_regs` into a partition's register), both from the core skew between the top's and the partitions' registers, and hold in shift mode by 87.2 ps at SS at the receive inputs.
- Four SRAM clocks, and at this run all sixteen, arrive 12 to 49 ps after their target at FF, so their inputs take hold buffers (2.57% of the top's cell area in all).

Open elsewhere:

- The R6 scheduling run idles a queue for 3,000 cycles, not the 100,000 of the review case, to stay within the bench's time budget.
- One mutant of the partition survives (an `empty` bit of a restart word in `ibuf_rx_in`, line 73), which changes no output: the bit is dropped when `eop` is clear and gated by the error flag otherwise. The tool did not prove it. The five survivors that the partition's sign-off of run `port-route-2` noted are caught by directed cases added to `test=tail` and `test=resets` (30 of 30 and 20 of 20 caught).
- Cell counts are above the specification's estimates (below). The locked cell limits (44,000 and 38,000) are twice those estimates and stand as they are.
- `make signoff` ran to its end from a clean checkout of commit 59e01c7 (run `make-signoff-1`, about 5 h 15 min, stopped once by hand and resumed). It gave the figures of runs `port-route-1` and `top-route-2` again, and exit status 1 for the open checks. It has not run on the flow of `top-route-3`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS | setup +9.3 ps, hold +9.5 ps (func and shift), all corners (sign-off) | port-route-2 |
| Core clock, top | 1.0 GHz at SS | setup +1.2 ps (sign-off, both modes, every corner); hold misses at the receive inputs (tool row) and in shift mode | top-route-2 |
| Cells, partition | 22,000 | 22,234 at synthesis (`DESC_DEPTH` 16) | port-route-2 |
| Cells, top | 19,000 | 29,536 at synthesis, 39,091 routed | top-route-2 |
| Segment fill, sustained workload | at least 90% | 99.94% | bench, commit 48f1a0c |
| Partition utilization | 58%, 2:1 | 58.1%, 2.000:1 | port-route-2 |
| Core insertion and skew | 600 ps, 100 ps | 310 to 525 ps at SS, skew 215.3 ps at SS and 157.3 ps at FF (all core registers, flat, extracted) | top-route-2 |
| Receive insertion and skew | 350 ps, 80 ps | 246 to 267 ps at SS, skew 21 ps (flat, extracted) | top-route-2 |
| Top channels | at most 12 um | 11.98 to 12.02 um | top-route-2 |
| SLVT share | at most 25% of cells | 0.3% (partition), 0.6% (top) | port-route-1, top-route-2 |
| Static IR drop | 0.5% partition, 1.5% top | 0.23% (partition), 2.37% VDD and 3.18% VSS (top) | port-route-1, top-route-2 |
| Hold-buffer area | under 8% partition, 10% top | 0.00% partition (2 cells), 2.57% top | port-route-1, top-route-2 |

The fakeram_256x128 macro has a typical view only, so every top figure that involves it is an estimate.
`runs/index.rst` lists every run.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off. It also needs OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog and Python 3.

## Test

    make ci

runs `signoff lock`, a Verilator lint of every RTL unit, the four-state reset check (`make reset-x`: Icarus Verilog, no slot, APB, chain or neighbor output unknown for 500 core cycles after reset; a copy of the packer without the reset of its last slot stage fails it), `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench,coverage` on the partition, the partition flow through placement with the floorplan check (`scripts/check_floorplan.py`), the scan flush of its four chains and `signoff run --early` on the placed partition, and `signoff run --early` on the synthesized top with views of the placed partition. CI calls it through `.ci/run`.

`make port-final` builds the routed partition, its GDS, SPEF, netlist and views, and `signoff run signoff/ibuf_port.toml` signs it off. `make top-final` builds the top to GDS on those views.

`make signoff` rebuilds both levels from the sources to GDS, runs `signoff run` on `ibuf_port` and then on `ibuf_top`, and then the project's own checks: the four-state reset check, the scan flush of the partition's final netlist and of the whole hierarchy (`scripts/scan_flush_top.py`, 37 chains, Verilator), flat timing of the hierarchy (`make flat-timing`, which also sets the partitions' own crossing exceptions on every copy) and the target scripts (`make targets-port targets-top`). It ran to its end from a clean checkout in run `make-signoff-1`.
