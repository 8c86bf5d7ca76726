set corner $::env(CORNER)
set corners [list $corner]
source flow/scripts/setup.tcl
source $::env(TOP_FLOW)/stage.tcl

# The hold checks of the MAC inputs stay in the model, since the switch top
# must meet them.
open_tree_design $build_dir/final.odb $build_dir/final_CORNER.spef 1

# ABSTRACT
# Every layer up to M9 carries the top's wiring or grid, so each is blocked
# over the whole die. The supply pins are the M9 straps.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/ibuf_top.lef
}

# TIMING MODEL
write_timing_model -library_name ibuf_top_$corner -cell_name ibuf_top \
  $build_dir/views/ibuf_top_$corner.lib
