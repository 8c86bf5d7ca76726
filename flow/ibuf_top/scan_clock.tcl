# SCAN CLOCK
# In shift mode scan_clk enters all ten trees at their clock muxes, and every
# port and scan port counts from its mean arrival, which the core tree sets.
# Left to the design repair, scan_clk reached the APB and receive muxes some
# 600 ps late (run top-route-1), so their trees shifted 340 ps after the core
# tree and the APB and receive inputs missed hold by up to 280 ps in shift
# mode. The scan clock therefore gets a tree of its own: a root buffer at the
# pin, a chain of buffers to each mux, and a delay chain at each mux so that
# every tree's registers see the scan clock when the core tree's do.
# Uses delay_chain, centre, partition_names, partition_insertion and
# pin_arrival from stage.tcl.

# Every instance on the repaired scan_clk net up to the muxes
proc scan_clock_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
      lappend found $inst
      foreach iterm_out [$inst getITerms] {
        if {[$iterm_out isOutputSignal] && [$iterm_out getNet] ne "NULL"} {
          lappend found {*}[scan_clock_buffers [$iterm_out getNet]]
        }
      }
    }
  }
  return $found
}

# A chain of buffers from a net to one load pin, spaced along the L-shaped
# path from the driver's place to the pin, first across and then up or down.
proc buffer_path {net x0 y0 iterm step master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  lassign [centre $iterm] x1 y1
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set count [expr {max(0, int(ceil(double($length) / $step)) - 1)}]
  $iterm disconnect
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {double($length) * $index / ($count + 1)}]
    if {$distance <= $across} {
      set x [expr {int($x0 + ($x1 > $x0 ? 1 : -1) * $distance)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {int($y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $across))}]
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
  return $count
}

# Shift-mode arrival at each tree's registers, in ps at one corner: the scan
# clock at the mux's scan input, plus the functional clock's way from the
# mux's clock input to the registers' mean
proc scan_clock_figures {muxes corner} {
  set found {}
  foreach {mux clock} $muxes {
    set scan [pin_arrival $mux/B1 scan_probe $corner]
    set functional [pin_arrival $mux/A1 $clock $corner]
    if {$clock eq "core_clk" || $clock eq "pclk"} {
      lassign [::clock_arrival::measure $clock] name pins means
      set registers [expr {[dict get $means $corner] * 1e12}]
    } else {
      regexp {rx(\d)_clk} $clock -> port
      lassign [partition_insertion $corner rx_clk] low high
      set registers [expr {[pin_arrival u_port$port/rx_clk $clock $corner] + ($low + $high) / 2}]
    }
    if {$scan eq "" || $functional eq ""} {
      utl::error FLW 320 "no arrival at $mux/B1 or $mux/A1"
    }
    dict set found $mux [expr {$scan - $functional + $registers}]
  }
  return $found
}

proc balance_scan_clock {step_delay delay_master} {
  set block [ord::get_db_block]
  set muxes [list u_core_clock_mux/u_select core_clk u_apb_clock_mux/u_select pclk]
  foreach port {0 1 2 3 4 5 6 7} {
    lappend muxes u_rx${port}_clock_mux/u_select rx${port}_clk
  }

  # The repaired net is taken apart.
  set port_net [[$block findBTerm scan_clk] getNet]
  set old [scan_clock_buffers $port_net]
  foreach {mux clock} $muxes {
    [[$block findInst $mux] findITerm B1] disconnect
  }
  foreach inst $old {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne $port_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
  }
  utl::info FLW 321 "[llength $old] buffers of the repaired scan clock removed"

  # Root buffer at the pin, and a chain to each mux.
  set pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
  set x0 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y0 [expr {min([$pin_box yMin], [[$block getCoreArea] yMax] - 2000)}]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] scan_clock_root_buffer]
  $root setLocation $x0 $y0
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $port_net
  set root_net [odb::dbNet_create $block scan_clock_root]
  $root_net setSigType CLOCK
  [$root findITerm Y] connect $root_net
  set step [ord::microns_to_dbu 60]
  set index 0
  foreach {mux clock} $muxes {
    set count [buffer_path $root_net $x0 $y0 [[$block findInst $mux] findITerm B1] $step BUFx12f_ASAP7_75t_L \
      scan_clock_path_$index]
    incr index
  }

  # A clock on the scan pin for the session only, to measure the branches;
  # test_mode keeps it out of the trees.
  create_clock -name scan_probe -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_probe]
  legalize_chains
  estimate_parasitics -placement
  for {set round 0} {$round < 4} {incr round} {
    set figures [scan_clock_figures $muxes slow]
    set target [tcl::mathfunc::max {*}[dict values $figures]]
    set delayed 0
    dict for {mux arrival} $figures {
      set count [expr {int(round(($target - $arrival) / $step_delay))}]
      if {$count > 0} {
        delay_chain [[$block findInst $mux] findITerm B1] $count $delay_master \
          [string map {/ _} "scan_clock_delay_${round}_$mux"]
        incr delayed
      }
    }
    legalize_chains
    estimate_parasitics -placement
    utl::info FLW 322 [format "shift-mode register means, slow: %s ps, target %.1f ps, %d muxes delayed" \
      [join [lmap value [dict values $figures] {format %.0f $value}] " "] $target $delayed]
    if {!$delayed} {
      break
    }
  }
  foreach corner {slow fast} {
    set figures [scan_clock_figures $muxes $corner]
    utl::info FLW 323 [format "shift-mode register means, %s: %s ps" $corner \
      [join [lmap {mux value} $figures {format "%s %.0f" [lindex [split $mux /] 0] $value}] ", "]]
  }
  delete_clock [get_clocks scan_probe]
}
