source $::env(SCRIPTS_DIR)/setup.tcl
read_db $build_dir/groute.odb

# DETAILED ROUTE
file mkdir $build_dir/reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $build_dir/reports/route_drc.rpt -output_maze $build_dir/route_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
if {![design_is_routed]} {
  utl::error FLW 940 "nets are left unrouted"
}
save_stage routed
