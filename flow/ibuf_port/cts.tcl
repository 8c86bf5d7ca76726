set corners {slow fast}
source $::env(SCRIPTS_DIR)/setup.tcl
source $::env(SCRIPTS_DIR)/scan_order.tcl
open_design $build_dir/placed.odb

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK TREES
# core_clk and rx_clk get trees of their own from the port. The root buffer
# is the strongest of the list, and the leaves are clustered.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# SCAN ORDER
# The chains were stitched by location before the tree existed. Each tree's
# flops are now chained in the tree's own order, so that most neighbours hang
# on one leaf net and a shift needs few hold buffers. The chain ends are found
# before any chain changes.
foreach chain {0 1 2 3} {
  set heads($chain) [chain_head "scan_in\[$chain\]"]
  set tails($chain) [chain_tail "scan_out\[$chain\]"]
}
set chain 0
set stitched 0
foreach clock {rx_clk core_clk} {
  set flops [keep_synchronizers [tree_order [[$block findBTerm $clock] getNet]]]
  set half [expr {([llength $flops] + 1) / 2}]
  if {[regexp {_sync/stage1} [[lindex $flops [expr {$half - 1}]] getName]]} {
    incr half
  }
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] {
    restitch $part $heads($chain) $tails($chain)
    utl::info FLW 934 "chain $chain on $clock: [llength $part] flops"
    incr stitched [llength $part]
    incr chain
  }
}
set scan_flops [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
if {$stitched != $scan_flops} {
  utl::error FLW 935 "$stitched of $scan_flops scan flops found on the two trees"
}
utl::info FLW 936 "[remove_unloaded_buffers] buffers left without loads removed"
save_stage tree
