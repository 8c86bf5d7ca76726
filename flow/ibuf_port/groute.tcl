set corners {slow fast}
source $::env(SCRIPTS_DIR)/setup.tcl
source $::env(SCRIPTS_DIR)/timing.tcl
source /opt/signoff/sdc.tcl
open_tree_design $build_dir/cts.odb placement
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)

# GLOBAL ROUTE
file mkdir $build_dir/reports
pin_access
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute_first

# REPAIR
# Wires on real layers change the slack by a few picoseconds, so setup and
# hold are repaired once more, and the moved cells are routed again.
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_stage groute
save_stage groute
