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

# GATED BRANCHES
# The tree builder balances a gated branch against the ungated registers only
# coarsely. In run make-signoff-4 the 128 flops of the writer's held word,
# behind their own gate, arrived 26 ps ahead of the core registers' mean at
# SS and set the partition's spread (41.2 ps). Each gate whose registers
# arrive more than half a delay step ahead of the mean of the ungated
# registers of its clock gets a chain of delay buffers at its clock pin.
set step_delay 24.0
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc behind_gate {gate} {
  set found {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend found [string map {\\ ""} [$inst getName]]
      }
    }
  }
  return $found
}
set delayed 0
foreach clock {core_clk rx_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    dict set arrivals [string map {\\ ""} [file dirname [get_full_name $pin]]] [expr {[dict get $corners slow] * 1e12}]
  }
  set gated {}
  set gate_means {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set values {}
    foreach name [behind_gate $inst] {
      if {[dict exists $arrivals $name]} {
        lappend values [dict get $arrivals $name]
        lappend gated $name
      }
    }
    if {[llength $values]} {
      lappend gate_means $inst [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
    }
  }
  set free {}
  dict for {name arrival} $arrivals {
    if {$name ni $gated} {
      lappend free $arrival
    }
  }
  set free_mean [expr {[tcl::mathop::+ 0.0 {*}$free] / max(1, [llength $free])}]
  foreach {gate mean} $gate_means {
    set count [expr {int(round(($free_mean - $mean) / $step_delay))}]
    if {$count <= 0} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set box [$clock_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $clock_pin disconnect
    for {set index 0} {$index < $count} {incr index} {
      set prefix [string map {/ _ . _ [ _ ] _} "[$gate getName]_clock_delay_$index"]
      set buffer [odb::dbInst_create $block $delay_master $prefix]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block ${prefix}_net]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
    }
    $clock_pin connect $net
    utl::info FLW 937 [format "%s: registers at %.1f ps against %.1f ps, %d delay buffers" \
      [$gate getName] $mean $free_mean $count]
    incr delayed
  }
}
if {$delayed} {
  detailed_placement
  estimate_parasitics -placement
}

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
