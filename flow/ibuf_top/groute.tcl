set corners {slow fast}
source flow/scripts/setup.tcl
source $::env(TOP_FLOW)/stage.tcl
open_tree_design $build_dir/cts.odb placement
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal M2-M7 -clock M4-M7
# The SRAM row leaves M6 as the only horizontal layer over most of the band
# centre, so the router keeps a smaller share of each layer in reserve than
# at placement.
set_global_routing_layer_adjustment M2-M7 0.10

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute_first

# REPAIR
# Wires on real layers move the slack by a few picoseconds, so setup and hold
# are repaired once more, and the moved cells are routed again.
# Design repair keeps a fifth of the slew and load limits in reserve, because
# 161 pins came out over the 320 ps slew limit at SS on the extracted layout
# of run top-route-2, where repair here had left none.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -setup_margin 10
if {[catch {repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 10} message]} {
  utl::warn FLW 602 "hold repair stopped: $message"
}
global_route -start_incremental
legalize_around_trees
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

# SECOND REPAIR
# Legalizing and routing the first round's buffers moved the neighbor bus
# inputs' hold by up to 28 ps (+10 ps after repair, -18 ps after the
# incremental route, run top-route-1), so the repair is run once more on the
# routed wires.
estimate_parasitics -global_routing
report_stage groute_round1
repair_timing -setup -repair_tns 100 -setup_margin 5
if {[catch {repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 10} message]} {
  utl::warn FLW 603 "second hold repair stopped: $message"
}
global_route -start_incremental
legalize_around_trees
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair2.rpt

estimate_parasitics -global_routing
report_stage groute
save_stage groute
