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
detailed_placement -max_displacement {40 40}
save_stage tree_main

