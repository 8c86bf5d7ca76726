source flow/scripts/setup.tcl
open_design $build_dir/placed.odb
set block [ord::get_db_block]
set reports $build_dir/reports
estimate_parasitics -placement

# TIMING
# Paths into and out of a partition rest on its abstract view, so the
# top-internal groups are reported apart.
proc registers_of {prefix} {
  set found {}
  foreach cell [all_registers -edge_triggered -cells] {
    if {[string match ${prefix}* [get_full_name $cell]]
        && [get_property $cell ref_name] ne "fakeram_256x128"} {
      lappend found $cell
    }
  }
  return $found
}

proc worst_path {name from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    return [format "%-30s no path" $name]
  }
  set path [lindex $paths 0]
  return [format "%-30s %8.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *]
set partitions [get_cells -filter "ref_name == ibuf_port" *]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set partition_inputs [get_pins -of_objects $partitions -filter "direction == input"]
set slot_ports [get_ports {slot_data[*] slot_valid[*] slot_sop[*] slot_eop[*] slot_class[*] slot_port[*] slot_bytes[*]}]

set lines {}
lappend lines [worst_path "packer loop (S0)" [registers_of u_packer/] [registers_of u_packer/]]
lappend lines [worst_path "S0 to SRAM pins (S1)" [registers_of u_packer/] $sram_inputs]
lappend lines [worst_path "partition to SRAM pins" $partitions $sram_inputs]
lappend lines [worst_path "SRAM to read register (S2)" $srams [registers_of u_bank_p]]
lappend lines [worst_path "read register to column (S3)" [registers_of u_bank_p] [registers_of u_xbar/]]
lappend lines [worst_path "crossbar (S3 to S4)" [registers_of u_xbar/] [registers_of u_xbar/]]
lappend lines [worst_path "crossbar to slot (S4)" [registers_of u_xbar/] [registers_of u_slot_out/]]
lappend lines [worst_path "slot register to pins" [registers_of u_slot_out/] $slot_ports]
lappend lines [worst_path "credit pin to register" [get_ports slot_credit] [all_registers -edge_triggered]]
lappend lines [worst_path "neighbor pins to stage 1" [get_ports {nbr_in[*]}] [registers_of u_passthru/]]
lappend lines [worst_path "neighbor stage 2 to pins" [registers_of u_passthru/] [get_ports {nbr_out[*]}]]
lappend lines [worst_path "register block" [registers_of u_regs/] [registers_of u_regs/]]
lappend lines [worst_path "top to partition inputs" [all_registers -edge_triggered] $partition_inputs]
lappend lines [worst_path "partition outputs to top" $partitions [all_registers -edge_triggered]]

set timing_file $reports/place_timing.rpt
report_tns -digits 1 > $timing_file
report_wns -digits 1 >> $timing_file
report_worst_slack -max -digits 1 >> $timing_file
report_worst_slack -min -digits 1 >> $timing_file
set file [open $timing_file a]
puts $file [join $lines "\n"]
close $file
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} >> $timing_file

# PLACEMENT FIGURES
# The band lies between the inner edges of the two partition rows.
set band_low 0.0
set band_high 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ibuf_port"} {
    set box [$inst getBBox]
    set y_min [ord::dbu_to_microns [$box yMin]]
    set y_max [ord::dbu_to_microns [$box yMax]]
    if {$y_min > 130} {
      set band_high [expr {min($band_high, $y_min)}]
    } else {
      set band_low [expr {max($band_low, $y_max)}]
    }
  }
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [ord::dbu_to_microns [$box yMin]]
  if {$y >= $band_low && $y < $band_high} {
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
}

# Boxes of macros and cells for the picture, tagged by master or module.
proc box_line {tag box} {
  return [format "%s %.3f %.3f %.3f %.3f" $tag [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set boxes [open $build_dir/placed.boxes w]
puts $boxes [box_line die [$block getDieArea]]

set band_cell_area 0.0
set cell_area 0.0
set cells 0
set taps 0
set modules {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $boxes [box_line [$master getName] [$inst getBBox]]
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y >= $band_low && $y < $band_high} {
    set band_cell_area [expr {$band_cell_area + $area}]
  }
  set module [lindex [split [$inst getName] /] 0]
  regsub {^u_bank_p\d_b\d$} $module u_bank module
  if {[lsearch {u_apb u_regs u_packer u_xbar u_slot_out u_passthru u_bank} $module] < 0} {
    if {![string match TAPCELL* [$master getName]]} {
      puts $boxes [box_line other $box]
    }
    continue
  }
  puts $boxes [box_line $module $box]
  if {![dict exists $modules $module]} {
    dict set modules $module {0 0.0 0.0 1e9 -1e9}
  }
  lassign [dict get $modules $module] count x_sum y_sum x_min x_max
  dict set modules $module [list [incr count] [expr {$x_sum + $x}] [expr {$y_sum + $y}] \
    [expr {min($x_min, $x)}] [expr {max($x_max, $x)}]]
}

set file [open $reports/place_figures.rpt w]
puts $file [format "standard cells %d, %.0f um2 (and %d taps)" $cells $cell_area $taps]
puts $file [format "band %.2f to %.2f um: rows %.0f um2, cells and taps %.0f um2, utilization %.1f%%" \
  $band_low $band_high $row_area $band_cell_area [expr {100.0 * $band_cell_area / $row_area}]]
puts $file "module       cells   centre x, y (um)   x range (um)"
dict for {module figures} $modules {
  lassign $figures count x_sum y_sum x_min x_max
  puts $file [format "%-12s %6d   %6.1f %6.1f      %6.1f to %6.1f" $module $count \
    [expr {$x_sum / $count}] [expr {$y_sum / $count}] $x_min $x_max]
}

# Stage 1 and stage 2 of the neighbor bus, each on its own.
close $boxes
foreach stage {stage nbr_out} {
  set x_sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "u_passthru/${stage}*" [$inst getName]]} {
      set box [$inst getBBox]
      set x_sum [expr {$x_sum + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      incr count
    }
  }
  if {$count > 0} {
    puts $file [format "neighbor %-8s %4d flops, centre x %6.1f um" $stage $count [expr {$x_sum / $count}]]
  }
}
close $file
