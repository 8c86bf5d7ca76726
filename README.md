# Hammamet-IBUF

Hammamet-IBUF is the ingress buffer of one quarter of a 32-port 50GbE aggregation switch, built in ASAP7 for a 1.0 GHz core clock at SS, 0.63 V, 100 C. Eight receive ports of 128 bits at 390.625 MHz pass through elastic buffers into the core clock, are classified into two priorities and tail-dropped, and are stored in two SRAM banks per port. A packer at the top fills one 256-bit slot per core cycle from the sixteen queue heads by deficit-weighted priority. The design is eight hardened copies of the port partition `ibuf_port` and a top `ibuf_top` with sixteen fakeram_256x128 macros.

![Routed ibuf_port partition, run port-route-1](doc/ibuf_port_layout.png)

The routed port partition `ibuf_port` (113.4 x 56.7 um, run `port-route-1`).

## Status

The partition `ibuf_port` is signed off: `signoff run signoff/ibuf_port.toml` gave SIGNOFF PASS on the routed layout of run `port-route-1` (commit 48f1a0c). The top `ibuf_top` has scan chains, clock trees and repair (run `top-cts-1`) but no routing or sign-off yet, so the design as a whole is not signed off.

Landed and checked in CI: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the design review table (`doc/design_review.rst`), the integration notes (`doc/integration.rst`), the RTL, the reference model (`model/`), the top-level testbench (`tb/ibuf_tb.sv`, eight runs), the constraints of both levels in both modes (`constraints/`), and the flows of both levels (`flow/`).

Open:

- The top has no routing or sign-off yet. Its first global route did not converge. At the clock tree, core insertion reaches 635 ps at SS with 122 ps of skew over the whole hierarchy, against 600 and 100 ps.
- Receive inputs at the top miss hold by up to 168 ps at SS in the flow's timing: the top has no receive register, so the 80 ps minimum input delay counts from the port while the partitions' receive registers sit about 250 ps down their trees. The top flow leaves these inputs out of hold repair (a flow-only exception in `flow/ibuf_top/stage.tcl`), and the sign-off constraints keep the check, so the top's sign-off will fail there until the reference of these inputs is settled.
- At global route the top's core tree grows to 575 to 906 ps (the bank read-data clock gates land on the partitions' branch), so detailed routing was not started.
- The top's channels between partitions are 21.72 um against 12 um, because the die keeps the planned 123.12 um slot for each 113.4 um partition.
- The R6 scheduling run idles a queue for 3,000 cycles, not the 100,000 of the review case, to stay within the bench's time budget.
- One mutant survives (an `empty` bit of a restart word in `ibuf_rx_in`), which we judge to change no output. The tool did not prove it.
- Cell counts are above the specification's estimates (below).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS | setup +14.2 ps, hold +10.2 ps (func), +7.8 ps (shift), all corners | port-route-1 |
| Core clock, top | 1.0 GHz at SS | setup +2.6 ps, hold +6.1 ps after the clock tree | top-cts-1 |
| Cells, partition | 22,000 | 22,295 at synthesis (`DESC_DEPTH` 16) | port-synth-depth |
| Cells, top | 19,000 | 29,856 at synthesis | top-place-1 |
| Segment fill, sustained workload | at least 90% | 99.94% | bench, commit 48f1a0c |
| Partition utilization | 58%, 2:1 | 58.4% placed, 2:1 | port-route-1 |
| Core insertion and skew | 600 ps, 100 ps | 513 to 635 ps at SS, skew 122 ps (whole hierarchy) | top-cts-1 |
| Receive insertion and skew | 350 ps, 80 ps | 210 to 231 ps at SS (partition only) | port-route-1 |
| SLVT share | at most 25% of cells | 0.3% (partition) | port-route-1 |
| Static IR drop | 0.5% partition, 1.5% top | 0.23% (partition) | port-route-1 |
| Hold-buffer area | under 8% partition, 10% top | 0.00% partition (2 cells), 0.57% top | port-route-1, top-cts-1 |

The fakeram_256x128 macro has a typical view only, so every top figure that involves it is an estimate.
`runs/index.rst` lists every run.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off. It also needs OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog and Python 3.

## Test

    make ci

runs `signoff lock`, a Verilator lint of every RTL unit, the four-state reset check (`make reset-x`: Icarus Verilog, no slot, APB, chain or neighbor output unknown for 500 core cycles after reset; a copy of the packer without the reset of its last slot stage fails it), `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench,coverage` on the partition, the partition flow through placement with the floorplan check (`scripts/check_floorplan.py`), the scan flush of its four chains and `signoff run --early` on the placed partition, and `signoff run --early` on the synthesized top with views of the placed partition. CI calls it through `.ci/run`.

`make port-final` builds the routed partition, its GDS, SPEF, netlist and views, and `signoff run signoff/ibuf_port.toml` signs it off.
