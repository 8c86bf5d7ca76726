set corner $::env(CORNER)
set corners [list $corner]
source $::env(SCRIPTS_DIR)/setup.tcl
source $::env(SCRIPTS_DIR)/timing.tcl
source /opt/signoff/sdc.tcl
open_tree_design $build_dir/final.odb $build_dir/final_$corner.spef

# ABSTRACT
# The top routes only M7 over the partition, so every layer the block uses is
# blocked over its whole area.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/ibuf_port.lef
}

# TIMING MODEL
write_timing_model -library_name ibuf_port_$corner -cell_name ibuf_port \
  $build_dir/views/ibuf_port_$corner.lib

# RECEIVE CLOCK ARRIVAL
# The MAC inputs' budget counts from the receive clock's mean arrival at this
# block's registers, which the timing model does not give. That arrival grows
# with the transition at the rx_clk pin, so it is measured at a few
# transitions, and the top's constraints interpolate at the transition that
# the top's tree gives the pin. Figures are in ps from the rx_clk pin.
set rx_means {}
foreach transition {0 25 50 100 150} {
  set_input_transition $transition [get_ports rx_clk]
  set rx_mean [mean_clock_arrival rx_clk]
  if {$rx_mean <= 0} {
    utl::error FLW 701 "rx_clk has no mean arrival at the $corner corner"
  }
  lappend rx_means $transition [format %.2f $rx_mean]
}
set channel [open $build_dir/views/ibuf_port_${corner}_clocks.tcl w]
puts $channel "set partition_rx_means {$rx_means}"
close $channel
