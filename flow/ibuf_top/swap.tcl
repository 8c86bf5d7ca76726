# Threshold swaps on the repaired and routed top, read from its extracted
# wires. An SLVT cell has the footprint and pins of its LVT twin, so the
# routes stand and the final stage only changes the masters that
# eco_swaps.txt lists.
set corners {slow fast}
source flow/scripts/setup.tcl
source $::env(TOP_FLOW)/stage.tcl
open_tree_design $build_dir/eco.odb $build_dir/eco.spef
unset_case_analysis [get_ports scan_en]
report_stage swap_before

set block [ord::get_db_block]
set master_before [dict create]
foreach inst [$block getInsts] {
  dict set master_before [$inst getName] [[$inst getMaster] getName]
}

proc swap_vt {inst from to} {
  set cell [get_property $inst ref_name]
  if {[regexp "^(.*_ASAP7_75t)_$from\$" $cell -> base]} {
    replace_cell $inst [lindex [get_lib_cells */${base}_$to] 0]
    return 1
  }
  return 0
}

proc worst_slacks {} {
  set found {}
  foreach corner $::corners {
    foreach side {max min} {
      lappend found [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]
    }
  }
  return $found
}

# SETUP
# The route after the repair stage moved setup by a few ps, and sign-off read
# nbr_out[508] at -0.6 ps in run top-route-7, so every cell on a path under
# 5 ps takes its SLVT flavour.
set swapped 0
foreach path_end [find_timing_paths -path_delay max -slack_max 5 -group_path_count 400 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      incr swapped [swap_vt [get_cells -of_objects $pin] L SL]
    }
  }
}
utl::info FLW 990 "$swapped cells on paths under 5 ps of setup slack swapped to SLVT"

# SLEW
# Drivers of nets over 310 ps take their SLVT flavour. Larger cells would
# need new routes, which this stage does not make.
set_max_transition 310 [current_design]
set swapped 0
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set slew_pins 0
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+ } $line -> name slew] || $slew <= 310} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    continue
  }
  incr slew_pins
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    incr swapped [swap_vt [get_cells -of_objects $driver] L SL]
  }
}
utl::info FLW 989 "$swapped drivers of $slew_pins pins over 310 ps swapped to SLVT"

# IR DROP
# The worst static drop of run top-route-7 sat at the early clock branch's
# root buffer (BUFx24 SLVT, 63 uW, 1.545% on VDD against 1.5%). Its LVT twin
# draws less, and it stays so only if no worst slack falls below both its
# value before the swap and zero.
set before [worst_slacks]
set root [get_cells -quiet clkbuf_1_0_0_core_clock_early]
if {$root ne "" && [swap_vt $root SL L]} {
  set after [worst_slacks]
  set kept 1
  foreach old $before new $after {
    if {$new < 0 && $new < $old} {
      set kept 0
    }
  }
  if {!$kept} {
    swap_vt $root L SL
  }
  utl::info FLW 988 "early clock root buffer [expr {$kept ? "kept in LVT" : "left in SLVT"}], worst slacks [join $before /] before, [join $after /] after"
}

# LIST
set channel [open $build_dir/eco_swaps.txt w]
set listed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $master_before [$inst getName]] ne $master} {
    puts $channel "[$inst getName] $master"
    incr listed
  }
}
close $channel
utl::info FLW 987 "$listed cells listed in eco_swaps.txt"
report_stage swap
