# Hold of the routed top in shift mode, where the scan clock drives every tree
# and the scan ports count from its mean arrival. The endpoints under the margin
# go to a list (eco_shift.txt), since the repair session holds the functional
# mode only.
set corners {slow fast}
source flow/scripts/setup.tcl
source $::env(TOP_FLOW)/stage.tcl
open_tree_design $build_dir/routed.odb $build_dir/routed.spef
report_stage eco_shift_before

set margin 5
set worst {}
foreach corner $corners {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
      -group_path_count 2000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path_end slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
}
set channel [open $build_dir/eco_shift.txt w]
dict for {name slack} $worst {
  puts $channel [format "%s %.1f" $name $slack]
}
close $channel
utl::info FLW 970 "[dict size $worst] shift-mode hold endpoints under 5 ps"
