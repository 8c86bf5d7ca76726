# Hammamet-IBUF

Hammamet-IBUF is the ingress buffer of one quarter of a 32-port 50GbE aggregation switch, built in ASAP7 for a 1.0 GHz core clock at SS, 0.63 V, 100 C. Eight receive ports of 128 bits at 390.625 MHz pass through elastic buffers into the core clock, are classified into two priorities and tail-dropped, and are stored in two SRAM banks per port. A packer at the top fills one 256-bit slot per core cycle from the sixteen queue heads by deficit-weighted priority. The design is eight hardened copies of the port partition `ibuf_port` and a top `ibuf_top` with sixteen fakeram_256x128 macros.

![Routed ibuf_top, run top-hold-1](doc/ibuf_top_layout.png)

The routed top `ibuf_top` (501.62 x 260 um, run `top-hold-1`), with the partitions at the north and south edges and the SRAM row and the top's logic in the central band. Fill and the supply grid are hidden. The partition's picture (113.4 x 56.7 um, run `make-signoff-2`) is `doc/ibuf_port_layout.png`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS | setup +10.0 ps, hold +9.0 ps (func) and +8.7 ps (shift) at FF (sign-off) | make-signoff-2 |
| Core clock, top, setup | 1.0 GHz at SS | +11.8 ps at SS (sign-off) | top-hold-1 |
| Hold, top, shift mode | met at SS, TT, FF | +4.6, +6.5 and +1.5 ps (sign-off) | top-hold-1 |
| Hold, top, functional | met at SS, TT, FF | pending row of the MAC inputs (-140.2 ps at SS in sign-off); +8.5 ps at SS and +0.5 ps at FF in flat timing | top-hold-1 |
| Cells, partition | 22,000 | 22,235 at synthesis (`DESC_DEPTH` 16) | make-signoff-2 |
| Cells, top | 19,000 | 29,536 at synthesis, 40,554 routed | top-hold-1 |
| Segment fill, sustained workload | at least 90% | 99.94% | top-hold-1 (bench) |
| Partition utilization | 58%, 2:1 | 58.1%, 2.000:1 | make-signoff-2 |
| Core insertion and skew | 600 ps, 100 ps | 442.2 to 526.3 ps, skew 84.1 ps at SS and 79.3 ps at FF (flat, 19,391 core flops) | top-hold-1 |
| Receive insertion and skew | 350 ps, 80 ps | 245.9 to 269.2 ps, skew 22.7 ps at SS (flat) | top-hold-1 |
| Top channels | at most 12 um | 11.98 um | top-hold-1 |
| SLVT share | at most 25% of cells | 0.1% partition, 0.8% top | make-signoff-2, top-hold-1 |
| Static IR drop | 0.5% partition, 1.5% top, 2% in all | 0.22% partition, 1.45% VDD and 1.30% VSS top, 1.65% and 1.49% added to the 0.20% of `port-route-3` | make-signoff-2, top-hold-1 |
| Hold-buffer area | under 8% partition, 10% top | 0.01% partition (5 cells), 2.05% top (1,723 cells) | make-signoff-2, top-hold-1 |

The fakeram_256x128 macro has a typical view only, so every top figure that involves it is an estimate. *Runs* (`runs/index.rst`) lists every run.

## Status

The partition `ibuf_port` is signed off. `signoff run signoff/ibuf_port.toml` gave SIGNOFF PASS (signoff 1.6d, 26 checks inside `make signoff`, 25 in the recording run before it) on the files of commit bd7d133 and the layout that run `make-signoff-2` rebuilt from the frozen RTL in a clean checkout. The first sign-off of that layout failed on one net over the slew limit and on shift-mode hold at five crossing flops, and commit f525e60 fixed both (see *Runs*). The top runs up to `top-hold-1` were built on the earlier partition layout of run `port-route-3`.

The top `ibuf_top` is not signed off. Its latest sign-off, of run `top-hold-1`, gave SIGNOFF OPEN with 28 checks passed (signoff 1.6d). Only the slack check is open, on the pending row for the functional hold of the MAC inputs, which is a fault of the command (below).

`make signoff` ran to its end from a clean checkout once, on the flow of commit 59e01c7 (run `make-signoff-1`). Run `make-signoff-2`, on the present flow, rebuilt both levels from a clean checkout to GDS. Its partition is the one signed off above, and its top reached the final layout with setup +8.6 ps at SS and hold +6.3 ps at FF in the flow's own timing. Its flat timing of the hierarchy fails on hold (-1.7 ps at FF on partition outputs into the packer's head registers, -13.9 ps in shift mode at SS on `u_port6`'s MAC inputs), and its reset check and scan flushes pass. The top's sign-off had not ended when this README was written, so the top figures above are still those of run `top-hold-1`.

The RTL is frozen at commit ea29538. It was first frozen at commit b6eb367, and three changes to simulation checks followed, each for a failing gate-level run of the top (commits 43e171b, 8c19d32 and ea29538, see *Runs*). A change to `rtl/` needs a reason from a report, a review or a failing test, and a new run of both levels.

## Open items

- Functional hold at the MAC inputs of the top (`signoff/pending`, reason 'tool:'). The 80 ps minimum input delay counts from the mean clock arrival at the receive registers, which sit about 240 ps down the partitions' trees. The command's `at_mean_arrival` leaves hardened blocks out, so at the top, which holds no receive register, the budget counts from the die pin instead (-140.2 ps at SS, tried again with signoff 1.6d in each run). Flat timing of the hierarchy, which sees those registers, meets the hold. The top flow leaves these inputs out of hold repair (a flow-only exception in `flow/ibuf_top/stage.tcl`), and the sign-off constraints keep the check.
- Flat hold of the hierarchy on the top of run `make-signoff-2`: -1.7 ps at FF (partition outputs into the packer's head registers, which the hold stage times against the partition's view) and -13.9 ps in shift mode at SS (`u_port6`'s MAC inputs against the mean `scan_clk` arrival). Not yet repaired, and that top's sign-off has not ended.
- Thin margins at the top: 1.45% of static drop on VDD against 1.5%, shift-mode hold at FF of +1.5 ps (`pwdata[20]`), flat hold at FF of +0.5 ps (partition outputs into the packer's head registers), and the SRAMs behind tap 4 only 69.0 ps ahead of the flops' mean at SS, against the plan's 80 ps. The hold stage's delay buffers carry those SRAMs' input hold.
- Mutants 32 (`ibuf_writer`) and 6 (`ibuf_rx_in`) survive in the top's mutants check, which passes. Their proofs ended without a result. The record of run `top-hold-1` gives the reasoning why neither changes an output, and no test was added.
- The bench idles queue 13 for 3,000 cycles in its scheduling run, to stay within its time budget. The review's case of 100,000 cycles is `make sched-long` (outside CI), which passed on commit 944c7d5. Its share check alone does not see a deficit without its cap, because the 13-bit deficit wraps and bounds the error. The packer's deficit assertions catch it.
- Cell counts are above the specification's estimates. The locked cell limits (44,000 and 38,000) count synthesized cells and are met.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off. It also needs OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog and Python 3.

## Test

    make ci

runs `signoff lock`, a Verilator lint of every RTL unit, the four-state reset check (`make reset-x`, Icarus Verilog, no slot, APB, chain or neighbor output unknown for 500 core cycles after reset), `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench,coverage` on the partition, the partition flow through placement with the floorplan check (`scripts/check_floorplan.py`), the scan flush of its four chains and `signoff run --early` on the placed partition, and `signoff run --early` on the synthesized top with views of the placed partition. CI calls it through `.ci/run`.

`make sched-long` runs the scheduling case with queue 13 idle for 100,000 core cycles on the RTL in Verilator, in about a minute.

`make port-final` builds the routed partition, its GDS, SPEF, netlist and views, and `signoff run signoff/ibuf_port.toml` signs it off. `make top-final` builds the top to GDS on those views, with its own hand-off views (`make top-views`, LEF and Liberty for SS, TT and FF, each corner in a session of its own).

`make signoff` rebuilds both levels from the sources to GDS and runs `signoff run` on both, the partition's beside the top's flow. It then runs the project's checks beside the top's sign-off: the four-state reset check, the scan flush of the partition's final netlist and of the whole hierarchy (`scripts/scan_flush_top.py`, 37 chains), flat timing of the hierarchy (`make flat-timing`) and, once both reports exist, the target scripts (`make targets-port targets-top`).
