# Hammamet-IBUF

Hammamet-IBUF is the ingress buffer of one quarter of a 32-port 50GbE aggregation switch, built in ASAP7 for a 1.0 GHz core clock at SS, 0.63 V, 100 C. Eight receive ports of 128 bits at 390.625 MHz pass through elastic buffers into the core clock, are classified into two priorities and tail-dropped, and are stored in two SRAM banks per port. A packer at the top fills one 256-bit slot per core cycle from the sixteen queue heads by deficit-weighted priority. The design is eight hardened copies of the port partition `ibuf_port` and a top `ibuf_top` with sixteen fakeram_256x128 macros.

![Routed ibuf_top, run make-signoff-3](doc/ibuf_top_layout.png)

The routed top `ibuf_top` (501.62 x 260 um, run `make-signoff-3`, RTL of commit 4326411), with the partitions at the north and south edges and the SRAM row and the top's logic in the central band. Fill and the supply grid are hidden. The partition's picture (115.02 x 57.51 um, run `make-signoff-4`, present RTL) is `doc/ibuf_port_layout.png`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS | setup +10.6 ps at SS (output `wr0_addr[1]`; +16.3 ps into registers), hold +8.0 ps at FF in both modes (sign-off) | make-signoff-4 |
| Core clock, top, setup | 1.0 GHz at SS | +8.1 ps at SS (sign-off, output `nbr_out[467]`; +35.5 ps into registers) | make-signoff-3 |
| Hold, top, functional | met at SS, TT, FF | +7.0, +17.1 and +8.3 ps (sign-off); +7.0, +10.9 and +4.2 ps in flat timing | make-signoff-3 |
| Hold, top, shift mode | met at SS, TT, FF | +13.1, +17.1 and +8.3 ps (sign-off); +21.1, +17.1 and +9.1 ps in flat timing | make-signoff-3 |
| Cells, partition | 22,000 | 23,066 at synthesis (`DESC_DEPTH` 16) | make-signoff-4 |
| Cells, top | 19,000 | 29,795 at synthesis | make-signoff-3 |
| Segment fill, sustained workload | at least 90% | 99.94% | make-signoff-4 (bench) |
| Partition utilization | 58%, 2:1 | 58.3%, 2.000:1 | make-signoff-4 |
| Core insertion and skew | 600 ps, 100 ps | 393.7 to 492.4 ps, skew 98.7 ps at SS and 89.1 ps at FF (flat, 19,369 core flops) | make-signoff-3 |
| Receive insertion and skew | 350 ps, 80 ps | 247.5 to 272.4 ps, skew 24.3 ps at SS (flat) | make-signoff-3 |
| Top channels | at most 12 um | 11.98 um | make-signoff-3 |
| SLVT share | at most 25% of cells | 0.2% partition (make-signoff-4), 0.6% top (make-signoff-3) | see cell |
| Static IR drop | 0.5% partition, 1.5% top, 2% in all | 0.24% partition (make-signoff-4); top 1.55% VDD (missed) and 1.33% VSS (make-signoff-3) | see cell |
| Hold-buffer area | under 8% partition, 10% top | 0.00% partition (1 cell, make-signoff-4), 2.30% top (1,969 cells, make-signoff-3) | see cell |

Rows of run `make-signoff-3` are of the top built on the RTL of commit 4326411, before the last repairs. The fakeram_256x128 macro has a typical view only, so every top figure that involves it is an estimate. *Runs* (`runs/index.rst`) lists every run.

## Status

The RTL last changed at commits d66cff2, 8f902e0 and cac98ad. The APB crossing takes only an acknowledge raised for the request that it waits on, the receive side of the elastic buffer stays stopped for two edges after each flush, so that a receive clock's first edges after power-up cannot open the core side, and the writer sends a stored word to its bank only once the next word shows that its frame goes on. The bench runs `apb_reset,apb_resume`, `runts,restarts` and `late_clocks` fail on the RTL of commit 4326411 and pass on the repaired RTL. A change to `rtl/` needs a reason from a report, a review or a failing test, and a new run of both levels.

The partition `ibuf_port` is signed off on the present RTL: SIGNOFF PASS (signoff 1.6d, 26 checks, `--record`) on the layout of run `make-signoff-4`, built with the flow of commit e4986b0, and its figures are recorded in `runs/signoff.csv`. Its target scripts, the scan flush of its final netlist and the four-state reset check pass on that layout.

The top `ibuf_top` is not signed off on the present RTL. Its last sign-off, of run `make-signoff-3` on the RTL of commit 4326411, gave SIGNOFF FAIL with 28 checks passed and one failed, ir: 1.55% on VDD against the top's 1.5%, under the early clock branch's first buffer (`clkbuf_1_0_0_core_clock_early`), which stood at the west end of a row 4 um from its rail's first via. Every other check passed there, slack among them, which judged every setup and hold item of both modes at SS, TT and FF, and flat timing, the reset check, the scan flush of the hierarchy (37 chains) and the top's target scripts passed. The top's figures in the table and in `runs/signoff.csv` come from that run. Run `make-signoff-4` builds the top of the present RTL on the new partition, with a tree stage that moves strong trunk and early-branch buffers off row ends before routing and gives registers on branch nets their own delay chains. That run's top flow stopped in its last hold round, whose slow session found the early branch's two eastern taps over the 320 ps slew limit (529.2 and 482.3 ps at SS), so the top has no final layout of the present RTL, and *make signoff after the repairs of the APB crossing, the writer and the receive start* (`runs/make-signoff-4.rst`) gives the stages that it reached. After its hold stage the flow read setup +10.2 ps at SS and hold +14.0 ps at SS and +8.5 ps at FF, no trunk clock buffer at a row end, and a core skew of 114.5 ps at SS.

The top's constraints time the MAC inputs against the mean arrival at the partitions' receive registers, through one virtual clock per port (*Plan*, Clock plan and budgets), so sign-off judges every functional hold item of the top, and there is no pending row.

## Open items

- Static drop at the top: 1.55% on VDD against 1.5% (run `make-signoff-3`, sign-off), under the early branch's first buffer at a row end beside an SRAM column. The tree stage now moves every strong buffer of the ungated trunk and the early branch that stands between a row end and its rail's first via onto that via before routing (commit 02fe280), so that its net is routed once, from there. Run `make-signoff-4` carries it, and no sign-off has yet read the drop of such a layout.
- The early branch's eastern half in run `make-signoff-4` is one net to 8 loads over 190 x 126 um, the taps of bank gaps 3 and 7 above the SRAM row and clock gates' delay buffers below it. The slew stage's repeater served the gates and left the taps, which reached 529.2 ps of slew at SS, and the last hold round stopped on its slew check. The tree stage must give the early branch short nets, taps apart from gates, before the gates are balanced.
- Core skew of the top of run `make-signoff-4`: 114.5 ps at SS in the flow after the hold stage, against 100 ps. The slew stage's repeater on the early branch's eastern half (398.6 ps of input slew at its taps) took a clock gate's delay buffer, and that gate's registers (`u_regs/g_port[7]` copy registers) came out 57 ps ahead of the mean, since the tree stage had balanced them on the slow slope. The early branch needs that repeater in the tree stage, ahead of the gate balance. The run's target scripts have not read it yet.
- Thin margins at the top (run `make-signoff-3`): core skew of 98.7 ps at SS against 100 ps, flat timing's setup of +3.3 ps at SS inside `u_port4` (the elastic buffer's read pointer into the classifier's word register), which read +11.9 ps in the partition's own sign-off, and SRAM clock pins as little as 67.4 ps ahead of the flops' mean at SS, against the plan's 80 ps. Two flow changes in run `make-signoff-4` aim at the first two: registers that the top's tree builder hangs on a branch net get delay chains (commit 96b377a), and the partition's ECO stage swaps cells to SLVT up to a 10 ps margin (commit e4986b0, partition setup +10.6 ps). The new partition's core spread rose to 41.2 ps at SS, from the writer's held word behind its own clock gate. Balancing gated branches at their gates (commit 6c9a924) took it to 17.9 ps at the tree stage, and moving every strong clock buffer off row ends (commit 0fa0b4b) takes 36 more buffers, mostly of the bank read clocks. Both were taken back in commit e4e1cb5 so that the run can finish on the flow that built it, and return with the next layout if its sign-off asks for them. No flat timing or flat skew of a layout with these changes has been read yet.
- Mutants 34 (`ibuf_writer`) and 6 (`ibuf_rx_in`) survive in the top's mutants check, which passes (CI on commit 674f476). Mutant 34 only holds the end word of a frame for one cycle when the previous frame's descriptor is pushed in that cycle, which the specification does not time, and mutant 6 flips a bit of a restart word's empty field that nothing reads. No test was added. The record of run `top-hold-1` gives the reasoning, where the same mutant is numbered 32.
- Mutant 29 (27 in run `make-signoff-3`) survives in the partition's mutants check, which passes (run `make-signoff-4`). It holds `rx_clear` at 1 in the receive side's flush condition of `ibuf_elastic`. By reasoning, it differs from the design only when a core reset of one or two cycles lets both of the core side's handshake levels reach the receive side in the same receive edge: the receive side then flushes one receive cycle early, while it still accepts words, and the port reopens one receive cycle early. A core reset clears `ENABLE`, so nothing at the ports shows it. A trial bench of the partition with an assertion on that internal condition caught it on RTL, but the mutants check simulates a flat netlist without those names, so the trial was not kept and no test was added.
- A frame whose first word meets a full elastic buffer is lost without a count (*Interface*, Receive port). The write budget keeps the buffer from filling at line rate (*Plan*), and the bench's `runts,restarts` run checks it with back-to-back runts and frames ended by a start of frame, but no counter would show such a loss.
- The power-up case runs from one random start in CI (seed 9), and the late receive clock case from one (seed 15). `make powerup-seeds` runs the first from 60 starts and `make late-clocks-seeds` the second from 100, outside CI, and all passed on the RTL of commit cac98ad.
- The bench idles queue 13 for 3,000 cycles in its scheduling run, to stay within its time budget. The review's case of 100,000 cycles is `make sched-long` (outside CI), which passed again on commit c20111d. Its share check alone does not see a deficit without its cap, because the 13-bit deficit wraps and bounds the error. The packer's deficit assertions catch it.
- Cell counts are above the specification's estimates. The locked cell limits (44,000 and 38,000) count synthesized cells and are met.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off. It also needs OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog and Python 3.

## Test

    make ci

runs `signoff lock`, a Verilator lint of every RTL unit, the four-state reset check (`make reset-x`, Icarus Verilog, no slot, APB, chain or neighbor output unknown for 500 core cycles after reset), `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench,coverage` on the partition, the partition flow through placement with the floorplan check (`scripts/check_floorplan.py`), the scan flush of its four chains and `signoff run --early` on the placed partition, and `signoff run --early` on the synthesized top with views of the placed partition. CI calls it through `.ci/run`.

`make late-clocks-seeds` runs the bench's `late_clocks` case, seven receive clocks started after `ENABLE` with the MAC sending under a held receive reset, from 100 random starts, in about a minute and a half. `make sched-long` runs the scheduling case with queue 13 idle for 100,000 core cycles on the RTL in Verilator, in about a minute. `make powerup-seeds` runs the power-up case, with six receive clocks held still through the core reset, from 60 random starts, in about a minute.

`make port-final` builds the routed partition, its GDS, SPEF, netlist and views, and `signoff run signoff/ibuf_port.toml` signs it off. `make top-final` builds the top to GDS on those views, with its own hand-off views (`make top-views`, LEF and Liberty for SS, TT and FF, each corner in a session of its own).

`make signoff` rebuilds both levels from the sources to GDS and runs `signoff run` on both, the partition's beside the top's flow. It then runs the project's checks beside the top's sign-off: the four-state reset check, the scan flush of the partition's final netlist and of the whole hierarchy (`scripts/scan_flush_top.py`, 37 chains), flat timing of the hierarchy (`make flat-timing`) and, once both reports exist, the target scripts (`make targets-port targets-top`).
