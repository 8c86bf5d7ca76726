export PLATFORM = asap7
export DESIGN_NAME = ibuf_top
export DESIGN_NICKNAME = ibuf_top

# SOURCES
# VERILOG_FILES and SDC_FILE are given on the make command line.
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The partition is hardened on its own and enters the top as a macro.
export SYNTH_BLACKBOXES = ibuf_port

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
