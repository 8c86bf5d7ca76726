# Clock repairs of the routed top ahead of the last hold repair, whose
# margin covers their delays.
#
# Clock-pin slew at TT, where the specification allows 60 ps. Sign-off of run
# make-signoff-3 read 62.1 ps at three registers of u_xbar that sit 45 um
# from their leaf buffer, at the end of its net. As in the slew stage, such a
# net keeps its driver, and the loads within 15 um of the slowest pin get a
# repeater at their centre.
#
# Static drop. The same sign-off read 1.93% on VDD, against 1.5% for the top,
# at the trunk's two first buffers, which stood side by side at the west end
# of a row, 4 um from the first via of their rail to the M5 straps. Their
# current ran through the 18 nm rails alone. A strong buffer of the core
# clock's ungated trunk, which switches in every cycle, with no via between it
# and its row's end, and farther from that via than half the M5 strap pitch,
# moves onto it. The early branch's root stays: its net spans the band to the
# SRAM taps, and once moved 4 um and routed again the far taps' input slew
# rose from 302 to 344 ps at SS, over the 320 ps limit.
set corners {typical}
source flow/scripts/setup.tcl
source $::env(TOP_FLOW)/stage.tcl
source $::env(TOP_FLOW)/eco_route.tcl
source $::env(TOP_FLOW)/clock_sinks.tcl
open_tree_design $build_dir/early_eco.odb $build_dir/early_eco.spef 1
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

# SLOW CLOCK PINS
# 4 ps under the limit, since the new wires can detour.
set limit 56
set slow_nets [dict create]
foreach {net iterm slew} [clock_sinks] {
  if {$slew <= $limit} {
    continue
  }
  if {![dict exists $slow_nets [$net getName]] || $slew > [lindex [dict get $slow_nets [$net getName]] 1]} {
    dict set slow_nets [$net getName] [list $iterm $slew]
  }
}
utl::info FLW 580 "[dict size $slow_nets] clock nets with a pin over $limit ps at TT"

# TRUNK BUFFERS AT ROW ENDS
set moves [row_end_buffers {*core_clock_root*} {BUFx1[26]f_* BUFx24_*}]
utl::info FLW 589 "[expr {[llength $moves] / 2}] trunk buffers stand between a row end and their rail's first via"

if {[dict size $slow_nets] == 0 && [llength $moves] == 0} {
  save_stage clock_eco
  file copy -force $build_dir/early_eco.spef $build_dir/clock_eco.spef
  exit
}

global_route -start_incremental
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set repeaters 0
set new_cells {}
set touched [dict create]
dict for {name found} $slow_nets {
  lassign $found far slew
  set net [$far getNet]
  lassign [centre $far] far_x far_y
  set group {}
  set loads 0
  set load_x 0
  set load_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    lassign [centre $iterm] x y
    if {abs($x - $far_x) + abs($y - $far_y) <= 15 * $um} {
      lappend group $iterm
      incr load_x $x
      incr load_y $y
    }
  }
  if {[llength $group] == $loads} {
    utl::error FLW 581 [format "clock net %s is slow at every load (%.1f ps), so a repeater at its end cannot help" $name $slew]
  }
  set load_x [expr {$load_x / [llength $group]}]
  set load_y [expr {$load_y / [llength $group]}]
  set buffer [odb::dbInst_create $block $repeater_master clock_eco_repeater_$repeaters]
  $buffer setLocation [expr {$load_x - [$repeater_master getWidth] / 2}] \
    [expr {$load_y - [$repeater_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set downstream [odb::dbNet_create $block clock_eco_repeater_net_$repeaters]
  $downstream setSigType CLOCK
  [$buffer findITerm Y] connect $downstream
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $downstream
  }
  utl::info FLW 582 [format "%s: %d of %d loads from %.1f ps move to a repeater" $name [llength $group] $loads $slew]
  dict set touched $name 1
  dict set touched [$downstream getName] 1
  lappend new_cells $buffer
  incr repeaters
}

foreach {inst target} $moves {
  set box [$inst getBBox]
  set old_x [$box xMin]
  $inst setLocation [expr {$target - [[$inst getMaster] getWidth] / 2}] [$box yMin]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  lappend new_cells $inst
  utl::info FLW 590 [format "%s moves from x %.3f um onto the via at %.3f um" [$inst getName] \
    [expr {double($old_x) / $um}] [expr {double($target) / $um}]]
}

route_new_cells $new_cells $touched clock_eco
save_stage clock_eco

# PARASITICS
# The clock-pin slew of the result is checked in the typical session of the
# hold repair, since this session's timer still read 62.1 ps at the moved pins
# after the new parasitics were read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/clock_eco.spef
utl::info FLW 583 "$repeaters clock repeaters and [expr {[llength $moves] / 2}] trunk buffers moved"
