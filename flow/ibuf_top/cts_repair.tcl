set corners {slow fast}
source flow/scripts/setup.tcl
source $::env(TOP_FLOW)/stage.tcl
open_tree_design $build_dir/tree.odb placement

# Shift paths get hold repair only while the scan enable is free.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7
report_stage cts_tree

# TIMING REPAIR
# Hold is repaired at both corners with a margin of 10 ps, and buffers may
# not take more than a tenth of the cell area.
# test_mode is held by case analysis in both modes, so repair would leave its
# wire to the ten clock muxes unbuffered (4 ns of slew). It is freed for the
# design repair only.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -repair_tns 100 -setup_margin 10
if {[catch {repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 10} message]} {
  utl::warn FLW 601 "hold repair stopped: $message"
}

# DETAILED PLACEMENT
legalize_around_trees
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage cts
save_stage cts
