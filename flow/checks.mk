CHECKS_GOAL := $(.DEFAULT_GOAL)

CHECKS_BUILD := build/checks

# FOUR-STATE RESET CHECK
reset-x:
	python3 scripts/reset_x_check.py --build $(CHECKS_BUILD)/reset_x

# SCAN FLUSH OF THE PARTITION
scan-flush-port: build/ibuf_port/placed.odb
	python3 scripts/scan_flush.py --db $< --build $(CHECKS_BUILD)/scan_flush_port

# SCAN FLUSH OF THE TOP
# The database is an argument, not a prerequisite, so that this check never starts the top flow.
scan-flush-top:
	python3 scripts/scan_flush_top.py --db build/ibuf_top/final.odb --build $(CHECKS_BUILD)/scan_flush_top

# LONG SCHEDULING RUN
# The bench idles queue 13 for 3,000 cycles under full load, to stay within its
# time budget. This run, outside CI, idles it for 100,000 cycles, as the design
# review's case of an idle queue asks, and checks every queue's share after it.
# Another packer can be named for a trial (SCHED_LONG_PACKER).
SCHED_LONG_BUILD := $(CHECKS_BUILD)/sched_long
SCHED_LONG_PACKER ?= rtl/ibuf_packer.sv
SCHED_LONG_RTL := $(filter-out rtl/ibuf_packer.sv,$(RTL_FILES)) $(SCHED_LONG_PACKER)

sched-long: $(LINT_DIR)/icg_stand_in.sv
	rm -rf $(SCHED_LONG_BUILD)
	mkdir -p $(SCHED_LONG_BUILD)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module ibuf_tb \
	  -j 4 -Mdir $(SCHED_LONG_BUILD)/obj $(SCHED_LONG_RTL) model/ibuf_model_pkg.sv tb/ibuf_tb.sv \
	  tb/fakeram_256x128.v $(LINT_DIR)/icg_stand_in.sv > $(SCHED_LONG_BUILD)/build.log 2>&1 || \
	  { tail -20 $(SCHED_LONG_BUILD)/build.log; exit 1; }
	@$(SCHED_LONG_BUILD)/obj/Vibuf_tb +test=sched +queue_idle_cycles=100000 +period_ns=1.0 \
	  > $(SCHED_LONG_BUILD)/run.log 2>&1; code=$$?; \
	grep -E 'took|BENCH|FIGURE|fail|rror' $(SCHED_LONG_BUILD)/run.log | tail -40; \
	if [ $$code -ne 0 ] || ! grep -q -x 'BENCH PASS' $(SCHED_LONG_BUILD)/run.log || \
	  grep -q -E 'BENCH FAIL|Assertion failed|%Error' $(SCHED_LONG_BUILD)/run.log; then \
	  echo "FAIL sched-long: see $(SCHED_LONG_BUILD)/run.log"; exit 1; \
	fi; \
	echo "PASS sched-long: queue 13 idle for 100,000 cycles, every share within its quantum"

# POWER-UP SEEDS
# The bench's power-up run holds six receive clocks still through the core
# reset, with every register of the RTL at a random start. CI runs one seed.
# This run, outside CI, builds the same bench and runs 60 seeds, 8 at a time,
# and fails if any run fails or gives no verdict. Another elastic buffer can
# be named for a trial (POWERUP_ELASTIC).
POWERUP_BUILD := $(CHECKS_BUILD)/powerup_seeds
POWERUP_SEEDS := $(shell seq 1 60)
POWERUP_ELASTIC ?= rtl/ibuf_elastic.sv
POWERUP_RTL := $(filter-out rtl/ibuf_elastic.sv,$(RTL_FILES)) $(POWERUP_ELASTIC)

powerup-seeds: $(LINT_DIR)/icg_stand_in.sv
	rm -rf $(POWERUP_BUILD)
	mkdir -p $(POWERUP_BUILD)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module ibuf_tb \
	  -j 4 -Mdir $(POWERUP_BUILD)/obj $(POWERUP_RTL) model/ibuf_model_pkg.sv tb/ibuf_tb.sv \
	  tb/fakeram_256x128.v $(LINT_DIR)/icg_stand_in.sv > $(POWERUP_BUILD)/build.log 2>&1 || \
	  { tail -20 $(POWERUP_BUILD)/build.log; exit 1; }
	@printf '%s\n' $(POWERUP_SEEDS) | xargs -P 8 -I{} sh -c \
	  '$(POWERUP_BUILD)/obj/Vibuf_tb +test=powerup +verilator+rand+reset+2 +verilator+seed+{} +period_ns=1.0 \
	  > $(POWERUP_BUILD)/seed_{}.log 2>&1; echo $$? > $(POWERUP_BUILD)/seed_{}.code'
	@failed=""; for seed in $(POWERUP_SEEDS); do \
	  log=$(POWERUP_BUILD)/seed_$$seed.log; \
	  if [ "$$(cat $(POWERUP_BUILD)/seed_$$seed.code)" != 0 ] || ! grep -q -x 'BENCH PASS' $$log || \
	    grep -q -E 'BENCH FAIL|Assertion failed|%Error' $$log; then failed="$$failed $$seed"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL powerup-seeds: seeds$$failed, logs in $(POWERUP_BUILD)"; exit 1; fi; \
	echo "PASS powerup-seeds: $(words $(POWERUP_SEEDS)) random starts, no counter moved on a stopped port"

# LATE RECEIVE CLOCK SEEDS
# The bench's late_clocks run starts seven receive clocks after ENABLE, each
# with its MAC sending under a held receive reset, from a random register
# start. CI runs one seed. This run, outside CI, builds the same bench and
# runs 100 seeds, 8 at a time, and fails if any run fails or gives no verdict.
LATE_CLOCKS_BUILD := $(CHECKS_BUILD)/late_clocks_seeds
LATE_CLOCKS_SEEDS := $(shell seq 1 100)

late-clocks-seeds: $(LINT_DIR)/icg_stand_in.sv
	rm -rf $(LATE_CLOCKS_BUILD)
	mkdir -p $(LATE_CLOCKS_BUILD)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module ibuf_tb \
	  -j 4 -Mdir $(LATE_CLOCKS_BUILD)/obj $(RTL_FILES) model/ibuf_model_pkg.sv tb/ibuf_tb.sv \
	  tb/fakeram_256x128.v $(LINT_DIR)/icg_stand_in.sv > $(LATE_CLOCKS_BUILD)/build.log 2>&1 || \
	  { tail -20 $(LATE_CLOCKS_BUILD)/build.log; exit 1; }
	@printf '%s\n' $(LATE_CLOCKS_SEEDS) | xargs -P 8 -I{} sh -c \
	  '$(LATE_CLOCKS_BUILD)/obj/Vibuf_tb +test=late_clocks +verilator+rand+reset+2 +verilator+seed+{} +period_ns=1.0 \
	  > $(LATE_CLOCKS_BUILD)/seed_{}.log 2>&1; echo $$? > $(LATE_CLOCKS_BUILD)/seed_{}.code'
	@failed=""; for seed in $(LATE_CLOCKS_SEEDS); do \
	  log=$(LATE_CLOCKS_BUILD)/seed_$$seed.log; \
	  if [ "$$(cat $(LATE_CLOCKS_BUILD)/seed_$$seed.code)" != 0 ] || ! grep -q -x 'BENCH PASS' $$log || \
	    grep -q -E 'BENCH FAIL|Assertion failed|%Error' $$log; then failed="$$failed $$seed"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL late-clocks-seeds: seeds$$failed, logs in $(LATE_CLOCKS_BUILD)"; exit 1; fi; \
	echo "PASS late-clocks-seeds: $(words $(LATE_CLOCKS_SEEDS)) random starts, no word taken under a receive reset"

.PHONY: reset-x scan-flush-port scan-flush-top sched-long powerup-seeds late-clocks-seeds

.DEFAULT_GOAL := $(CHECKS_GOAL)
