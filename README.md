# Hammamet-IBUF

Hammamet-IBUF is the ingress buffer of one quarter of a 32-port 50GbE aggregation switch, built in ASAP7 for a 1.0 GHz core clock at SS, 0.63 V, 100 C. Eight receive ports of 128 bits at 390.625 MHz pass through elastic buffers into the core clock, are classified into two priorities and tail-dropped, and are stored in two SRAM banks per port. A packer at the top fills one 256-bit slot per core cycle from the sixteen queue heads by deficit-weighted priority. The design is eight hardened copies of the port partition `ibuf_port` and a top `ibuf_top` with sixteen fakeram_256x128 macros.

![Routed ibuf_port partition, run port-route-3](doc/ibuf_port_layout.png)

The routed port partition `ibuf_port` (113.4 x 56.7 um, run `port-route-3`).

![Routed ibuf_top, run top-hold-1](doc/ibuf_top_layout.png)

The routed top `ibuf_top` (501.62 x 260 um, run `top-hold-1`): partitions at the north and south edges, the SRAM row and the top's logic in the central band. Fill and the supply grid are hidden.

## Status

The partition `ibuf_port` is signed off: `signoff run signoff/ibuf_port.toml` gave SIGNOFF PASS (26 checks, signoff 1.6d) on the RTL of commit ea29538 and the routed layout of run `port-route-3`. That layout was built from the RTL of commit 8c19d32. Commit ea29538 changes only simulation checks. Its synthesized netlist has other cell names, so the layout was not rebuilt, and the sign-off's equivalence check found the layout's netlist equal to the new RTL.

The top `ibuf_top` is not signed off. Its latest sign-off is that of run `top-hold-1`, the slew and hold stages of commit ee41427 on the repaired layout of run `top-route-7` (repair stage of commit 1884a45, threshold swap stage of commit a0510e6): `signoff run signoff/ibuf_top.toml` gave SIGNOFF OPEN, 28 checks passed (signoff 1.6d). Setup, shift-mode hold, output setup, the slew and capacitance limits, IR drop, DRC, LVS, routing, the grid and the gate-level runs pass. Open is only the tool row for the MAC inputs' functional hold (slack). The slew limit, open in run `top-slew-3` on one clock pin (`early_tap_0` A at 331.3 ps), passes: the slew stage now drives the far end of a clock net over the limit from a repeater, here taps 0 and 4 of the early branch's western half from one between them (31.5 ps at `early_tap_0`, and 305.3 ps at worst in the design at SS). The taps came 9 and 18 ps later at FF, and the new hold stage gave the 77 endpoints then under 8 ps, SRAM inputs behind tap 4 among them, 81 delay buffers. The SRAMs behind tap 4 now run only 69.0 ps ahead of the flops' mean at SS, less than the plan's 80 ps.

The RTL is frozen at commit ea29538. It was first frozen at commit b6eb367, and three changes followed, each for a failing sign-off check of the top's gate-level runs from random starts, and each to simulation checks only: the assertions of the elastic buffer and the descriptor queue wait for their side's first reset (commit 43e171b, run `top-route-2`), so does the receive input check of `ibuf_rx_in` (commit 8c19d32, run `top-route-3`), and the fill checks of the elastic buffer and the writer's checks start only after a reset handshake or core reset was seen (commit ea29538, run `top-route-5`). A change to `rtl/` needs a reason from a report, a review or a failing test, and a new run of both levels.

Landed and checked in CI: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the design review table (`doc/design_review.rst`), the integration notes (`doc/integration.rst`), the RTL, the reference model (`model/`), the top-level testbench (`tb/ibuf_tb.sv`, eight runs), the constraints of both levels in both modes (`constraints/`), and the flows of both levels (`flow/`).

Open at the top (run `top-hold-1`, the latest sign-off):

- Receive inputs miss hold in functional mode by up to 140.2 ps at SS. The 80 ps minimum input delay counts from the mean clock arrival at the receive registers, which sit inside the partitions about 240 ps down their trees. The command's `at_mean_arrival` leaves hardened blocks out, so at the top, which has no receive register, the budget counts from the die pin instead. This stands as a tool row in `signoff/pending` (tried again with signoff 1.6d in this run, -140.2 ps at SS), which covers every functional hold item of the top. Flat timing, which sees the receive registers, meets functional hold at SS by 8.5 ps. The top flow leaves these inputs out of hold repair (a flow-only exception in `flow/ibuf_top/stage.tcl`), and the sign-off constraints keep the check.
- Thin margins: the static drop on VDD is 1.45% against 1.5%, shift-mode hold at FF passes by 1.5 ps at sign-off (`pwdata[20]`), and flat hold at FF by 0.5 ps (partition outputs into the packer's head registers).
- The mutants check passes, but mutant 32 (`ibuf_writer` line 127, `push_fire` stuck at 0) stands as a survivor, since its equivalence proof ended without a result: in the sign-off of run `top-hold-1` and in CI on commit 40f4a63, where earlier CI runs of the same RTL had given it the verdict equivalent. By reasoning, not by a proof that ended: the mutant stalls a frame's good last word only in the cycle when the previous frame's descriptor is pushed. That descriptor waits for the acknowledgements of both banks. A frame's word waits until its bank is no longer pending, so by the time the next frame's second word is taken, both banks have cleared, and the push follows within one cycle. That frame's last good word comes at least two words later, since a frame of three words or fewer is a runt. So no test can tell the mutant apart, and none was added. Mutant 6 survives as well, the partition's survivor in `ibuf_rx_in` listed below.

Open elsewhere:

- The bench's scheduling run idles queue 13 for 3,000 cycles, to stay within the bench's time budget. The review's case of 100,000 cycles runs outside CI as `make sched-long`, which passed on commit 944c7d5 (112,416 cycles, every share within its quantum). Its share check alone does not see a deficit without its cap: on a copy of the packer whose refill has no cap and whose three deficit assertions were removed, the long run passed, since the 13-bit deficit wraps and so bounds the error. With the assertions kept, that copy fails at 1.0 us on `a_deficit_cap`.
- One mutant of the partition survives (an `empty` bit of a restart word in `ibuf_rx_in`, line 73), which changes no output: the bit is dropped when `eop` is clear and gated by the error flag otherwise. The tool did not prove it. The five survivors that the partition's sign-off of run `port-route-2` noted are caught by directed cases added to `test=tail` and `test=resets` (30 of 30 and 20 of 20 caught).
- Cell counts are above the specification's estimates (below). The locked cell limits (44,000 and 38,000) are twice those estimates and stand as they are.
- `make signoff` ran to its end from a clean checkout of commit 59e01c7 (run `make-signoff-1`, about 5 h 15 min, stopped once by hand and resumed). It gave the figures of runs `port-route-1` and `top-route-2` again, and exit status 1 for the open checks. It has not run on the flow of `top-route-3`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS | setup +9.3 ps, hold +9.5 ps (func and shift), all corners (sign-off) | port-route-3 |
| Core clock, top | 1.0 GHz at SS | setup +11.8 ps at SS, shift-mode hold met (sign-off); functional hold at the receive inputs is the tool row, met by +8.5 ps at SS and +0.5 ps at FF in flat timing | top-hold-1 |
| Cells, partition | 22,000 | 22,234 at synthesis (`DESC_DEPTH` 16) | port-route-3 |
| Cells, top | 19,000 | 29,536 at synthesis, 40,554 routed | top-hold-1 |
| Segment fill, sustained workload | at least 90% | 99.94% | bench, commit 48f1a0c |
| Partition utilization | 58%, 2:1 | 58.1%, 2.000:1 | port-route-3 |
| Core insertion and skew | 600 ps, 100 ps | 442.2 to 526.3 ps at SS, skew 84.1 ps at SS and 79.3 ps at FF over 19,391 core flops (flat, extracted); the SRAM clock pins run 69.0 to 172.7 ps ahead of the flops' mean at SS | top-hold-1 |
| Receive insertion and skew | 350 ps, 80 ps | 245.9 to 269.2 ps at SS, skew 22.7 ps (flat, extracted) | top-hold-1 |
| Top channels | at most 12 um | 11.98 um | top-hold-1 |
| SLVT share | at most 25% of cells | 0.8% (partition), 0.8% (top) | port-route-3, top-hold-1 |
| Static IR drop | 0.5% partition, 1.5% top, 2% in all | 0.20% (partition), 1.45% VDD and 1.30% VSS (top), 1.65% and 1.49% added | port-route-3, top-hold-1 |
| Hold-buffer area | under 8% partition, 10% top | 0.00% partition (2 cells), 2.05% top (1,723 cells) | port-route-3, top-hold-1 |

The fakeram_256x128 macro has a typical view only, so every top figure that involves it is an estimate.
`runs/index.rst` lists every run.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off. It also needs OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog and Python 3.

## Test

    make ci

runs `signoff lock`, a Verilator lint of every RTL unit, the four-state reset check (`make reset-x`: Icarus Verilog, no slot, APB, chain or neighbor output unknown for 500 core cycles after reset; a copy of the packer without the reset of its last slot stage fails it), `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench,coverage` on the partition, the partition flow through placement with the floorplan check (`scripts/check_floorplan.py`), the scan flush of its four chains and `signoff run --early` on the placed partition, and `signoff run --early` on the synthesized top with views of the placed partition. CI calls it through `.ci/run`.

`make sched-long` runs the review's case of an idle queue (queue 13 idle for 100,000 core cycles under full load, then every queue's share checked) on the RTL in Verilator, outside CI. It takes about a minute.

`make port-final` builds the routed partition, its GDS, SPEF, netlist and views, and `signoff run signoff/ibuf_port.toml` signs it off. `make top-final` builds the top to GDS on those views, with its own hand-off views (`make top-views`: LEF, and Liberty for SS, TT and FF, each corner in a session of its own).

`make signoff` rebuilds both levels from the sources to GDS, runs `signoff run` on `ibuf_port` and then on `ibuf_top`, and then the project's own checks: the four-state reset check, the scan flush of the partition's final netlist and of the whole hierarchy (`scripts/scan_flush_top.py`, 37 chains, Verilator), flat timing of the hierarchy (`make flat-timing`, which also sets the partitions' own crossing exceptions on every copy) and the target scripts (`make targets-port targets-top`). It ran to its end from a clean checkout in run `make-signoff-1`.
