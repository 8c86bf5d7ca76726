# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

foreach port {0 1 2 3 4 5 6 7} {
  create_clock -name rx${port}_clk -period 2559.7 [get_ports rx${port}_clk]
  set_clock_uncertainty -setup 77 [get_clocks rx${port}_clk]
  set_clock_uncertainty -hold 8 [get_clocks rx${port}_clk]
}

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# MODE
# Functional mode: every ibuf_clock_mux passes its own clock and blocks scan_clk.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds the clock gates' test enable low.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its delays take 10% either way and its setup
# and hold times are both made 10% larger.
set sram [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram
set_timing_derate -early -cell_check 1.10 $sram
set_timing_derate -late -cell_check 1.10 $sram

# RECEIVE PORTS
# The MAC inputs' budget counts from the receive clock's mean arrival at the
# receive registers, and those lie in the partition, which the top sees only
# through its timing view. Each port's inputs are therefore timed against a
# virtual clock whose source latency is that mean arrival: the top's own
# arrival at the partition's rx_clk pin plus the partition's mean insertion.
# The partition's view step writes that insertion for each corner at a few
# transitions at the pin, and it is interpolated here at the pin's transition
# (held to the measured range). Flat timing of the hierarchy sees the
# registers and takes their mean directly. A session with several corners
# takes the slow one's figure.
source /opt/signoff/sdc.tcl

if {[info exists ::env(SIGNOFF_ROLE)]} {
  set mac_corner $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(CORNER)]} {
  set mac_corner $::env(CORNER)
} else {
  set mac_corner slow
}
set flat_hierarchy [expr {[llength [get_lib_cells -quiet */ibuf_port]] == 0}]
if {!$flat_hierarchy} {
  source $::env(PORT_VIEWS)/ibuf_port_${mac_corner}_clocks.tcl
}

foreach port {0 1 2 3 4 5 6 7} {
  set rx_outside($port) [at_mean_arrival rx${port}_clk]
  if {$flat_hierarchy} {
    set mac_arrival [mean_clock_arrival rx${port}_clk]
  } else {
    sta::worst_slack_cmd max
    set rx_pin [lindex [get_pins u_port${port}/rx_clk] 0]
    set pin_times [::clock_arrival::at_vertex [lindex [$rx_pin vertices] 0] rise 1]
    set pin_arrival 0.0
    if {[dict exists $pin_times rx${port}_clk]} {
      set by_corner [dict get $pin_times rx${port}_clk]
      set pin_arrival [sta::time_sta_ui [expr {[dict exists $by_corner $mac_corner] ? \
        [dict get $by_corner $mac_corner] : [lindex [dict values $by_corner] 0]}]]
    }
    set points $partition_rx_means
    set pin_slew [get_property $rx_pin slew_max_rise]
    set pin_slew [expr {min(max($pin_slew, [lindex $points 0]), [lindex $points end-1])}]
    set inside [lindex $points end]
    for {set index 0} {$index + 3 < [llength $points]} {incr index 2} {
      lassign [lrange $points $index [expr {$index + 3}]] low low_mean high high_mean
      if {$pin_slew <= $high} {
        set inside [expr {$low_mean + ($high_mean - $low_mean) * ($pin_slew - $low) / double($high - $low)}]
        break
      }
    }
    set mac_arrival [expr {$pin_arrival + $inside}]
  }
  create_clock -name rx${port}_mac_clk -period 2559.7
  set_clock_uncertainty -setup 77 [get_clocks rx${port}_mac_clk]
  set_clock_uncertainty -hold 8 [get_clocks rx${port}_mac_clk]
  set_clock_latency -source $mac_arrival [get_clocks rx${port}_mac_clk]
  set rx_inputs [get_ports "rx${port}_data\[*\] rx${port}_valid rx${port}_sop rx${port}_eop rx${port}_empty\[*\] rx${port}_error"]
  set_input_delay -clock rx${port}_mac_clk -max 1150 $rx_inputs
  set_input_delay -clock rx${port}_mac_clk -min 80 $rx_inputs
}

# SLOT AND NEIGHBOR PORTS
set core_outside [at_mean_arrival core_clk]

set slot_outputs [get_ports {slot_data[*] slot_valid[*] slot_sop[*] slot_eop[*] slot_class[*] slot_port[*] slot_bytes[*]}]
set_output_delay {*}$core_outside -max 500 $slot_outputs
set_output_delay {*}$core_outside -min 0 $slot_outputs

set_input_delay {*}$core_outside -max 550 [get_ports slot_credit]
set_input_delay {*}$core_outside -min 0 [get_ports slot_credit]

set_input_delay {*}$core_outside -max 550 [get_ports {nbr_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {nbr_in[*]}]
set_output_delay {*}$core_outside -max 550 [get_ports {nbr_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {nbr_out[*]}]

# APB PORTS
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN PORTS
# No chain leaves its clock tree, so each chain's scan ports are timed against that
# tree's clock. They keep the shift budget's share of the period (40%, and 10% as the
# least input delay), although they carry no data in functional mode.
set core_chains {32 33 34 35}
foreach port {0 1 2 3 4 5 6 7} {
  foreach chain [list [expr {4 * $port}] [expr {4 * $port + 1}]] {
    set_input_delay {*}$rx_outside($port) -max 1024 [get_ports scan_in\[$chain\]]
    set_input_delay {*}$rx_outside($port) -min 255 [get_ports scan_in\[$chain\]]
    set_output_delay {*}$rx_outside($port) -max 1024 [get_ports scan_out\[$chain\]]
    set_output_delay {*}$rx_outside($port) -min 0 [get_ports scan_out\[$chain\]]
  }
  lappend core_chains [expr {4 * $port + 2}] [expr {4 * $port + 3}]
}

foreach chain $core_chains {
  set_input_delay {*}$core_outside -max 400 [get_ports scan_in\[$chain\]]
  set_input_delay {*}$core_outside -min 100 [get_ports scan_in\[$chain\]]
  set_output_delay {*}$core_outside -max 400 [get_ports scan_out\[$chain\]]
  set_output_delay {*}$core_outside -min 0 [get_ports scan_out\[$chain\]]
}

set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[36]}]
set_input_delay {*}$apb_outside -min 1000 [get_ports {scan_in[36]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[36]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[36]}]

# RESETS
set core_reset_first [get_cells -hierarchical *u_core_reset_sync*stage1*]
set apb_reset_first [get_cells -hierarchical *u_apb*u_apb_reset_sync*stage1*]

# core_rst_n and presetn are asynchronous at the pins and enter through two-flop
# synchronizers, so only the wire to the first stage is bounded and the hold check
# is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_first
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_first
set_max_delay 1000 -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_first
set_false_path -hold -from [get_ports presetn] -to $apb_reset_first

# presetn also clears pready through one gate while the synchronizer catches up. That
# path is held to one pclk period with the output budget included.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_ports pready]
set_false_path -hold -from [get_ports presetn] -to [get_ports pready]

# Each receive reset goes straight to its partition, which synchronizes it. The wire
# to the partition pin is bounded, without a hold check.
foreach port {0 1 2 3 4 5 6 7} {
  set_max_delay 1000 -ignore_clock_latency -to [get_pins u_port${port}/rx_rst_n]
  set_false_path -hold -to [get_pins u_port${port}/rx_rst_n]
}

# APB CROSSINGS
set core_side_first [get_cells -hierarchical *u_apb*u_request_sync*stage1*]
set apb_side_first [get_cells -hierarchical {*u_apb*u_acknowledge_sync*stage1* *u_apb*u_core_status_sync*stage1*}]
set apb_held [get_cells -hierarchical {*u_apb*held_write* *u_apb*held_addr* *u_apb*held_wdata*}]
set core_held [get_cells -hierarchical *u_apb*held_rdata*]

# The request enters the core clock, and the acknowledge and the core side's open
# state enter pclk, through two-flop synchronizers. One core period bounds each, and the
# hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to $core_side_first
set_false_path -hold -from [get_clocks pclk] -to $core_side_first
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $apb_side_first
set_false_path -hold -from [get_clocks core_clk] -to $apb_side_first

# The held access and the held read data are loaded on the same edge that raises the
# request or the acknowledge, and are sampled on the other side only after that has
# passed its synchronizer, at least two periods of the sampling clock later. One core
# period bounds them with margin, and the hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from $apb_held -to [get_clocks core_clk]
set_false_path -hold -from $apb_held -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from $core_held -to [get_clocks pclk]
set_false_path -hold -from $core_held -to [get_clocks pclk]
