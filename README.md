# Hammamet-IBUF

Hammamet-IBUF is the ingress buffer of one quarter of a 32-port 50GbE aggregation switch, built in ASAP7 for a 1.0 GHz core clock at SS, 0.63 V, 100 C. Eight receive ports of 128 bits at 390.625 MHz pass through elastic buffers into the core clock, are classified into two priorities and tail-dropped, and are stored in two SRAM banks per port. A packer at the top fills one 256-bit slot per core cycle from the sixteen queue heads by deficit-weighted priority. The design is eight hardened copies of the port partition `ibuf_port` and a top `ibuf_top` with sixteen fakeram_256x128 macros.

![Routed ibuf_top, run make-signoff-5](doc/ibuf_top_layout.png)

The routed top `ibuf_top` (508.10 x 260 um, run `make-signoff-5`, present RTL, not signed off), with the partitions at the north and south edges and the SRAM row and the top's logic in the central band. Fill and the supply grid are hidden. The partition's picture (115.02 x 57.51 um, run `make-signoff-4`, present RTL) is `doc/ibuf_port_layout.png`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS | setup +10.6 ps at SS (output `wr0_addr[1]`; +16.3 ps into registers), hold +8.0 ps at FF in both modes (sign-off) | make-signoff-4 |
| Core clock, top, setup | 1.0 GHz at SS | +4.0 ps at SS (sign-off, output `nbr_out[352]`; +8.6 ps into registers) | make-signoff-5 |
| Hold, top, functional | met at SS, TT, FF | +17.7, +16.4 and +7.2 ps (sign-off); +17.7, +12.3 and -2.2 ps in flat timing (missed at FF) | make-signoff-5 |
| Hold, top, shift mode | met at SS, TT, FF | +8.8, +15.0 and +3.9 ps (sign-off); +21.3, +16.4 and +8.5 ps in flat timing | make-signoff-5 |
| Cells, partition | 22,000 | 23,066 at synthesis (`DESC_DEPTH` 16) | make-signoff-4 |
| Cells, top | 19,000 | 29,803 at synthesis | make-signoff-5 |
| Segment fill, sustained workload | at least 90% | 99.94% | make-signoff-4 (bench) |
| Partition utilization | 58%, 2:1 | 58.3%, 2.000:1 | make-signoff-4 |
| Core insertion and skew | 600 ps, 100 ps | 432.7 to 517.1 ps, skew 84.3 ps at SS and 65.8 ps at FF (flat, 20,473 core flops) | make-signoff-5 |
| Receive insertion and skew | 350 ps, 80 ps | 250.1 to 273.7 ps, skew 23.0 ps at SS (flat) | make-signoff-5 |
| Top channels | at most 12 um | 11.99 um | make-signoff-5 |
| SLVT share | at most 25% of cells | 0.2% partition (make-signoff-4), 0.6% top (make-signoff-5) | see cell |
| Static IR drop | 0.5% partition, 1.5% top, 2% in all | 0.24% partition (make-signoff-4); top 1.55% VDD (missed) and 1.33% VSS on the RTL of commit 4326411 (make-signoff-3), not read on the present RTL (make-signoff-5) | see cell |
| Hold-buffer area | under 8% partition, 10% top | 0.00% partition (1 cell, make-signoff-4), 3.41% top (3,036 cells, make-signoff-5) | see cell |

Rows of run `make-signoff-5` are of a top layout in which one functional net is wrong (*Status*). The fakeram_256x128 macro has a typical view only, so every top figure that involves it is an estimate. *Runs* (`runs/index.rst`) lists every run.

## Status

The RTL last changed at commits d66cff2, 8f902e0 and cac98ad. The APB crossing takes only an acknowledge raised for the request that it waits on, the receive side of the elastic buffer stays stopped for two edges after each flush, so that a receive clock's first edges after power-up cannot open the core side, and the writer sends a stored word to its bank only once the next word shows that its frame goes on. The bench runs `apb_reset,apb_resume`, `runts,restarts` and `late_clocks` fail on the RTL of commit 4326411 and pass on the repaired RTL. A change to `rtl/` needs a reason from a report, a review or a failing test, and a new run of both levels.

The partition `ibuf_port` is signed off on the present RTL: SIGNOFF PASS (signoff 1.6d, 26 checks, `--record`) on the layout of run `make-signoff-4`, built with the flow of commit e4986b0, and its figures are recorded in `runs/signoff.csv`. Its target scripts, the scan flush of its final netlist and the four-state reset check pass on that layout, and the same layout's sign-off in run `make-signoff-5` gave SIGNOFF PASS again (27 checks). Run `make-signoff-7` rebuilt it from synthesis on commit e3ef29a, with the same figures, and its sign-off gave SIGNOFF PASS (27 checks).

The top `ibuf_top` is not signed off on the present RTL. Run `make-signoff-5` built its final layout, with two new stages after the hold stage that give the early clock branch's long nets repeaters and balance its gates and SRAMs again (commits 2b1caa2 and 72525a1), and its sign-off gave SIGNOFF FAIL with 24 checks passed, slack among them (every setup and hold item of both modes at SS, TT and FF), drc, lvs, clocks and routing. Equivalence and every gate-level bench run failed on one net: the tree stage's re-stitching of the scan chains had moved the input of a repair buffer that fed both `scan_out[32]` and five crossbar registers, so bit 20 of every segment of column 0 carried the wrong data. Commit 87b94ae fixes the chain's tail walk, which needs a new layout from the placement stage on. Power and drop could not run, since the workload fails on that netlist. The rtl check also failed, on 804 registers of the packer, crossbar and slot output, because it paired registers by names that synthesis had given to other elements of the packer's arrays; commit 4b592e2 gives those registers their RTL names at the final stage and in the netlist that sign-off compares. Flat timing missed hold at FF by 2.2 ps on one path, and the target scripts passed every item that they could read, with a flat core skew of 84.3 ps at SS. *Early branch repeaters and balance on the routed top* (`runs/make-signoff-5.rst`) has the figures. The top's last sign-off that failed only on drop is that of run `make-signoff-3`, on the RTL of commit 4326411 (1.55% on VDD against 1.5%), and its recorded figures are still the top's rows of `runs/signoff.csv`. Run `make-signoff-7`, which rebuilds the top from synthesis with the fixes, had not finished when this was written (*Open items*).

The top's constraints time the MAC inputs against the mean arrival at the partitions' receive registers, through one virtual clock per port (*Plan*, Clock plan and budgets), so sign-off judges every functional hold item of the top, and there is no pending row.

## Open items

- The rtl check of the top failed on the present RTL (run `make-signoff-5`) on 804 registers of the packer, crossbar and slot output. Synthesis names the packer's sixteen-entry arrays `deficit` and `head_length` in two halves of eight queues, so the netlist's `deficit[1][0]` is queue 8's bit 0 (its cone reads `quantum[88]`), and the check paired it with the RTL's `deficit[1][0]`, queue 1's, by name. Since commit 4b592e2 sign-off compares a copy of the synthesized netlist in which those registers carry their RTL names (`synth_named.v`), and the final stage renames them the same way. On the tree stage's output of run `make-signoff-6`, so renamed, the rtl and equivalence checks pass (6 of 6 items each, run in a scratch folder). No final layout with the renaming has been signed off yet. Why the same names passed in run `make-signoff-3` is not known.
- A new top layout is needed for the fixes of commits 87b94ae, 4b592e2, edd9598 and d0871aa. Run `make-signoff-7` builds it from synthesis on commit e3ef29a. When this was written it had passed the hold stage (flow figures: setup +3.3 ps at SS, hold +6.6 ps at FF, core skew 135.2 ps at SS before the early branch stages) and the early split stage, each route with no violation, and its tree stage's output passes the equivalence check (6 of 6 items, run in a scratch folder), where that of `make-signoff-5` had moved the crossbar's net. The early balance, clock, last hold and final stages, the top's sign-off and the project's checks have not run on it (*Top rebuilt from synthesis with the scan, naming and hold fixes*, `runs/make-signoff-7.rst`).
- The routing stages check only that every net is routed, not the router's violation count. After a stop on DRT-1231 the slew stage's second route in the same session kept the stopped route's count (4,531 in run `make-signoff-7`), which no shorts of the saved wires matched, and the next stage's route in a session of its own ended with none. Only sign-off's drc and routing checks judge the final layout.
- Static drop at the top: 1.55% on VDD against 1.5% (run `make-signoff-3`, sign-off), under the early branch's first buffer at a row end beside an SRAM column. The tree stage now moves strong clock buffers that stand between a row end and their rail's first via onto that via before routing (commits 02fe280 and d0871aa). No sign-off has read the drop of such a layout: in run `make-signoff-5` the power and drop checks could not run.
- Flat hold at FF in run `make-signoff-5`: -2.2 ps from `u_regs/g_port[0].copy_wdata[10]` into `u_port0`, a path whose partition pin the last hold round's flat session had listed at +4.1 ps and given one delay buffer, 29.0 ps of the final path. A session on both netlists read why: before the round the top's inverter drove the long wire into the partition and the partition's input buffer saw an 80.8 ps slope, and the hold buffer at the partition's pin took that wire off both, so the inverter gained 14.5 ps and the input buffer 21.6 ps against the buffer's 29.0 ps, and the path came out 7.1 ps faster. Since commit edd9598 every hold chain at a partition's pin gets one buffer more (on the inputs of run `make-signoff-5`, 542 buffers at 273 pins in place of 380); no layout has been built with it yet.
- The tree stage still builds the early branch on placement estimates, and each half of it came out as one long net (run `make-signoff-4`, up to 529.2 ps of slew at SS). The early-branch stages after the hold stage repair it on the routed layout (65.3 ps), but the gates are then balanced a second time, with chains that are only added: `u_regs/g_port[4]`'s copy registers stay 22 ps behind the ungated mean, and the SRAMs of bank pairs 0, 4 and 7 22 to 41 ps behind their target at FF.
- Thin margins at the top (run `make-signoff-5`): setup +4.0 ps at SS at the output `nbr_out[352]`, whose register hangs on a late leaf behind four delay buffers, and shift-mode hold +3.9 ps at FF. The partition's core spread is 41.2 ps at SS, from the writer's held word behind its own clock gate. Balancing gated branches at their gates (commit 6c9a924, taken back in e4e1cb5) took it to 17.9 ps at the tree stage. It would take a new partition layout and is not in the flow.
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
