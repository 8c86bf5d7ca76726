# Partition views from the placed database, for the top's early constraint check.
# Clocks are ideal here, so the views carry no insertion delay.
set corner $::env(CORNER)
set corners [list $corner]
source $::env(SCRIPTS_DIR)/setup.tcl
open_design $::env(PLACED_DB)
estimate_parasitics -placement

set out_dir $::env(VIEWS_DIR)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/ibuf_port.lef
}
write_timing_model -library_name ibuf_port_$corner -cell_name ibuf_port $out_dir/ibuf_port_$corner.lib

# The receive clock's mean arrival for the top's constraints, 0 before the tree.
set channel [open $out_dir/ibuf_port_${corner}_clocks.tcl w]
puts $channel "set partition_rx_means {0 0.0 150 0.0}"
close $channel
