# Slew repair of the routed top after the threshold swaps. Signal nets that
# still break the limit on the extracted wires get repeaters, and only those
# nets and their neighbors' are routed again.
set corners {slow fast}
source flow/scripts/setup.tcl
source $::env(TOP_FLOW)/stage.tcl
open_tree_design $build_dir/eco.odb $build_dir/eco.spef
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

# THRESHOLD SWAPS
# Each listed cell takes the master that swap.tcl chose, of the same footprint.
set channel [open $build_dir/eco_swaps.txt]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set swapped 0
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  # Names keep their escapes, so the line is split as text, not as a list.
  if {![regexp {^(\S+)\s+(\S+)$} $line -> name master_name]} {
    utl::error FLW 510 "unreadable line in eco_swaps.txt: $line"
  }
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 511 "no cell $name or no master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    utl::error FLW 512 "$master_name has another footprint than [$old getName]"
  }
  $inst swapMaster $master
  incr swapped
}
utl::info FLW 513 "$swapped cells swapped to the masters of eco_swaps.txt"
report_stage slew_before

# NETS OVER THE LIMIT
# The new routes can detour as well, so this session works 20 ps under the
# 320 ps limit.
set_max_transition 300 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set signal_nets [dict create]
set clock_nets [dict create]
set clock_far [dict create]
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    # A partition's bus pin keeps its bit index as bus syntax, not as part of
    # an escaped name (u_port3/cfg_addr[1] in run make-signoff-3).
    set pin [get_pins -quiet $name]
  }
  if {$pin eq ""} {
    utl::error FLW 520 "no pin $name from the slew report"
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  # A clock net is changed only when it breaks the limit itself, since
  # moving a tree cell shifts every arrival below it.
  if {[$net getSigType] eq "CLOCK"} {
    if {$slew > 320} {
      dict set clock_nets [$net getName] $net
      # The report lists the worst pin first: that is the net's far end.
      if {![dict exists $clock_far [$net getName]]} {
        dict set clock_far [$net getName] [sta::sta_to_db_pin $pin]
      }
    }
  } else {
    dict set signal_nets [$net getName] $net
  }
  utl::info FLW 521 "$name at $slew ps on net [$net getName]"
}
utl::info FLW 522 "[dict size $signal_nets] signal nets over 300 ps and [dict size $clock_nets] clock nets over 320 ps"

global_route -start_incremental

# REPEATERS
# Loads are split in halves by position until each group spans 15 um at
# most, and each group gets a chain of repeaters from the driver, one for
# every 40 um beyond the first. The chain follows the straight line from
# the driver to the group's centre.
proc split_loads {loads limit} {
  set xs [lmap iterm $loads {lindex [centre $iterm] 0}]
  set ys [lmap iterm $loads {lindex [centre $iterm] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || max($width, $height) <= $limit} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [centre $a] $axis] - [lindex [centre $b] $axis]}
  }} $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_loads [lrange $sorted $half end] $limit]]
}

set repeater_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set repeaters 0
set new_cells {}
set touched [dict create]
dict for {name net} $signal_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] > 0 || [llength $loads] == 0} {
    utl::error FLW 523 "net $name has no single cell driver and cell loads"
  }
  dict set touched $name 1
  lassign [centre $driver] driver_x driver_y
  foreach group [split_loads $loads [expr {15 * $um}]] {
    set load_x 0
    set load_y 0
    foreach iterm $group {
      lassign [centre $iterm] x y
      incr load_x $x
      incr load_y $y
    }
    set load_x [expr {$load_x / [llength $group]}]
    set load_y [expr {$load_y / [llength $group]}]
    set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    set count [expr {max(1, int(ceil($distance / (40.0 * $um))) - 1)}]
    set upstream $net
    for {set index 1} {$index <= $count} {incr index} {
      set fraction [expr {double($index) / ($count + 1)}]
      set buffer [odb::dbInst_create $block $repeater_master slew_repeater_$repeaters]
      $buffer setLocation [expr {int($driver_x + $fraction * ($load_x - $driver_x))}] \
        [expr {int($driver_y + $fraction * ($load_y - $driver_y))}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $upstream
      set upstream [odb::dbNet_create $block slew_repeater_net_$repeaters]
      $upstream setSigType SIGNAL
      [$buffer findITerm Y] connect $upstream
      dict set touched [$upstream getName] 1
      lappend new_cells $buffer
      incr repeaters
    }
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $upstream
    }
  }
}
utl::info FLW 524 "$repeaters repeaters on [dict size $signal_nets] signal nets"

# CLOCK NETS
# A clock net over the limit keeps its driver where it is. With the driver of
# the early branch's western half moved halfway to the centre of its loads
# (run top-slew-2), its own input wire grew by 104 um, the driver took 28 ps
# more at FF and tap 5 another 16, and the registers behind u_regs' locked
# gate then missed hold by 17.3 ps. The net's far end gets a repeater of the
# tree's tap master instead: the loads within 70 um of the pin with the
# slowest edge are driven from their centre, so that the driver no longer
# sees the last stretch of wire and the far loads get a sharp edge. The
# repeater's delay stands in for the wire delay that it takes off.
set clock_repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set clock_repeaters 0
dict for {name net} $clock_nets {
  set far [dict get $clock_far $name]
  lassign [centre $far] far_x far_y
  set group {}
  set load_x 0
  set load_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [centre $iterm] x y
    if {abs($x - $far_x) + abs($y - $far_y) <= 70 * $um} {
      lappend group $iterm
      incr load_x $x
      incr load_y $y
    }
  }
  set load_x [expr {$load_x / [llength $group]}]
  set load_y [expr {$load_y / [llength $group]}]
  set buffer [odb::dbInst_create $block $clock_repeater_master clock_repeater_$clock_repeaters]
  $buffer setLocation [expr {$load_x - [$clock_repeater_master getWidth] / 2}] \
    [expr {$load_y - [$clock_repeater_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set downstream [odb::dbNet_create $block clock_repeater_net_$clock_repeaters]
  $downstream setSigType CLOCK
  [$buffer findITerm Y] connect $downstream
  foreach iterm $group {
    utl::info FLW 532 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from clock net $name to the repeater's net"
    $iterm disconnect
    $iterm connect $downstream
  }
  dict set touched $name 1
  dict set touched [$downstream getName] 1
  lappend new_cells $buffer
  incr clock_repeaters
}
utl::info FLW 533 "$clock_repeaters repeaters on [dict size $clock_nets] clock nets"

# CLOCK TREE RULES
# The tree builder's double-spacing rule stays on the clock nets after
# routing. A detailed route of the saved repair database with no change at
# all read 134 M1 and 170 M2 spacing errors, every one between such a net
# and a supply rail (run top-slew-1), and could not clear them in 64 passes.
# The sign-off deck passes the same wires at normal spacing, so the rule is
# taken off every net before routing.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
utl::info FLW 534 "non-default rule taken off $ruled nets"

# PLACEMENT
# Only the repeaters move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NEIGHBORS
# Pin access of the cells beside a repeater can reach into its site, and in
# the first trial of this stage 134 M1 and 170 M2 spacing errors stayed
# through twenty passes of the router, beside a DRT-1231 on a neighbor's pin.
# Every signal net of a cell within 1.5 um of a repeater, or one row above
# or below, is therefore routed again too. Clock nets keep their routes.
set reach_x [expr {int(1.5 * $um)}]
set reach_y [[lindex [$block getRows] 0] getSite]
set reach_y [$reach_y getHeight]
set boxes {}
foreach buffer $new_cells {
  set box [$buffer getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
    [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
}
set neighbors 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [lsearch -exact $new_cells $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched [$net getName] 1
        }
      }
      incr neighbors
      break
    }
  }
}
utl::info FLW 530 "$neighbors cells beside the repeaters have their nets routed again"

# ROUTES
proc destroy_wire {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}
set destroyed 0
foreach name [dict keys $touched] {
  incr destroyed [destroy_wire $name]
}
utl::info FLW 525 "[dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_slew.rpt

# The router can stop with DRT-1231 (a pin without an access point) on a
# partition pin of a net that was not touched (runs top-route-2 and
# top-route-4). That net loses its wires too, and the route is run again.
set rounds 0
while 1 {
  set route_log $build_dir/logs/slew_route_$rounds.log
  set route [list detailed_route -output_drc $build_dir/reports/slew_drc.rpt -droute_end_iter 64 -verbose 1]
  if {![catch {tee -file $route_log $route} message]} {
    break
  }
  incr rounds
  if {$rounds > 4 || $message ne "DRT-1231"} {
    utl::error FLW 526 "detailed route of the slew repair stopped: $message"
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
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      incr again [destroy_wire [[$iterm getNet] getName]]
    }
  }
  utl::warn FLW 527 "detailed route stopped with DRT-1231 on $names, $again nets routed again"
  if {$again == 0} {
    utl::error FLW 528 "DRT-1231 names no net that can be routed again"
  }
}
if {![design_is_routed]} {
  utl::error FLW 529 "nets are left unrouted after the slew repair"
}
save_stage slew

# CHECK
# Extraction drops the router's patches, so it follows the saved database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/slew.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/slew.spef
}
set_max_transition 320 [current_design]
report_stage slew
