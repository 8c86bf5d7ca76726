PORT_GOAL := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow

PORT_BUILD := build/ibuf_port
PORT_ORFS := $(PORT_BUILD)/orfs
PORT_VIEWS := $(PORT_BUILD)/views
PORT_CONFIG := flow/ibuf_port/config.mk
PORT_THREADS := 4
PORT_SIGN := flow/scripts/signature.sh
PORT_SCRIPTS := $(PORT_CONFIG) flow/scripts/setup.tcl flow/scripts/pins.tcl

PORT_RTL := rtl/ibuf_pkg.sv rtl/ibuf_sync.sv rtl/ibuf_clock_gate.sv rtl/ibuf_rx_in.sv rtl/ibuf_elastic.sv \
            rtl/ibuf_classify.sv rtl/ibuf_writer.sv rtl/ibuf_desc_queue.sv rtl/ibuf_port_regs.sv rtl/ibuf_port.sv

# Every stage reruns when the digest of its inputs changes, not on file dates, so a fresh checkout
# over an existing build folder rebuilds nothing.

# CONSTRAINTS
PORT_SDC := constraints/ibuf_port.func.sdc

# The OpenROAD stages take their settings from the same config.mk as synthesis.
port_setting = $(shell sed -n 's/^export $(1) *= *//p' $(PORT_CONFIG))
PORT_SETTINGS := CORE_UTILIZATION CORE_ASPECT_RATIO PLACE_DENSITY MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
                 MAX_ROUTING_LAYER

PORT_ENV = QT_QPA_PLATFORM=offscreen DESIGN=ibuf_port BUILD_DIR=$(abspath $(PORT_BUILD)) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 THREADS=$(PORT_THREADS) SDC_FILE=$(abspath $(PORT_SDC)) \
  SCRIPTS_DIR=$(abspath flow/scripts) $(foreach name,$(PORT_SETTINGS),$(name)=$(call port_setting,$(name)))

# Run one OpenROAD stage: script, log name, extra settings
define port_openroad
	$(PORT_ENV) $(3) openroad -no_init -exit $(1) > $(PORT_BUILD)/$(2).log 2>&1 || { tail -30 $(PORT_BUILD)/$(2).log; exit 1; }
	grep -E '^\[(INFO FLW|WARNING|ERROR)' $(PORT_BUILD)/$(2).log | grep -v 'ODB-0227' || true
endef

# SYNTHESIS
# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no scan twin.
PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
PORT_ORFS_RESULTS := $(PORT_ORFS)/results/asap7/ibuf_port/base

$(PORT_BUILD)/synth.sig: FORCE $(PORT_SDC)
	$(PORT_SIGN) $@ --text "$(PORT_DONT_USE) $(PORT_SDC)" $(PORT_CONFIG) $(PORT_RTL) $(PORT_SDC)

$(PORT_BUILD)/synth.odb: $(PORT_BUILD)/synth.sig
	rm -rf $(PORT_ORFS)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(PORT_CONFIG)) \
	  WORK_HOME=$(abspath $(PORT_ORFS)) FLOW_VARIANT=base NUM_CORES=$(PORT_THREADS) TMPDIR=/tmp \
	  'DONT_USE_CELLS=$(PORT_DONT_USE)' 'VERILOG_FILES=$(abspath $(PORT_RTL))' SDC_FILE=$(abspath $(PORT_SDC)) \
	  synth > $(PORT_BUILD)/synth.log 2>&1 || { tail -30 $(PORT_BUILD)/synth.log; exit 1; }
	cp $(PORT_ORFS_RESULTS)/1_2_yosys.v $(PORT_BUILD)/synth.v
	cp $(PORT_ORFS)/reports/asap7/ibuf_port/base/synth_stat.txt $(PORT_BUILD)/synth_stat.txt
	cp $(PORT_ORFS_RESULTS)/1_synth.odb $@
	grep -E '^ +[0-9]+ +[0-9.E+]+ cells$$|Chip area for top' $(PORT_BUILD)/synth_stat.txt | tail -2

# FLOORPLAN, SCAN SWAP AND POWER GRID
$(PORT_BUILD)/floorplan.sig: FORCE $(PORT_BUILD)/synth.odb
	$(PORT_SIGN) $@ --text "$(PORT_THREADS) $(PORT_SDC)" \
	  flow/ibuf_port/floorplan.tcl $(PORT_SCRIPTS) $(PORT_BUILD)/synth.v $(PORT_SDC)

$(PORT_BUILD)/floorplan.odb: $(PORT_BUILD)/floorplan.sig
	$(call port_openroad,flow/ibuf_port/floorplan.tcl,floorplan)

$(PORT_BUILD)/grid.sig: FORCE $(PORT_BUILD)/floorplan.odb
	$(PORT_SIGN) $@ --text "$(PORT_THREADS) $(PORT_SDC)" \
	  flow/ibuf_port/power_grid.tcl $(PORT_SCRIPTS) $(PORT_BUILD)/floorplan.odb $(PORT_SDC)

$(PORT_BUILD)/grid.odb: $(PORT_BUILD)/grid.sig
	$(call port_openroad,flow/ibuf_port/power_grid.tcl,grid)

# PLACEMENT, SCAN STITCHING AND REPAIR
$(PORT_BUILD)/placed.sig: FORCE $(PORT_BUILD)/grid.odb
	$(PORT_SIGN) $@ --text "$(PORT_THREADS) $(PORT_SDC)" \
	  flow/ibuf_port/place.tcl $(PORT_SCRIPTS) $(PORT_BUILD)/grid.odb $(PORT_SDC)

$(PORT_BUILD)/placed.odb: $(PORT_BUILD)/placed.sig
	$(call port_openroad,flow/ibuf_port/place.tcl,place)
	cat $(PORT_BUILD)/reports/place.rpt | head -12

# VIEWS
# Each corner is written in a session of its own, because with both loaded the fast view takes the slow
# clock-to-output. The views are timed without the SDC's driving cell, which would otherwise be counted
# into every arc from the clock port.
$(PORT_BUILD)/views.sdc: $(PORT_BUILD)/placed.odb
	grep -v '^ *set_driving_cell' $(PORT_SDC) > $@

$(PORT_BUILD)/views.sig: FORCE $(PORT_BUILD)/views.sdc
	$(PORT_SIGN) $@ --text "$(PORT_THREADS)" \
	  flow/ibuf_port/views.tcl $(PORT_SCRIPTS) $(PORT_BUILD)/placed.odb $(PORT_BUILD)/views.sdc

$(PORT_VIEWS)/ibuf_port.lef $(PORT_VIEWS)/ibuf_port_slow.lib &: $(PORT_BUILD)/views.sig
	mkdir -p $(PORT_VIEWS)
	$(call port_openroad,flow/ibuf_port/views.tcl,views_slow,CORNER=slow SDC_FILE=$(abspath $(PORT_BUILD)/views.sdc))

$(PORT_VIEWS)/ibuf_port_fast.lib: $(PORT_BUILD)/views.sig
	mkdir -p $(PORT_VIEWS)
	$(call port_openroad,flow/ibuf_port/views.tcl,views_fast,CORNER=fast SDC_FILE=$(abspath $(PORT_BUILD)/views.sdc))

# CHECKS
PORT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

port-check: $(PORT_BUILD)/placed.odb
	python3 scripts/check_floorplan.py --def $(PORT_BUILD)/placed.def --config $(PORT_CONFIG) \
	  $(addprefix --lef ,$(PORT_LEFS))

.PHONY: port-synth port-floorplan port-place port-views port-check FORCE
port-synth: $(PORT_BUILD)/synth.odb
port-floorplan: $(PORT_BUILD)/grid.odb
port-place: $(PORT_BUILD)/placed.odb
port-views: $(PORT_VIEWS)/ibuf_port.lef $(PORT_VIEWS)/ibuf_port_slow.lib $(PORT_VIEWS)/ibuf_port_fast.lib

FORCE:

.DEFAULT_GOAL := $(PORT_GOAL)
