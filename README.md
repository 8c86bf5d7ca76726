# Hammamet-IBUF

Hammamet-IBUF is the ingress buffer of one quarter of a 32-port 50GbE aggregation switch, built in ASAP7 for a 1.0 GHz core clock at SS, 0.63 V, 100 C. Eight receive ports of 128 bits at 390.625 MHz pass through elastic buffers into the core clock, are classified into two priorities and tail-dropped, and are stored in two SRAM banks per port. A packer at the top fills one 256-bit slot per core cycle from the sixteen queue heads by deficit-weighted priority. The design is eight hardened copies of the port partition `ibuf_port` and a top `ibuf_top` with sixteen fakeram_256x128 macros.

![Routed ibuf_port partition, run port-route-3](doc/ibuf_port_layout.png)

The routed port partition `ibuf_port` (113.4 x 56.7 um, run `port-route-3`).

![Routed ibuf_top, run top-route-5](doc/ibuf_top_layout.png)

The routed top `ibuf_top` (501.62 x 260 um, run `top-route-5`): partitions at the north and south edges, the SRAM row and the top's logic in the central band. Fill and the supply grid are hidden.

## Status

The partition `ibuf_port` is signed off: `signoff run signoff/ibuf_port.toml` gave SIGNOFF PASS (26 checks, signoff 1.6d) on the routed layout of run `port-route-3`, built from the RTL of commit 8c19d32 on an empty build folder. It reproduced run `port-route-2` figure for figure.

The top `ibuf_top` is not signed off. Its latest sign-off is that of run `top-route-5` (flow of commit c62cf6b: gap taps for the early clock branch, and a repair stage on the routed layout that routes the whole top again): `signoff run signoff/ibuf_top.toml` gave SIGNOFF FAIL, 21 checks passed. DRC, clock slew, port skew, placement, macros, power (144.8 mW), equivalence, the RTL match, crossings, the bench, coverage and mutants pass. Twelve leaf buffers in the wrong row orientation short VDD to VSS, which fails grid, LVS, routing and IR drop. The misses are listed below and in `signoff/pending`.

The RTL is frozen at commit 8c19d32. It was first frozen at commit b6eb367, and two changes followed, each for a failing sign-off check of the top's gate-level runs from random starts: the assertions of the elastic buffer and the descriptor queue wait for their side's first reset (commit 43e171b, run `top-route-2`), and so does the receive input check of `ibuf_rx_in` (commit 8c19d32, run `top-route-3`). Neither changes the netlist. A change to `rtl/` needs a reason from a report, a review or a failing test, and a new run of both levels.

Landed and checked in CI: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the design review table (`doc/design_review.rst`), the integration notes (`doc/integration.rst`), the RTL, the reference model (`model/`), the top-level testbench (`tb/ibuf_tb.sv`, eight runs), the constraints of both levels in both modes (`constraints/`), and the flows of both levels (`flow/`).

Open at the top (run `top-route-5`, the latest sign-off):

- Twelve leaf buffers (eleven of the read clock trees of `u_bank_p0_b0` and `u_bank_p2_b1`, one of the core tree) have stood in the orientation of the other row parity since the clock tree stage, where they change places with logic cells. Their supply pins lie on the opposite rails, which shorts VDD to VSS and cuts 24 supply pins off the grid, so no IR drop was computed. The clock tree stage now flips every cell to its row's orientation after that step, which has not been run through a layout yet.
- Receive inputs miss hold in functional mode by up to 140.2 ps at SS. The 80 ps minimum input delay counts from the mean clock arrival at the receive registers, which sit inside the partitions about 240 ps down their trees. The command's `at_mean_arrival` leaves hardened blocks out, so at the top, which has no receive register, the budget counts from the die pin instead. This stands as a tool row in `signoff/pending` (tried again with signoff 1.6d), which covers every functional hold item of the top. Flat timing, which sees the receive registers, meets functional hold at SS by 9.3 ps. The top flow leaves these inputs out of hold repair (a flow-only exception in `flow/ibuf_top/stage.tcl`), and the sign-off constraints keep the check.
- In shift mode the receive inputs now meet hold (they missed by 64.1 ps in run `top-route-3`), through delay chains at the clock muxes' scan inputs chosen from extracted timing. 19 neighbor bus inputs miss by up to 12.7 ps at SS, 6 APB inputs by 6.4 ps at TT and 99 paths from the packer into the SRAM address pins by 16.7 ps at FF, since the repair stage repairs hold in functional mode only.
- Setup misses by 12.6 ps at SS on one neighbor bus input and by 6.4 ps on three neighbor outputs. The repair stage chose its SLVT swaps on the wires from before it routed the whole top again.
- Slew: 36 pins over the 320 ps limit at SS (582.2 ps at worst, a crossbar column register), against 54 in run `top-route-3`. The repair stage's buffers halfway along wires still over the limit share one driver net, which is itself over the limit at their inputs.
- Gate-level simulation fails from random starts within 6 ns, before any reset: the top simulates its partitions as RTL, and their assertions (`ibuf_writer` line 294, guarded only by `core_rst_n`, and the fill checks of `ibuf_elastic`, whose reset flags the random start sets) fire. The synthesized netlist fails the same way. Mending them is an RTL change for a failing sign-off check.
- Core clock over the whole hierarchy: 305.7 to 539.6 ps at SS over all 19,407 core registers, skew 233.9 ps, flat on the final netlists (`make targets-top`), against 600 and 100 ps. The clock pins of `u_port0` and `u_port4` arrive about 23 ps before the other partitions' on routed wires.
- Flat timing of the hierarchy (`make flat-timing`) misses setup by 26.4 ps at SS (a neighbor bus input) and hold by 16.7 ps at FF in both modes (the packer into an SRAM address pin).

Open elsewhere:

- The R6 scheduling run idles a queue for 3,000 cycles, not the 100,000 of the review case, to stay within the bench's time budget.
- One mutant of the partition survives (an `empty` bit of a restart word in `ibuf_rx_in`, line 73), which changes no output: the bit is dropped when `eop` is clear and gated by the error flag otherwise. The tool did not prove it. The five survivors that the partition's sign-off of run `port-route-2` noted are caught by directed cases added to `test=tail` and `test=resets` (30 of 30 and 20 of 20 caught).
- Cell counts are above the specification's estimates (below). The locked cell limits (44,000 and 38,000) are twice those estimates and stand as they are.
- `make signoff` ran to its end from a clean checkout of commit 59e01c7 (run `make-signoff-1`, about 5 h 15 min, stopped once by hand and resumed). It gave the figures of runs `port-route-1` and `top-route-2` again, and exit status 1 for the open checks. It has not run on the flow of `top-route-3`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS | setup +9.3 ps, hold +9.5 ps (func and shift), all corners (sign-off) | port-route-3 |
| Core clock, top | 1.0 GHz at SS | setup -12.6 ps at SS on one neighbor input and -6.4 ps on three neighbor outputs (sign-off); hold misses at the receive inputs (tool row) and in shift mode up to 16.7 ps | top-route-5 |
| Cells, partition | 22,000 | 22,234 at synthesis (`DESC_DEPTH` 16) | port-route-3 |
| Cells, top | 19,000 | 29,536 at synthesis, 40,407 routed | top-route-5 |
| Segment fill, sustained workload | at least 90% | 99.94% | bench, commit 48f1a0c |
| Partition utilization | 58%, 2:1 | 58.1%, 2.000:1 | port-route-3 |
| Core insertion and skew | 600 ps, 100 ps | 305.7 to 539.6 ps at SS, skew 233.9 ps at SS and 180.1 ps at FF (all core registers, flat, extracted) | top-route-5 |
| Receive insertion and skew | 350 ps, 80 ps | 245.9 to 269.2 ps at SS, skew 22.7 ps (flat, extracted) | top-route-5 |
| Top channels | at most 12 um | 11.98 um | top-route-5 |
| SLVT share | at most 25% of cells | 0.8% (partition), 0.7% (top) | port-route-3, top-route-5 |
| Static IR drop | 0.5% partition, 1.5% top, 2% in all | 0.20% (partition), 1.29% VDD and 1.18% VSS (top), 1.49% and 1.37% added | port-route-3, top-route-3 (not computed in top-route-5, grid not in one piece) |
| Hold-buffer area | under 8% partition, 10% top | 0.00% partition (2 cells), 1.61% top (1,341 cells) | port-route-3, top-route-5 |

The fakeram_256x128 macro has a typical view only, so every top figure that involves it is an estimate.
`runs/index.rst` lists every run.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off. It also needs OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog and Python 3.

## Test

    make ci

runs `signoff lock`, a Verilator lint of every RTL unit, the four-state reset check (`make reset-x`: Icarus Verilog, no slot, APB, chain or neighbor output unknown for 500 core cycles after reset; a copy of the packer without the reset of its last slot stage fails it), `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench,coverage` on the partition, the partition flow through placement with the floorplan check (`scripts/check_floorplan.py`), the scan flush of its four chains and `signoff run --early` on the placed partition, and `signoff run --early` on the synthesized top with views of the placed partition. CI calls it through `.ci/run`.

`make port-final` builds the routed partition, its GDS, SPEF, netlist and views, and `signoff run signoff/ibuf_port.toml` signs it off. `make top-final` builds the top to GDS on those views.

`make signoff` rebuilds both levels from the sources to GDS, runs `signoff run` on `ibuf_port` and then on `ibuf_top`, and then the project's own checks: the four-state reset check, the scan flush of the partition's final netlist and of the whole hierarchy (`scripts/scan_flush_top.py`, 37 chains, Verilator), flat timing of the hierarchy (`make flat-timing`, which also sets the partitions' own crossing exceptions on every copy) and the target scripts (`make targets-port targets-top`). It ran to its end from a clean checkout in run `make-signoff-1`.
