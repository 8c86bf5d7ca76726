set corners {slow fast}
source flow/scripts/setup.tcl
source $::env(TOP_FLOW)/scan.tcl
source $::env(TOP_FLOW)/stage.tcl
open_design $build_dir/placed.odb

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set core_root [[[$block findInst u_core_clock_mux/u_select] findITerm Y] getNet]

# SRAM CLOCK PINS AND CLOCK GATES
# The tree builder puts the SRAMs and the clock gates on the partitions' macro
# tree, where the gated registers came out up to 300 ps late after global
# routing. Their clock pins are taken off before the tree is built. The
# balance session hangs the SRAMs on an early branch of the register tree and
# each clock gate on the branch that centres its registers on the others.
set srams {}
set gates {}
foreach iterm [$core_root getITerms] {
  set master_name [[[$iterm getInst] getMaster] getName]
  if {$master_name eq "fakeram_256x128"} {
    lappend srams [[$iterm getInst] getName]
    $iterm disconnect
  } elseif {[string match ICG* $master_name]} {
    lappend gates [[$iterm getInst] getName]
    $iterm disconnect
  }
}
utl::info FLW 301 "[llength $srams] SRAM clock pins and [llength $gates] clock gates taken off the core tree"
set channel [open $build_dir/tree_loads.tcl w]
puts $channel [list set srams $srams]
puts $channel [list set gates $gates]
close $channel

# CORE ROOT BUFFER
# The clock mux (AO22x2) stands in the die's edge margin, and on its own it
# drove the tree's first wire down the channel at about 180 ps of slew, which
# cost some 150 ps before the first branch. A strong buffer beside it takes
# the whole tree, and the tree builder starts below it.
set mux [$block findInst u_core_clock_mux/u_select]
lassign [$mux getLocation] mux_x mux_y
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] core_clock_root_buffer]
$root_buffer setOrient [$mux getOrient]
$root_buffer setLocation [expr {$mux_x + [[$mux getMaster] getWidth]}] $mux_y
$root_buffer setPlacementStatus PLACED
set root_net [odb::dbNet_create $block core_clock_root]
$root_net setSigType CLOCK
foreach iterm [$core_root getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
[$root_buffer findITerm A] connect $core_root
[$root_buffer findITerm Y] connect $root_net
set core_root $root_net

# CLOCK TREES
# The builder's own choice of BUFx8 for the inner levels, on wires of up to
# 100 um across the band, cost some 60 ps of insertion. The inner levels take
# BUFx16f, with a buffer at least every 60 um.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -tree_buf BUFx16f_ASAP7_75t_L -distance_between_buffers 60 \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -repair_clock_nets

# LONG LEAVES
# The builder left a dozen leaf nets of 50 to 75 um (half perimeter of the
# registers), whose far registers saw up to 80 ps of clock slew at TT against
# the limit of 60 ps (run top-route-2). A leaf over 40 um is split at its
# median x: a second buffer of the same kind, fed from the same net, drives
# the eastern half from its centre, and the first moves to the western half.
proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set split 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {$driver eq "NULL" || [llength $sinks] < 4} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex [[[lindex $sink 1] getInst] getLocation] 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= [ord::microns_to_dbu 40.0]} {
    continue
  }
  set sorted [lmap sink [lsort -integer -index 0 $sinks] {lindex $sink 1}]
  set half [expr {[llength $sorted] / 2}]
  set west [lrange $sorted 0 [expr {$half - 1}]]
  set east [lrange $sorted $half end]
  set buffer [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
  set east_net [odb::dbNet_create $block [$net getName]_split]
  $east_net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $east_net
  foreach iterm $east {
    $iterm disconnect
    $iterm connect $east_net
  }
  $buffer setLocation {*}[centroid $east]
  $buffer setPlacementStatus PLACED
  $driver setLocation {*}[centroid $west]
  incr split
}
utl::info FLW 302 "$split leaf nets over 40 um split in two"

detailed_placement -max_displacement {40 40}
reclaim_leaf_sites 15.0
save_stage tree_main

