source flow/scripts/setup.tcl
read_db $build_dir/groute.odb

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build_dir/reports/route_drc.rpt -output_maze $build_dir/logs/route_maze.log \
  -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 401 "nets are left unrouted"
}
save_stage routed
