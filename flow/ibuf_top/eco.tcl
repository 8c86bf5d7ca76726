# Threshold swaps on the routed top, from the extracted parasitics. A swap
# keeps the cell's footprint and pins, so the routed wires stand as they are
# and no net is routed again.
#
# A repair with buffers and a detailed route of the changed nets was tried on
# this layout (run top-route-2): the router stopped in its second pass with
# DRT-1231 (no access point on u_port7/wr1_data[71]), so the hold misses that
# need buffers are left to a later round.
set corners {slow fast}
source flow/scripts/setup.tcl
source $::env(TOP_FLOW)/stage.tcl
open_tree_design $build_dir/routed.odb $build_dir/routed.spef
unset_case_analysis [get_ports scan_en]
report_stage eco_before

proc swap_to_slvt {inst} {
  set cell [get_property $inst ref_name]
  if {[regexp {^(.*_ASAP7_75t)_L$} $cell -> base]} {
    replace_cell $inst [lindex [get_lib_cells */${base}_SL] 0]
    return 1
  }
  return 0
}

# SETUP
# Every cell on a path under zero setup slack takes its SLVT flavour.
set swapped 0
foreach round {1 2} {
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      incr swapped [swap_to_slvt [get_cells -of_objects $pin]]
    }
  }
}
utl::info FLW 980 "$swapped cells on paths under zero setup slack swapped to SLVT"

# SLEW
# A driver whose net breaks the slew limit takes its SLVT flavour.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set swapped 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    incr swapped [swap_to_slvt [get_cells -of_objects $driver]]
  }
}
utl::info FLW 979 "$swapped drivers of nets over the slew limit swapped to SLVT"

report_stage eco
save_stage eco
