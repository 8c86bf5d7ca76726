export PLATFORM = asap7
export DESIGN_NAME = ibuf_port
export DESIGN_NICKNAME = ibuf_port

# SOURCES
# VERILOG_FILES and SDC_FILE come from the project Makefile.
export SYNTH_HDL_FRONTEND = slang

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# FLOORPLAN
# Height over width, as in the flow's own variable.
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 0.5

# PLACEMENT
export PLACE_DENSITY = 0.70

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
