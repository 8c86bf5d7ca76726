# Shift-mode balance of the receive trees on the routed top. The scan clock
# tree was balanced on placement estimates, and on the extracted layout of
# run top-route-3 the receive trees shifted late enough against the top's
# registers that the MAC inputs missed hold by 64.1 ps at SS. This session
# reads every shift-mode hold path that starts or ends on a receive tree and
# chooses delay chains at the scan inputs of the clock muxes: the core and APB
# muxes take a common chain, which moves the top's registers and so the
# reference of every port, and each receive mux takes a shorter one. The
# repair session inserts them.
set corners {slow fast}
source flow/scripts/setup.tcl
source $::env(TOP_FLOW)/stage.tcl
open_tree_design $build_dir/routed.odb $build_dir/routed.spef 1
report_stage eco_shift_before

# RECEIVE TREE PATHS
# Capture on receive tree N: the path ends at a MAC input of u_portN, whose
# check is against rx_clk. Launch from receive tree N: the path starts at
# u_portN/rx_clk. The scan inputs of the receive chains keep 1 ns of least
# input delay and are left out. An earlier receive tree gains on the first kind and loses on the second.
set bound 300
set slacks {}
set counted 0
set partition_inputs [get_pins -of_objects [get_cells u_port*] -filter "direction == input"]
set receive_clocks [get_pins u_port*/rx_clk]

# Each search frees the path ends of the one before, so every list is read
# before the next search.
proc read_paths {path_ends corner} {
  upvar slacks slacks counted counted
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set kind ""
    if {[regexp {^u_port(\d)/rx_(data|valid|sop|eop|empty|error)} $end -> port]} {
      set kind capture
    } elseif {[regexp {^u_port(\d)/rx_clk$} $start -> port]} {
      set kind launch
    }
    if {$kind eq ""} {
      continue
    }
    incr counted
    set key [list $port $kind $corner]
    if {![dict exists $slacks $key] || $slack < [lindex [dict get $slacks $key] 0]} {
      dict set slacks $key [list $slack $start $end]
    }
  }
}
foreach corner $corners {
  read_paths [find_timing_paths -path_delay min -corner $corner -slack_max $bound -to $partition_inputs \
    -group_path_count 20000 -endpoint_path_count 1] $corner
  read_paths [find_timing_paths -path_delay min -corner $corner -slack_max $bound -from $receive_clocks \
    -group_path_count 20000 -endpoint_path_count 1] $corner
}
if {$counted == 0} {
  utl::error FLW 960 "no shift-mode hold path under $bound ps starts or ends on a receive tree"
}
dict for {key value} $slacks {
  utl::info FLW 961 [format "receive tree %s, %s, %s: worst hold %.1f ps (%s to %s)" \
    {*}$key {*}$value]
}

# DELAY STEP
# One BUFx2 on a short wire, at each corner, in ps.
set step {slow 24.0}
lassign [::clock_arrival::measure scan_clk] name pins means
dict set step fast [expr {24.0 * [dict get $means fast] / [dict get $means slow]}]

# CHOICE
# For a common chain of C buffers at the core and APB muxes and R buffers at
# receive mux N, receive tree N leads the rest by (C - R) steps. Slack beyond
# 30 ps counts as enough. Each receive mux takes the smallest lead that gives
# its worst path the most such slack at both corners, and C is the least that
# gives the best worst case over all trees.
set enough 30.0
proc tree_slack {slacks port lead_count step enough} {
  set worst $enough
  foreach corner {slow fast} {
    set lead [expr {$lead_count * [dict get $step $corner]}]
    foreach kind {capture launch} sign {1 -1} {
      set key [list $port $kind $corner]
      if {[dict exists $slacks $key]} {
        set worst [expr {min($worst, [lindex [dict get $slacks $key] 0] + $sign * $lead)}]
      }
    }
  }
  return $worst
}

set best_worst -1e9
set best_common 0
set best_counts {}
for {set common 0} {$common <= 12} {incr common} {
  set worst $enough
  set counts {}
  foreach port {0 1 2 3 4 5 6 7} {
    set port_best -1e9
    set port_count $common
    set leads {}
    for {set count 0} {$count <= 12} {incr count} {
      lappend leads [list [expr {$common - $count}] [expr {abs($common - $count)}]]
    }
    set leads [lmap entry [lsort -integer -index 1 $leads] {lindex $entry 0}]
    foreach lead $leads {
      set value [tree_slack $slacks $port $lead $step $enough]
      if {$value > $port_best + 0.05} {
        set port_best $value
        set port_count [expr {$common - $lead}]
      }
    }
    dict set counts $port $port_count
    set worst [expr {min($worst, $port_best)}]
  }
  if {$worst > $best_worst + 0.05} {
    set best_worst $worst
    set best_common $common
    set best_counts $counts
  }
}

set channel [open $build_dir/eco_shift.txt w]
puts $channel [list u_core_clock_mux/u_select $best_common]
puts $channel [list u_apb_clock_mux/u_select $best_common]
dict for {port count} $best_counts {
  puts $channel [list u_rx${port}_clock_mux/u_select $count]
}
close $channel
utl::info FLW 962 [format "scan inputs: core and APB muxes %d buffers, receive muxes %s; worst receive tree hold %.1f ps" \
  $best_common [join [dict values $best_counts] " "] $best_worst]
