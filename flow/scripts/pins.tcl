# Ports of a bus, in bit order
proc bus_ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Spread pins evenly over one die edge between two coordinates (um), on the
# routing tracks of the layer. N and S take a vertical layer, W and E a
# horizontal one. The list order runs west to east, or south to north.
proc place_pin_row {names layer edge from to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$edge eq "N" || $edge eq "S"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set low [ord::microns_to_dbu $from]
  set high [ord::microns_to_dbu $to]
  set slots {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend slots $track
    }
  }

  # Every pin keeps a free track on each side, so the top can reach it.
  set step [expr {[llength $slots] / $count}]
  if {$step < 2} {
    utl::error FLW 901 "[llength $slots] tracks on $layer for $count pins between $from and $to um"
  }
  set first [expr {([llength $slots] - $step * ($count - 1)) / 2}]

  set index 0
  foreach name $names {
    set track [ord::dbu_to_microns [lindex $slots [expr {$first + $index * $step}]]]
    switch $edge {
      N {set location [list $track [ord::dbu_to_microns [$die yMax]]]}
      S {set location [list $track [ord::dbu_to_microns [$die yMin]]]}
      W {set location [list [ord::dbu_to_microns [$die xMin]] $track]}
      E {set location [list [ord::dbu_to_microns [$die xMax]] $track]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
