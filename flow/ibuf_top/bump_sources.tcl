# Writes the [power] sources of signoff/ibuf_top.toml from the top's grid:
#   PDN_DB=build/ibuf_top/pdn.odb SOURCES_FILE=sources.toml \
#     openroad -no_init -exit flow/ibuf_top/bump_sources.tcl
# Each supply has one bump every 50 um on both axes, and the VDD and VSS arrays
# are offset by 25 um on both. The array is centred on the die. A bump's 16 um
# pad lands on every M9 strap of its net under it, so each bump feeds the grid
# at points every 2 um along those straps inside the pad.
read_db $::env(PDN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

set bump_pitch 50.0
set pad_half 8.0
set point_step 2.0
set columns [expr {int($die_width / ($bump_pitch / 2))}]
set rows [expr {int($die_height / ($bump_pitch / 2))}]
set x_first [expr {($die_width - ($columns - 1) * $bump_pitch / 2) / 2}]
set y_first [expr {($die_height - ($rows - 1) * $bump_pitch / 2) / 2}]

proc m9_straps {net} {
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  if {[llength $straps] == 0} {
    utl::error FLW 40 "[$net getName] has no M9 strap"
  }
  return $straps
}

set lines {}
foreach net_name {VDD VSS} phase {0 1} {
  set net [$block findNet $net_name]
  set straps [m9_straps $net]
  set points {}
  for {set column $phase} {$column < $columns} {incr column 2} {
    for {set row $phase} {$row < $rows} {incr row 2} {
      set bump_x [expr {$x_first + $column * $bump_pitch / 2}]
      set bump_y [expr {$y_first + $row * $bump_pitch / 2}]
      set landed 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2}]
        set half [expr {($x1 - $x0) / 2}]
        if {abs($centre - $bump_x) > $pad_half - $half} {
          continue
        }
        for {set y [expr {$bump_y - $pad_half + $half}]} {$y <= $bump_y + $pad_half - $half + 1e-6} \
            {set y [expr {$y + $point_step}]} {
          if {$y - $half < $y0 || $y + $half > $y1} {
            continue
          }
          lappend points [format {["M9", %.3f, %.3f]} $centre $y]
          incr landed
        }
      }
      if {$landed == 0} {
        utl::error FLW 41 [format "no %s strap under the bump at %.2f %.2f" $net_name $bump_x $bump_y]
      }
    }
  }
  lappend lines "sources.$net_name = \["
  for {set index 0} {$index < [llength $points]} {incr index 6} {
    lappend lines "  [join [lrange $points $index [expr {$index + 5}]] {, }],"
  }
  lappend lines "\]"
  utl::info FLW 42 "$net_name: [llength $points] source points"
}
set channel [open $::env(SOURCES_FILE) w]
puts $channel [join $lines "\n"]
close $channel
