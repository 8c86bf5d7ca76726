# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Shift mode: every ibuf_clock_mux passes scan_clk, so it drives all ten trees.
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds the clock gates' test enable high, so every register shifts.
set_case_analysis 1 [get_ports scan_en]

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

# SCAN PORTS
source /opt/signoff/sdc.tcl

# Scan port budgets are the team's own, agreed with the test controller.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 1000 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The functional ports keep their functional budgets against the scan clock, so that
# their hold checks stay as strict as in functional mode.
foreach port {0 1 2 3 4 5 6 7} {
  set rx_inputs [get_ports "rx${port}_data\[*\] rx${port}_valid rx${port}_sop rx${port}_eop rx${port}_empty\[*\] rx${port}_error"]
  set_input_delay {*}$scan_outside -max 1150 $rx_inputs
  set_input_delay {*}$scan_outside -min 80 $rx_inputs
}

set slot_outputs [get_ports {slot_data[*] slot_valid[*] slot_sop[*] slot_eop[*] slot_class[*] slot_port[*] slot_bytes[*]}]
set_output_delay {*}$scan_outside -max 500 $slot_outputs
set_output_delay {*}$scan_outside -min 0 $slot_outputs

set_input_delay {*}$scan_outside -max 550 [get_ports slot_credit]
set_input_delay {*}$scan_outside -min 0 [get_ports slot_credit]

set_input_delay {*}$scan_outside -max 550 [get_ports {nbr_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {nbr_in[*]}]
set_output_delay {*}$scan_outside -max 550 [get_ports {nbr_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {nbr_out[*]}]

set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$scan_outside -max 4000 $apb_inputs
set_input_delay {*}$scan_outside -min 0 $apb_inputs
set_output_delay {*}$scan_outside -max 4000 $apb_outputs
set_output_delay {*}$scan_outside -min 0 $apb_outputs

# FUNCTIONAL DATA
# With scan_en held high, each scan flop (SDFH) loads its scan input: the cell's
# next state is SI whatever D holds. The kit's Liberty puts D's checks under !SE
# but adds one unconditional hold arc, which OpenSTA times in every mode. The
# functional paths from register to register into D therefore carry nothing
# while the chains shift, and their hold checks are dropped in this mode. The
# trees that shift mode joins, such as the APB tree and the core tree, differ
# there by some 360 ps (global route of run top-route-1), and no scan path
# crosses between them. Setup keeps its checks on D, paths from the ports keep
# their hold checks, and the scan paths into SI, the clock gates and the SRAMs
# keep all their checks. The scan flush of every chain on the layout's netlist
# shifts through every flop while their D inputs change, and fails on a lost or
# changed bit. The synthesized netlist, ahead of the scan swap, has no scan
# flop, and the exception is then not set.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops] > 0} {
  set_false_path -hold -from [all_registers] -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}

# RESETS
set core_reset_first [get_cells -hierarchical *u_core_reset_sync*stage1*]
set apb_reset_first [get_cells -hierarchical *u_apb*u_apb_reset_sync*stage1*]

# The resets stay asynchronous in shift mode and keep their functional bounds to the
# synchronizers and to pready, without hold checks.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_first
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_first
set_max_delay 1000 -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_first
set_false_path -hold -from [get_ports presetn] -to $apb_reset_first
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_ports pready]
set_false_path -hold -from [get_ports presetn] -to [get_ports pready]

# Each receive reset goes straight to its partition, which synchronizes it. The wire
# to the partition pin is bounded, without a hold check.
foreach port {0 1 2 3 4 5 6 7} {
  set_max_delay 1000 -ignore_clock_latency -to [get_pins u_port${port}/rx_rst_n]
  set_false_path -hold -to [get_pins u_port${port}/rx_rst_n]
}
