RTL_UNITS := ibuf_sync ibuf_clock_gate ibuf_rx_in ibuf_elastic ibuf_classify ibuf_writer \
             ibuf_desc_queue ibuf_port_regs ibuf_port ibuf_bank ibuf_packer ibuf_xbar ibuf_slot_out ibuf_sram \
             ibuf_apb ibuf_passthru ibuf_clock_mux ibuf_regs ibuf_top
RTL_FILES := rtl/ibuf_pkg.sv $(filter-out rtl/ibuf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LINT_DIR := build/lint

include flow/ibuf_port.mk
include flow/ibuf_top.mk
include flow/checks.mk
include flow/ci.mk
include flow/targets.mk

.PHONY: ci lint lock

ci: lock lint function reset-x port-ci top-early

lock:
	signoff lock

# LINT
# The kit cells of the clock gate and clock mux get behavioural stand-ins for Verilator, written at run time.
$(LINT_DIR)/icg_stand_in.sv: Makefile
	mkdir -p $(LINT_DIR)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable_latch;' \
	  '  always_latch if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' \
	  'module INVx2_ASAP7_75t_L (input logic A, output logic Y);' \
	  '  assign Y = ~A;' \
	  'endmodule' \
	  'module AO22x2_ASAP7_75t_L (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);' \
	  '  assign Y = (A1 & A2) | (B1 & B2);' \
	  'endmodule' > $@

lint: $(LINT_DIR)/icg_stand_in.sv
	@for unit in $(RTL_UNITS); do \
	  echo "lint $$unit"; \
	  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	    --top-module $$unit $(RTL_FILES) tb/fakeram_256x128.v $(LINT_DIR)/icg_stand_in.sv || exit 1; \
	done

# SIGN-OFF
# Both levels are built to GDS. The partition is signed off beside the top's
# flow, which needs only its views, and the own checks run beside the top's
# sign-off, except the target scripts, which read both reports. Every check
# runs even after an earlier one fails, and the target fails at the end if any
# did. The two commands that run side by side write their output to logs,
# which are shown when they end.
SIGNOFF_THREADS := 12
SIGNOFF_SIDE_THREADS := 3

.PHONY: signoff scan-flush-port-final

scan-flush-port-final:
	python3 scripts/scan_flush.py --db build/ibuf_port/final.odb --build build/checks/scan_flush_port_final

signoff:
	$(MAKE) port-final port-timing
	@mkdir -p build/checks; status=0; \
	echo "signoff: ibuf_port sign-off runs beside the top flow, output in build/checks/signoff_port.log"; \
	signoff run signoff/ibuf_port.toml -j $(SIGNOFF_SIDE_THREADS) --out build/ibuf_port/signoff \
	  > build/checks/signoff_port.log 2>&1 & port=$$!; \
	$(MAKE) top-final; built=$$?; \
	wait $$port || status=1; \
	cat build/checks/signoff_port.log; \
	if [ $$built -ne 0 ]; then echo "signoff: top-final failed"; exit 1; fi; \
	echo "signoff: ibuf_top sign-off runs beside the own checks, output in build/checks/signoff_top.log"; \
	signoff run signoff/ibuf_top.toml -j $(SIGNOFF_THREADS) --out build/ibuf_top/signoff \
	  > build/checks/signoff_top.log 2>&1 & top=$$!; \
	for check in reset-x scan-flush-port-final scan-flush-top flat-timing; do \
	  $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	wait $$top || status=1; \
	cat build/checks/signoff_top.log; \
	for check in targets-port targets-top; do \
	  $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status
