TOP_BUILD := build/ibuf_top
TOP_FLOW := flow/ibuf_top
TOP_THREADS := 4
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_RTL := rtl/ibuf_pkg.sv $(filter-out rtl/ibuf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SIGNATURE := flow/scripts/signature.sh

.PHONY: top-synth top-floorplan top-pdn top-place top-route-check top-placeholder top-force

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/placed.odb
top-route-check: $(TOP_BUILD)/route_check.log
top-force:

# PARTITION VIEWS AND CONSTRAINTS
# The stand-ins are used until the placed partition views and the functional
# SDC exist. Either can be named on the command line.
TOP_PLACEHOLDER := $(TOP_BUILD)/placeholder
TOP_REAL_VIEWS := build/ibuf_port/views
TOP_VIEW_NAMES := ibuf_port.lef ibuf_port_slow.lib ibuf_port_fast.lib
TOP_PORT_VIEWS ?= $(if $(filter 3,$(words $(wildcard $(addprefix $(TOP_REAL_VIEWS)/,$(TOP_VIEW_NAMES))))),$(TOP_REAL_VIEWS),$(TOP_PLACEHOLDER))
TOP_SDC ?= $(or $(wildcard constraints/ibuf_top.func.sdc),$(TOP_PLACEHOLDER)/ibuf_top.func.sdc)
TOP_VIEWS := $(addprefix $(TOP_PORT_VIEWS)/,$(TOP_VIEW_NAMES))

# Only the stand-ins are made here. Real views and constraints are other
# flows' outputs, so they enter the signatures but are never prerequisites.
TOP_MADE_HERE := $(filter $(TOP_PLACEHOLDER)/%,$(TOP_VIEWS) $(TOP_SDC))

top-placeholder: $(TOP_PLACEHOLDER)/ibuf_port.lef

$(TOP_PLACEHOLDER)/ibuf_port.lef $(TOP_PLACEHOLDER)/ibuf_port_slow.lib $(TOP_PLACEHOLDER)/ibuf_port_fast.lib \
$(TOP_PLACEHOLDER)/ibuf_top.func.sdc &: $(TOP_FLOW)/placeholder_views.py rtl/ibuf_port.sv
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

# PLACE AND ROUTE STAGES
# Each stage runs when the digest of its inputs changes. The environment
# names the stage's inputs for the shared setup script.
TOP_OPENROAD = DESIGN=ibuf_top THREADS=$(TOP_THREADS) BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) \
  SDC_FILE=$(TOP_SDC) PORT_VIEWS=$(TOP_PORT_VIEWS) TOP_FLOW=$(TOP_FLOW) \
  openroad -exit -no_init -no_splash -threads $(TOP_THREADS) -log $(TOP_BUILD)/logs/$(1).log $(TOP_FLOW)/$(1).tcl
TOP_COMMON := flow/scripts/setup.tcl $(TOP_VIEWS) $(TOP_SDC)
TOP_SETTINGS = $(TOP_PORT_VIEWS) $(TOP_SDC) $(TOP_THREADS)

$(TOP_BUILD)/floorplan.sig: $(TOP_BUILD)/synth.v $(TOP_MADE_HERE) top-force
	$(TOP_SIGNATURE) $@ --text "$(TOP_SETTINGS)" $(TOP_BUILD)/synth.v $(TOP_COMMON) \
	  $(TOP_FLOW)/floorplan.tcl flow/scripts/pins.tcl

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sig
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(call TOP_OPENROAD,floorplan)

$(TOP_BUILD)/pdn.sig: $(TOP_BUILD)/floorplan.odb top-force
	$(TOP_SIGNATURE) $@ --text "$(TOP_SETTINGS)" $(TOP_BUILD)/floorplan.odb $(TOP_COMMON) \
	  $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/supply_check.tcl

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.sig
	$(call TOP_OPENROAD,pdn)

$(TOP_BUILD)/placed.sig: $(TOP_BUILD)/pdn.odb top-force
	$(TOP_SIGNATURE) $@ --text "$(TOP_SETTINGS)" $(TOP_BUILD)/pdn.odb $(TOP_COMMON) \
	  $(TOP_FLOW)/place.tcl $(TOP_FLOW)/place_report.tcl $(TOP_FLOW)/picture.py

# The reports and the picture come with the stage, after its database.
$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/placed.sig
	$(call TOP_OPENROAD,place)
	$(call TOP_OPENROAD,place_report)
	python3 $(TOP_FLOW)/picture.py $(TOP_BUILD)/placed.boxes $(TOP_BUILD)/reports/placed.png

# A global route of the placed top, for its overflow only.
$(TOP_BUILD)/route_check.log: $(TOP_BUILD)/placed.odb $(TOP_FLOW)/route_check.tcl
	$(call TOP_OPENROAD,route_check)
	cp $(TOP_BUILD)/logs/route_check.log $@
