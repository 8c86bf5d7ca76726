# Scan flops below a clock net, through buffers and clock gates. Macro clock
# pins and the tree builder's dummy loads are no flops and are skipped.
proc tree_flops {net} {
  set flops {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      lappend flops $inst
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      lappend flops {*}[tree_flops [[$inst findITerm GCLK] getNet]]
    } elseif {[string match BUF* $master] && $pin eq "A"} {
      lappend flops {*}[tree_flops [[$inst findITerm Y] getNet]]
    }
  }
  return $flops
}

# Scan flops of one tree in depth-first order, so that neighbours in a chain
# hang on the same leaf net wherever possible
proc tree_order {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      lappend flops [list $inst $inst]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      lappend branches [list $inst [list $inst GCLK]]
    } elseif {[string match BUF* $master] && $pin eq "A"} {
      lappend branches [list $inst [list $inst Y]]
    }
  }
  set order [column_snake $flops]
  foreach branch [column_snake $branches] {
    lassign $branch inst pin
    lappend order {*}[tree_order [[$inst findITerm $pin] getNet]]
  }
  return $order
}

# Entries {instance item} sorted in a snake of 5.4 um columns from the west
# edge, since the core chains run from the west pins to the east pins
proc column_snake {entries} {
  set column [ord::microns_to_dbu 5.4]
  set keyed {}
  foreach entry $entries {
    lassign [[lindex $entry 0] getLocation] x y
    set index [expr {$x / $column}]
    lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] [lindex $entry 1]]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# A synchronizer's first stage is followed by its own second stage, so that no
# chain ends on it. Returns the order as units of one or two flops.
proc synchronizer_units {flops} {
  set block [ord::get_db_block]
  set seconds {}
  foreach flop $flops {
    if {[regexp {^(.*_sync)/stage1(.*)$} [$flop getName] -> prefix suffix]} {
      set second [$block findInst "$prefix/q$suffix"]
      if {$second eq "NULL"} {
        utl::error FLW 101 "no second stage for [$flop getName]"
      }
      dict set seconds [$flop getName] $second
    }
  }
  set second_names [lmap second [dict values $seconds] {$second getName}]
  set units {}
  foreach flop $flops {
    set name [$flop getName]
    if {$name in $second_names} {
      continue
    }
    if {[dict exists $seconds $name]} {
      lappend units [list $flop [dict get $seconds $name]]
    } else {
      lappend units [list $flop]
    }
  }
  return $units
}

# Units split into a number of chains of nearly equal length, in order
proc split_units {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set chains {}
  set chain {}
  set done 0
  set index 1
  foreach unit $units {
    lappend chain {*}$unit
    incr done [llength $unit]
    if {$index < $count && $done >= ($total * $index + $count - 1) / $count} {
      lappend chains $chain
      set chain {}
      incr index
    }
  }
  lappend chains $chain
  return $chains
}

# The net that feeds the chain's first scan input, behind the port's buffers
proc chain_head {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
    return $net
  }
  while 1 {
    set next NULL
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return $net
      }
      if {$pin eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

# The pin that the chain's last flop drives: the port, or the input of the
# first buffer on its way out. The walk stops at a net with other loads, since
# repair can buffer the last flop's output for its functional loads and the
# port together, and moving that buffer's input would move those loads too
# (five u_xbar registers in run make-signoff-5).
proc chain_tail {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set sink $bterm
  set net [$bterm getNet]
  while 1 {
    if {$net eq "NULL"} {
      return $sink
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if {$loads > 1 || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $sink
    }
    set sink [$driver findITerm A]
    set net [$sink getNet]
  }
}

# Chain the flops from the head net to the tail pin. The tail's old net is
# removed once nothing is left on it.
proc stitch {flops net tail} {
  foreach flop $flops {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set old [$tail getNet]
  $tail disconnect
  $tail connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

# Buffers left without loads by a new order, and their nets
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# TOP CHAINS
# Four chains on the core tree and one on the APB tree. The partitions' chains
# pass through the top on their own ports and are not touched. Every scan flop
# of the top must be on exactly one of the two trees.
set ::top_chains {
  core {u_core_clock_mux/u_select {32 33 34 35}}
  apb {u_apb_clock_mux/u_select {36}}
}

proc stitch_top_chains {order_proc} {
  set block [ord::get_db_block]
  foreach {tree spec} $::top_chains {
    foreach chain [lindex $spec 1] {
      set heads($chain) [chain_head "scan_in\[$chain\]"]
      set tails($chain) [chain_tail "scan_out\[$chain\]"]
    }
  }
  set stitched 0
  foreach {tree spec} $::top_chains {
    lassign $spec root chains
    set net [[[$block findInst $root] findITerm Y] getNet]
    set units [synchronizer_units [$order_proc $net]]
    foreach chain $chains flops [split_units $units [llength $chains]] {
      stitch $flops $heads($chain) $tails($chain)
      utl::info FLW 102 "chain $chain on the $tree tree: [llength $flops] flops"
      incr stitched [llength $flops]
    }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
      if {[[$inst findITerm SI] getNet] eq "NULL"} {
        utl::error FLW 103 "[$inst getName] is on no chain"
      }
    }
  }
  if {$stitched != $scan_flops} {
    utl::error FLW 104 "$stitched of $scan_flops scan flops found on the core and APB trees"
  }
}

# Before the tree, the order is by place alone.
proc place_order {net} {
  return [column_snake [lmap flop [tree_flops $net] {list $flop $flop}]]
}
