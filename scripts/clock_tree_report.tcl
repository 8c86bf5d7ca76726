set level $::env(LEVEL)
set corner $::env(CORNER)
set port_dir $::env(PORT_DIR)
set failures 0

proc judge {passed item text} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
}

# LIMITS
# Insertion and skew in ps: the specification's limit over the whole hierarchy,
# then the share planned for the tree inside a partition.
set limits {
  core_clk {insertion 600 skew 100 partition_insertion 200 partition_skew 40}
  rx_clk   {insertion 350 skew 80 partition_insertion 250 partition_skew 60}
}

# INPUTS
if {$level eq "ibuf_port"} {
  set inputs [list $port_dir/final.odb $port_dir/final_$corner.spef $::env(SDC_FILE)]
} else {
  set inputs [list $port_dir/final.v $port_dir/final_$corner.spef $::env(TOP_NETLIST) $::env(TOP_SPEF) \
    $::env(SDC_FILE)]
}
set missing {}
foreach input $inputs {
  if {![file isfile $input]} {
    lappend missing $input
  }
}
if {[llength $missing]} {
  judge 0 "inputs $level $corner" "missing [join $missing {, }]"
  exit 1
}

# DESIGN
# The partition is read from its final database in OpenROAD. The top is read
# flat in OpenSTA, each partition as its netlist with its own parasitics, so
# that its registers count towards the whole hierarchy.
if {[catch {
  if {$level eq "ibuf_port"} {
    set corners [list $corner]
    source $::env(SCRIPTS_DIR)/setup.tcl
    source $::env(SCRIPTS_DIR)/timing.tcl
    open_tree_design $port_dir/final.odb $port_dir/final_$corner.spef
    set clocks {core_clk rx_clk}
  } else {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    foreach vt {L SL} {
      foreach lib [list \
          asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
          asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
          asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
          asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
          asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib] {
        read_liberty $lib_dir/$lib
      }
    }
    read_liberty $lib_dir/fakeram_256x128.lib
    read_verilog $port_dir/final.v
    read_verilog $::env(TOP_NETLIST)
    link_design ibuf_top
    read_spef $::env(TOP_SPEF)
    foreach index {0 1 2 3 4 5 6 7} {
      read_spef -path u_port$index $port_dir/final_$corner.spef
    }
    set clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set clocks {core_clk rx0_clk rx1_clk rx2_clk rx3_clk rx4_clk rx5_clk rx6_clk rx7_clk pclk}
  }
} message]} {
  judge 0 "design $level $corner" "cannot be read: $message"
  exit 1
}

# INSERTION AND SKEW
foreach clock $clocks {
  set kind [expr {[string match rx*_clk $clock] ? "rx_clk" : $clock}]
  if {[catch {::clock_arrival::measure $clock} measured]} {
    judge 0 "tree $clock $corner" "cannot be measured: $measured"
    continue
  }
  lassign $measured name pins means
  if {[dict size $means] != 1} {
    judge 0 "tree $clock $corner" "no propagated tree reaches a register"
    continue
  }
  # OpenSTA names its one corner itself, so the corner is taken as found.
  set scene [lindex [dict keys $means] 0]

  # The limits hold for flops. The SRAM clock pins hang on their own early
  # branch, so they are listed apart.
  set flop_times {}
  set memory_times {}
  dict for {pin corners} $pins {
    set time [expr {[dict get $corners $scene] * 1e12}]
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $cell is_memory]} {
      lappend memory_times $time
    } else {
      lappend flop_times $time
    }
  }
  if {[llength $flop_times] == 0} {
    judge 0 "tree $clock $corner" "no flop on the tree"
    continue
  }
  set low [tcl::mathfunc::min {*}$flop_times]
  set high [tcl::mathfunc::max {*}$flop_times]
  set mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
  set spread [expr {$high - $low}]
  set figures [format "min %.1f mean %.1f max %.1f ps over %d flops" $low $mean $high [llength $flop_times]]
  if {[llength $memory_times]} {
    set early [tcl::mathfunc::min {*}$memory_times]
    set late [tcl::mathfunc::max {*}$memory_times]
    puts [format "INFO memories $clock $corner: %d clock pins at %.1f to %.1f ps, %.1f to %.1f ps ahead of the flops' mean" \
      [llength $memory_times] $early $late [expr {$mean - $late}] [expr {$mean - $early}]]
  }

  # The APB clock has no limit, so its figures are printed only.
  if {![dict exists $limits $kind]} {
    puts "INFO insertion $clock $corner: $figures, skew [format %.1f $spread] ps (no limit)"
    continue
  }
  set limit [dict get $limits $kind]
  if {$level eq "ibuf_port"} {
    set insertion_note [format "limit %d over the hierarchy, %d planned in the partition" \
      [dict get $limit insertion] [dict get $limit partition_insertion]]
    set skew_note [format "limit under %d over the hierarchy, %d planned in the partition" \
      [dict get $limit skew] [dict get $limit partition_skew]]
  } else {
    set insertion_note [format "limit %d" [dict get $limit insertion]]
    set skew_note [format "limit under %d" [dict get $limit skew]]
  }
  judge [expr {$high <= [dict get $limit insertion]}] "insertion $clock $corner" "$figures ($insertion_note)"
  judge [expr {$spread < [dict get $limit skew]}] "skew $clock $corner" [format "%.1f ps (%s)" $spread $skew_note]
}

if {$level eq "ibuf_port"} {
  puts "NOTE the partition's own tree only. The whole-hierarchy figures come from the flat top."
}
exit [expr {$failures ? 1 : 0}]
