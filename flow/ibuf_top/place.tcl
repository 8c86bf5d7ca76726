source flow/scripts/setup.tcl
source $::env(TOP_FLOW)/scan.tcl
open_design $build_dir/pdn.odb
set block [ord::get_db_block]

# The functional SDC holds scan_en at 0, which hides its net from repair. The
# flow leaves it free, so that the net gets a buffer tree and the chains get
# hold repair.
unset_case_analysis [get_ports scan_en]
set reports $build_dir/reports

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# REGIONS
# The neighbor bus stages go near a third and two thirds of the width and the
# slot and credit registers to the east end, so that every port path keeps
# its budget. Left free, placement pulls all three towards the centre. The
# fences lie in the logic strips, clear of the bank gaps.
proc fence {name pattern boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 10 "no instance matches $pattern"
  }
  utl::info FLW 11 "$count instances fenced in $name"
}

set band_low 0
set band_high 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ibuf_port"} {
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box yMin]] > 130} {
      set band_high [expr {min($band_high, [ord::dbu_to_microns [$box yMin]])}]
    } else {
      set band_low [expr {max($band_low, [ord::dbu_to_microns [$box yMax]])}]
    }
  }
}
set sram_low 88.0
set sram_high 172.0
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set lower_strip [list $band_low [expr {$sram_low - 2.0}]]
set upper_strip [list [expr {$sram_high + 2.0}] $band_high]

foreach stage {stage nbr_out} centre [list [expr {$die_width / 3}] [expr {2 * $die_width / 3}]] {
  fence neighbor_$stage "u_passthru/${stage}*" \
    [list [list [expr {$centre - 20}] [lindex $lower_strip 0] [expr {$centre + 20}] [lindex $lower_strip 1]]]
}
fence slot_out "u_slot_out/*" [list \
  [list [expr {$die_width - 46}] [lindex $lower_strip 0] [expr {$die_width - 1.08}] [lindex $lower_strip 1]] \
  [list [expr {$die_width - 46}] [lindex $upper_strip 0] [expr {$die_width - 1.08}] [lindex $upper_strip 1]]]

# GLOBAL PLACEMENT
# The band is routing-bound at about a tenth of its area in cells, so the
# target density is kept low to spread the logic over the strips.
global_placement -timing_driven -density 0.45

# SCAN CHAINS
# Each tree's flops are chained by place for now, in columns from the west
# pins to the east pins. The clock tree stage orders them again by the tree.
stitch_top_chains place_order

# PORT BUFFERS
# Every data port meets a buffer at the die edge, so the switch top sees one
# small load or driver on each pin. buffer_ports leaves out the clock inputs
# and the inputs under case analysis, so test_mode gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set test_mode_pin [lindex [[$block findBTerm test_mode] getBPins] 0]
set test_mode_box [lindex [$test_mode_pin getBoxes] 0]
insert_buffer -net test_mode -buffer_cell BUFx4_ASAP7_75t_L -buffer_name test_mode_input_buffer \
  -location [list [ord::dbu_to_microns [$test_mode_box xMin]] [ord::dbu_to_microns [$test_mode_box yMin]]]

estimate_parasitics -placement
report_worst_slack -max > $reports/place_global.rpt

# REPAIR
# The 2,025 port buffers took the top past the 60% utilization that setup
# repair was first held to, so it may now fill 70%.
repair_design
repair_timing -setup -setup_margin 0.0 -max_utilization 70

# Repair buffers join no group. One that repair put inside a fence (on a scan
# or port wire) could not legalize there, so it joins that fence's group.
set adopted 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  foreach group [$block getGroups] {
    foreach boundary [[$group getRegion] getBoundaries] {
      if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
          && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
        $group addInst $inst
        incr adopted
        break
      }
    }
    if {[$inst getGroup] ne "NULL"} {
      break
    }
  }
}
utl::info FLW 15 "$adopted cells inside a fence joined its group"
detailed_placement -max_displacement {40 40}

# Each fenced cell must lie inside its fence. The fences are then removed,
# because check_placement stops with a vector range error on a database that
# has groups, and later stages only legalize in place.
set outside {}
foreach group [$block getGroups] {
  set boundaries [[$group getRegion] getBoundaries]
  foreach inst [$group getInsts] {
    set box [$inst getBBox]
    set inside 0
    foreach boundary $boundaries {
      if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
          && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend outside [$inst getName]
    }
  }
  odb::dbGroup_destroy $group
}
if {[llength $outside] > 0} {
  utl::error FLW 12 "[llength $outside] fenced cells outside their fence: [lrange $outside 0 9]"
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
check_placement -verbose
estimate_parasitics -placement

save_stage placed
