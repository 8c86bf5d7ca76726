source flow/scripts/setup.tcl
open_design $build_dir/placed.odb
set reports $build_dir/reports

# GLOBAL ROUTE
# Overflow of the placed top, without saving a database.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_iterations 20 \
  -congestion_report_file $reports/route_check_congestion.rpt
