TOP_BUILD := build/ibuf_top
TOP_FLOW := flow/ibuf_top
TOP_THREADS := 12
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_RTL := rtl/ibuf_pkg.sv $(filter-out rtl/ibuf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SIGNATURE := flow/scripts/signature.sh

.PHONY: top-synth top-floorplan top-pdn top-place top-route-check top-placeholder top-force

top-synth: $(TOP_BUILD)/synth.v $(TOP_BUILD)/synth_named.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/placed.odb
top-route-check: $(TOP_BUILD)/route_check.log
top-force:

# PARTITION VIEWS AND CONSTRAINTS
# The partition's views and the functional SDC are required. A missing one
# stops the flow. Stand-ins are used only when named on the command line
# (TOP_PORT_VIEWS=placeholder, TOP_SDC=placeholder), for trials before the
# partition exists.
TOP_PLACEHOLDER := $(TOP_BUILD)/placeholder
TOP_REAL_VIEWS := build/ibuf_port/views
TOP_VIEW_NAMES := ibuf_port.lef ibuf_port_slow.lib ibuf_port_fast.lib ibuf_port_slow_clocks.tcl ibuf_port_fast_clocks.tcl
TOP_PORT_VIEWS ?= $(TOP_REAL_VIEWS)
TOP_SDC ?= constraints/ibuf_top.func.sdc
override TOP_PORT_VIEWS := $(if $(filter placeholder,$(TOP_PORT_VIEWS)),$(TOP_PLACEHOLDER),$(TOP_PORT_VIEWS))
override TOP_SDC := $(if $(filter placeholder,$(TOP_SDC)),$(TOP_PLACEHOLDER)/ibuf_top.func.sdc,$(TOP_SDC))
TOP_SHIFT_SDC := constraints/ibuf_top.shift.sdc

# The typical view is digested once it exists. Power and the typical corner
# of sign-off read it, the flow does not.
TOP_VIEWS = $(addprefix $(TOP_PORT_VIEWS)/,$(TOP_VIEW_NAMES)) $(wildcard $(TOP_PORT_VIEWS)/ibuf_port_typical.lib \
  $(TOP_PORT_VIEWS)/ibuf_port_typical_clocks.tcl)

# Only the stand-ins are made here. Real views and constraints are other
# flows' outputs, so they enter the signatures but are never prerequisites.
TOP_MADE_HERE := $(filter $(TOP_PLACEHOLDER)/%,$(addprefix $(TOP_PORT_VIEWS)/,$(TOP_VIEW_NAMES)) $(TOP_SDC))

define top_require
	@for file in $(addprefix $(TOP_PORT_VIEWS)/,$(TOP_VIEW_NAMES)) $(TOP_SDC); do \
	  if [ ! -s $$file ]; then \
	    echo "ibuf_top: $$file is missing. Build the partition views and the constraints first," >&2; \
	    echo "ibuf_top: or name the stand-ins with TOP_PORT_VIEWS=placeholder TOP_SDC=placeholder." >&2; \
	    exit 1; \
	  fi; \
	done
endef

top-placeholder: $(TOP_PLACEHOLDER)/ibuf_port.lef

$(TOP_PLACEHOLDER)/ibuf_port.lef $(TOP_PLACEHOLDER)/ibuf_port_slow.lib $(TOP_PLACEHOLDER)/ibuf_port_fast.lib \
$(TOP_PLACEHOLDER)/ibuf_port_slow_clocks.tcl $(TOP_PLACEHOLDER)/ibuf_port_fast_clocks.tcl $(TOP_PLACEHOLDER)/ibuf_top.func.sdc &: $(TOP_FLOW)/placeholder_views.py rtl/ibuf_port.sv
	python3 $(TOP_FLOW)/placeholder_views.py rtl/ibuf_port.sv $(TOP_PLACEHOLDER)

# SYNTHESIS
# The platform overwrites DONT_USE_CELLS, so the full list goes on the command
# line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_ORFS_RESULTS := $(TOP_BUILD)/results/asap7/ibuf_top/base
TOP_ORFS := env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS TMPDIR=/tmp make -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(TOP_BUILD)) \
  VERILOG_FILES="$(abspath $(TOP_RTL))" SDC_FILE=$(abspath $(TOP_SDC)) \
  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)"

$(TOP_BUILD)/synth.sig: top-force
	$(TOP_SIGNATURE) $@ --text "$(TOP_DONT_USE) $(TOP_THREADS)" $(TOP_RTL) $(TOP_FLOW)/config.mk

# The slang frontend hands the partition's generate variable to the black box
# as a parameter, which the OpenROAD netlist reader rejects. The override is
# dropped from the copy of the netlist.
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sig | $(TOP_MADE_HERE)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	perl -0pe 's/\bibuf_port #\((?:[^()]|\([^()]*\))*\)\s*/ibuf_port /g' $(TOP_ORFS_RESULTS)/1_2_yosys.v > $@
	cp $(TOP_BUILD)/reports/asap7/ibuf_top/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

# Sign-off compares a copy of the netlist in which the packer's per-queue
# arrays carry their RTL names, as the final layout does.
$(TOP_BUILD)/synth_named.v: $(TOP_BUILD)/synth.v $(TOP_FLOW)/register_names.py $(TOP_FLOW)/array_registers.txt
	python3 $(TOP_FLOW)/register_names.py $(TOP_FLOW)/array_registers.txt $< $@

# PLACE AND ROUTE STAGES
# Each stage runs when the digest of its inputs changes. The environment
# names the stage's inputs for the shared setup script.
TOP_OPENROAD = DESIGN=ibuf_top THREADS=$(TOP_THREADS) BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) \
  SDC_FILE=$(TOP_SDC) TOP_SDC_FILE=$(TOP_SDC) PORT_VIEWS=$(TOP_PORT_VIEWS) TOP_FLOW=$(TOP_FLOW) $(2) \
  openroad -exit -no_init -no_splash -threads $(TOP_THREADS) $(TOP_FLOW)/$(1).tcl \
  > $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }
TOP_COMMON := flow/scripts/setup.tcl $(TOP_VIEWS) $(TOP_SDC)
TOP_SETTINGS = $(TOP_PORT_VIEWS) $(TOP_SDC) $(TOP_THREADS)

$(TOP_BUILD)/floorplan.sig: $(TOP_BUILD)/synth.v $(TOP_MADE_HERE) top-force
	$(top_require)
	$(TOP_SIGNATURE) $@ --text "$(TOP_SETTINGS)" $(TOP_BUILD)/synth.v $(TOP_COMMON) \
	  $(TOP_FLOW)/floorplan.tcl flow/scripts/pins.tcl

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sig
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(call TOP_OPENROAD,floorplan)

$(TOP_BUILD)/pdn.sig: $(TOP_BUILD)/floorplan.odb top-force
	$(top_require)
	$(TOP_SIGNATURE) $@ --text "$(TOP_SETTINGS)" $(TOP_BUILD)/floorplan.odb $(TOP_COMMON) \
	  $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/supply_check.tcl

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.sig
	$(call TOP_OPENROAD,pdn)

$(TOP_BUILD)/placed.sig: $(TOP_BUILD)/pdn.odb top-force
	$(top_require)
	$(TOP_SIGNATURE) $@ --text "$(TOP_SETTINGS)" $(TOP_BUILD)/pdn.odb $(TOP_COMMON) \
	  $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan.tcl $(TOP_FLOW)/place_report.tcl $(TOP_FLOW)/picture.py

# The reports and the picture come with the stage, after its database.
$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/placed.sig
	$(call TOP_OPENROAD,place)
	$(call TOP_OPENROAD,place_report)
	python3 $(TOP_FLOW)/picture.py $(TOP_BUILD)/placed.boxes $(TOP_BUILD)/reports/placed.png

# A global route of the placed top, for its overflow only.
$(TOP_BUILD)/route_check.log: $(TOP_BUILD)/placed.odb $(TOP_FLOW)/route_check.tcl
	$(call TOP_OPENROAD,route_check)
	cp $(TOP_BUILD)/logs/route_check.log $@

# CLOCK TREES, SCAN ORDER AND REPAIR
# The first session builds the trees without the SRAMs and clock gates, the
# second builds the gated trees, hangs the gates, SRAMs and partitions at
# their arrivals and orders the chains, and the repair reads the result in a
# third, so the timer starts from an unedited netlist.
TOP_TREE_SCRIPTS := $(TOP_FLOW)/stage.tcl $(TOP_FLOW)/scan.tcl

$(TOP_BUILD)/cts.sig: $(TOP_BUILD)/placed.odb top-force
	$(top_require)
	$(TOP_SIGNATURE) $@ --text "$(TOP_SETTINGS)" $(TOP_BUILD)/placed.odb $(TOP_COMMON) \
	  $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/cts_balance.tcl $(TOP_FLOW)/scan_clock.tcl $(TOP_FLOW)/cts_repair.tcl \
	  $(TOP_TREE_SCRIPTS)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.sig
	$(call TOP_OPENROAD,cts)
	$(call TOP_OPENROAD,cts_balance)
	$(call TOP_OPENROAD,cts_repair)
	head -24 $(TOP_BUILD)/reports/cts.rpt

# GLOBAL ROUTE AND REPAIR
$(TOP_BUILD)/groute.sig: $(TOP_BUILD)/cts.odb top-force
	$(top_require)
	$(TOP_SIGNATURE) $@ --text "$(TOP_SETTINGS)" $(TOP_BUILD)/cts.odb $(TOP_COMMON) \
	  $(TOP_FLOW)/groute.tcl $(TOP_TREE_SCRIPTS)

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/groute.sig
	$(call TOP_OPENROAD,groute)
	head -24 $(TOP_BUILD)/reports/groute.rpt

# DETAILED ROUTE
$(TOP_BUILD)/routed.sig: $(TOP_BUILD)/groute.odb top-force
	$(top_require)
	$(TOP_SIGNATURE) $@ --text "$(TOP_SETTINGS)" $(TOP_BUILD)/groute.odb $(TOP_COMMON) $(TOP_FLOW)/route.tcl

$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/routed.sig
	$(call TOP_OPENROAD,route)
	grep -E 'DRT-0199|DRT-0198' $(TOP_BUILD)/logs/route.log | tail -2

# REPAIR ON THE ROUTED LAYOUT
# Extraction, then a report of the shift-mode hold endpoints in a session of
# their own, then threshold swaps in functional mode.
$(TOP_BUILD)/eco.sig: $(TOP_BUILD)/routed.odb top-force
	$(top_require)
	$(TOP_SIGNATURE) $@ --text "$(TOP_SETTINGS)" $(TOP_BUILD)/routed.odb $(TOP_COMMON) $(TOP_SHIFT_SDC) \
	  $(TOP_FLOW)/extract.tcl $(TOP_FLOW)/eco_shift.tcl $(TOP_FLOW)/eco.tcl $(TOP_TREE_SCRIPTS)

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.sig
	$(call TOP_OPENROAD,extract)
	$(call TOP_OPENROAD,eco_shift,SDC_FILE=$(TOP_SHIFT_SDC) TOP_SDC_FILE=$(TOP_SHIFT_SDC))
	$(call TOP_OPENROAD,eco)
	head -5 $(TOP_BUILD)/reports/eco.rpt

# THRESHOLD SWAPS ON THE ROUTED LAYOUT
# Extraction of the repaired layout, then a list of cells that change
# threshold, which keep their footprint, so the routes stand.
$(TOP_BUILD)/swap.sig: $(TOP_BUILD)/eco.odb top-force
	$(top_require)
	$(TOP_SIGNATURE) $@ --text "$(TOP_SETTINGS)" $(TOP_BUILD)/eco.odb $(TOP_COMMON) \
	  $(TOP_FLOW)/swap_extract.tcl $(TOP_FLOW)/swap.tcl $(TOP_TREE_SCRIPTS)

$(TOP_BUILD)/eco_swaps.txt: $(TOP_BUILD)/swap.sig
	$(call TOP_OPENROAD,swap_extract)
	$(call TOP_OPENROAD,swap)
	head -5 $(TOP_BUILD)/reports/swap.rpt

# SLEW REPAIR ON THE ROUTED LAYOUT
# The swaps are applied, then repeaters go on the signal nets still over the
# slew limit and on the far end of a clock net over it, and those nets alone
# are routed again.
$(TOP_BUILD)/slew.sig: $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco_swaps.txt top-force
	$(top_require)
	$(TOP_SIGNATURE) $@ --text "$(TOP_SETTINGS)" $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.spef \
	  $(TOP_BUILD)/eco_swaps.txt $(TOP_COMMON) $(TOP_FLOW)/slew.tcl $(TOP_TREE_SCRIPTS)

$(TOP_BUILD)/slew.odb: $(TOP_BUILD)/slew.sig
	$(call TOP_OPENROAD,slew)
	head -5 $(TOP_BUILD)/reports/slew.rpt

# HOLD REPAIR ON THE ROUTED LAYOUT
# Endpoints under the hold margin after the slew stage, such as the SRAM
# inputs behind a clock repeater, get delay chains, and those nets alone are
# routed again.
$(TOP_BUILD)/hold.sig: $(TOP_BUILD)/slew.odb top-force
	$(top_require)
	$(TOP_SIGNATURE) $@ --text "$(TOP_SETTINGS)" $(TOP_BUILD)/slew.odb $(TOP_BUILD)/slew.spef \
	  $(TOP_COMMON) $(TOP_FLOW)/hold.tcl $(TOP_TREE_SCRIPTS)

$(TOP_BUILD)/hold.odb: $(TOP_BUILD)/hold.sig
	$(call TOP_OPENROAD,hold)
	head -5 $(TOP_BUILD)/reports/hold.rpt

# LAST REPAIRS ON THE ROUTED LAYOUT
# The clock stage puts repeaters on clock pins over the slew limit at TT and
# moves trunk buffers that stand at a row's end onto their rail's first via.
# Then twelve single-thread sessions, each mode and corner alone on the views
# and flat on the partitions' final netlists, list the hold endpoints under
# the margin, and the repair session puts delay chains at their pins. A
# session that fails stops the round. The margin is 8 ps, since the round's
# reroutes moved untouched paths by 5 ps in run make-signoff-3, where a
# 4 ps margin left four SRAM write data pins short in flat timing at FF.
TOP_CORNERS := slow typical fast
TOP_HOLD_ECO_MARGIN := 8
TOP_PORT_DIR := build/ibuf_port
TOP_PORT_NETLISTS := $(TOP_PORT_DIR)/final.v $(foreach corner,$(TOP_CORNERS),$(TOP_PORT_DIR)/final_$(corner).spef)
TOP_HOLD_ECO_RUN = DESIGN=ibuf_top THREADS=1 BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) \
  PORT_VIEWS=$(TOP_PORT_VIEWS) TOP_FLOW=$(TOP_FLOW) PORT_DIR=$(TOP_PORT_DIR) CONSTRAINTS=constraints \
  HOLD_ECO_MARGIN=$(TOP_HOLD_ECO_MARGIN)

# The early branch's long nets get repeaters, and then its gates and SRAMs
# get delay chains back to their targets on the repeaters' extracted wires.
$(TOP_BUILD)/early_split.sig: $(TOP_BUILD)/hold.odb top-force
	$(top_require)
	$(TOP_SIGNATURE) $@ --text "$(TOP_SETTINGS)" $(TOP_BUILD)/hold.odb $(TOP_BUILD)/hold.spef \
	  $(TOP_COMMON) $(TOP_FLOW)/early_split.tcl $(TOP_FLOW)/eco_route.tcl $(TOP_TREE_SCRIPTS)

$(TOP_BUILD)/early_split.odb: $(TOP_BUILD)/early_split.sig
	$(call TOP_OPENROAD,early_split)

$(TOP_BUILD)/early_eco.sig: $(TOP_BUILD)/early_split.odb top-force
	$(top_require)
	$(TOP_SIGNATURE) $@ --text "$(TOP_SETTINGS)" $(TOP_BUILD)/early_split.odb $(TOP_BUILD)/early_split.spef \
	  $(TOP_BUILD)/tree_loads.tcl $(TOP_COMMON) $(TOP_FLOW)/early_balance.tcl $(TOP_FLOW)/eco_route.tcl \
	  $(TOP_TREE_SCRIPTS)

$(TOP_BUILD)/early_eco.odb: $(TOP_BUILD)/early_eco.sig
	$(call TOP_OPENROAD,early_balance)
	head -5 $(TOP_BUILD)/reports/early_eco.rpt

$(TOP_BUILD)/clock_eco.sig: $(TOP_BUILD)/early_eco.odb top-force
	$(top_require)
	$(TOP_SIGNATURE) $@ --text "$(TOP_SETTINGS)" $(TOP_BUILD)/early_eco.odb $(TOP_BUILD)/early_eco.spef \
	  $(TOP_COMMON) $(TOP_FLOW)/clock_eco.tcl $(TOP_FLOW)/clock_sinks.tcl $(TOP_FLOW)/eco_route.tcl $(TOP_TREE_SCRIPTS)

$(TOP_BUILD)/clock_eco.odb: $(TOP_BUILD)/clock_eco.sig
	$(call TOP_OPENROAD,clock_eco,CORNER=typical)

# One round of hold repair: $(1) is the stage, $(2) the database it reads.
TOP_HOLD_ECO_SCRIPTS := $(TOP_FLOW)/hold_eco_netlist.tcl $(TOP_FLOW)/hold_eco_views.tcl $(TOP_FLOW)/hold_eco_flat.tcl \
  $(TOP_FLOW)/hold_eco.tcl $(TOP_FLOW)/clock_sinks.tcl $(TOP_FLOW)/eco_route.tcl scripts/flat_design.tcl

define top_hold_eco
$(TOP_BUILD)/$(1).sig: $(TOP_BUILD)/$(2).odb top-force
	$$(top_require)
	$(TOP_SIGNATURE) $$@ --text "$(TOP_SETTINGS) $(TOP_HOLD_ECO_MARGIN)" $(TOP_BUILD)/$(2).odb \
	  $(TOP_BUILD)/$(2).spef $(TOP_COMMON) $(TOP_SHIFT_SDC) $(TOP_PORT_NETLISTS) $(TOP_HOLD_ECO_SCRIPTS) $(TOP_TREE_SCRIPTS)

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).sig
	rm -rf $(TOP_BUILD)/$(1)
	mkdir -p $(TOP_BUILD)/$(1)
	$$(call TOP_OPENROAD,hold_eco_netlist,ECO_STAGE=$(1) ECO_INPUT=$(2))
	@for mode in func shift; do \
	  for corner in $(TOP_CORNERS); do \
	    sdc=constraints/ibuf_top.$$$$mode.sdc; \
	    ( $(TOP_HOLD_ECO_RUN) ECO_STAGE=$(1) ECO_INPUT=$(2) SDC_FILE=$$$$sdc TOP_SDC_FILE=$$$$sdc \
	      MODE=$$$$mode CORNER=$$$$corner openroad -exit -no_init -no_splash -threads 1 $(TOP_FLOW)/hold_eco_views.tcl \
	      > $(TOP_BUILD)/logs/$(1)_views_$$$${mode}_$$$$corner.log 2>&1 || \
	      echo views_$$$${mode}_$$$$corner >> $(TOP_BUILD)/$(1)/failed ) & \
	    ( $(TOP_HOLD_ECO_RUN) ECO_STAGE=$(1) ECO_INPUT=$(2) MODE=$$$$mode CORNER=$$$$corner \
	      sta -no_init -no_splash -exit -threads 1 $(TOP_FLOW)/hold_eco_flat.tcl \
	      > $(TOP_BUILD)/logs/$(1)_flat_$$$${mode}_$$$$corner.log 2>&1 || \
	      echo flat_$$$${mode}_$$$$corner >> $(TOP_BUILD)/$(1)/failed ) & \
	  done; \
	done; \
	wait; \
	if [ -f $(TOP_BUILD)/$(1)/failed ]; then \
	  for session in $$$$(cat $(TOP_BUILD)/$(1)/failed); do \
	    echo "$(1): session $$$$session failed"; tail -20 $(TOP_BUILD)/logs/$(1)_$$$$session.log; \
	  done; \
	  exit 1; \
	fi
	$$(call TOP_OPENROAD,hold_eco,ECO_STAGE=$(1) ECO_INPUT=$(2) HOLD_ECO_MARGIN=$(TOP_HOLD_ECO_MARGIN))
	$(if $(filter-out hold_eco,$(1)),mv $(TOP_BUILD)/logs/hold_eco.log $(TOP_BUILD)/logs/$(1).log)
	head -5 $(TOP_BUILD)/reports/$(1).rpt
endef

$(eval $(call top_hold_eco,hold_eco,clock_eco))

# FILL, OUTPUTS AND PARASITICS
TOP_FINAL := $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v \
  $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/final_$(corner).spef)

$(TOP_BUILD)/final.sig: $(TOP_BUILD)/hold_eco.odb top-force
	$(top_require)
	$(TOP_SIGNATURE) $@ --text "$(TOP_SETTINGS)" $(TOP_BUILD)/hold_eco.odb $(TOP_COMMON) $(TOP_FLOW)/final.tcl \
	  $(TOP_FLOW)/register_names.tcl $(TOP_FLOW)/array_registers.txt

$(TOP_FINAL) &: $(TOP_BUILD)/final.sig
	$(call TOP_OPENROAD,final)

# GDS
# The platform has no layout of fakeram_256x128, so the SRAMs stay empty cells
# in the stream, as the black boxes that sign-off takes them for. The LEF paths in the technology file count from the DEF's folder, so it is
# written for this build folder; without them the GDS loses its vias. Pins go
# to datatype 251, which the platform's layer table gives them. The partition's
# GDS is its own flow's output, and a missing one stops the stream.
TOP_PORT_GDS ?= build/ibuf_port/final.gds
TOP_GDS_CELLS := $(TOP_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(TOP_PLATFORM)/lef/fakeram_256x128.lef

$(TOP_BUILD)/gds.sig: $(TOP_BUILD)/final.def top-force
	@test -s $(TOP_PORT_GDS) || { echo "ibuf_top: partition layout $(TOP_PORT_GDS) is missing" >&2; exit 1; }
	$(TOP_SIGNATURE) $@ --text "$(TOP_SETTINGS)" $(TOP_BUILD)/final.def $(TOP_PORT_GDS) \
	  $(TOP_PORT_VIEWS)/ibuf_port.lef

$(TOP_BUILD)/klayout.lyt: $(TOP_BUILD)/gds.sig
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $@ --reference-dir $(TOP_BUILD) \
	  --lef-files $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_LEFS) $(abspath $(TOP_PORT_VIEWS))/ibuf_port.lef

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/klayout.lyt $(TOP_BUILD)/gds.sig
	GDS_ALLOW_EMPTY=fakeram_256x128 klayout -zz -rd design_name=ibuf_top -rd in_def=$(TOP_BUILD)/final.def \
	  -rd 'in_files=$(TOP_GDS_CELLS) $(TOP_PORT_GDS)' -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }
	grep -E 'WARN' $(TOP_BUILD)/logs/gds.log | head -5 || true
	! grep -q ERROR $(TOP_BUILD)/logs/gds.log

# HAND-OFF VIEWS
# The top's abstract and timing model, for the switch that carries four of
# these blocks. As for the partition, each corner is written in a session of
# its own, and the views are timed without the SDC's driving cell.
TOP_VIEW_DIR := $(TOP_BUILD)/views
TOP_HANDOFF := $(TOP_VIEW_DIR)/ibuf_top.lef $(foreach corner,$(TOP_CORNERS),$(TOP_VIEW_DIR)/ibuf_top_$(corner).lib)
TOP_VIEW_RUN = DESIGN=ibuf_top THREADS=$(TOP_THREADS) BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) \
  SDC_FILE=$(TOP_BUILD)/views.sdc TOP_SDC_FILE=$(TOP_BUILD)/views.sdc PORT_VIEWS=$(TOP_PORT_VIEWS) \
  TOP_FLOW=$(TOP_FLOW) CORNER=$(1) \
  openroad -exit -no_init -no_splash -threads $(TOP_THREADS) $(TOP_FLOW)/views.tcl \
  > $(TOP_BUILD)/logs/views_$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/views_$(1).log; exit 1; }

$(TOP_BUILD)/views.sdc: $(TOP_SDC)
	grep -v '^ *set_driving_cell' $(TOP_SDC) > $@

$(TOP_BUILD)/views.sig: $(TOP_FINAL) $(TOP_BUILD)/views.sdc top-force
	$(top_require)
	$(TOP_SIGNATURE) $@ --text "$(TOP_SETTINGS)" $(TOP_FINAL) $(TOP_BUILD)/views.sdc $(TOP_COMMON) \
	  $(TOP_FLOW)/views.tcl $(TOP_FLOW)/stage.tcl

$(TOP_VIEW_DIR)/ibuf_top.lef $(TOP_VIEW_DIR)/ibuf_top_slow.lib &: $(TOP_BUILD)/views.sig
	mkdir -p $(TOP_VIEW_DIR)
	$(call TOP_VIEW_RUN,slow)

$(TOP_VIEW_DIR)/ibuf_top_%.lib: $(TOP_BUILD)/views.sig
	mkdir -p $(TOP_VIEW_DIR)
	$(call TOP_VIEW_RUN,$*)

# PICTURE
$(TOP_BUILD)/reports/final.png: $(TOP_BUILD)/final.odb $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(call TOP_OPENROAD,picture)

.PHONY: top-cts top-groute top-route top-eco top-slew top-hold top-early-eco top-clock-eco top-hold-eco top-final top-views
top-cts: $(TOP_BUILD)/cts.odb
top-groute: $(TOP_BUILD)/groute.odb
top-route: $(TOP_BUILD)/routed.odb
top-eco: $(TOP_BUILD)/eco.odb
top-slew: $(TOP_BUILD)/slew.odb
top-hold: $(TOP_BUILD)/hold.odb
top-early-eco: $(TOP_BUILD)/early_eco.odb
top-clock-eco: $(TOP_BUILD)/clock_eco.odb
top-hold-eco: $(TOP_BUILD)/hold_eco.odb
top-final: $(TOP_FINAL) $(TOP_BUILD)/synth_named.v $(TOP_BUILD)/final.gds $(TOP_BUILD)/reports/final.png $(TOP_HANDOFF)
top-views: $(TOP_HANDOFF)
