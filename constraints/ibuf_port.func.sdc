# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name rx_clk -period 2559.7 [get_ports rx_clk]
set_clock_uncertainty -setup 77 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# MODE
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

# RECEIVE INTERFACE
source /opt/signoff/sdc.tcl

set rx_outside [at_mean_arrival rx_clk]
set rx_inputs [get_ports {rx_data[*] rx_valid rx_sop rx_eop rx_empty[*] rx_error}]
set_input_delay {*}$rx_outside -max 1150 $rx_inputs
set_input_delay {*}$rx_outside -min 80 $rx_inputs

# CORE INTERFACE
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n enable ring_split[*] wr0_ack wr1_ack rd_done[*] desc_pop[*]
                            cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core_outside -max 770 $core_inputs
set_input_delay {*}$core_outside -min 50 $core_inputs

set core_outputs [get_ports {wrq_high desc_valid[*] desc_len[*] desc_addr[*] cfg_rdata[*] cfg_ack}]
set_output_delay {*}$core_outside -max 770 $core_outputs
set_output_delay {*}$core_outside -min -20 $core_outputs

# The write ports pass the bank select at the top straight into SRAM pins that sample
# 80 ps ahead of the core flops, with no register on the way. The partition must
# therefore drive them from its candidate flops within 150 ps, 50 ps less than the
# registered outputs, and the top keeps the difference.
set write_outputs [get_ports {wr0_req wr0_addr[*] wr0_data[*] wr1_req wr1_addr[*] wr1_data[*]}]
set_output_delay {*}$core_outside -max 820 $write_outputs
set_output_delay {*}$core_outside -min -20 $write_outputs

# SCAN PORTS
# Chains 0 and 1 lie on the receive tree and chains 2 and 3 on the core tree, so each
# scan port is timed against its tree's clock. They keep the shift budget's share of
# the period (40%, and 10% as the least input delay), although they carry no data in
# functional mode.
set rx_scan_inputs [get_ports {scan_in[0] scan_in[1]}]
set rx_scan_outputs [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$rx_outside -max 1024 $rx_scan_inputs
set_input_delay {*}$rx_outside -min 255 $rx_scan_inputs
set_output_delay {*}$rx_outside -max 1024 $rx_scan_outputs
set_output_delay {*}$rx_outside -min 0 $rx_scan_outputs

set core_scan_inputs [get_ports {scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_input_delay {*}$core_outside -min 100 $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# RESET CROSSING
set rx_reset_first [get_cells -hierarchical *u_rx_reset_sync*stage1*]

# rx_rst_n is asynchronous at the pin and enters through a two-flop synchronizer, so
# only its wire to the first stage is bounded and the hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rx_rst_n] -to $rx_reset_first
set_false_path -hold -from [get_ports rx_rst_n] -to $rx_reset_first

# ELASTIC BUFFER CROSSINGS
set core_side_first [get_cells -hierarchical {*u_elastic*u_write_pointer_sync*stage1*
                                               *u_elastic*u_rx_request_sync*stage1*
                                               *u_elastic*u_rx_flushed_sync*stage1*}]
set rx_side_first [get_cells -hierarchical {*u_elastic*u_read_pointer_sync*stage1*
                                             *u_elastic*u_core_clear_sync*stage1*
                                             *u_elastic*u_flush_request_sync*stage1*}]
set buffer_rows [get_cells -hierarchical *u_elastic*g_row*word*]

# The Gray write pointer and the reset handshake bits enter the core clock through
# two-flop synchronizers. Their delay is held to one core period, so that no more than
# one pointer bit is in flight at a time, and the hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to $core_side_first
set_false_path -hold -from [get_clocks rx_clk] -to $core_side_first

# The Gray read pointer and the core's reset handshake bits enter the receive clock the
# same way, with the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $rx_side_first
set_false_path -hold -from [get_clocks core_clk] -to $rx_side_first

# A buffer row is read in the core clock only once the write pointer that covers it has
# passed its synchronizer, at least two core periods after the row was written. One core
# period bounds the row to the core registers with margin, and the hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from $buffer_rows -to [get_clocks core_clk]
set_false_path -hold -from $buffer_rows -to [get_clocks core_clk]
