# Repair of the routed top, from the extracted parasitics: threshold swaps for
# setup and slew, design repair, hold buffers in functional mode, and the
# shift-mode delay chains that eco_shift.tcl chose. Only new and resized cells
# move, and only the nets whose pins changed are routed again.
set corners {slow fast}
source flow/scripts/setup.tcl
source $::env(TOP_FLOW)/stage.tcl
open_tree_design $build_dir/routed.odb $build_dir/routed.spef
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10
report_stage eco_before

set block [ord::get_db_block]

# STATE BEFORE REPAIR
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set net_before [dict create]
foreach net [$block getNets] {
  dict set net_before [$net getName] [net_pins $net]
}
set inst_before [dict create]
foreach inst [$block getInsts] {
  dict set inst_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

proc swap_to_slvt {inst} {
  set cell [get_property $inst ref_name]
  if {[regexp {^(.*_ASAP7_75t)_L$} $cell -> base]} {
    replace_cell $inst [lindex [get_lib_cells */${base}_SL] 0]
    return 1
  }
  return 0
}

# SETUP
# Every cell on a path under 5 ps of setup slack takes its SLVT flavour, since
# sign-off read nbr_out[488] 1.9 ps worse than this session did (run
# top-route-3). The
# resizer's own setup repair is left out: on the routed layout it stops with
# RSZ-0074, since the global routes are kept only in part (run top-route-2).
set swapped 0
foreach round {1 2} {
  foreach path_end [find_timing_paths -path_delay max -slack_max 5 -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      incr swapped [swap_to_slvt [get_cells -of_objects $pin]]
    }
  }
}
utl::info FLW 980 "$swapped cells on paths under 5 ps of setup slack swapped to SLVT"

# SLEW
# A driver whose net breaks the slew limit takes its SLVT flavour, and design
# repair then buffers what is still over. On the extracted wires of run
# top-route-3, 54 pins were over at SS after global route had kept a fifth of
# the limit in reserve.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set found {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend found $name
    }
  }
  return $found
}
set swapped 0
foreach name [slew_violators] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    incr swapped [swap_to_slvt [get_cells -of_objects $driver]]
  }
}
utl::info FLW 979 "$swapped drivers of nets over the slew limit swapped to SLVT"
if {[llength [slew_violators]] > 0} {
  if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
    utl::warn FLW 978 "design repair stopped: $message"
  }
}
utl::info FLW 977 "[llength [slew_violators]] pins over the slew limit after design repair"

# HOLD
# Paths into the partitions read some 5 ps better on their views than in flat
# timing of the hierarchy, so the margin is 8 ps.
if {[catch {repair_timing -hold -hold_margin 8 -setup_margin 0 -max_buffer_percent 5} message]} {
  utl::warn FLW 971 "hold repair stopped: $message"
}

# SHIFT MODE
# Delay chains at the scan inputs of the clock muxes. The scan input is used
# in shift mode only, so functional timing does not change.
set channel [open $build_dir/eco_shift.txt]
set shift_lines [split [string trim [read $channel]] "\n"]
close $channel
if {[llength $shift_lines] != 10} {
  utl::error FLW 972 "eco_shift.txt holds [llength $shift_lines] lines, not one for each of the ten clock muxes"
}
set shift_buffers 0
foreach line $shift_lines {
  if {[llength $line] != 2 || ![string is integer -strict [lindex $line 1]]} {
    utl::error FLW 973 "unreadable line in eco_shift.txt: $line"
  }
  lassign $line mux count
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} {
    utl::error FLW 974 "no clock mux $mux"
  }
  if {$count > 0} {
    delay_chain [$inst findITerm B1] $count BUFx2_ASAP7_75t_L [string map {/ _} "hold_shift_$mux"]
    incr shift_buffers $count
  }
}
utl::info FLW 970 "$shift_buffers delay buffers at the scan inputs of the clock muxes"

# PLACEMENT
# Cells that the repair left alone are locked, so that legalization moves only
# new and resized cells.
set moved {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $inst_before $name]} {
    lassign [dict get $inst_before $name] master location orient
    if {$master eq [[$inst getMaster] getName] && [$inst getPlacementStatus] ne "NONE"} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
  }
  lappend moved $name
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES
# A net whose pins changed, or that touches a cell that moved or changed,
# loses its wires and is routed again.
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed 1
  if {[dict exists $inst_before $name]} {
    lassign [dict get $inst_before $name] master location orient
    set changed [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] \
      || $orient ne [$inst getOrient]}]
  }
  if {$changed} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
proc destroy_wire {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}
set destroyed 0
foreach name [dict keys $touched] {
  incr destroyed [destroy_wire $name]
}
utl::info FLW 975 "[llength $moved] new or changed cells, [dict size $touched] nets touched, $destroyed wires removed"

global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

# DETAILED ROUTE
# The router can stop with DRT-1231 (a pin without an access point) on a net
# that the repair did not touch (run top-route-2). That net loses its wires
# too, and the route is run again.
set rounds 0
while {[llength $moved] > 0 || $destroyed > 0} {
  set route_log $build_dir/logs/eco_route_$rounds.log
  if {![catch {tee -file $route_log {detailed_route -output_drc $build_dir/reports/eco_drc.rpt \
      -droute_end_iter 64 -verbose 1}} message]} {
    break
  }
  incr rounds
  if {$rounds > 4 || $message ne "DRT-1231"} {
    utl::error FLW 981 "detailed route of the repair stopped: $message"
  }
  set channel [open $route_log]
  set names {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> name]} {
      lappend names $name
    }
  }
  close $channel
  set again 0
  foreach name $names {
    set iterm [$block findITerm $name]
    set bterm [$block findBTerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      incr again [destroy_wire [[$iterm getNet] getName]]
    } elseif {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      incr again [destroy_wire [[$bterm getNet] getName]]
    }
  }
  utl::warn FLW 982 "detailed route stopped with DRT-1231 on $names, $again nets routed again"
  if {$again == 0} {
    utl::error FLW 983 "DRT-1231 names no net that can be routed again"
  }
}
if {![design_is_routed]} {
  utl::error FLW 976 "nets are left unrouted after the repair"
}

estimate_parasitics -global_routing
report_stage eco
save_stage eco
