set corners {slow fast}
source flow/scripts/setup.tcl
source $::env(TOP_FLOW)/scan.tcl
source $::env(TOP_FLOW)/stage.tcl
source $::env(TOP_FLOW)/scan_clock.tcl
open_tree_design $build_dir/tree_main.odb placement
source $build_dir/tree_loads.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set core_root [$block findNet core_clock_root]
set srams [lmap name $srams {$block findInst $name}]
set gates [lmap name $gates {$block findInst $name}]
puts "after the tree builder"
report_insertion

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
    if {[$inst getName] eq "core_clock_early_buffer"} {
      continue
    }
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
    set inst [string map {\\ ""} [file dirname [get_full_name $pin]]]
    dict set found $inst [expr {[dict get $corners slow] * 1e12}]
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Clock nets of the register tree that the tree builder's buffers drive, with
# their slow and fast arrivals at the driver, in ps
proc tree_nets {} {
  array unset ::contents
  set found {}
  set pending [list $::core_root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set below [output_net $inst]
      if {$below eq "NULL"} {
        continue
      }
      lappend pending $below
      if {[branch_contents $below] ne {1 0} || ![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set slow [pin_arrival [$inst getName]/Y core_clk slow]
      set fast [pin_arrival [$inst getName]/Y core_clk fast]
      if {$slow ne "" && $fast ne ""} {
        lappend found [list $below $slow $fast]
      }
    }
  }
  return $found
}

# Registers behind a clock gate, by instance name
proc gated_registers {gate} {
  set found {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [output_net $inst]
      } else {
        lappend found [string map {\\ ""} [$inst getName]]
      }
    }
  }
  return $found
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

# EARLY BRANCH
# The clock gates need their clock some 100 ps ahead of the registers, for the
# gate and the tree behind it, and the SRAMs about 80 ps ahead at the fast
# corner for their input hold. Taps on the register tree that early exist only
# near its root, and their long wires slowed the branches they hung on. The
# gates and SRAMs therefore get a tree of their own from the root, built by
# the tree builder together with the gated trees. Every load on it is brought
# to its arrival by a delay chain once the rest of the tree is balanced.
lassign [[$block findInst core_clock_root_buffer] getLocation] root_x root_y
set early_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] core_clock_early_buffer]
$early_buffer setLocation $root_x $root_y
$early_buffer setPlacementStatus PLACED
set early_net [odb::dbNet_create $block core_clock_early]
$early_net setSigType CLOCK
[$early_buffer findITerm A] connect $core_root
[$early_buffer findITerm Y] connect $early_net
# GAP TAPS
# The loads of the early branch in a bank gap (the read clock gates and the
# SRAMs' clock buffers) hang on one tap buffer in the strip above the SRAM
# row, at the gap's centre. Left to the tree builder, one branch net ran
# some 200 um across the SRAM row, where M6 is the only horizontal layer, and
# on its global routes the gates at its far end came out about 110 ps later
# than estimated (bank pair 2, run top-route-3). The tree builder now joins
# the taps through the strip, and each tap reaches its gap vertically.
set gaps {}
foreach port {0 1 2 3 4 5 6 7} {
  set left [[$block findInst u_bank_p${port}_b0/u_sram/u_macro] getBBox]
  set right [[$block findInst u_bank_p${port}_b1/u_sram/u_macro] getBBox]
  lappend gaps [list $port [$left xMax] [$right xMin] [$left yMin] [$left yMax]]
}
proc gap_of {iterm gaps} {
  lassign [centre $iterm] x y
  foreach gap $gaps {
    lassign $gap port x0 x1 y0 y1
    set margin [ord::microns_to_dbu 2.0]
    if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 && $y <= $y1} {
      return $port
    }
  }
  return ""
}
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set tap_nets {}
foreach gap $gaps {
  lassign $gap port x0 x1 y0 y1
  set tap [odb::dbInst_create $block $tap_master early_tap_$port]
  $tap setLocation [expr {($x0 + $x1) / 2}] [expr {$y1 + [ord::microns_to_dbu 2.0]}]
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $early_net
  set tap_net [odb::dbNet_create $block early_tap_net_$port]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  dict set tap_nets $port $tap_net
}
proc early_load {iterm gaps tap_nets early_net} {
  set port [gap_of $iterm $gaps]
  if {$port eq ""} {
    $iterm connect $early_net
  } else {
    $iterm connect [dict get $tap_nets $port]
  }
}

set gated_nets {}
foreach gate $gates {
  early_load [$gate findITerm CLK] $gaps $tap_nets $early_net
  lappend gated_nets [[[$gate findITerm GCLK] getNet] getName]
}
# Each SRAM clock pin is a heavy load, so it takes a local buffer, and the
# branch drives only small inputs over its long last-level wires.
set index 0
foreach sram $srams {
  set clock_pin [$sram findITerm clk]
  lassign [centre $clock_pin] pin_x pin_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] sram_clock_buffer_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block sram_clock_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $clock_pin connect $sram_net
  early_load [$buffer findITerm A] $gaps $tap_nets $early_net
  incr index
}
utl::info FLW 314 [format "early branch: %s loads on the gap taps, %d on the branch" \
  [join [lmap {port net} $tap_nets {expr {[llength [$net getITerms]] - 1}}] " "] \
  [expr {[llength [$early_net getITerms]] - 1 - [dict size $tap_nets]}]]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -tree_buf BUFx16f_ASAP7_75t_L -distance_between_buffers 60 \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -dont_use_dummy_load -clk_nets [join [concat core_clock_early $gated_nets] " "]
set_propagated_clock [all_clocks]
split_long_leaves clknet_*__leaf_*
detailed_placement -max_displacement {40 40}
reclaim_leaf_sites 15.0
estimate_parasitics -placement

# Mean of the ungated registers and of each gate's registers, in ps at the
# slow corner
proc gate_figures {gates} {
  set arrivals [register_arrivals]
  set behind {}
  foreach gate $gates {
    dict set behind [$gate getName] [gated_registers $gate]
  }
  set free {}
  set gated [concat {*}[dict values $behind]]
  dict for {name arrival} $arrivals {
    if {$name ni $gated} {
      lappend free $arrival
    }
  }
  set figures [dict create free_mean [mean $free]]
  foreach gate $gates {
    set values {}
    foreach name [dict get $behind [$gate getName]] {
      if {[dict exists $arrivals $name]} {
        lappend values [dict get $arrivals $name]
      }
    }
    dict set figures [$gate getName] [mean $values]
  }
  return $figures
}

# LEAF BALANCE
# The builder's leaves spread over some 70 ps at the slow corner. Every leaf
# more than one step ahead of the 95th percentile gets a delay chain in front
# of its buffer.
proc leaf_means {} {
  set arrivals [register_arrivals]
  set found {}
  foreach entry [tree_nets] {
    set net [lindex $entry 0]
    set values {}
    set buffers 0
    foreach iterm [$net getITerms] {
      set name [string map {\\ ""} [[$iterm getInst] getName]]
      if {![$iterm isOutputSignal] && [dict exists $arrivals $name]} {
        lappend values [dict get $arrivals $name]
      } elseif {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      }
    }
    # A net that also drives buffers is no leaf, since a chain in front of it
    # would delay the leaves below as well.
    if {[llength $values] > 0 && $buffers == 0} {
      lappend found [list $net [mean $values]]
    }
  }
  return $found
}

for {set round 0} {$round < 2} {incr round} {
  set leaves [leaf_means]
  set sorted [lsort -real [lmap entry $leaves {lindex $entry 1}]]
  set leaf_target [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
  set delayed 0
  foreach entry $leaves {
    lassign $entry net arrival
    set count [expr {int(round(($leaf_target - $arrival) / $step_delay))}]
    if {$count <= 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    delay_chain [$driver findITerm A] $count $delay_master "[$driver getName]_delay_$round"
    incr delayed
  }
  legalize_chains
  estimate_parasitics -placement
  set sorted [lsort -real [lmap entry [leaf_means] {lindex $entry 1}]]
  utl::info FLW 312 [format "%d of %d leaves delayed towards %.1f ps, leaf means now %.1f to %.1f ps" \
    $delayed [llength $leaves] $leaf_target [lindex $sorted 0] [lindex $sorted end]]
}

# REGISTERS ON BRANCH NETS
# The builder can hang a register on a branch net beside the next level's
# buffers, where it is clocked a level early. In run make-signoff-3 the first
# flop of u_core_reset_sync sat on such a net, and flat timing of the first
# hold round's layout read it 38 ps ahead of every other core flop. Each such
# register gets a delay chain of its own up to the leaves' target.
set arrivals [register_arrivals]
set delayed 0
foreach entry [tree_nets] {
  set net [lindex $entry 0]
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [string map {\\ ""} [[$iterm getInst] getName]]
    if {[dict exists $arrivals $name]} {
      lappend registers $iterm [dict get $arrivals $name]
    } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  if {$buffers == 0} {
    continue
  }
  foreach {iterm arrival} $registers {
    set count [expr {int(round(($leaf_target - $arrival) / $step_delay))}]
    if {$count > 0} {
      set prefix [string map {/ _ [ _ ] _ . _ \\ ""} "[[$iterm getInst] getName]_clock_delay"]
      delay_chain $iterm $count $delay_master $prefix
      utl::info FLW 318 [format "%s on branch net %s at %.1f ps gets %d delay buffers" \
        [[$iterm getInst] getName] [$net getName] $arrival $count]
      incr delayed
    }
  }
}
if {$delayed} {
  legalize_chains
  estimate_parasitics -placement
}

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
  legalize_chains
  estimate_parasitics -placement
}

# CORE BALANCE
# The top's registers are centred on the partitions' registers, which lie
# between the pin arrival plus the view's least and largest insertion. The
# earlier side gets a delay chain at the split of the tree.
lassign [root_branches] partition_loads register_loads
for {set round 0} {$round < 3} {incr round} {
  set top_mean [dict get [gate_figures $gates] free_mean]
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
  legalize_chains
  estimate_parasitics -placement
}

# EARLY BRANCH DELAYS
# SRAMs
# The SRAM clock pins are heavy loads on the early tree, so their delay chains
# speed up the rest of it. They are placed first, and the gates after them.
lassign [::clock_arrival::measure core_clk] name pins means
set target [expr {[dict get $means fast] * 1e12 - 80.0}]
set fast_step [expr {$step_delay * [dict get $means fast] / [dict get $means slow]}]
for {set round 0} {$round < 2} {incr round} {
  foreach sram $srams {
    set arrival [pin_arrival [$sram getName]/clk core_clk fast]
    set count [expr {int(round(($target - $arrival) / $fast_step))}]
    if {$count > 0} {
      delay_chain [$sram findITerm clk] $count $delay_master [string map {/ _} "[$sram getName]_clock_delay_$round"]
    }
  }
  legalize_chains
  estimate_parasitics -placement
}
utl::info FLW 313 [format "SRAM clocks at the fast corner %s ps, target %.1f ps" \
  [join [lmap sram $srams {format %.0f [pin_arrival [$sram getName]/clk core_clk fast]}] " "] $target]

# Gates
for {set round 0} {$round < 2} {incr round} {
  set figures [gate_figures $gates]
  set free_mean [dict get $figures free_mean]
  set delayed 0
  set late {}
  foreach gate $gates {
    set gate_name [$gate getName]
    set count [expr {int(round(($free_mean - [dict get $figures $gate_name]) / $step_delay))}]
    if {$count > 0} {
      delay_chain [$gate findITerm CLK] $count $delay_master \
        [string map {/ _ [ _ ] _ . _ \\ ""} "${gate_name}_clock_delay_$round"]
      incr delayed
    } elseif {$count < 0} {
      lappend late $gate_name
    }
  }
  legalize_chains
  estimate_parasitics -placement
  set figures [gate_figures $gates]
  utl::info FLW 311 [format "ungated registers %.1f ps, gated register means %s ps, %d gates delayed" \
    [dict get $figures free_mean] [join [lmap gate $gates {format %.0f [dict get $figures [$gate getName]]}] " "] \
    $delayed]
  if {[llength $late]} {
    utl::warn FLW 309 "gates whose registers arrive late: $late"
  }
}

balance_scan_clock $step_delay $delay_master

legalize_chains

# CLOCK BUFFERS AT ROW ENDS
# Strong buffers of the ungated trunk and of the early branch switch in every
# cycle, and those of the bank read clocks in most. Those at a row end, beyond
# their rail's first via, move onto it before any wire is routed, and the
# legalizer then keeps them within a few sites of it. The rows end beside the
# SRAM columns, where the tree builder's legalizer leaves many of them.
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set moved {}
foreach {inst target} [row_end_buffers {clknet_* core_clock_* early_tap_net_* sram_clock_*} {BUFx12* BUFx16f_* BUFx24_*}] {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set x [expr {(($target - [[$inst getMaster] getWidth] / 2) / $site_width) * $site_width}]
  utl::info FLW 315 [format "%s moves from x %.3f um towards the via at %.3f um" [$inst getName] \
    [expr {double([[$inst getBBox] xMin]) / $um}] [expr {double($target) / $um}]]
  $inst setLocation $x [[$inst getBBox] yMin]
  lappend moved $inst $target
}
set held {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement -max_displacement {40 40}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach {inst target} $moved {
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $target) / double($um)}]
  if {$distance > 2.7} {
    utl::warn FLW 316 [format "%s stands %.2f um from its via after legalization" [$inst getName] $distance]
  }
}
utl::info FLW 317 "[expr {[llength $moved] / 2}] clock buffers moved off row ends"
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
