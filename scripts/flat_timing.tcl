set corner $::env(CORNER)
set mode $::env(MODE)
set port_dir $::env(PORT_DIR)
set report_dir $::env(REPORT_DIR)
set sdc $::env(CONSTRAINTS)/ibuf_top.$mode.sdc
set label "$mode $corner"
set failures 0

proc judge {passed item text} {
  global failures label
  if {!$passed} {
    incr failures
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] flat $item $label: $text"
}

# INPUTS
set missing {}
foreach input [list $port_dir/final.v $port_dir/final_$corner.spef $::env(TOP_NETLIST) $::env(TOP_SPEF) $sdc] {
  if {![file isfile $input]} {
    lappend missing $input
  }
}
if {[llength $missing]} {
  judge 0 inputs "missing [join $missing {, }]"
  exit 1
}

# DESIGN
source [file join [file dirname [info script]] flat_design.tcl]
if {[catch {
  read_flat_design $corner $mode $sdc $port_dir $::env(TOP_NETLIST) $::env(TOP_SPEF)
} message]} {
  judge 0 design "cannot be read: $message"
  exit 1
}

# PARASITICS
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
file mkdir $report_dir
set unannotated_report $report_dir/${mode}_${corner}_parasitics.rpt
set channel [open $unannotated_report w]
puts $channel $annotation
close $channel
# The tree's dummy loads, unused tie cells and unread inputs drive no load and
# count as unannotated, so a driver whose net has no load, or no net, is left
# out: such a net has no delay. A name that can't be looked up still counts.
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  judge 0 parasitics "annotation report cannot be read"
} else {
  set unannotated {}
  foreach line [split $annotation "\n"] {
    # Drivers are indented by one space, their missing loads by two.
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      set nets [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]]} {
      set nets [get_nets -quiet $name]
    }
    if {[llength $driver] || [llength [get_ports -quiet $name]]} {
      if {![llength $nets]} {
        continue
      }
      set loads [concat [get_pins -quiet -of_objects $nets -filter "direction == input"] \
        [get_ports -quiet -of_objects $nets -filter "direction == output"]]
      if {![llength $loads]} {
        continue
      }
    }
    lappend unannotated $name
  }
  set count [llength $unannotated]
  judge [expr {$count == 0}] parasitics [expr {$count ?
    "$count drivers of nets not or partly annotated ([join [lrange $unannotated 0 2] {, }] ...), listed in $unannotated_report" :
    "every driven net annotated"}]
}

# SLACK AND WORST PATHS
foreach {side check} {max setup min hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set paths $report_dir/${mode}_${corner}_$check.rpt
  report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
  if {![string is double -strict $slack] || $slack > 1e20} {
    judge 0 $check "no constrained path"
  } else {
    judge [expr {$slack >= 0}] $check [format "worst slack %.1f ps, worst paths in %s" $slack $paths]
  }
}
exit [expr {$failures ? 1 : 0}]
