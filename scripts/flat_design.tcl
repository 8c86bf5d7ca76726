# FLAT DESIGN
# One corner a session, because with several loaded a generated clock's latency
# mixes them. Each partition is its own netlist under its instance, with its own
# parasitics.
proc read_flat_design {corner mode sdc port_dir top_netlist top_spef} {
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
  # The SRAM has a typical view only, so every corner reads it.
  read_liberty $lib_dir/fakeram_256x128.lib
  read_verilog $port_dir/final.v
  read_verilog $top_netlist
  link_design ibuf_top
  read_spef $top_spef
  foreach index {0 1 2 3 4 5 6 7} {
    read_spef -path u_port$index $port_dir/final_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc

  # PARTITION CROSSINGS
  # The flat session reads the top's constraints only, so every copy of the
  # partition gets its own constraints' crossing and reset exceptions here, on
  # its own receive clock.
  foreach index {0 1 2 3 4 5 6 7} {
    current_instance u_port$index
    set rx_reset_first [get_cells -hierarchical *u_rx_reset_sync*stage1*]
    set core_side_first [get_cells -hierarchical {*u_elastic*u_write_pointer_sync*stage1*
      *u_elastic*u_rx_request_sync*stage1* *u_elastic*u_rx_flushed_sync*stage1*}]
    set rx_side_first [get_cells -hierarchical {*u_elastic*u_read_pointer_sync*stage1*
      *u_elastic*u_core_clear_sync*stage1* *u_elastic*u_flush_request_sync*stage1*}]
    set buffer_rows [get_cells -hierarchical *u_elastic*g_row*word*]
    set crossing_first_data [get_pins -hierarchical {*u_elastic*u_write_pointer_sync*stage1*/D
      *u_elastic*u_rx_request_sync*stage1*/D
      *u_elastic*u_rx_flushed_sync*stage1*/D *u_elastic*u_read_pointer_sync*stage1*/D
      *u_elastic*u_core_clear_sync*stage1*/D *u_elastic*u_flush_request_sync*stage1*/D}]
    set mac_first_data [get_pins -hierarchical {*u_rx_in*data_q*/D *u_rx_in*valid_q*/D *u_rx_in*sop_q*/D
      *u_rx_in*eop_q*/D *u_rx_in*empty_q*/D *u_rx_in*error_q*/D}]
    current_instance
    foreach {name cells} [list reset $rx_reset_first core $core_side_first receive $rx_side_first rows $buffer_rows \
                            crossing $crossing_first_data mac $mac_first_data] {
      if {[llength $cells] == 0} {
        error "u_port$index: no $name cells for the partition's exceptions"
      }
    }
    set_max_delay 1000 -ignore_clock_latency -from [get_ports rx${index}_rst_n] -to $rx_reset_first
    set_false_path -hold -from [get_ports rx${index}_rst_n] -to $rx_reset_first
    if {$mode eq "func"} {
      set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx${index}_clk] -to $core_side_first
      set_false_path -hold -from [get_clocks rx${index}_clk] -to $core_side_first
      set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $rx_side_first
      set_false_path -hold -from [get_clocks core_clk] -to $rx_side_first
      set_max_delay 1000 -ignore_clock_latency -from $buffer_rows -to [get_clocks core_clk]
      set_false_path -hold -from $buffer_rows -to [get_clocks core_clk]
    } else {
      # scan_en holds SE at 1 in shift mode, so these flops capture their scan
      # input and never D, and the Liberty hold arcs on D apply only with SE at
      # 0. The MAC inputs' D pins are measured here against the whole
      # hierarchy's mean scan_clk arrival, which none of the partition's own
      # trees sits at.
      set_false_path -hold -to $crossing_first_data
      set_false_path -hold -to $mac_first_data
    }
  }
  set_propagated_clock [all_clocks]
}
