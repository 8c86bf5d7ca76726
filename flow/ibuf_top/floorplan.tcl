source flow/scripts/setup.tcl
source flow/scripts/pins.tcl
open_design $build_dir/synth.v

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SCAN FLOPS
# scan_replace crashes on this kit, so every flop is replaced by its SDFH twin
# under the same name. Both have D, CLK and QN, and SDFH adds SI and SE. The
# chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    utl::error FLW 13 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
utl::info FLW 14 "$swapped flops swapped to scan flops"

# SCAN OUTPUT TIES
# The RTL ties the top chains' outputs low. Each gets a fresh net, and the tie
# cell goes once nothing else reads it.
foreach chain {32 33 34 35 36} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tie [$bterm getNet]
  $bterm disconnect
  $tie rename "scan_out_tie_$chain"
  $bterm connect [odb::dbNet_create $block "scan_out\[$chain\]"]
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      if {$driver ne "NULL"} {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tie
    }
  }
}

# DIE AND ROWS
# The die is set by the partition's outline: four partitions in a row with
# three channels of 11.976 um and an edge margin of 6.048 um at the west and
# east. place_macro moves a block up onto the 0.048 um grid of its pins, and a
# partition is 113.4 um wide, so a channel can be 11.976 or 12.024 um, and
# only the first keeps inside the 12 um limit. The height is set by the two partition rows
# and the band of SRAMs between them (see the plan's die derivation).
# The core keeps four rows off the die edge, so the outer rails stay inside it.
set partition_master [[ord::get_db] findMaster ibuf_port]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set site_width 0.054
set channel 11.976
set side_margin [expr {112 * $site_width}]
set edge_margin 6.0
set die_width [expr {4 * $partition_width + 3 * $channel + 2 * $side_margin}]
set die_height 260.0
set core_inset 1.08
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] \
    [expr {$die_height - $core_inset}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
utl::info FLW 10 [format "die %.3f x %.3f um for a partition %.3f um wide" $die_width $die_height \
  $partition_width]

proc find_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# PARTITIONS
# The partitions stand in two rows of four, 11.976 um apart. Their outer edges
# stay 6 um from the north and south die edges. The upper row is in R0. The
# lower row is turned by R180, which faces its inner edge to the band and puts
# its write pins over its own bank pair.
set slot_pitch [expr {$partition_width + $channel}]
set lower_orient R180

foreach inst [find_instances ibuf_port] {
  if {![regexp {^u_port(\d)$} [$inst getName] -> port]} {
    utl::error FLW 9 "unexpected partition instance [$inst getName]"
  }
  set x [format %.3f [expr {$side_margin + ($port % 4) * $slot_pitch}]]
  if {$port < 4} {
    place_macro -macro_name [$inst getName] -orientation R0 \
      -location [list $x [expr {$die_height - $edge_margin - $partition_height}]]
  } else {
    place_macro -macro_name [$inst getName] -orientation $lower_orient \
      -location [list $x $edge_margin]
  }
}

foreach row {{0 1 2 3} {4 5 6 7}} {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set left_box [[[ord::get_db_block] findInst u_port$left] getBBox]
    set right_box [[[ord::get_db_block] findInst u_port$right] getBBox]
    set gap [ord::dbu_to_microns [expr {[$right_box xMin] - [$left_box xMax]}]]
    if {$gap > 12.0} {
      utl::error FLW 13 [format "channel between u_port%d and u_port%d is %.3f um" $left $right $gap]
    }
  }
}

# SRAMS
# Eight bank pairs stand in one row across the band, with equal gaps between
# them and at both ends of the core. Pair 2k holds port k's banks (upper row)
# and pair 2k+1 port k+4's (lower row), so each column of two partitions has
# its four banks below it. Bank 0 is mirrored so that the pins of a pair face
# the 25 um gap.
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set sram_gap 25.0
set sram_y [expr {($die_height - $sram_height) / 2}]
set pair_width [expr {2 * $sram_width + $sram_gap}]
set core_width [expr {$die_width - 2 * $core_inset}]
set pair_space [expr {($core_width - 8 * $pair_width) / 9}]
if {$pair_space < 2.0} {
  utl::error FLW 11 [format "eight bank pairs leave %.2f um between them" $pair_space]
}
# Pair positions are rounded down to the site grid.
proc on_sites {x} {
  return [expr {floor($x / 0.054 + 1e-6) * 0.054}]
}
set sram_count 0
foreach inst [find_instances fakeram_256x128] {
  if {![regexp {^u_bank_p(\d)_b(\d)/} [$inst getName] -> port bank]} {
    utl::error FLW 2 "unexpected SRAM instance [$inst getName]"
  }
  set pair [expr {2 * ($port % 4) + ($port >= 4)}]
  set x [on_sites [expr {$core_inset + $pair_space + $pair * ($pair_width + $pair_space)}]]
  if {$bank == 0} {
    place_macro -macro_name [$inst getName] -orientation MY -location [list $x $sram_y]
  } else {
    place_macro -macro_name [$inst getName] -orientation R0 \
      -location [list [on_sites [expr {$x + $sram_width + $sram_gap}]] $sram_y]
  }
  incr sram_count
}
if {$sram_count != 16} {
  utl::error FLW 3 "found $sram_count SRAMs, expected 16"
}

foreach inst [concat [find_instances ibuf_port] [find_instances fakeram_256x128]] {
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows shorter than 14 um (channels, side margins, gaps between SRAM columns)
# are removed, because the tap inserter leaves them without taps.
set macro_halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# TOP PINS OVER THE PARTITIONS
# Every receive and chain port of the top wires straight to the partition pin
# below it (rxN_clk through its clock mux), so each top pin takes the x of that
# partition pin.
set die_area [$block getDieArea]
set partition_pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set port_name [$bterm getName]
  if {![regexp {^(rx\d_|scan_in\[|scan_out\[)} $port_name]} {
    continue
  }
  set partition_iterm ""
  if {[regexp {^rx(\d)_clk$} $port_name -> port]} {
    set partition_iterm [[$block findInst u_port$port] findITerm rx_clk]
  } else {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "ibuf_port"} {
        set partition_iterm $iterm
        break
      }
    }
  }
  if {$partition_iterm eq ""} {
    continue
  }
  set box [$partition_iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[ord::dbu_to_microns [$box yMin]] > $die_height / 2} {
    set y $die_height
  } else {
    set y 0
  }
  place_pin -pin_name $port_name -layer M5 -location [list $x $y] -force_to_die_boundary
  lappend partition_pins $port_name
}
utl::info FLW 4 "[llength $partition_pins] top pins placed over their partition pins"

# OTHER TOP PINS
# The neighbor bus is on M6 at equal heights on both edges, so blocks can be
# chained edge to edge. Everything else on the west and east edges is on M4.
set band_low [expr {$edge_margin + $partition_height + 3.0}]
set band_high [expr {$die_height - $edge_margin - $partition_height - 3.0}]
set centre [expr {$die_width / 2}]

place_pin_row {core_clk core_rst_n scan_clk scan_en test_mode} M5 N \
  [expr {$centre - $channel / 2 + 1.0}] [expr {$centre + $channel / 2 - 1.0}]
place_pin_row [bus_ports nbr_in*] M6 W $band_low $band_high
place_pin_row [bus_ports nbr_out*] M6 E $band_low $band_high

set west_pins [concat {pclk presetn psel penable pwrite} [bus_ports paddr*] [bus_ports pwdata*] \
  [bus_ports prdata*] {pready pslverr} {scan_in[32] scan_in[33] scan_in[34] scan_in[35]} \
  {scan_in[36] scan_out[36]}]
place_pin_row $west_pins M4 W $band_low $band_high

set east_pins [concat [bus_ports slot_data*] [bus_ports slot_valid*] [bus_ports slot_sop*] \
  [bus_ports slot_eop*] [bus_ports slot_class*] [bus_ports slot_port*] [bus_ports slot_bytes*] \
  slot_credit {scan_out[32] scan_out[33] scan_out[34] scan_out[35]}]
place_pin_row $east_pins M4 E $band_low $band_high

set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 5 "top pins without a place: $unplaced"
}

# CLOCK MUXES
# Each mux is fixed in the edge margin next to the pin it serves, in the
# nearest row and on the nearest free sites, because taps already stand in the
# rows.
proc place_cell_near {inst_name x y} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set width [[$inst getMaster] getWidth]
  set target_x [ord::microns_to_dbu $x]
  set target_y [ord::microns_to_dbu $y]
  set best ""
  set best_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$target_x < [$box xMin] || $target_x >= [$box xMax]} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 6 "no row at $x for $inst_name"
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set row_y [$box yMin]
  set taken {}
  foreach other [$block getInsts] {
    if {![$other isPlaced]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend taken [list [$other_box xMin] [$other_box xMax]]
    }
  }
  set start [expr {[$box xMin] + (($target_x - [$box xMin]) / $site) * $site}]
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach span $taken {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$best getOrient]
        $inst setLocation $candidate $row_y
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  utl::error FLW 7 "no free site near $x $y for $inst_name"
}

proc pin_centre {bterm_name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $bterm_name] getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Margin rows that the halo leaves between a partition and the die edge.
set margin_offset [expr {($core_inset + $edge_margin - $macro_halo) / 2}]
foreach mux {u_rx0 u_rx1 u_rx2 u_rx3 u_rx4 u_rx5 u_rx6 u_rx7 u_core} {
  set port_name [string range $mux 2 end]_clk
  lassign [pin_centre $port_name] x y
  if {$y > $die_height / 2} {
    set y [expr {$die_height - $margin_offset}]
  } else {
    set y $margin_offset
  }
  place_cell_near ${mux}_clock_mux/u_mode_invert [expr {$x - 0.5}] $y
  place_cell_near ${mux}_clock_mux/u_select $x $y
}
lassign [pin_centre pclk] x y
place_cell_near u_apb_clock_mux/u_mode_invert 2.0 $y
place_cell_near u_apb_clock_mux/u_select 2.5 $y

# REPORTS
set core_rows 0
foreach row [$block getRows] {
  incr core_rows
}
utl::info FLW 8 "$core_rows rows after cutting, [llength [find_instances TAPCELL_ASAP7_75t_L]] taps"
report_design_area

save_stage floorplan
