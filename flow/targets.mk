TARGETS_GOAL := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow

TARGETS_BUILD := build/targets
TARGETS_PLATFORM := $(FLOW_HOME)/platforms/asap7
TARGETS_LEFS := $(TARGETS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(TARGETS_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TARGETS_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TARGETS_PORT := build/ibuf_port
TARGETS_TOP := build/ibuf_top

# The top's netlist and parasitics can be named on the command line for a trial
# on an earlier stage. The shell fills in the corner.
TARGETS_TOP_NETLIST ?= $(TARGETS_TOP)/final.v
TARGETS_TOP_SPEF ?= $(TARGETS_TOP)/final_$$corner.spef
TARGETS_PORT_SIGNOFF ?= $(TARGETS_PORT)/signoff/report.json
TARGETS_TOP_SIGNOFF ?= $(TARGETS_TOP)/signoff/report.json

TARGETS_ENV := PLATFORM_DIR=$(TARGETS_PLATFORM) SCRIPTS_DIR=$(abspath flow/scripts) PORT_DIR=$(TARGETS_PORT) \
  THREADS=1 QT_QPA_PLATFORM=offscreen

# Run one check: log name, command. Its verdict lines are shown, and a run that
# ends badly without a FAIL line of its own gets one, so a crash never passes.
define targets_verdict
	grep -E '^(PASS|FAIL|INFO|NOTE) ' $(TARGETS_BUILD)/$(1).log; \
	if [ $$code -ne 0 ] || ! grep -q '^PASS ' $(TARGETS_BUILD)/$(1).log; then \
	  status=1; \
	  grep -q '^FAIL ' $(TARGETS_BUILD)/$(1).log || \
	    echo "FAIL $(1): ended with code $$code and no verdict, see $(TARGETS_BUILD)/$(1).log"; \
	fi
endef

define targets_run
	$(2) > $(TARGETS_BUILD)/$(1).log 2>&1; code=$$?; \
	$(call targets_verdict,$(1))
endef

.PHONY: targets-port targets-top flat-timing

# PARTITION
targets-port:
	@mkdir -p $(TARGETS_BUILD)
	@status=0; \
	for corner in slow fast; do \
	  $(call targets_run,clock_port_$$corner,$(TARGETS_ENV) LEVEL=ibuf_port CORNER=$$corner DESIGN=ibuf_port \
	    BUILD_DIR=$(abspath $(TARGETS_BUILD)) SDC_FILE=$(abspath constraints/ibuf_port.func.sdc) \
	    openroad -no_init -no_splash -exit scripts/clock_tree_report.tcl); \
	done; \
	$(call targets_run,targets_port,python3 scripts/targets.py --level ibuf_port $(addprefix --lef ,$(TARGETS_LEFS)) \
	  --placed-def $(TARGETS_PORT)/placed.def --final-def $(TARGETS_PORT)/final.def); \
	exit $$status

# TOP
# Channels are measured on the final layout once it exists, and before that on
# a DEF written here from the placed database, since the top keeps no current
# DEF of it. Layouts of the other levels are never rebuilt from here.
targets-top:
	@mkdir -p $(TARGETS_BUILD)
	@status=0; \
	floorplan=$(TARGETS_TOP)/final.def; \
	if [ ! -f $$floorplan ]; then \
	  floorplan=$(TARGETS_BUILD)/top_placed.def; \
	  printf 'read_db %s\nwrite_def %s\n' $(TARGETS_TOP)/placed.odb $$floorplan > $(TARGETS_BUILD)/top_placed.tcl; \
	  rm -f $$floorplan; \
	  openroad -no_init -no_splash -exit $(TARGETS_BUILD)/top_placed.tcl > $(TARGETS_BUILD)/top_placed.log 2>&1; \
	fi; \
	$(call targets_run,targets_top,python3 scripts/targets.py --level ibuf_top $(addprefix --lef ,$(TARGETS_LEFS)) \
	  --lef $(TARGETS_PLATFORM)/lef/fakeram_256x128.lef --lef $(TARGETS_PORT)/views/ibuf_port.lef \
	  --floorplan-def $$floorplan --final-def $(TARGETS_TOP)/final.def \
	  --port-signoff $(TARGETS_PORT_SIGNOFF) --port-odb $(TARGETS_PORT)/final.odb \
	  --top-signoff $(TARGETS_TOP_SIGNOFF) --top-odb $(TARGETS_TOP)/final.odb); \
	for corner in slow fast; do \
	  $(call targets_run,clock_top_$$corner,$(TARGETS_ENV) LEVEL=ibuf_top CORNER=$$corner \
	    TOP_NETLIST=$(TARGETS_TOP_NETLIST) TOP_SPEF=$(TARGETS_TOP_SPEF) SDC_FILE=constraints/ibuf_top.func.sdc \
	    sta -no_init -no_splash -exit -threads 1 scripts/clock_tree_report.tcl); \
	done; \
	exit $$status

# FLAT TIMING OF THE HIERARCHY
# Three sessions at a time, one for each corner of a mode.
flat-timing:
	@mkdir -p $(TARGETS_BUILD)/flat
	@status=0; \
	for mode in func shift; do \
	  for corner in slow typical fast; do \
	    ( $(TARGETS_ENV) MODE=$$mode CORNER=$$corner REPORT_DIR=$(TARGETS_BUILD)/flat CONSTRAINTS=constraints \
	      TOP_NETLIST=$(TARGETS_TOP_NETLIST) TOP_SPEF=$(TARGETS_TOP_SPEF) \
	      sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl \
	      > $(TARGETS_BUILD)/flat_$${mode}_$$corner.log 2>&1; echo $$? > $(TARGETS_BUILD)/flat_$${mode}_$$corner.code ) & \
	  done; \
	  wait; \
	  for corner in slow typical fast; do \
	    code=$$(cat $(TARGETS_BUILD)/flat_$${mode}_$$corner.code); \
	    $(call targets_verdict,flat_$${mode}_$$corner); \
	  done; \
	done; \
	exit $$status

.DEFAULT_GOAL := $(TARGETS_GOAL)
