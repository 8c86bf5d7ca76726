# Timing repair on the routed top, from the extracted parasitics: setup and
# hold in functional mode by the resizer, and the shift-mode hold endpoints
# that eco_shift.tcl listed by delay buffers. Only new and resized cells move,
# and only the nets whose pins changed are routed again.
set corners {slow fast}
source flow/scripts/setup.tcl
source $::env(TOP_FLOW)/stage.tcl
open_tree_design $build_dir/routed.odb $build_dir/routed.spef
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10
report_stage eco_before

set block [ord::get_db_block]

# The pins of every net and the place and master of every instance, to find
# what the repair changed.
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

# FUNCTIONAL MODE
# The resizer's buffering follows the global routes, which the routed layout
# keeps only in part (RSZ-0074 on the neighbor outputs, run top-route-2), so
# setup is repaired by sizing and threshold swaps only.
if {[catch {repair_timing -setup -repair_tns 100 -setup_margin 0 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal} message]} {
  utl::warn FLW 978 "setup repair stopped: $message"
}

# A driver whose net breaks the slew limit takes the SLVT flavour of its cell,
# which has the same footprint.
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
    set inst [get_cells -of_objects $driver]
    set cell [get_property $inst ref_name]
    if {[regexp {^(.*_ASAP7_75t)_L$} $cell -> base]} {
      replace_cell $inst [lindex [get_lib_cells */${base}_SL] 0]
      incr swapped
    }
  }
}
utl::info FLW 979 "$swapped drivers of nets over the slew limit swapped to SLVT"

if {[catch {repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 10} message]} {
  utl::warn FLW 971 "hold repair stopped: $message"
}

# SHIFT MODE
# Each listed endpoint gets delay buffers in front of it, one for each 8 ps
# that its hold falls short of 5 ps (a BUFx2 gives about 10 ps at the fast
# corner).
set channel [open $build_dir/eco_shift.txt]
set shift_lines [split [string trim [read $channel]] "\n"]
close $channel
set shift_buffers 0
set index 0
foreach line $shift_lines {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
    utl::error FLW 972 "unreadable line in eco_shift.txt: $line"
  }
  lassign $line name slack
  set pattern [string map {[ \\[ ] \\]} $name]
  set count [expr {int(ceil((5.0 - $slack) / 8.0))}]
  set port [get_ports -quiet $pattern]
  for {set n 0} {$n < $count} {incr n} {
    incr index
    if {$port ne ""} {
      # An output port: the buffer goes between the port and its net, at
      # the port.
      set bterm [$block findBTerm $name]
      set net [$bterm getNet]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] hold_shift_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block hold_shift_net_$index]
      $bterm disconnect
      $bterm connect $new_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
    } else {
      set pin [get_pins $pattern]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name hold_shift_$index \
        -net_name hold_shift_net_$index
    }
    incr shift_buffers
  }
  utl::info FLW 973 "$name: hold $slack ps in shift mode, $count delay buffers"
}
utl::info FLW 974 "$shift_buffers delay buffers for [llength $shift_lines] shift-mode endpoints"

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
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 975 "[llength $moved] new or changed cells, [dict size $touched] nets touched, $destroyed wires removed"

global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
# With nothing changed the routed wires stand as they are.
if {[llength $moved] > 0 || $destroyed > 0} {
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
} else {
  utl::info FLW 977 "nothing changed, so nothing is routed again"
}
if {![design_is_routed]} {
  utl::error FLW 976 "nets are left unrouted after the repair"
}

estimate_parasitics -global_routing
report_stage eco
save_stage eco
