# Repeaters on the early branch of the routed top. The tree stage builds that
# branch on placement estimates, and in run make-signoff-4 each half of it
# came out as one routed net to eight loads over some 190 x 125 um. The
# eastern half's taps read up to 529 ps of input slew at SS (limit 320), and
# its loads arrived from 216 to 337 ps, so the delay chains that the tree
# stage had balanced on it no longer matched. Every net of the branch with a
# load over 300 ps at SS now drives each group of close loads through a chain
# of repeaters of its own, and the balance stage that follows brings the
# gates and SRAMs back to their targets.
set corners {slow}
source flow/scripts/setup.tcl
source $::env(TOP_FLOW)/stage.tcl
source $::env(TOP_FLOW)/eco_route.tcl
open_tree_design $build_dir/hold.odb $build_dir/hold.spef 1
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

# EARLY BRANCH NETS
# Every clock net below the early branch's root buffer down to the clock
# gates and SRAM clock pins
set branch_nets {}
set pending [list [$block findNet core_clock_early]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend branch_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

set limit 300
set slow_nets {}
foreach net $branch_nets {
  set worst 0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $limit} {
    lappend slow_nets $net
    utl::info FLW 591 [format "early branch net %s: %d loads, %.1f ps at its slowest pin" \
      [$net getName] [expr {[llength [$net getITerms]] - 1}] $worst]
  }
}
utl::info FLW 592 "[llength $slow_nets] of [llength $branch_nets] early branch nets over $limit ps at SS"
if {[llength $slow_nets] == 0} {
  save_stage early_split
  file copy -force $build_dir/hold.spef $build_dir/early_split.spef
  exit
}

global_route -start_incremental

# REPEATER CHAINS
# Loads are split in halves by position until each group spans 15 um at
# most. Each group's chain starts 8 um from the driver, so that the driver
# sees only short wires, and has one more repeater for every 60 um beyond.
proc load_groups {loads limit} {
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
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [load_groups [lrange $sorted $half end] $limit]]
}

set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set repeaters 0
set new_cells {}
set touched [dict create]
foreach net $slow_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  lassign [centre $driver] driver_x driver_y
  dict set touched [$net getName] 1
  foreach group [load_groups $loads [expr {15 * $um}]] {
    set load_x 0
    set load_y 0
    foreach iterm $group {
      lassign [centre $iterm] x y
      incr load_x $x
      incr load_y $y
    }
    set load_x [expr {$load_x / [llength $group]}]
    set load_y [expr {$load_y / [llength $group]}]
    set distance [expr {double(abs($load_x - $driver_x) + abs($load_y - $driver_y))}]
    set start [expr {min(8.0 * $um, $distance / 2)}]
    set count [expr {1 + max(0, int(ceil(($distance - $start) / (60.0 * $um))) - 1)}]
    set upstream $net
    for {set index 0} {$index < $count} {incr index} {
      set fraction [expr {($start + $index * ($distance - $start) / $count) / $distance}]
      set buffer [odb::dbInst_create $block $repeater_master early_repeater_$repeaters]
      $buffer setLocation [expr {int($driver_x + $fraction * ($load_x - $driver_x))}] \
        [expr {int($driver_y + $fraction * ($load_y - $driver_y))}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $upstream
      set upstream [odb::dbNet_create $block early_repeater_net_$repeaters]
      $upstream setSigType CLOCK
      [$buffer findITerm Y] connect $upstream
      dict set touched [$upstream getName] 1
      lappend new_cells $buffer
      incr repeaters
    }
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $upstream
    }
    utl::info FLW 593 [format "%s: %d loads at %.1f um get %d repeaters" [$net getName] \
      [llength $group] [expr {$distance / $um}] $count]
  }
}
utl::info FLW 594 "$repeaters repeaters on [llength $slow_nets] early branch nets"

route_new_cells $new_cells $touched early_split
save_stage early_split

# PARASITICS
# Extraction drops the router's patches, so it follows the saved database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/early_split.spef
