# Repair of the routed top, from the extracted parasitics: threshold swaps for
# setup and slew, design repair, hold buffers in functional mode, and the
# shift-mode delay chains that eco_shift.tcl chose. Only new and resized cells
# move, and the top is then routed again.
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

# Design repair estimates its new wires from placement, so on the extracted
# layout of run top-route-4 it left 13 pins over the limit, on nets of one to
# 52 loads whose routed wires are longer than their estimate. Their drivers
# take the next larger size, in up to three rounds.
proc cell_size {name} {
  if {[regexp {^(.+)x([0-9]+)(p[0-9]+)?f?_ASAP7_75t_([A-Z]+)$} $name -> base whole fraction vt]} {
    return [list $base [expr {$whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}] $vt]
  }
  return {}
}
proc upsize {inst} {
  set cell [get_property $inst ref_name]
  set size [cell_size $cell]
  if {$size eq ""} {
    return 0
  }
  lassign $size base strength vt
  set best ""
  set best_strength 0
  foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $lib_cell]
    if {[string match *xp* $name] || [string match *x1p* $name]} {
      continue
    }
    set other [cell_size $name]
    if {[lindex $other 0] ne $base} {
      continue
    }
    set other_strength [lindex $other 1]
    if {$other_strength > $strength && ($best eq "" || $other_strength < $best_strength)} {
      set best $lib_cell
      set best_strength $other_strength
    }
  }
  if {$best eq ""} {
    return 0
  }
  return [expr {[catch {replace_cell $inst $best}] == 0}]
}
foreach round {1 2 3} {
  set upsized 0
  foreach name [slew_violators] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      if {![info exists sized($inst)]} {
        set sized($inst) 1
        incr upsized [upsize $inst]
      }
    }
  }
  array unset sized
  utl::info FLW 969 "round $round: $upsized drivers upsized, [llength [slew_violators]] pins over the slew limit"
  if {$upsized == 0} {
    break
  }
}

# A load pin still over the limit gets a buffer halfway along its wire from
# the driver.
set split 0
foreach name [slew_violators] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [centre $iterm] load_x load_y
  lassign [centre $driver] driver_x driver_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] slew_split_$split]
  $buffer setLocation [expr {($load_x + $driver_x) / 2}] [expr {($load_y + $driver_y) / 2}]
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  [$buffer findITerm A] connect $net
  set new_net [odb::dbNet_create $block slew_split_net_$split]
  [$buffer findITerm Y] connect $new_net
  $iterm connect $new_net
  incr split
}
utl::info FLW 968 "$split buffers halfway along wires still over the slew limit"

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
proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
set destroyed [destroy_wires [dict keys $touched]]
utl::info FLW 975 "[llength $moved] new or changed cells, [dict size $touched] nets touched, $destroyed wires removed"

global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

# The router stopped on a partition pin of a net that the repair had not
# touched when only the touched nets were routed again (DRT-1231 on
# u_port7/wr1_data[71] in run top-route-2, u_port5/wr0_data[57] and [58] in
# run top-route-4). The other wires are therefore removed as well, and the
# whole top is routed again on the kept global routes.
set names {}
foreach net [$block getNets] {
  lappend names [$net getName]
}
utl::info FLW 984 "[destroy_wires $names] more signal wires removed"

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 976 "nets are left unrouted after the repair"
}

estimate_parasitics -global_routing
report_stage eco
save_stage eco
