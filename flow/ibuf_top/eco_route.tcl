# Routes of cells added to the routed top: only the new cells move, and
# their nets and their neighbors' nets are routed again.
proc destroy_wire {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

proc route_new_cells {new_cells touched stage} {
  global build_dir
  set block [ord::get_db_block]
  set um [$block getDbUnitsPerMicron]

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
  utl::info FLW 572 "$neighbors cells beside the new buffers have their nets routed again"

  # ROUTES
  set destroyed 0
  foreach name [dict keys $touched] {
    incr destroyed [destroy_wire $name]
  }
  utl::info FLW 573 "[dict size $touched] nets touched, $destroyed wires removed"
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_$stage.rpt

  # The router can stop with DRT-1231 (a pin without an access point) on a
  # partition pin of a net that was not touched (runs top-route-2 and
  # top-route-4). That net loses its wires too, and the route is run again.
  set rounds 0
  while 1 {
    set route_log $build_dir/logs/${stage}_route_$rounds.log
    set route [list detailed_route -output_drc $build_dir/reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1]
    if {![catch {tee -file $route_log $route} message]} {
      break
    }
    incr rounds
    if {$rounds > 4 || $message ne "DRT-1231"} {
      utl::error FLW 574 "detailed route of the $stage stage stopped: $message"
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
    utl::warn FLW 575 "detailed route stopped with DRT-1231 on $names, $again nets routed again"
    if {$again == 0} {
      utl::error FLW 576 "DRT-1231 names no net that can be routed again"
    }
  }
  if {![design_is_routed]} {
    utl::error FLW 577 "nets are left unrouted after the $stage stage"
  }
}
