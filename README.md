# Hammamet-IBUF

Hammamet-IBUF is the ingress buffer of one quarter of a 32-port 50GbE aggregation switch, built in ASAP7 for a 1.0 GHz core clock at SS, 0.63 V, 100 C. Eight receive ports of 128 bits at 390.625 MHz pass through elastic buffers into the core clock, are classified into two priorities and tail-dropped, and are stored in two SRAM banks per port. A packer at the top fills one 256-bit slot per core cycle from the sixteen queue heads by deficit-weighted priority. The design is eight hardened copies of the port partition `ibuf_port` and a top `ibuf_top` with sixteen fakeram_256x128 macros.

![Routed ibuf_top, run top-hold-1](doc/ibuf_top_layout.png)

The routed top `ibuf_top` (501.62 x 260 um, run `top-hold-1`), with the partitions at the north and south edges and the SRAM row and the top's logic in the central band. Fill and the supply grid are hidden. The top's layout is of the RTL before commit f03b3f4. The partition's picture (113.4 x 56.7 um, run `make-signoff-3`, repaired RTL) is `doc/ibuf_port_layout.png`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS | setup +11.9 ps, hold +10.0 ps (func) and +8.6 ps (shift) at FF (sign-off) | make-signoff-3 |
| Core clock, top, setup | 1.0 GHz at SS | +11.8 ps at SS (sign-off) | top-hold-1 |
| Hold, top, shift mode | met at SS, TT, FF | +4.6, +6.5 and +1.5 ps (sign-off) | top-hold-1 |
| Hold, top, functional | met at SS, TT, FF | not judged by that sign-off (a pending row covered it); +8.5 ps at SS and +0.5 ps at FF in flat timing | top-hold-1 |
| Cells, partition | 22,000 | 22,266 at synthesis (`DESC_DEPTH` 16) | make-signoff-3 |
| Cells, top | 19,000 | 29,536 at synthesis, 40,554 routed | top-hold-1 |
| Segment fill, sustained workload | at least 90% | 99.94% | top-hold-1 (bench) |
| Partition utilization | 58%, 2:1 | 58.2%, 2.000:1 | make-signoff-3 |
| Core insertion and skew | 600 ps, 100 ps | 442.2 to 526.3 ps, skew 84.1 ps at SS and 79.3 ps at FF (flat, 19,391 core flops) | top-hold-1 |
| Receive insertion and skew | 350 ps, 80 ps | 245.9 to 269.2 ps, skew 22.7 ps at SS (flat) | top-hold-1 |
| Top channels | at most 12 um | 11.98 um | top-hold-1 |
| SLVT share | at most 25% of cells | 0.1% partition, 0.8% top | make-signoff-3, top-hold-1 |
| Static IR drop | 0.5% partition, 1.5% top, 2% in all | 0.22% partition, 1.45% VDD and 1.30% VSS top, 1.65% and 1.49% added to the 0.20% of `port-route-3` | make-signoff-3, top-hold-1 |
| Hold-buffer area | under 8% partition, 10% top | 0.00% partition (1 cell), 2.05% top (1,723 cells) | make-signoff-3, top-hold-1 |

The fakeram_256x128 macro has a typical view only, so every top figure that involves it is an estimate. *Runs* (`runs/index.rst`) lists every run.

## Status

The RTL changed at commit f03b3f4 for three faults found in verification: a port whose receive clock had not run since power-up read words that were never written, back-to-back short frames overflowed the elastic buffer, and an APB read across a core reset shorter than a `pclk` cycle could return torn or stale data. Commit a24cb26 added a bench run for each (`powerup`, `runts` and `apb_reset`), which fail on the RTL of commit 3d48c16 and pass on the repaired RTL, and made the assertion guards wait for a real reset. A change to `rtl/` needs a reason from a report, a review or a failing test, and a new run of both levels.

The partition `ibuf_port` is signed off on the repaired RTL. `signoff run signoff/ibuf_port.toml --record` gave SIGNOFF PASS (signoff 1.6d, 26 checks) on the files of commit 229aa83 and the layout of run `make-signoff-3`, which rebuilt both levels from a clean checkout. Its first sign-off inside `make signoff` failed on two names in the crossing list and on the recorded count of excepted endpoints, both fixed in 229aa83 (see *Runs*). Its target scripts and the scan flush of its final netlist pass.

The top `ibuf_top` is not signed off, and no top of the repaired RTL has been through sign-off yet. Run `make-signoff-3` built its layout on the repaired RTL and the new constraints through routing, the repair stage, threshold swaps and the slew stage, where the flow's timing gave setup +12.1 ps at SS and hold +7.0 ps at SS and -0.7 ps at FF ahead of the hold stage. The run was in its hold stage when this README was written, so that top has no final layout, sign-off or flat timing yet.

The sign-off of record of the top is that of run `top-hold-1`, on the RTL before f03b3f4. It gave SIGNOFF OPEN with 28 checks passed, and its one open check, slack, stood under a pending row that covered every functional hold item of the top. That sign-off therefore did not judge the top's functional hold. Flat timing of the hierarchy gave +8.5 ps at SS and +0.5 ps at FF on that layout, and -1.7 ps at FF on the top of run `make-signoff-2`.

The top's constraints now time the MAC inputs against the mean arrival at the partitions' receive registers, through one virtual clock per port (*Plan*, Clock plan and budgets), where the die pin had counted before. The next sign-off of the top therefore judges every functional hold item, and `signoff/pending` is gone. On the clock-tree database of run `make-signoff-3` the MAC inputs' worst hold is +118.3 ps at SS and +87.2 ps at FF in the flow's timing.

## Open items

- The top of the repaired RTL: its layout, sign-off, flat timing of the hierarchy and target scripts (run `make-signoff-3`, not finished). Until then, functional hold at the top is met at every corner by no layout of the repaired RTL, and the top figures in *Targets* are those of run `top-hold-1`.
- Thin margins at the top, on the layout of run `top-hold-1`: 1.45% of static drop on VDD against 1.5%, shift-mode hold at FF of +1.5 ps (`pwdata[20]`), and the SRAMs behind tap 4 only 69.0 ps ahead of the flops' mean at SS, against the plan's 80 ps. The hold stage's delay buffers carry those SRAMs' input hold.
- Mutants 32 (`ibuf_writer`) and 6 (`ibuf_rx_in`) survive in the top's mutants check, which passes (CI of commit a24cb26). Mutant 32 only holds the end word of a frame for one cycle when the previous frame's descriptor is pushed in that cycle, which the specification does not time, and mutant 6 flips a bit of a restart word's empty field that nothing reads. No test was added, and the record of run `top-hold-1` gives the reasoning.
- A frame whose first word meets a full elastic buffer is lost without a count (*Interface*, Receive port). The write budget keeps the buffer from filling at line rate (*Plan*), and the bench's `runts` run checks it with back-to-back runts, but no counter would show such a loss.
- The power-up case runs from one random start in CI (seed 9). `make powerup-seeds` runs it from 60, outside CI, and all passed on commit a24cb26.
- The bench idles queue 13 for 3,000 cycles in its scheduling run, to stay within its time budget. The review's case of 100,000 cycles is `make sched-long` (outside CI), which passed again on commit c20111d. Its share check alone does not see a deficit without its cap, because the 13-bit deficit wraps and bounds the error. The packer's deficit assertions catch it.
- Cell counts are above the specification's estimates. The locked cell limits (44,000 and 38,000) count synthesized cells and are met.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off. It also needs OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog and Python 3.

## Test

    make ci

runs `signoff lock`, a Verilator lint of every RTL unit, the four-state reset check (`make reset-x`, Icarus Verilog, no slot, APB, chain or neighbor output unknown for 500 core cycles after reset), `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench,coverage` on the partition, the partition flow through placement with the floorplan check (`scripts/check_floorplan.py`), the scan flush of its four chains and `signoff run --early` on the placed partition, and `signoff run --early` on the synthesized top with views of the placed partition. CI calls it through `.ci/run`.

`make sched-long` runs the scheduling case with queue 13 idle for 100,000 core cycles on the RTL in Verilator, in about a minute. `make powerup-seeds` runs the power-up case, with six receive clocks held still through the core reset, from 60 random starts, in about a minute.

`make port-final` builds the routed partition, its GDS, SPEF, netlist and views, and `signoff run signoff/ibuf_port.toml` signs it off. `make top-final` builds the top to GDS on those views, with its own hand-off views (`make top-views`, LEF and Liberty for SS, TT and FF, each corner in a session of its own).

`make signoff` rebuilds both levels from the sources to GDS and runs `signoff run` on both, the partition's beside the top's flow. It then runs the project's checks beside the top's sign-off: the four-state reset check, the scan flush of the partition's final netlist and of the whole hierarchy (`scripts/scan_flush_top.py`, 37 chains), flat timing of the hierarchy (`make flat-timing`) and, once both reports exist, the target scripts (`make targets-port targets-top`).
