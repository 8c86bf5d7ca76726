set corners {slow fast}
source flow/scripts/setup.tcl
source $::env(TOP_FLOW)/scan.tcl
source $::env(TOP_FLOW)/stage.tcl
open_design $build_dir/placed.odb

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set core_root [[[$block findInst u_core_clock_mux/u_select] findITerm Y] getNet]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on the partitions' macro tree. Their
# clock pins are taken off before the tree is built and hung on an early
# branch of the register tree afterwards.
set srams {}
foreach iterm [$core_root getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [$iterm getInst]
    $iterm disconnect
  }
}
utl::info FLW 301 "[llength $srams] SRAM clock pins taken off the core tree"

# CORE ROOT BUFFER
# The clock mux (AO22x2) stands in the die's edge margin, and on its own it
# drove the tree's first wire down the channel at about 180 ps of slew, which
# cost some 150 ps before the first branch. A strong buffer beside it takes
# the whole tree, and the tree builder starts below it.
set mux [$block findInst u_core_clock_mux/u_select]
lassign [$mux getLocation] mux_x mux_y
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] core_clock_root]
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
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 -balance_levels \
  -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement -max_displacement {40 40}
estimate_parasitics -placement
puts "after the tree builder"
report_insertion

# Delay chain of buffers in front of one load pin. The buffers stand at the
# pin and are legalized with the rest.
proc delay_chain {iterm count master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set net [$iterm getNet]
  lassign [centre $iterm] x y
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Whether a clock net leads to registers, and to partitions: {0|1 0|1}
proc branch_contents {net} {
  if {$net eq "NULL"} {
    return {0 0}
  }
  if {[info exists ::contents($net)]} {
    return $::contents($net)
  }
  set registers 0
  set partitions 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set partitions 1
    } elseif {[string match BUF* [$master getName]]} {
      lassign [branch_contents [output_net $inst]] below_registers below_partitions
      set registers [expr {$registers || $below_registers}]
      set partitions [expr {$partitions || $below_partitions}]
    } else {
      set registers 1
    }
  }
  set ::contents($net) [list $registers $partitions]
  return $::contents($net)
}

# Load pins where the core tree parts into branches that lead only to
# partitions and branches that lead only to the top's registers
proc split_loads {net} {
  set partitions {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend partitions $iterm
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set contents [branch_contents [output_net $inst]]
    } else {
      set contents {1 0}
    }
    switch $contents {
      {1 0} {lappend registers $iterm}
      {0 1} {lappend partitions $iterm}
      {1 1} {
        lassign [split_loads [output_net $inst]] below_partitions below_registers
        lappend partitions {*}$below_partitions
        lappend registers {*}$below_registers
      }
    }
  }
  return [list $partitions $registers]
}

proc root_branches {} {
  array unset ::contents
  lassign [split_loads $::core_root] partitions registers
  utl::info FLW 307 "core tree parts into [llength $partitions] branches to partitions and [llength $registers] to registers"
  return [list $partitions $registers]
}

# Slow-corner arrival of every top register on the core tree, in ps, by
# instance name
proc register_arrivals {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set found {}
  dict for {pin corners} $pins {
    set inst [file dirname [get_full_name $pin]]
    dict set found $inst [expr {[dict get $corners slow] * 1e12}]
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Clock nets of the core tree that buffers drive, with their slow and fast
# arrivals at the driver, in ps
proc tree_nets {} {
  array unset ::contents
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [branch_contents $net] ne {1 0}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set slow [pin_arrival [$inst getName]/Y core_clk slow]
          set fast [pin_arrival [$inst getName]/Y core_clk fast]
          if {$slow ne "" && $fast ne ""} {
            lappend found [list $net $slow $fast]
          }
        }
      }
    }
  }
  return $found
}

# The net among the candidates whose arrival at a corner (1 slow, 2 fast)
# lies within a window, and which passes nearest to a point
proc nearest_net {nets index low high x y} {
  set best ""
  set best_distance 0
  foreach entry $nets {
    set arrival [lindex $entry $index]
    if {$arrival < $low || $arrival > $high} {
      continue
    }
    foreach iterm [[lindex $entry 0] getITerms] {
      lassign [[$iterm getInst] getLocation] net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [lindex $entry 0]
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Slow-corner arrival at each partition clock pin, in ps
proc partition_pins {} {
  set found {}
  foreach partition [partition_names] {
    dict set found $partition [pin_arrival $partition/core_clk core_clk slow]
  }
  return $found
}

set step_delay 24.0
set delay_master BUFx2_ASAP7_75t_L
lassign [partition_insertion slow core_clk] inside_low inside_high
set inside_middle [expr {($inside_low + $inside_high) / 2}]

# PARTITION PINS
# The macro tree reaches the eight pins some 50 ps apart. Each early pin gets
# a delay chain of its own up to the latest one.
set latest [tcl::mathfunc::max {*}[dict values [partition_pins]]]
for {set round 0} {$round < 2} {incr round} {
  set arrivals [partition_pins]
  set changed 0
  dict for {partition arrival} $arrivals {
    set count [expr {int(round(($latest - $arrival) / $step_delay))}]
    if {$count > 0} {
      set iterm [[$block findInst $partition] findITerm core_clk]
      delay_chain $iterm $count $delay_master "${partition}_clock_delay_$round"
      incr changed
    }
  }
  utl::info FLW 308 [format "partition clock pins %s ps, %d delayed" \
    [join [lmap value [dict values $arrivals] {format %.0f $value}] " "] $changed]
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}

# CORE BALANCE
# The top's registers are centred on the partitions' registers, which lie
# between the pin arrival plus the view's least and largest insertion. The
# earlier side gets a delay chain at the split of the tree.
lassign [root_branches] partition_loads register_loads
for {set round 0} {$round < 3} {incr round} {
  set top_mean [mean [dict values [register_arrivals]]]
  set partition_mean [expr {[mean [dict values [partition_pins]]] + $inside_middle}]
  set difference [expr {$partition_mean - $top_mean}]
  utl::info FLW 303 [format "core mean arrival, slow: top %.1f ps, partitions %.1f ps" $top_mean $partition_mean]
  set count [expr {int(round(abs($difference) / $step_delay))}]
  if {$count == 0} {
    break
  }
  if {$difference > 0} {
    set loads $register_loads
    set side registers
  } else {
    set loads $partition_loads
    set side partitions
  }
  foreach iterm $loads {
    delay_chain $iterm $count $delay_master [string map {/ _} "core_${side}_delay_${round}_[[$iterm getInst] getName]"]
  }
  lassign [root_branches] partition_loads register_loads
  estimate_parasitics -placement
}

# SRAM EARLY BRANCH
# Each SRAM clock takes a buffer of its own, fed from the clock net nearest to
# it whose fast-corner arrival is about 80 ps ahead of the top registers' mean.
lassign [::clock_arrival::measure core_clk] name pins means
set target [expr {[dict get $means fast] * 1e12 - 80.0 - 12.0}]
set nets [tree_nets]
set sram_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach sram $srams {
  set clock_pin [$sram findITerm clk]
  lassign [centre $clock_pin] pin_x pin_y
  lassign [nearest_net $nets 2 [expr {$target - 20.0}] [expr {$target + 5.0}] $pin_x $pin_y] net distance
  if {$net eq ""} {
    utl::error FLW 304 [format "no clock net arrives near %.1f ps at the fast corner" $target]
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
  $buffer setLocation [expr {$pin_x - [ord::microns_to_dbu 3.0]}] $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set sram_net [odb::dbNet_create $block sram_clock_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $clock_pin connect $sram_net
  utl::info FLW 305 [format "%s clock from %s, %.1f um away" [$sram getName] [$net getName] \
    [ord::dbu_to_microns $distance]]
  incr index
}

detailed_placement -max_displacement {40 40}
estimate_parasitics -placement
puts "after balancing"
report_insertion

# SCAN ORDER
# The chains were stitched by place before the tree existed. Each tree's
# flops are now chained in the tree's own order, so that most neighbours hang
# on one leaf net and a shift needs few hold buffers.
stitch_top_chains tree_order
utl::info FLW 306 "[remove_unloaded_buffers] buffers left without loads removed"
save_stage tree
