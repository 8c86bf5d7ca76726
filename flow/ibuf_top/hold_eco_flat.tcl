# Hold endpoints of the routed top under the last repair's margin in flat
# timing of the hierarchy, one corner and one mode a session. The partitions'
# views read some paths into a partition better than the flat netlists do (in
# run make-signoff-3, by 21 ps at FF into u_port0's write acknowledge), so a
# path that ends in a partition is mended on the top's side of its pin: the
# top driver in front of the partition's pin is named, with the partition.
# A path wholly inside a partition is reported and left alone, and one that
# misses stops the stage.
set corner $::env(CORNER)
set mode $::env(MODE)
set build_dir $::env(BUILD_DIR)
source scripts/flat_design.tcl
read_flat_design $corner $mode $::env(CONSTRAINTS)/ibuf_top.$mode.sdc $::env(PORT_DIR) \
  $build_dir/$::env(ECO_STAGE)/$::env(ECO_INPUT).v $build_dir/$::env(ECO_INPUT).spef

set margin $::env(HOLD_ECO_MARGIN)
set lines {}
set inside 0
foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  set slack [format %.1f [get_property $path_end slack]]
  set end [get_full_name [get_property $path_end endpoint]]
  if {![regexp {^(u_port\d)/} $end -> partition]} {
    lappend lines [list pin $corner $slack $end]
    continue
  }

  # The last point outside the partition drives the partition's pin.
  set driver ""
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    if {![string match $partition/* $name]} {
      set driver $name
    }
  }
  if {$driver eq ""} {
    puts "INSIDE $partition $slack $end"
    if {$slack < 0} {
      incr inside
    }
    continue
  }
  lappend lines [list load $corner $slack $driver $partition]
}

set channel [open $build_dir/$::env(ECO_STAGE)/flat_${mode}_$corner.txt w]
foreach line $lines {
  puts $channel $line
}
close $channel
puts "INFO [llength $lines] endpoints under $margin ps of hold, $inside missed inside a partition, $mode mode at $corner"
exit [expr {$inside ? 1 : 0}]
