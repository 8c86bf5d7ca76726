set corners {slow fast}
source $::env(SCRIPTS_DIR)/setup.tcl
source $::env(SCRIPTS_DIR)/timing.tcl
source /opt/signoff/sdc.tcl

# The tree and the new chains come from a session of their own, so the timer
# starts from a netlist that was not edited under it.
open_tree_design $build_dir/tree.odb placement

# Shift paths get hold repair only while the scan enable is free. SLVT cells
# are allowed from here on, for the paths that need them.
unset_case_analysis [get_ports scan_en]
report_stage cts_tree

# TIMING REPAIR
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage cts
save_stage cts
