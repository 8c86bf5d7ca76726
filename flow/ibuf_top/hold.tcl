# Hold repair of the routed top after the slew stage. A clock repeater of the
# slew stage makes the loads behind it later, and the SRAM inputs of those
# loads have only a few ps of hold at FF (address and write data, 50 ps of
# library hold against the early branch). Endpoints under the margin on the
# extracted wires get chains of BUFx2 at their pins, and only their nets and
# their neighbors' are routed again.
set corners {slow fast}
source flow/scripts/setup.tcl
source $::env(TOP_FLOW)/stage.tcl
open_tree_design $build_dir/slew.odb $build_dir/slew.spef
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
report_stage hold_before

# ENDPOINTS UNDER THE MARGIN
# The same rule as the repair stage's: a margin of 8 ps, since paths into the
# partitions read some 5 ps better on their views than in flat timing of the
# hierarchy. Paths that start or end in a partition get 18 ps, because flat
# timing of run make-signoff-2 read such paths at FF 8 ps or more below this
# stage's figure on the views (-1.7 ps flat into the packer's head registers,
# -0.7 ps into a partition's configuration address). A BUFx2 at its load gives at least 9 ps of hold at FF and 16 ps at SS,
# and costs at most 20 ps of setup at SS. A chain is cut short where it would
# take setup under 10 ps. Both modes are timed at once, with scan_en free.
set hold_margin 8
set hold_margin_partition 18
set hold_gain {slow 16 fast 9}
set hold_setup_cost 20
set hold_setup_margin 10
set hold_need [dict create]
set hold_pins [dict create]
foreach corner $corners {
  set found {}
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin_partition \
      -group_path_count 40000 -endpoint_path_count 4] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set boundary [expr {[string match u_port*/* $start] || [string match u_port*/* $end]}]
    set margin [expr {$boundary ? $hold_margin_partition : $hold_margin}]
    lappend found [get_property $path_end endpoint] [get_property $path_end slack] $margin
  }
  foreach {pin slack margin} $found {
    if {$slack >= $margin} {
      continue
    }
    set name [get_full_name $pin]
    dict set hold_pins $name $pin
    set count [expr {int(ceil(($margin - $slack) / [dict get $hold_gain $corner]))}]
    if {![dict exists $hold_need $name] || $count > [dict get $hold_need $name]} {
      dict set hold_need $name $count
    }
    utl::info FLW 541 [format "%s at %.1f ps of hold at %s, margin %d ps" $name $slack $corner $margin]
  }
}
# The slacks are read only after every path is found, since a new query
# frees the path ends of the last one.
set hold_setup [dict create]
dict for {name pin} $hold_pins {
  dict set hold_setup $name [get_property $pin slack_max]
}

# Chains are planned first, so that a layout with nothing to repair passes
# through unchanged.
set plan {}
set hold_short 0
set hold_skipped 0
dict for {name count} $hold_need {
  set pin [dict get $hold_pins $name]
  set setup [dict get $hold_setup $name]
  if {[get_property $pin is_port]} {
    utl::warn FLW 542 "no hold chain at port $name"
    incr hold_skipped
    continue
  }
  set allowed [expr {max(0, int(floor(($setup - $hold_setup_margin) / $hold_setup_cost)))}]
  if {$allowed < $count} {
    utl::warn FLW 543 [format "hold chain at %s cut from %d to %d buffers by %.1f ps of setup slack" \
      $name $count $allowed $setup]
    set count $allowed
    incr hold_short
  }
  if {$count > 0} {
    lappend plan [sta::sta_to_db_pin $pin] $count
  }
}
if {[llength $plan] == 0} {
  utl::info FLW 545 "no endpoint needs a hold buffer: the layout passes through unchanged"
  save_stage hold
  file copy -force $build_dir/slew.spef $build_dir/hold.spef
  report_stage hold
  exit
}

global_route -start_incremental
set hold_buffers 0
set new_cells {}
set touched [dict create]
foreach {iterm count} $plan {
  dict set touched [[$iterm getNet] getName] 1
  set prefix "hold_fix_$hold_buffers"
  delay_chain $iterm $count BUFx2_ASAP7_75t_L $prefix
  for {set index 0} {$index < $count} {incr index} {
    set net [$block findNet ${prefix}_net_$index]
    $net setSigType SIGNAL
    dict set touched [$net getName] 1
    lappend new_cells [$block findInst ${prefix}_$index]
  }
  incr hold_buffers $count
}
utl::info FLW 544 "$hold_buffers hold buffers at [expr {[llength $plan] / 2}] endpoints, $hold_short chains cut short by setup, $hold_skipped ports left alone"

# PLACEMENT
# Only the new buffers move.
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
# As in the slew stage: every signal net of a cell within 1.5 um of a new
# buffer, or one row above or below, is routed again too, since pin access of
# the cells beside a new cell can reach into its site. Clock nets keep their
# routes.
set reach_x [expr {int(1.5 * $um)}]
set reach_y [[[lindex [$block getRows] 0] getSite] getHeight]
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
utl::info FLW 546 "$neighbors cells beside the new buffers have their nets routed again"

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
utl::info FLW 547 "[dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_hold.rpt

# The router can stop with DRT-1231 (a pin without an access point) on a
# partition pin of a net that was not touched (runs top-route-2 and
# top-route-4). That net loses its wires too, and the route is run again.
set rounds 0
while 1 {
  set route_log $build_dir/logs/hold_route_$rounds.log
  set route [list detailed_route -output_drc $build_dir/reports/hold_drc.rpt -droute_end_iter 64 -verbose 1]
  if {![catch {tee -file $route_log $route} message]} {
    break
  }
  incr rounds
  if {$rounds > 4 || $message ne "DRT-1231"} {
    utl::error FLW 548 "detailed route of the hold repair stopped: $message"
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
  utl::warn FLW 549 "detailed route stopped with DRT-1231 on $names, $again nets routed again"
  if {$again == 0} {
    utl::error FLW 550 "DRT-1231 names no net that can be routed again"
  }
}
if {![design_is_routed]} {
  utl::error FLW 551 "nets are left unrouted after the hold repair"
}
save_stage hold

# CHECK
# Extraction drops the router's patches, so it follows the saved database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/hold.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/hold.spef
}
set_max_transition 320 [current_design]
report_stage hold
