# Instances whose name marks them as hold buffers, and their area in um2
proc hold_buffer_area {} {
  set block [ord::get_db_block]
  set count 0
  set area 0
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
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

# Insertion delay of each clock at each corner: least, mean and most over its
# registers, in ps
proc report_insertion {} {
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    if {![dict size $means]} {
      puts "clock $name: ideal"
      continue
    }
    dict for {corner mean} $means {
      set low 1.0
      set high 0.0
      dict for {pin corners} $pins {
        if {![dict exists $corners $corner]} {
          continue
        }
        set time [dict get $corners $corner]
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
      }
      puts [format "clock %-9s %-5s registers %5d  insertion min %5.1f mean %5.1f max %5.1f  spread %5.1f ps" \
        $name $corner [dict size $pins] [expr {$low * 1e12}] [expr {$mean * 1e12}] \
        [expr {$high * 1e12}] [expr {($high - $low) * 1e12}]]
    }
  }
}

proc report_line {report text} {
  puts $text
  set channel [open $report a]
  puts $channel $text
  close $channel
}

# Slack summary and clock figures, to the screen and a report file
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
  tee -file $report -append {report_clock_skew -digits 1}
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

# A database with a built tree. The SDC is read once the latencies can be
# estimated, because the port budgets count from the mean arrival. The SLVT
# cells stay free for repair.
proc open_tree_design {input parasitics} {
  global dont_use
  read_db $input
  set_parasitics
  switch $parasitics {
    placement {estimate_parasitics -placement}
    global {estimate_parasitics -global_routing}
    default {
      foreach corner $::corners {
        read_spef -corner $corner $parasitics
      }
    }
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set_dont_use $dont_use
}
