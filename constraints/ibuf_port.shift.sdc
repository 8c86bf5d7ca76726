# CLOCKS
# The top puts the scan clock on both trees through its clock muxes, so it enters
# this level at both clock ports.
create_clock -name scan_clk -period 10000 [get_ports {core_clk rx_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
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

# SCAN INTERFACE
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
set rx_inputs [get_ports {rx_data[*] rx_valid rx_sop rx_eop rx_empty[*] rx_error}]
set_input_delay {*}$scan_outside -max 1150 $rx_inputs
set_input_delay {*}$scan_outside -min 80 $rx_inputs

set core_inputs [get_ports {core_rst_n enable ring_split[*] wr0_ack wr1_ack rd_done[*] desc_pop[*]
                            cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$scan_outside -max 770 $core_inputs
set_input_delay {*}$scan_outside -min 50 $core_inputs

set core_outputs [get_ports {wrq_high desc_valid[*] desc_len[*] desc_addr[*] cfg_rdata[*] cfg_ack}]
set_output_delay {*}$scan_outside -max 770 $core_outputs
set_output_delay {*}$scan_outside -min -20 $core_outputs

set write_outputs [get_ports {wr0_req wr0_addr[*] wr0_data[*] wr1_req wr1_addr[*] wr1_data[*]}]
set_output_delay {*}$scan_outside -max 820 $write_outputs
set_output_delay {*}$scan_outside -min -20 $write_outputs

# RESET CROSSING
set rx_reset_first [get_cells -hierarchical *u_rx_reset_sync*stage1*]

# rx_rst_n stays asynchronous in shift mode and keeps its functional bound to the
# synchronizer, without a hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rx_rst_n] -to $rx_reset_first
set_false_path -hold -from [get_ports rx_rst_n] -to $rx_reset_first

# FUNCTIONAL CROSSINGS
set crossing_first_data [get_pins -hierarchical {*u_elastic*u_write_pointer_sync*stage1*/D
                                                  *u_elastic*u_rx_request_sync*stage1*/D
                                                  *u_elastic*u_rx_flushed_sync*stage1*/D
                                                  *u_elastic*u_read_pointer_sync*stage1*/D
                                                  *u_elastic*u_core_clear_sync*stage1*/D
                                                  *u_elastic*u_flush_request_sync*stage1*/D}]

# scan_en holds SE at 1 on every scan flop in this mode, so each flop captures its scan
# input and never D. The cell's hold checks on D apply only while SE is 0 (their Liberty
# when conditions), which the timer does not evaluate, so it still checks D from the
# other tree. The first stages of the elastic buffer's crossings therefore drop the hold
# check on D, as in functional mode. Their scan inputs keep theirs.
set_false_path -hold -to $crossing_first_data
