# LANDING CHECKS
# Function checks of both levels, the partition through placement with its floorplan, scan
# and early constraint checks, the top's early constraint check on its synthesized netlist,
# and the four-state reset check.
CI_OUT := build/ci
CI_VIEWS := $(CI_OUT)/port_views
CI_THREADS := 4

.PHONY: function port-ci top-early

function:
	signoff run signoff/ibuf_top.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_OUT)/top_function
	signoff run signoff/ibuf_port.toml --only lock,design,bench,coverage -j $(CI_THREADS) --out $(CI_OUT)/port_function

port-ci: port-place port-check scan-flush-port
	signoff run signoff/ibuf_port.toml --early $(PORT_BUILD)/placed.odb --out $(CI_OUT)/port_early

# The top is checked with views of the placed partition, one corner a session.
$(CI_VIEWS)/ibuf_port_%.lib: $(PORT_BUILD)/placed.odb $(PORT_BUILD)/views.sdc flow/ci/placed_views.tcl
	mkdir -p $(CI_VIEWS)
	QT_QPA_PLATFORM=offscreen DESIGN=ibuf_port BUILD_DIR=$(abspath $(CI_OUT)) THREADS=$(CI_THREADS) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SCRIPTS_DIR=$(abspath flow/scripts) \
	  SDC_FILE=$(abspath $(PORT_BUILD)/views.sdc) PLACED_DB=$(abspath $(PORT_BUILD)/placed.odb) \
	  VIEWS_DIR=$(abspath $(CI_VIEWS)) CORNER=$* \
	  openroad -no_init -exit flow/ci/placed_views.tcl > $(CI_OUT)/views_$*.log 2>&1 || { tail -20 $(CI_OUT)/views_$*.log; exit 1; }

$(CI_VIEWS)/ibuf_port.lef: $(CI_VIEWS)/ibuf_port_slow.lib

top-early: top-synth $(CI_VIEWS)/ibuf_port.lef $(CI_VIEWS)/ibuf_port_typical.lib $(CI_VIEWS)/ibuf_port_fast.lib
	signoff run signoff/ibuf_top.toml --early $(TOP_BUILD)/synth.v -D port_views=$(CI_VIEWS) --out $(CI_OUT)/top_early
