# Hammamet-IBUF

Hammamet-IBUF is the ingress buffer of one quarter of a 32-port 50GbE aggregation switch, built in ASAP7 for a 1.0 GHz core clock at SS, 0.63 V, 100 C. Eight receive ports of 128 bits at 390.625 MHz pass through elastic buffers into the core clock, are classified into two priorities and tail-dropped, and are stored in two SRAM banks per port. A packer at the top fills one 256-bit slot per core cycle from the sixteen queue heads by deficit-weighted priority. The design is eight hardened copies of the port partition `ibuf_port` and a top `ibuf_top` with sixteen fakeram_256x128 macros, about 195,000 placed cells.

No layout exists yet, so there is no picture.

## Status

The design is not signed off and has not been synthesized. What exists:

- the interface specification (`doc/interface.rst`) and the shared package (`rtl/ibuf_pkg.sv`),
- the first RTL units of the partition (receive input, elastic buffer, classifier, writer, descriptor queue, port registers) and of the core pipeline (bank, packer, crossbar, slot output), with the project's own model of the SRAM macro. These units pass a Verilator lint and have not been simulated.

- the partition module, the top module, the APB interface, the top registers, the pass-through bus and the clock mux (lint only),
- the plan (`doc/plan.rst`) with planning figures and the design review table (`doc/design_review.rst`).

Not yet landed: the reference model and testbench, the constraints and the flow. No module has been simulated in the project's testbench or synthesized.

## Targets

| Target | Specification | Measured |
|---|---|---|
| Core clock | 1.0 GHz at SS | not run |
| Cells | 22,000 per partition, 19,000 top | not run |
| Segment fill, sustained workload | at least 90% | not run |
| Core insertion and skew | 600 ps, 100 ps | not run |
| Receive insertion and skew | 350 ps, 80 ps | not run |
| SLVT share | at most 25% of cells | not run |
| Static IR drop | 0.5% partition, 1.5% top | not run |
| Hold-buffer area | under 8% partition, 10% top | not run |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Yosys with read_slang, Verilator and Icarus Verilog. Only SIGNOFF PASS from `signoff` counts as signed off.

## Test

    make ci

runs `signoff lock` and a Verilator lint of every RTL unit. CI calls it through `.ci/run`.
