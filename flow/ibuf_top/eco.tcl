# Repair of the routed top, from the extracted parasitics: threshold swaps for
# setup and slew, design repair, buffers on nets still over the slew limit,
# hold buffers in functional mode, and the shift-mode delay chains that
# eco_shift.tcl chose. Only new and resized cells move, and the top is then
# routed again.
set corners {slow fast}
source flow/scripts/setup.tcl
source $::env(TOP_FLOW)/stage.tcl
open_tree_design $build_dir/routed.odb $build_dir/routed.spef
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10
report_stage eco_before

set block [ord::get_db_block]

# STATE BEFORE REPAIR
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set net_before [dict create]
foreach net [$block getNets] {
  dict set net_before [$net getName] [net_pins $net]
}
set inst_before [dict create]
foreach inst [$block getInsts] {
  dict set inst_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Cells that the repair left alone are locked, so that legalization moves only
# new and resized cells.
proc legalize_changes {} {
  global inst_before
  set block [ord::get_db_block]
  set moved {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $inst_before $name]} {
      lassign [dict get $inst_before $name] master location orient
      if {$master eq [[$inst getMaster] getName] && [$inst getPlacementStatus] ne "NONE"} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
        continue
      }
    }
    lappend moved $name
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $moved
}

# Nets that the repair changed have no extracted wires in this session, and
# the resizer reads them as bare pins (EST-0027). Each gets a lumped wire
# load from its pin box instead, at the 0.46 fF/um that extraction gave the
# long crossbar nets of run top-route-6.
proc estimate_changed_nets {} {
  global net_before
  set block [ord::get_db_block]
  set um [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[dict exists $net_before $name] && [dict get $net_before $name] eq [net_pins $net]} {
      continue
    }
    set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {$sta_net eq ""} {
      set sta_net [get_nets -quiet $name]
    }
    if {$sta_net eq ""} {
      utl::error FLW 964 "no timing net for $name"
    }
    set box [$net getTermBBox]
    set_load [expr {0.46 * ([$box dx] + [$box dy]) / double($um)}] $sta_net
    incr count
  }
  utl::info FLW 963 "$count changed nets given a lumped wire load"
}

global_route -start_incremental

proc swap_to_slvt {inst} {
  set cell [get_property $inst ref_name]
  if {[regexp {^(.*_ASAP7_75t)_L$} $cell -> base]} {
    replace_cell $inst [lindex [get_lib_cells */${base}_SL] 0]
    return 1
  }
  return 0
}

# SETUP
# Every cell on a path under 15 ps of setup slack takes its SLVT flavour. The
# whole top is routed again after the repair, and sign-off then read
# nbr_in[463] at -12.6 ps where this session had left every path above 5 ps
# (run top-route-5). The resizer's own setup repair is left out: on the routed
# layout it stops with RSZ-0074, since the global routes are kept only in
# part (run top-route-2).
set swapped 0
foreach round {1 2} {
  foreach path_end [find_timing_paths -path_delay max -slack_max 15 -group_path_count 400 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      incr swapped [swap_to_slvt [get_cells -of_objects $pin]]
    }
  }
}
utl::info FLW 980 "$swapped cells on paths under 15 ps of setup slack swapped to SLVT"

# SLEW
# A driver whose net breaks the slew limit takes its SLVT flavour, and design
# repair then buffers what is still over. On the extracted wires of run
# top-route-3, 54 pins were over at SS after global route had kept a fifth of
# the limit in reserve.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set found {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend found $name
    }
  }
  return $found
}
# The route that follows the repair lengthens some wires, so this session
# works 30 ps under the 320 ps limit.
set_max_transition 290 [current_design]
set swapped 0
foreach name [slew_violators] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    incr swapped [swap_to_slvt [get_cells -of_objects $driver]]
  }
}
utl::info FLW 979 "$swapped drivers of nets over the slew limit swapped to SLVT"
# Design repair also sees its own new nets without wires. In run top-route-6
# it put BUFx2 in front of 120 um of wire, which read 557 ps once routed, so
# its buffers start at BUFx6f.
set small_buffers [get_lib_cells {*/BUFx2_ASAP7* */BUFx3_ASAP7* */BUFx4_ASAP7* */BUFx4f_ASAP7* */BUFx5_ASAP7*}]
if {[llength [slew_violators]] > 0} {
  set_dont_use $small_buffers
  if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
    utl::warn FLW 978 "design repair stopped: $message"
  }
  unset_dont_use $small_buffers
}
estimate_changed_nets
utl::info FLW 977 "[llength [slew_violators]] pins over the slew limit after design repair"

# Design repair estimates its new wires from placement, so on the extracted
# layout of run top-route-4 it left 13 pins over the limit, on nets of one to
# 52 loads whose routed wires are longer than their estimate. Their drivers
# take the next larger size, in up to three rounds.
proc cell_size {name} {
  if {[regexp {^(.+)x([0-9]+)(p[0-9]+)?f?_ASAP7_75t_([A-Z]+)$} $name -> base whole fraction vt]} {
    return [list $base [expr {$whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}] $vt]
  }
  return {}
}
proc upsize {inst} {
  set cell [get_property $inst ref_name]
  set size [cell_size $cell]
  if {$size eq ""} {
    return 0
  }
  lassign $size base strength vt
  set best ""
  set best_strength 0
  foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $lib_cell]
    if {[string match *xp* $name] || [string match *x1p* $name]} {
      continue
    }
    set other [cell_size $name]
    if {[lindex $other 0] ne $base} {
      continue
    }
    set other_strength [lindex $other 1]
    if {$other_strength > $strength && ($best eq "" || $other_strength < $best_strength)} {
      set best $lib_cell
      set best_strength $other_strength
    }
  }
  if {$best eq ""} {
    return 0
  }
  return [expr {[catch {replace_cell $inst $best}] == 0}]
}
foreach round {1 2 3} {
  set upsized 0
  foreach name [slew_violators] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      if {![info exists sized($inst)]} {
        set sized($inst) 1
        incr upsized [upsize $inst]
      }
    }
  }
  array unset sized
  utl::info FLW 969 "round $round: $upsized drivers upsized, [llength [slew_violators]] pins over the slew limit"
  if {$upsized == 0} {
    break
  }
}

# A signal net still over the limit gets a buffer between its driver and its
# loads, which then drives them all. Loads spread over more than 60 um are
# halved by position first, each half with its own buffer. A buffer halfway
# to each load pin (run top-route-5) put twenty of them on one driver net,
# which then read 520 ps. Clock nets keep their trees: a buffer there moved
# an SRAM clock 94 ps late and broke its address hold at FF.
proc load_groups {loads} {
  set xs [lmap iterm $loads {lindex [centre $iterm] 0}]
  set ys [lmap iterm $loads {lindex [centre $iterm] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set um [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $loads] < 2 || max($width, $height) <= 60 * $um} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [centre $a] $axis] - [lindex [centre $b] $axis]}
  }} $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

set slow_nets [dict create]
set clock_left 0
foreach name [slew_violators] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "SIGNAL"} {
    dict set slow_nets [$net getName] $net
  } else {
    incr clock_left
  }
}
set load_buffers 0
dict for {name net} $slow_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] > 0 || [llength $loads] == 0} {
    continue
  }
  lassign [centre $driver] driver_x driver_y
  foreach group [load_groups $loads] {
    set load_x 0
    set load_y 0
    foreach iterm $group {
      lassign [centre $iterm] x y
      incr load_x $x
      incr load_y $y
    }
    set load_x [expr {$load_x / [llength $group]}]
    set load_y [expr {$load_y / [llength $group]}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] slew_buffer_$load_buffers]
    $buffer setLocation [expr {($load_x + $driver_x) / 2}] [expr {($load_y + $driver_y) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set new_net [odb::dbNet_create $block slew_buffer_net_$load_buffers]
    [$buffer findITerm Y] connect $new_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $new_net
    }
    incr load_buffers
  }
}
utl::info FLW 968 "$load_buffers buffers on [dict size $slow_nets] signal nets still over the slew limit, $clock_left clock pins over it left alone"

# ESTIMATES
legalize_changes
estimate_changed_nets

# HOLD
# Paths into the partitions read some 5 ps better on their views than in flat
# timing of the hierarchy, so the margin is 8 ps.
#
# In shift mode the budgets of the top's own inputs count from the mean over
# every scan_clk register, receive trees included, and the chain at the core
# mux adds its variation at both ends. On run top-route-5 that left 19 nbr_in
# inputs at -12.7 ps (SS) and pwdata at -6.4 ps (TT) in shift mode, where
# functional hold had passed by 5 ps. This session therefore gives those
# inputs 15 ps less least input delay than the constraints do.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -min -15 [get_ports {slot_credit nbr_in[*]}]
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -min -15 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]

# Each endpoint under the margin gets a chain of BUFx2 at its pin. The
# resizer's hold repair read changed nets as bare pins, so in run top-route-6
# it put up to seven buffers on neighbor inputs that lacked 3 ps, and their
# setup then missed by 97 ps.
# A BUFx2 at its load gives at least 9 ps of hold at FF and 16 ps at SS, and
# costs at most 20 ps of setup at SS. A chain is cut short where it would take
# setup under 10 ps.
set hold_margin 8
set hold_gain {slow 16 fast 9}
set hold_setup_cost 20
set hold_setup_margin 10
set hold_need [dict create]
set hold_pins [dict create]
foreach corner $corners {
  set found {}
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
      -group_path_count 20000 -endpoint_path_count 1] {
    lappend found [get_property $path_end endpoint] [get_property $path_end slack]
  }
  foreach {pin slack} $found {
    set name [get_full_name $pin]
    dict set hold_pins $name $pin
    set count [expr {int(ceil(($hold_margin - $slack) / [dict get $hold_gain $corner]))}]
    if {![dict exists $hold_need $name] || $count > [dict get $hold_need $name]} {
      dict set hold_need $name $count
    }
  }
}
set hold_setup [dict create]
dict for {name pin} $hold_pins {
  dict set hold_setup $name [get_property $pin slack_max]
}
set hold_buffers 0
set hold_short 0
set hold_skipped 0
dict for {name count} $hold_need {
  set pin [dict get $hold_pins $name]
  set setup [dict get $hold_setup $name]
  if {[get_property $pin is_port]} {
    utl::warn FLW 965 "no hold chain at port $name"
    incr hold_skipped
    continue
  }
  set allowed [expr {max(0, int(floor(($setup - $hold_setup_margin) / $hold_setup_cost)))}]
  if {$allowed < $count} {
    utl::warn FLW 966 [format "hold chain at %s cut from %d to %d buffers by %.1f ps of setup slack" \
      $name $count $allowed $setup]
    set count $allowed
    incr hold_short
  }
  if {$count > 0} {
    delay_chain [sta::sta_to_db_pin $pin] $count BUFx2_ASAP7_75t_L "hold_chain_$hold_buffers"
    for {set index 0} {$index < $count} {incr index} {
      [$block findNet hold_chain_${hold_buffers}_net_$index] setSigType SIGNAL
    }
    incr hold_buffers $count
  }
}
utl::info FLW 971 "$hold_buffers hold buffers at [dict size $hold_need] endpoints, $hold_short chains cut short by setup, $hold_skipped ports left alone"

# SHIFT MODE
# Delay chains at the scan inputs of the clock muxes. The scan input is used
# in shift mode only, so functional timing does not change.
set channel [open $build_dir/eco_shift.txt]
set shift_lines [split [string trim [read $channel]] "\n"]
close $channel
if {[llength $shift_lines] != 10} {
  utl::error FLW 972 "eco_shift.txt holds [llength $shift_lines] lines, not one for each of the ten clock muxes"
}
set shift_buffers 0
foreach line $shift_lines {
  if {[llength $line] != 2 || ![string is integer -strict [lindex $line 1]]} {
    utl::error FLW 973 "unreadable line in eco_shift.txt: $line"
  }
  lassign $line mux count
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} {
    utl::error FLW 974 "no clock mux $mux"
  }
  if {$count > 0} {
    delay_chain [$inst findITerm B1] $count BUFx2_ASAP7_75t_L [string map {/ _} "hold_shift_$mux"]
    incr shift_buffers $count
  }
}
utl::info FLW 970 "$shift_buffers delay buffers at the scan inputs of the clock muxes"

# PLACEMENT
set moved [legalize_changes]

# WIRES
# A net whose pins changed, or that touches a cell that moved or changed,
# loses its wires and is routed again.
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed 1
  if {[dict exists $inst_before $name]} {
    lassign [dict get $inst_before $name] master location orient
    set changed [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] \
      || $orient ne [$inst getOrient]}]
  }
  if {$changed} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
set destroyed [destroy_wires [dict keys $touched]]
utl::info FLW 975 "[llength $moved] new or changed cells, [dict size $touched] nets touched, $destroyed wires removed"

global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

# The router stopped on a partition pin of a net that the repair had not
# touched when only the touched nets were routed again (DRT-1231 on
# u_port7/wr1_data[71] in run top-route-2, u_port5/wr0_data[57] and [58] in
# run top-route-4). The other wires are therefore removed as well, and the
# whole top is routed again on the kept global routes.
set names {}
foreach net [$block getNets] {
  lappend names [$net getName]
}
utl::info FLW 984 "[destroy_wires $names] more signal wires removed"

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 976 "nets are left unrouted after the repair"
}

estimate_parasitics -global_routing
report_stage eco
save_stage eco
