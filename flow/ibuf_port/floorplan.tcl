source $::env(SCRIPTS_DIR)/setup.tcl
source $::env(SCRIPTS_DIR)/pins.tcl
open_design $build_dir/synth.v

set block [ord::get_db_block]
set db [ord::get_db]

# SYNTHESIS BUFFERS
remove_buffers

# SCAN FLOPS
# scan_replace crashes on this kit, so every flop is replaced by its SDFH twin
# here, under the same name. Both have D, CLK and QN, and SDFH adds SI and SE.
# The chains are stitched after global placement.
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
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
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
    utl::error FLW 911 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
utl::info FLW 912 "$swapped flops swapped to scan flops"

# SCAN OUTPUT TIES
# The RTL ties scan_out low until the chains exist. Each port gets a fresh net,
# and the tie cell and its buffers are removed once nothing else reads them.
proc remove_dead_driver {net} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

foreach port [bus_ports scan_out*] {
  set bterm [$block findBTerm $port]
  set tie [$bterm getNet]
  $bterm disconnect
  $tie rename "${port}_tie"
  $bterm connect [odb::dbNet_create $block $port]
  remove_dead_driver $tie
}

# OUTLINE
# The core is sized from the scan netlist's cell area, with a margin of two
# rows and ten sites around it. The margin is counted into the aspect ratio.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set cell_area [expr {$cell_area / pow([$block getDbUnitsPerMicron], 2)}]

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set row 0.27
set site 0.054
set margin 0.54
set linear [expr {2 * $margin / $aspect - 2 * $margin}]
set height [expr {(-$linear + sqrt($linear * $linear + 4 * $cell_area / ($aspect * $utilization))) * $aspect / 2}]
set core_height [expr {round($height / $row) * $row}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {round($die_height / $aspect / $site) * $site}]
set core_width [expr {$die_width - 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

utl::info FLW 913 [format "cell area %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $die_width $die_height $core_width $core_height \
  [expr {100 * $cell_area / ($core_width * $core_height)}]]

# TIE CELLS
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$tie] 0]
}

# TAPS
# The kit wants every cell within 30 um of a tap along both its wells. Taps
# every 25 um in a checkerboard keep all cells well inside that.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# PINS
# The receive interface and the chain ports are on the outer (north) edge,
# with rx_clk at the centre. The inner (south) edge carries the write ports
# over the west half, where the bank pair sits, core_clk at the centre, and
# then the descriptors and the configuration towards the east.
set centre [expr {$die_width / 2}]
set gap 1.0
set west_end [expr {$centre - $gap}]
set east_start [expr {$centre + $gap}]
set edge_end [expr {$die_width - $margin}]

place_pin_row [list {*}[bus_ports scan_in*] rx_rst_n {*}[lrange [bus_ports rx_data*] 0 63]] \
  M5 N $margin $west_end
place_pin_row rx_clk M5 N [expr {$centre - 0.1}] [expr {$centre + 0.1}]
place_pin_row [list {*}[lrange [bus_ports rx_data*] 64 127] rx_valid rx_sop rx_eop \
    {*}[bus_ports rx_empty*] rx_error {*}[bus_ports scan_out*]] \
  M5 N $east_start $edge_end

set write_pins {}
foreach bank {0 1} {
  lappend write_pins wr${bank}_req wr${bank}_ack {*}[bus_ports wr${bank}_addr*] {*}[bus_ports wr${bank}_data*]
}
place_pin_row $write_pins M5 S $margin $west_end
place_pin_row core_clk M5 S [expr {$centre - 0.1}] [expr {$centre + 0.1}]
place_pin_row [list core_rst_n scan_en wrq_high {*}[bus_ports rd_done*] \
    {*}[bus_ports desc_valid*] {*}[bus_ports desc_addr*] {*}[bus_ports desc_len*] {*}[bus_ports desc_pop*] \
    enable {*}[bus_ports ring_split*] \
    cfg_sel cfg_write {*}[bus_ports cfg_addr*] {*}[bus_ports cfg_wdata*] {*}[bus_ports cfg_rdata*] cfg_ack] \
  M5 S $east_start $edge_end

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 914 "pin [$bterm getName] is not placed"
  }
}

save_stage floorplan
