set corners {slow fast}
source $::env(SCRIPTS_DIR)/setup.tcl
source $::env(SCRIPTS_DIR)/timing.tcl
source /opt/signoff/sdc.tcl

open_tree_design $build_dir/routed.odb $build_dir/routed.spef
report_stage eco_before

# THRESHOLD SWAP
# A register that launches a path under the margin takes the SLVT flavour of
# its cell. The footprint is the same, so the wires stay as they are.
set margin $::env(ECO_SETUP_MARGIN)
set swapped {}
foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -sort_by_slack] {
  set start [get_property [get_property $path_end startpoint] full_name]
  set inst [get_cells -of_objects [get_pins -quiet $start]]
  if {$inst eq ""} {
    continue
  }
  set cell [get_property $inst ref_name]
  if {![regexp {^(.*_ASAP7_75t)_L$} $cell -> base]} {
    continue
  }
  set name [get_full_name $inst]
  if {$name ni $swapped} {
    replace_cell $inst [lindex [get_lib_cells */${base}_SL] 0]
    lappend swapped $name
    utl::info FLW 960 "$name to ${base}_SL"
  }
}
# PATH SWAP
# After the register swaps, every cell on a path still under the margin takes
# its SLVT flavour. The elastic buffer's read pointer drives the row select
# through six buffers, and that path stayed 3.8 ps short after the register
# swaps alone (the rebuild with the assertion flags of the elastic buffer).
# Flat timing of the hierarchy read that path 8.6 ps worse than the
# partition's own sign-off (run make-signoff-3), so swaps stop at the margin
# and not at zero.
foreach round {1 2} {
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set cell [get_property $inst ref_name]
      if {[regexp {^(.*_ASAP7_75t)_L$} $cell -> base]} {
        replace_cell $inst [lindex [get_lib_cells */${base}_SL] 0]
        utl::info FLW 961 "[get_full_name $inst] to ${base}_SL"
      }
    }
  }
}

# SLEW SWAP
# The driver of a net over the slew limit takes its SLVT flavour, which keeps
# its footprint and its wires. A net that stays over the limit is left to the
# sign-off's slew check.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_drivers {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set inst [get_cells -quiet -of_objects $driver]
  if {$inst eq "" || [get_full_name $inst] in $slew_drivers} {
    continue
  }
  lappend slew_drivers [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[regexp {^(.*_ASAP7_75t)_L$} $cell -> base]} {
    replace_cell $inst [lindex [get_lib_cells */${base}_SL] 0]
    utl::info FLW 962 "[get_full_name $inst] to ${base}_SL for the slew at $name"
  } else {
    utl::warn FLW 963 "[get_full_name $inst] ($cell) drives $name over the slew limit and has no SLVT swap"
  }
}

report_stage eco
save_stage eco
