# Scan flops of one clock tree in depth-first order from the net, so that
# neighbours in a chain share as much of the tree as possible. Loads that are
# neither buffers, clock gates nor flops are the tree builder's dummy loads.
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
      lappend flops $inst
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      lappend branches [list $inst GCLK]
    } elseif {[string match BUF* $master] && $pin eq "A"} {
      lappend branches [list $inst Y]
    }
  }
  set order [snake [lmap flop $flops {list $flop $flop}]]
  foreach branch [snake [lmap branch $branches {list [lindex $branch 0] $branch}]] {
    lassign $branch inst pin
    lappend order {*}[tree_order [[$inst findITerm $pin] getNet]]
  }
  return $order
}

# Items sorted in a snake of 2.7 um bands from the north edge down; each entry
# is {instance item}
proc snake {entries} {
  set block [ord::get_db_block]
  set top [[$block getCoreArea] yMax]
  set band [ord::microns_to_dbu 2.7]
  set keyed {}
  foreach entry $entries {
    lassign [[lindex $entry 0] getLocation] x y
    set row [expr {($top - $y) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [lindex $entry 1]]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# A synchronizer's first stage is followed by its own second stage, so that no
# chain ends on it.
proc keep_synchronizers {flops} {
  set block [ord::get_db_block]
  set seconds {}
  foreach flop $flops {
    if {[regexp {^(.*_sync)/stage1(.*)$} [$flop getName] -> prefix suffix]} {
      set second [$block findInst "$prefix/q$suffix"]
      if {$second eq "NULL"} {
        utl::error FLW 931 "no second stage for [$flop getName]"
      }
      dict set seconds [$flop getName] $second
    }
  }
  set second_names [lmap second [dict values $seconds] {$second getName}]
  set order {}
  foreach flop $flops {
    set name [$flop getName]
    if {$name in $second_names} {
      continue
    }
    lappend order $flop
    if {[dict exists $seconds $name]} {
      lappend order [dict get $seconds $name]
    }
  }
  return $order
}

# The net that feeds the chain's first scan input, behind the port's buffers
proc chain_head {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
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
      utl::error FLW 932 "no scan input behind $port"
    }
    set net $next
  }
}

# The pin that the chain's last flop drives: the port, or the input of the
# first buffer on its way out
proc chain_tail {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set sink $bterm
  set net [$bterm getNet]
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 933 "no driver behind $port"
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $sink
    }
    set sink [$driver findITerm A]
    set net [$sink getNet]
  }
}

proc restitch {flops net tail} {
  foreach flop $flops {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $net
}

# Buffers left without loads by the new order, and their nets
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
