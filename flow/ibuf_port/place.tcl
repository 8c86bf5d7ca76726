source $::env(SCRIPTS_DIR)/setup.tcl
open_design $build_dir/grid.odb

# The functional SDC holds scan_en at 0, which hides its net from repair. The
# flow leaves it free, so that the net gets a buffer tree.
unset_case_analysis [get_ports scan_en]

# Repair otherwise builds the scan_en tree (6,765 loads) from BUFx24 and
# BUFx12. Barring the buffers above BUFx6f in this stage saves about 60 um2.
set_dont_use {BUFx24_ASAP7* BUFx16f_ASAP7* BUFx12*_ASAP7* BUFx10_ASAP7* BUFx8_ASAP7*}

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
# Flops are sorted onto their clock tree by tracing from the clock port
# through buffers and clock gates. Each tree gets two chains, ordered in a
# snake of horizontal bands from the north edge down, and split by count.
proc tree_flops {net} {
  set flops {}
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
    } elseif {[string match BUF* $master]} {
      lappend flops {*}[tree_flops [[$inst findITerm Y] getNet]]
    } else {
      utl::error FLW 920 "clock net [$net getName] reaches $master pin $pin of [$inst getName]"
    }
  }
  return $flops
}

# A synchronizer's first stage is always followed by its own second stage, so
# no chain ends on it and its output feeds no other flop.
proc chain_units {flops} {
  global block
  set seconds {}
  set units {}
  foreach flop $flops {
    if {[regexp {^(.*_sync)/stage1(.*)$} [$flop getName] -> prefix suffix]} {
      set second [$block findInst "$prefix/q$suffix"]
      if {$second eq "NULL"} {
        utl::error FLW 921 "no second stage for [$flop getName]"
      }
      lappend units [list $flop $second]
      lappend seconds [$second getName]
    }
  }
  foreach flop $flops {
    set name [$flop getName]
    if {[lsearch -exact $seconds $name] < 0 && ![regexp {_sync/stage1} $name]} {
      lappend units [list $flop]
    }
  }
  return $units
}

proc snake_order {units} {
  global block
  set top [[$block getCoreArea] yMax]
  set band [ord::microns_to_dbu 2.7]
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set row [expr {($top - $y) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[lindex $entry 2]
  }
  return $ordered
}

proc stitch_chain {flops in_port out_port} {
  global block
  set net [[$block findBTerm $in_port] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set out [$block findBTerm $out_port]
  set placeholder [$out getNet]
  $out disconnect
  odb::dbNet_destroy $placeholder
  $out connect $net
}

set chain 0
foreach clock {rx_clk core_clk} {
  set flops [tree_flops [[$block findBTerm $clock] getNet]]
  set ordered [snake_order [chain_units $flops]]
  set half [expr {([llength $ordered] + 1) / 2}]
  # Move the cut off a first stage, so that both stages stay in one chain.
  if {[regexp {_sync/stage1} [[lindex $ordered [expr {$half - 1}]] getName]]} {
    incr half
  }
  foreach part [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]] {
    stitch_chain $part "scan_in\[$chain\]" "scan_out\[$chain\]"
    utl::info FLW 922 "chain $chain on $clock: [llength $part] flops"
    incr chain
  }
}

set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      utl::error FLW 923 "[$inst getName] is on no chain"
    }
  }
}

# PORT BUFFERS
buffer_ports

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
# Legalization costs a few picoseconds, which a second repair round takes back.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
file mkdir $build_dir/reports
set report $build_dir/reports/place.rpt
file delete $report
foreach command {
  {report_worst_slack -max -digits 1}
  {report_tns -digits 1}
  {report_worst_slack -min -digits 1}
  {report_design_area}
  {report_cell_usage -verbose}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -file $report -append $command
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $build_dir/reports/place_paths.rpt

save_stage placed
write_def $build_dir/placed.def

# PICTURE
# The grid's wires are dropped in this session only, so that the cells show.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width 900 $build_dir/reports/placed.png
