PORT_GOAL := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow

PORT_BUILD := build/ibuf_port
PORT_ORFS := $(PORT_BUILD)/orfs
PORT_VIEWS := $(PORT_BUILD)/views
PORT_CONFIG := flow/ibuf_port/config.mk
PORT_THREADS := 12
PORT_SIGN := flow/scripts/signature.sh
PORT_SCRIPTS := flow/scripts/setup.tcl flow/scripts/pins.tcl

PORT_RTL := rtl/ibuf_pkg.sv rtl/ibuf_sync.sv rtl/ibuf_clock_gate.sv rtl/ibuf_rx_in.sv rtl/ibuf_elastic.sv \
            rtl/ibuf_classify.sv rtl/ibuf_writer.sv rtl/ibuf_desc_queue.sv rtl/ibuf_port_regs.sv rtl/ibuf_port.sv

# Every stage reruns when the digest of its inputs changes, not on file dates, so a fresh checkout
# over an existing build folder rebuilds nothing. A stage signs only the settings that it reads, so a
# change to a later stage's setting leaves the earlier stages alone.

# CONSTRAINTS
PORT_SDC := constraints/ibuf_port.func.sdc

# The OpenROAD stages take their settings from the same config.mk as synthesis.
port_setting = $(shell sed -n 's/^export $(1) *= *//p' $(PORT_CONFIG))
port_values = $(foreach name,$(1),$(name)=$(call port_setting,$(name)))
PORT_FLOORPLAN_SETTINGS := CORE_UTILIZATION CORE_ASPECT_RATIO
PORT_PLACE_SETTINGS := PLACE_DENSITY MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER
PORT_CTS_SETTINGS := CTS_ROOT_BUF CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER SETUP_SLACK_MARGIN \
                     HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT
PORT_ROUTE_SETTINGS := MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT \
                       DETAILED_ROUTE_ITERATIONS
PORT_SETTINGS := $(PORT_FLOORPLAN_SETTINGS) $(PORT_PLACE_SETTINGS) $(PORT_CTS_SETTINGS) $(PORT_ROUTE_SETTINGS) \
                 ECO_SETUP_MARGIN

PORT_ENV = QT_QPA_PLATFORM=offscreen DESIGN=ibuf_port BUILD_DIR=$(abspath $(PORT_BUILD)) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 THREADS=$(PORT_THREADS) SDC_FILE=$(abspath $(PORT_SDC)) \
  SCRIPTS_DIR=$(abspath flow/scripts) $(foreach name,$(PORT_SETTINGS),$(name)='$(call port_setting,$(name))')

# Run one OpenROAD stage: script, log name, extra settings
define port_openroad
	$(PORT_ENV) $(3) openroad -no_init -exit $(1) > $(PORT_BUILD)/$(2).log 2>&1 || { tail -30 $(PORT_BUILD)/$(2).log; exit 1; }
	grep -E '^\[(INFO FLW|WARNING|ERROR)' $(PORT_BUILD)/$(2).log | grep -v 'ODB-0227' || true
endef

# SYNTHESIS
# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no scan twin.
PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
PORT_ORFS_RESULTS := $(PORT_ORFS)/results/asap7/ibuf_port/base

PORT_SYNTH_CONFIG = $(shell sed '/^# FLOORPLAN/,$$d' $(PORT_CONFIG))

$(PORT_BUILD)/synth.sig: FORCE $(PORT_SDC)
	$(PORT_SIGN) $@ --text "$(PORT_DONT_USE) $(PORT_SDC) $(PORT_SYNTH_CONFIG)" $(PORT_RTL) $(PORT_SDC)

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
	$(PORT_SIGN) $@ --text "$(PORT_THREADS) $(PORT_SDC) $(call port_values,$(PORT_FLOORPLAN_SETTINGS))" \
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
	$(PORT_SIGN) $@ --text "$(PORT_THREADS) $(PORT_SDC) $(call port_values,$(PORT_PLACE_SETTINGS))" \
	  flow/ibuf_port/place.tcl $(PORT_SCRIPTS) $(PORT_BUILD)/grid.odb $(PORT_SDC)

$(PORT_BUILD)/placed.odb: $(PORT_BUILD)/placed.sig
	$(call port_openroad,flow/ibuf_port/place.tcl,place)
	cat $(PORT_BUILD)/reports/place.rpt | head -12

# CLOCK TREES, SCAN ORDER AND REPAIR
PORT_TREE_SCRIPTS := $(PORT_SCRIPTS) flow/scripts/timing.tcl

$(PORT_BUILD)/cts.sig: FORCE $(PORT_BUILD)/placed.odb
	$(PORT_SIGN) $@ --text "$(PORT_THREADS) $(PORT_SDC) $(call port_values,$(PORT_CTS_SETTINGS))" \
	  flow/ibuf_port/cts.tcl flow/ibuf_port/cts_repair.tcl flow/scripts/scan_order.tcl $(PORT_TREE_SCRIPTS) \
	  $(PORT_BUILD)/placed.odb $(PORT_SDC)

$(PORT_BUILD)/cts.odb: $(PORT_BUILD)/cts.sig
	$(call port_openroad,flow/ibuf_port/cts.tcl,cts)
	$(call port_openroad,flow/ibuf_port/cts_repair.tcl,cts_repair)
	cat $(PORT_BUILD)/reports/cts.rpt | head -16

# GLOBAL ROUTE AND REPAIR
$(PORT_BUILD)/groute.sig: FORCE $(PORT_BUILD)/cts.odb
	$(PORT_SIGN) $@ --text "$(PORT_THREADS) $(PORT_SDC) $(call port_values,$(PORT_CTS_SETTINGS) $(PORT_ROUTE_SETTINGS))" \
	  flow/ibuf_port/groute.tcl $(PORT_TREE_SCRIPTS) $(PORT_BUILD)/cts.odb $(PORT_SDC)

$(PORT_BUILD)/groute.odb: $(PORT_BUILD)/groute.sig
	$(call port_openroad,flow/ibuf_port/groute.tcl,groute)
	cat $(PORT_BUILD)/reports/groute.rpt | head -16

# DETAILED ROUTE
$(PORT_BUILD)/routed.sig: FORCE $(PORT_BUILD)/groute.odb
	$(PORT_SIGN) $@ --text "$(PORT_THREADS) $(call port_values,$(PORT_ROUTE_SETTINGS))" \
	  flow/ibuf_port/route.tcl flow/scripts/setup.tcl $(PORT_BUILD)/groute.odb

$(PORT_BUILD)/routed.odb: $(PORT_BUILD)/routed.sig
	$(call port_openroad,flow/ibuf_port/route.tcl,route)
	grep -E 'DRT-0199|DRT-0198' $(PORT_BUILD)/route.log | tail -2

# THRESHOLD SWAP ON THE ROUTED LAYOUT
$(PORT_BUILD)/eco.sig: FORCE $(PORT_BUILD)/routed.odb
	$(PORT_SIGN) $@ --text "$(PORT_THREADS) $(PORT_SDC) $(call port_values,ECO_SETUP_MARGIN)" \
	  flow/ibuf_port/eco.tcl flow/ibuf_port/extract.tcl $(PORT_TREE_SCRIPTS) $(PORT_BUILD)/routed.odb $(PORT_SDC)

$(PORT_BUILD)/eco.odb: $(PORT_BUILD)/eco.sig
	$(call port_openroad,flow/ibuf_port/extract.tcl,extract)
	$(call port_openroad,flow/ibuf_port/eco.tcl,eco)
	head -5 $(PORT_BUILD)/reports/eco.rpt

# FILL, OUTPUTS AND PARASITICS
PORT_CORNERS := slow typical fast
PORT_FINAL := $(PORT_BUILD)/final.odb $(PORT_BUILD)/final.def $(PORT_BUILD)/final.v \
              $(foreach corner,$(PORT_CORNERS),$(PORT_BUILD)/final_$(corner).spef)

$(PORT_BUILD)/final.sig: FORCE $(PORT_BUILD)/eco.odb
	$(PORT_SIGN) $@ --text "$(PORT_THREADS)" flow/ibuf_port/final.tcl flow/scripts/setup.tcl $(PORT_BUILD)/eco.odb

$(PORT_FINAL) &: $(PORT_BUILD)/final.sig
	$(call port_openroad,flow/ibuf_port/final.tcl,final)

$(PORT_BUILD)/reports/final.png: $(PORT_BUILD)/final.odb flow/ibuf_port/picture.tcl
	$(call port_openroad,flow/ibuf_port/picture.tcl,picture)

# GDS
# The LEF paths in the technology file count from the DEF's folder, so it is
# written for this build folder. Without them the GDS loses its vias.
PORT_PLATFORM := $(FLOW_HOME)/platforms/asap7
PORT_GDS_CELLS := $(PORT_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PORT_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(PORT_BUILD)/klayout.lyt: $(PORT_BUILD)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PORT_PLATFORM)/KLayout/asap7.lyt \
	  --output $@ --reference-dir $(PORT_BUILD) \
	  --lef-files $(PORT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(PORT_LEFS)

$(PORT_BUILD)/final.gds: $(PORT_BUILD)/final.def $(PORT_BUILD)/klayout.lyt
	klayout -zz -rd design_name=ibuf_port -rd in_def=$(PORT_BUILD)/final.def -rd 'in_files=$(PORT_GDS_CELLS)' \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(PORT_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PORT_BUILD)/gds.log 2>&1 || { tail -20 $(PORT_BUILD)/gds.log; exit 1; }
	grep -E 'ERROR|WARN' $(PORT_BUILD)/gds.log | head -5 || true

# TIMING OF THE FINAL LAYOUT
$(PORT_BUILD)/reports/final_func.rpt: $(PORT_FINAL) flow/ibuf_port/report.tcl $(PORT_TREE_SCRIPTS)
	$(call port_openroad,flow/ibuf_port/report.tcl,report_func,MODE=func)

$(PORT_BUILD)/reports/final_shift.rpt: $(PORT_FINAL) flow/ibuf_port/report.tcl $(PORT_TREE_SCRIPTS)
	$(call port_openroad,flow/ibuf_port/report.tcl,report_shift,MODE=shift SDC_FILE=$(abspath constraints/ibuf_port.shift.sdc))

# VIEWS
# Each corner is written in a session of its own, because with several loaded the fast view takes the
# slow clock-to-output. The views are timed without the SDC's driving cell, which would otherwise be
# counted into every arc from the clock port.
$(PORT_BUILD)/views.sdc: $(PORT_SDC)
	grep -v '^ *set_driving_cell' $(PORT_SDC) > $@

$(PORT_BUILD)/views.sig: FORCE $(PORT_FINAL) $(PORT_BUILD)/views.sdc
	$(PORT_SIGN) $@ --text "$(PORT_THREADS)" \
	  flow/ibuf_port/views.tcl $(PORT_TREE_SCRIPTS) $(PORT_FINAL) $(PORT_BUILD)/views.sdc

$(PORT_VIEWS)/ibuf_port.lef $(PORT_VIEWS)/ibuf_port_slow.lib &: $(PORT_BUILD)/views.sig
	mkdir -p $(PORT_VIEWS)
	$(call port_openroad,flow/ibuf_port/views.tcl,views_slow,CORNER=slow SDC_FILE=$(abspath $(PORT_BUILD)/views.sdc))

$(PORT_VIEWS)/ibuf_port_%.lib: $(PORT_BUILD)/views.sig
	mkdir -p $(PORT_VIEWS)
	$(call port_openroad,flow/ibuf_port/views.tcl,views_$*,CORNER=$* SDC_FILE=$(abspath $(PORT_BUILD)/views.sdc))

# CHECKS
PORT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

port-check: $(PORT_BUILD)/placed.odb
	python3 scripts/check_floorplan.py --def $(PORT_BUILD)/placed.def --config $(PORT_CONFIG) \
	  $(addprefix --lef ,$(PORT_LEFS))

.PHONY: port-synth port-floorplan port-place port-cts port-groute port-route port-eco port-final port-timing port-views \
        port-check FORCE
port-synth: $(PORT_BUILD)/synth.odb
port-floorplan: $(PORT_BUILD)/grid.odb
port-place: $(PORT_BUILD)/placed.odb
port-cts: $(PORT_BUILD)/cts.odb
port-groute: $(PORT_BUILD)/groute.odb
port-route: $(PORT_BUILD)/routed.odb
port-eco: $(PORT_BUILD)/eco.odb
port-views: $(PORT_VIEWS)/ibuf_port.lef $(foreach corner,$(PORT_CORNERS),$(PORT_VIEWS)/ibuf_port_$(corner).lib)
port-final: $(PORT_FINAL) $(PORT_BUILD)/final.gds $(PORT_BUILD)/reports/final.png port-views
port-timing: $(PORT_BUILD)/reports/final_func.rpt $(PORT_BUILD)/reports/final_shift.rpt

FORCE:

.DEFAULT_GOAL := $(PORT_GOAL)
