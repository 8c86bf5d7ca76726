source /opt/signoff/sdc.tcl

# A database with a built tree. The SDC is read again once the latencies can
# be estimated, because the port budgets count from the mean arrival. SLVT
# cells are left free for repair from here on.
proc open_tree_design {input parasitics {mac_hold 0}} {
  read_db $input
  set_parasitics
  switch $parasitics {
    placement {estimate_parasitics -placement}
    global {estimate_parasitics -global_routing}
    default {
      foreach corner $::corners {
        read_spef -corner $corner [string map [list CORNER $corner] $parasitics]
      }
    }
  }
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC_FILE)
  set_propagated_clock [all_clocks]
  set_dont_use $::dont_use

  # The MAC inputs are timed against the mean arrival at the partitions'
  # receive registers (the virtual clocks of the constraints), and the
  # partition holds their hold margin. A session with both corners takes the
  # slow corner's arrival, which reads hold at FF too kindly, so repair leaves
  # the hold of these inputs alone, in the flow only. Sign-off and flat timing
  # time them at each corner, and a session that measures them keeps them.
  if {!$mac_hold} {
    set_false_path -hold -from [get_ports {rx*_data[*] rx*_valid rx*_sop rx*_eop rx*_empty[*] rx*_error}]
  }
}

# Internal insertion of a partition clock pin at one corner, {least most} in
# ps, as its timing view gives it
proc partition_insertion {corner clock_pin} {
  set channel [open $::env(PORT_VIEWS)/ibuf_port_$corner.lib]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$clock_pin\")" $text]
  if {$start < 0} {
    utl::error FLW 201 "no pin $clock_pin in the $corner view"
  }
  set found {}
  foreach kind {min max} {
    if {![regexp -start $start "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.\]+)\"\\)" \
        $text -> value]} {
      utl::error FLW 202 "no ${kind}_clock_tree_path on $clock_pin in the $corner view"
    }
    lappend found $value
  }
  return $found
}

# Arrival of the rising clock edge at a pin, in ps, at one corner: the mean
# of early and late
proc pin_arrival {pin_name clock corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [expr {[dict get $times $clock $corner] * 1e12}]
}

proc partition_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ibuf_port"} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

# Figures of every tree at every corner, in ps: the top's own registers, and
# each partition's registers as its pin arrival plus its view's insertion
proc report_insertion {} {
  set lines {}
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
      continue
    }
    set name [get_name $clock]
    lassign [::clock_arrival::measure $name] name pins means
    foreach corner $::corners {
      set low 1e9
      set high -1e9
      set mean ""
      if {[dict exists $means $corner]} {
        set mean [expr {[dict get $means $corner] * 1e12}]
        dict for {pin corners} $pins {
          if {[dict exists $corners $corner]} {
            set time [expr {[dict get $corners $corner] * 1e12}]
            set low [expr {min($low, $time)}]
            set high [expr {max($high, $time)}]
          }
        }
        lappend lines [format "clock %-8s %-5s top registers %5d  min %6.1f mean %6.1f max %6.1f ps" \
          $name $corner [dict size $pins] $low $mean $high]
      }
      if {$name eq "core_clk"} {
        set clock_pin core_clk
      } elseif {[regexp {^rx(\d)_clk$} $name -> port]} {
        set clock_pin rx_clk
      } else {
        continue
      }
      lassign [partition_insertion $corner $clock_pin] inside_low inside_high
      set all_low $low
      set all_high $high
      foreach partition [partition_names] {
        if {$clock_pin eq "rx_clk" && $partition ne "u_port$port"} {
          continue
        }
        set arrival [pin_arrival $partition/$clock_pin $name $corner]
        if {$arrival eq ""} {
          continue
        }
        lappend lines [format "clock %-8s %-5s %s pin %6.1f, its registers %6.1f to %6.1f ps" \
          $name $corner $partition $arrival [expr {$arrival + $inside_low}] [expr {$arrival + $inside_high}]]
        set all_low [expr {min($all_low, $arrival + $inside_low)}]
        set all_high [expr {max($all_high, $arrival + $inside_high)}]
      }
      lappend lines [format "clock %-8s %-5s all registers %6.1f to %6.1f ps, skew %5.1f ps" \
        $name $corner $all_low $all_high [expr {$all_high - $all_low}]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set pin [$inst getName]/clk
      foreach corner $::corners {
        set arrival [pin_arrival $pin core_clk $corner]
        if {$arrival ne ""} {
          lappend lines [format "sram %-32s %-5s clock %6.1f ps" [$inst getName] $corner $arrival]
        }
      }
    }
  }
  puts [join $lines "\n"]
}

# Hold buffers by their instance names, against the cell area without taps
# and fill, in um2
proc hold_buffer_area {} {
  set block [ord::get_db_block]
  set count 0
  set area 0
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set size [expr {[$master getWidth] * [$master getHeight]}]
    set total [expr {$total + $size}]
    if {[string match hold* [$inst getName]]} {
      incr count
      set area [expr {$area + $size}]
    }
  }
  set scale [expr {pow([$block getDbUnitsPerMicron], 2)}]
  return [list $count [expr {$area / $scale}] [expr {$total / $scale}]]
}

proc report_line {report text} {
  puts $text
  set channel [open $report a]
  puts $channel $text
  close $channel
}

# Slack, trees, hold buffers and design rules of a stage, to the log and a
# report file
proc report_stage {name} {
  global build_dir
  file mkdir $build_dir/reports
  set report $build_dir/reports/$name.rpt
  file delete $report
  foreach corner $::corners {
    foreach side {max min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]
      report_line $report [format "%s %s worst slack %.1f ps" $corner $side $slack]
    }
  }
  tee -file $report -append {report_tns -digits 1}
  tee -file $report -append report_insertion
  lassign [hold_buffer_area] count area total
  report_line $report [format "hold buffers %d, %.1f um2 of %.1f um2 cell area (%.2f%%)" \
    $count $area $total [expr {100 * $area / $total}]]
  tee -file $report -append {report_design_area}
  tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $build_dir/reports/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $build_dir/reports/${name}_hold.rpt
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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

# Legalization with the clock trees held in place. The trees were balanced on
# their cells' places, and repair buffers that crowd a leaf's registers would
# otherwise push its buffer away from them.
proc legalize_around_trees {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
  }
  detailed_placement -max_displacement {40 40}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 210 "[llength $held] clock cells held in place while legalizing"
}

# Clock buffers that legalization pushed away from their registers. In the
# bank gaps, which the read data registers fill, the tree builder's leaf
# buffers were moved up to 60 um, across an SRAM, and their trees routed some
# 110 ps later than placement had estimated (run top-route-3). Each leaf
# buffer that stands more than the limit from its registers' centre changes
# places with the nearest logic cell at least as wide, which legalization
# then settles near the buffer's old place.
proc reclaim_leaf_sites {limit} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit]
  set window [ord::microns_to_dbu 20.0]
  set clock_cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      foreach iterm [$net getITerms] {
        dict set clock_cells [[$iterm getInst] getName] 1
      }
    }
  }
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ne "PLACED" || [$master getType] ne "CORE" || [$master isSequential]
        || [dict exists $clock_cells [$inst getName]] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    lappend candidates $inst
  }
  set moved {}
  set taken {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
        set leaf 0
      } else {
        lappend sinks $inst
      }
    }
    if {!$leaf || $driver eq "NULL" || [llength $sinks] == 0 || ![string match clkbuf_* [$driver getName]]
        || [$driver getPlacementStatus] ne "PLACED"} {
      continue
    }
    set x 0
    set y 0
    foreach sink $sinks {
      lassign [$sink getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    lassign [$driver getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $limit} {
      continue
    }
    set width [[$driver getMaster] getWidth]
    set best NULL
    set best_distance $window
    foreach inst $candidates {
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$distance < $best_distance && [[$inst getMaster] getWidth] >= $width
          && ![dict exists $taken [$inst getName]]} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      continue
    }
    dict set taken [$best getName] 1
    set cell_location [$best getLocation]
    set cell_orient [$best getOrient]
    $best setLocation $driver_x $driver_y
    $best setOrient [$driver getOrient]
    $driver setLocation {*}$cell_location
    $driver setOrient $cell_orient
    $driver setPlacementStatus FIRM
    lappend moved $driver
  }
  detailed_placement -max_displacement {40 40}
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 211 "[llength $moved] leaf buffers moved back to their registers"
  orient_to_rows
}

# Twelve of the leaf buffers that changed places kept an orientation of the
# other row parity, so their supply pins lay on the opposite rails (grid check
# of run top-route-5). Each cell is flipped to its row's orientation.
proc orient_to_rows {} {
  set block [ord::get_db_block]
  set row_orient {}
  foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  }
  set flips {R0 MX MX R0 MY R180 R180 MY}
  set flipped 0
  foreach inst [$block getInsts] {
    set y [[$inst getBBox] yMin]
    if {[[$inst getMaster] getType] ne "CORE" || ![dict exists $row_orient $y]} {
      continue
    }
    set orient [$inst getOrient]
    set legal [expr {[dict get $row_orient $y] eq "R0" ? {R0 MY} : {MX R180}}]
    if {$orient ni $legal && [dict exists $flips $orient]} {
      set location [$inst getLocation]
      $inst setOrient [dict get $flips $orient]
      $inst setLocation {*}$location
      incr flipped
    }
  }
  utl::info FLW 212 "$flipped cells flipped to their rows' orientation"
}

# Legalization of new clock cells, with the tree builder's buffers held in
# place, so that each balancing round measures the places that stay.
proc legalize_chains {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_* $name] && ![string match *_delay_* $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement -max_displacement {40 40}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Leaf nets of the gated trees over 40 um (half perimeter of the registers)
# are split in two, as the register tree's leaves are at the tree stage. On
# bank pair 2's read clock trees, leaves of four registers over 50 to 66 um
# saw up to 190 ps of clock slew at TT (run top-route-3).
proc leaf_centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc split_long_leaves {pattern} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {![string match $pattern [$net getName]]} {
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
    $buffer setLocation {*}[leaf_centroid $east]
    $buffer setPlacementStatus PLACED
    $driver setLocation {*}[leaf_centroid $west]
    incr split
  }
  utl::info FLW 212 "$split leaf nets of $pattern over 40 um split in two"
}

# Strong clock buffers that stand between a row end and their rail's first
# VDD via draw their current through the 18 nm M2 rail alone, and the top's
# worst drop sat under such buffers beside the SRAM columns (run
# make-signoff-3). Returns each such buffer on the named nets, with the x of
# the via that it should stand on. A buffer between two vias is at most half
# the M5 strap pitch from one.
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc row_end_buffers {net_patterns master_patterns} {
  set block [ord::get_db_block]
  set um [$block getDbUnitsPerMicron]
  set feeds {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
      if {[[$via getBottomLayer] getName] eq "M2"} {
        lappend feeds [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      }
    }
  }
  if {[llength $feeds] == 0} {
    utl::error FLW 586 "no VDD via from M2 in the database"
  }
  set strap_pitch [expr {5.4 * $um}]

  set moves {}
  foreach inst [$block getInsts] {
    if {![matches_any [[$inst getMaster] getName] $master_patterns]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {![matches_any [[$output getNet] getName] $net_patterns]} {
      continue
    }
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row_box ""
    foreach row [$block getRows] {
      set candidate [$row getBBox]
      if {$centre_x > [$candidate xMin] && $centre_x < [$candidate xMax] &&
          $centre_y > [$candidate yMin] && $centre_y < [$candidate yMax]} {
        set row_box $candidate
        break
      }
    }
    if {$row_box eq ""} {
      utl::error FLW 587 "clock buffer [$inst getName] stands on no row"
    }
    set left {}
    set right {}
    foreach {x y} $feeds {
      if {$y < [$box yMin] - $um / 10 || $y > [$box yMax] + $um / 10 || $x < [$row_box xMin] || $x > [$row_box xMax]} {
        continue
      }
      if {$x < $centre_x} {
        lappend left $x
      } else {
        lappend right $x
      }
    }
    if {[llength $left] && [llength $right]} {
      continue
    }
    if {[llength $left] == 0 && [llength $right] == 0} {
      utl::error FLW 588 "clock buffer [$inst getName] has no VDD via on its row"
    }
    set target [expr {[llength $left] ? [tcl::mathfunc::max {*}$left] : [tcl::mathfunc::min {*}$right]}]
    if {abs($target - $centre_x) > $strap_pitch / 2} {
      lappend moves $inst $target
    }
  }
  return $moves
}
