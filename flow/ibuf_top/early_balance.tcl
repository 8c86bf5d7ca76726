# Delay chains on the early branch of the routed top, after its repeaters.
# The targets are the tree stage's: each SRAM clock 80 ps ahead of the
# registers' mean at FF, and each clock gate's registers on the mean of the
# ungated registers at SS. Chains are only added, so a load that arrives late
# stays late and is reported.
set corners {slow fast}
source flow/scripts/setup.tcl
source $::env(TOP_FLOW)/stage.tcl
source $::env(TOP_FLOW)/eco_route.tcl
open_tree_design $build_dir/early_split.odb $build_dir/early_split.spef 1
source $build_dir/tree_loads.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10

set block [ord::get_db_block]
set srams [lmap name $srams {$block findInst $name}]
set gates [lmap name $gates {$block findInst $name}]
set step_delay 24.0
set delay_master BUFx2_ASAP7_75t_L

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 601 "net [$net getName] has no driver"
}

# Registers behind a clock gate, by instance name
proc gated_registers {gate} {
  set found {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [output_net $inst]
      } else {
        lappend found [string map {\\ ""} [$inst getName]]
      }
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Slow-corner mean of the ungated registers and of each gate's registers, in
# ps, and the fast-corner mean of all registers
proc gate_figures {gates} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    dict set arrivals [string map {\\ ""} [file dirname [get_full_name $pin]]] \
      [expr {[dict get $corners slow] * 1e12}]
  }
  set behind {}
  foreach gate $gates {
    dict set behind [$gate getName] [gated_registers $gate]
  }
  set gated [concat {*}[dict values $behind]]
  set free {}
  dict for {name arrival} $arrivals {
    if {$name ni $gated} {
      lappend free $arrival
    }
  }
  set figures [dict create free_mean [mean $free] fast_mean [expr {[dict get $means fast] * 1e12}] \
    slow_mean [expr {[dict get $means slow] * 1e12}]]
  foreach gate $gates {
    set values {}
    foreach name [dict get $behind [$gate getName]] {
      if {[dict exists $arrivals $name]} {
        lappend values [dict get $arrivals $name]
      }
    }
    dict set figures [$gate getName] [mean $values]
  }
  return $figures
}

global_route -start_incremental
set figures [gate_figures $gates]
set new_cells {}
set touched [dict create]

# SRAMS
set target [expr {[dict get $figures fast_mean] - 80.0}]
set fast_step [expr {$step_delay * [dict get $figures fast_mean] / [dict get $figures slow_mean]}]
foreach sram $srams {
  set arrival [pin_arrival [$sram getName]/clk core_clk fast]
  set count [expr {int(round(($target - $arrival) / $fast_step))}]
  utl::info FLW 595 [format "%s clock at %.1f ps at FF, target %.1f ps, %d delay buffers" \
    [$sram getName] $arrival $target [expr {max(0, $count)}]]
  # The chain goes in front of the SRAM's own clock buffer, since a delay
  # buffer cannot drive the macro's clock pin within the clock slew limit.
  if {$count > 0} {
    set iterm [[output_driver [[$sram findITerm clk] getNet]] findITerm A]
    dict set touched [[$iterm getNet] getName] 1
    set prefix [string map {/ _} "[$sram getName]_early_delay"]
    delay_chain $iterm $count $delay_master $prefix
    for {set index 0} {$index < $count} {incr index} {
      lappend new_cells [$block findInst ${prefix}_$index]
      dict set touched ${prefix}_net_$index 1
    }
  }
}

# GATES
set free_mean [dict get $figures free_mean]
set late {}
foreach gate $gates {
  set gate_name [$gate getName]
  set arrival [dict get $figures $gate_name]
  set count [expr {int(round(($free_mean - $arrival) / $step_delay))}]
  utl::info FLW 596 [format "%s registers at %.1f ps at SS, ungated registers %.1f ps, %d delay buffers" \
    $gate_name $arrival $free_mean [expr {max(0, $count)}]]
  if {$count > 0} {
    set iterm [$gate findITerm CLK]
    dict set touched [[$iterm getNet] getName] 1
    set prefix [string map {/ _ [ _ ] _ . _ \\ ""} "${gate_name}_early_delay"]
    delay_chain $iterm $count $delay_master $prefix
    for {set index 0} {$index < $count} {incr index} {
      lappend new_cells [$block findInst ${prefix}_$index]
      dict set touched ${prefix}_net_$index 1
    }
  } elseif {$count < 0} {
    lappend late $gate_name
  }
}
if {[llength $late]} {
  utl::warn FLW 597 "gates whose registers arrive late: $late"
}
utl::info FLW 598 "[llength $new_cells] delay buffers on the early branch"

if {[llength $new_cells]} {
  route_new_cells $new_cells $touched early_balance
}
save_stage early_eco

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/early_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/early_eco.spef
}
set figures [gate_figures $gates]
utl::info FLW 599 [format "after the chains: ungated registers %.1f ps at SS, gated register means %s ps" \
  [dict get $figures free_mean] [join [lmap gate $gates {format %.0f [dict get $figures [$gate getName]]}] " "]]
utl::info FLW 600 [format "SRAM clocks at FF %s ps, target %.1f ps" \
  [join [lmap sram $srams {format %.0f [pin_arrival [$sram getName]/clk core_clk fast]}] " "] \
  [expr {[dict get $figures fast_mean] - 80.0}]]
set_max_transition 320 [current_design]
report_stage early_eco
