set corners {slow fast}
source $::env(SCRIPTS_DIR)/setup.tcl
source $::env(SCRIPTS_DIR)/timing.tcl
source /opt/signoff/sdc.tcl
open_tree_design $build_dir/final.odb $build_dir/final_slow.spef
set mode $::env(MODE)
report_stage final_$mode

# The clock gates' test enable at 1 stops their clocks in the timer, which
# leaves the gated registers untimed. The enable is therefore freed as well.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  report_stage final_shift_free
}
