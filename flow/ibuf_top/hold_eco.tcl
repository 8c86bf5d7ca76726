# Last hold repair of the routed top. The endpoints that the view sessions
# (each mode and corner alone) and the flat sessions found under the margin
# get BUFx2 chains at their pins, a path into a partition at the partition's
# pin, and only the new buffers' nets and their neighbors' are routed again.
set corners {slow fast}
source flow/scripts/setup.tcl
source $::env(TOP_FLOW)/stage.tcl
set stage $::env(ECO_STAGE)
set input $::env(ECO_INPUT)
open_tree_design $build_dir/$input.odb $build_dir/$input.spef
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
report_stage ${stage}_before

# NEEDS
# A BUFx2 at its load gives at least 9 ps of hold at FF, 11 ps at TT and
# 16 ps at SS. The session files hold one Tcl list a line: kind, corner,
# slack, name, and for a partition's pin the partition.
set margin $::env(HOLD_ECO_MARGIN)
set hold_gain {slow 16 typical 11 fast 9}
set hold_setup_cost 20
set hold_setup_margin 10

proc find_sta_pin {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  return $pin
}

set sessions [lsort [glob -nocomplain $build_dir/$stage/views_*.txt $build_dir/$stage/flat_*.txt]]
if {[llength $sessions] != 12} {
  utl::error FLW 562 "[llength $sessions] session files of 12 in $build_dir/$stage"
}
set hold_need [dict create]
set hold_iterms [dict create]
foreach session $sessions {
  set channel [open $session]
  set text [read $channel]
  close $channel
  foreach line [split [string trim $text] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[catch {lassign $line kind corner slack name partition}] || ![dict exists $hold_gain $corner] ||
        ![string is double -strict $slack] || $kind ni {pin load}} {
      utl::error FLW 563 "unread line in [file tail $session]: $line"
    }
    set iterms {}
    if {$kind eq "pin"} {
      set pin [find_sta_pin $name]
      if {$pin eq ""} {
        if {[llength [get_ports -quiet $name]]} {
          utl::warn FLW 564 "no hold chain at port $name ($slack ps at $corner)"
          continue
        }
        utl::error FLW 565 "no pin $name from [file tail $session]"
      }
      lappend iterms [sta::sta_to_db_pin $pin]
    } else {
      set pin [find_sta_pin $name]
      if {$pin ne ""} {
        set net [[sta::sta_to_db_pin $pin] getNet]
      } elseif {[llength [get_ports -quiet $name]]} {
        set net [[$block findBTerm $name] getNet]
      } else {
        utl::error FLW 566 "no driver $name from [file tail $session]"
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] eq $partition} {
          lappend iterms $iterm
        }
      }
      if {[llength $iterms] == 0} {
        utl::error FLW 567 "net [$net getName] of $name reaches no pin of $partition"
      }
    }
    set base_count [expr {int(ceil(($margin - $slack) / [dict get $hold_gain $corner]))}]
    foreach iterm $iterms {
      # The first buffer at a partition's pin also takes the top's wire off
      # the partition's input buffer and sharpens that buffer's input, and can
      # gain nothing: in run make-signoff-5 one such buffer (29.0 ps) made the
      # path into u_port0's cfg_wdata[10] 7.1 ps faster in flat timing at FF,
      # which then missed hold by 2.2 ps. Such a chain gets one buffer more.
      set count $base_count
      if {[[[$iterm getInst] getMaster] getName] eq "ibuf_port"} {
        incr count
      }
      set key [$iterm getId]
      dict set hold_iterms $key $iterm
      if {![dict exists $hold_need $key] || $count > [dict get $hold_need $key]} {
        dict set hold_need $key $count
      }
      utl::info FLW 568 [format "%s/%s at %.1f ps of hold at %s (%s)" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $slack $corner [file rootname [file tail $session]]]
    }
  }
}

# CHAINS
# A chain is cut short where it would take setup under 10 ps, at 20 ps of
# setup a buffer at SS.
set plan {}
set hold_short 0
dict for {key count} $hold_need {
  set iterm [dict get $hold_iterms $key]
  set setup [get_property [find_sta_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
  set allowed [expr {max(0, int(floor(($setup - $hold_setup_margin) / $hold_setup_cost)))}]
  if {$allowed < $count} {
    utl::warn FLW 569 [format "hold chain at %s/%s cut from %d to %d buffers by %.1f ps of setup slack" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $count $allowed $setup]
    set count $allowed
    incr hold_short
  }
  if {$count > 0} {
    lappend plan $iterm $count
  }
}
if {[llength $plan] == 0} {
  utl::info FLW 570 "no endpoint needs a hold buffer: the layout passes through unchanged"
  save_stage $stage
  file copy -force $build_dir/$input.spef $build_dir/$stage.spef
  report_stage $stage
  exit
}

global_route -start_incremental
set hold_buffers 0
set new_cells {}
set touched [dict create]
foreach {iterm count} $plan {
  dict set touched [[$iterm getNet] getName] 1
  set prefix "${stage}_$hold_buffers"
  delay_chain $iterm $count BUFx2_ASAP7_75t_L $prefix
  for {set index 0} {$index < $count} {incr index} {
    set net [$block findNet ${prefix}_net_$index]
    $net setSigType SIGNAL
    dict set touched [$net getName] 1
    lappend new_cells [$block findInst ${prefix}_$index]
  }
  incr hold_buffers $count
}
utl::info FLW 571 "$hold_buffers hold buffers at [expr {[llength $plan] / 2}] pins, $hold_short chains cut short by setup"

source $::env(TOP_FLOW)/eco_route.tcl
route_new_cells $new_cells $touched $stage
save_stage $stage

# CHECK
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/$stage.spef
}
set_max_transition 320 [current_design]
report_stage $stage
