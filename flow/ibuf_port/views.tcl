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
