`timescale 1ns/1ps

// KIT CELL MODELS
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module INVx2_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_L (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module reset_x_tb;

  localparam int RESET_PCLKS = 20;            // 200 core and 78 receive cycles
  localparam int SETTLE_CORE_CYCLES = 8;
  localparam int WATCH_CORE_CYCLES = 500;

  // CLOCKS
  logic core_clk = 1'b0;
  logic [7:0] rx_clk = '0;
  logic pclk = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #5.0 pclk = ~pclk;

  // The receive clocks start at staggered phases, so no two domains share edges.
  for (genvar port = 0; port < 8; port++) begin : g_rx_clock
    initial begin
      #(0.13 + 0.29 * port);
      forever begin
        rx_clk[port] = 1'b1;
        #1.280;
        rx_clk[port] = 1'b0;
        #1.2797;
      end
    end
  end

  // INPUTS
  logic core_rst_n = 1'b0;
  logic [7:0] rx_rst_n = '0;
  logic presetn = 1'b0;
  logic [519:0] nbr_in = 'x;

  // OUTPUTS
  logic [255:0] slot_data;
  logic [3:0] slot_valid;
  logic [3:0] slot_sop;
  logic [3:0] slot_eop;
  logic [3:0] slot_class;
  logic [11:0] slot_port;
  logic [3:0] slot_bytes;
  logic [519:0] nbr_out;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic [36:0] scan_out;

  ibuf_top dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .rx0_clk(rx_clk[0]), .rx0_rst_n(rx_rst_n[0]), .rx0_data('0), .rx0_valid(1'b0), .rx0_sop(1'b0),
    .rx0_eop(1'b0), .rx0_empty('0), .rx0_error(1'b0),
    .rx1_clk(rx_clk[1]), .rx1_rst_n(rx_rst_n[1]), .rx1_data('0), .rx1_valid(1'b0), .rx1_sop(1'b0),
    .rx1_eop(1'b0), .rx1_empty('0), .rx1_error(1'b0),
    .rx2_clk(rx_clk[2]), .rx2_rst_n(rx_rst_n[2]), .rx2_data('0), .rx2_valid(1'b0), .rx2_sop(1'b0),
    .rx2_eop(1'b0), .rx2_empty('0), .rx2_error(1'b0),
    .rx3_clk(rx_clk[3]), .rx3_rst_n(rx_rst_n[3]), .rx3_data('0), .rx3_valid(1'b0), .rx3_sop(1'b0),
    .rx3_eop(1'b0), .rx3_empty('0), .rx3_error(1'b0),
    .rx4_clk(rx_clk[4]), .rx4_rst_n(rx_rst_n[4]), .rx4_data('0), .rx4_valid(1'b0), .rx4_sop(1'b0),
    .rx4_eop(1'b0), .rx4_empty('0), .rx4_error(1'b0),
    .rx5_clk(rx_clk[5]), .rx5_rst_n(rx_rst_n[5]), .rx5_data('0), .rx5_valid(1'b0), .rx5_sop(1'b0),
    .rx5_eop(1'b0), .rx5_empty('0), .rx5_error(1'b0),
    .rx6_clk(rx_clk[6]), .rx6_rst_n(rx_rst_n[6]), .rx6_data('0), .rx6_valid(1'b0), .rx6_sop(1'b0),
    .rx6_eop(1'b0), .rx6_empty('0), .rx6_error(1'b0),
    .rx7_clk(rx_clk[7]), .rx7_rst_n(rx_rst_n[7]), .rx7_data('0), .rx7_valid(1'b0), .rx7_sop(1'b0),
    .rx7_eop(1'b0), .rx7_empty('0), .rx7_error(1'b0),
    .slot_data(slot_data), .slot_valid(slot_valid), .slot_sop(slot_sop), .slot_eop(slot_eop),
    .slot_class(slot_class), .slot_port(slot_port), .slot_bytes(slot_bytes), .slot_credit(1'b0),
    .nbr_in(nbr_in), .nbr_out(nbr_out),
    .pclk(pclk), .presetn(presetn), .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .paddr('0), .pwdata('0),
    .prdata(prdata), .pready(pready), .pslverr(pslverr),
    .scan_clk(1'b0), .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  // CHECKS
  localparam int CONTROLS = 7;
  localparam int DATA_OUTPUTS = 5;

  string control_name [CONTROLS] = '{"slot_valid", "slot_sop", "slot_eop", "pready", "pslverr", "scan_out",
                                     "nbr_out"};
  string data_name [DATA_OUTPUTS] = '{"slot_data", "slot_class", "slot_port", "slot_bytes", "prdata"};
  int unknown_samples [CONTROLS];
  bit data_reported [DATA_OUTPUTS];
  int failures = 0;

  function automatic int unknown_bits(logic [519:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 520; bit_index++) begin
      count += $isunknown(value[bit_index]);
    end
    return count;
  endfunction

  // Narrow outputs are zero-extended into the wide argument, so only their own bits count.
  task automatic control(int index, logic [519:0] value, string phase);
    if ($isunknown(value)) begin
      if (unknown_samples[index] == 0) begin
        $display("FAIL %s has %0d unknown bits at %.3f ns (%s)", control_name[index], unknown_bits(value),
                 $realtime, phase);
        failures++;
      end
      unknown_samples[index]++;
    end
  endtask

  task automatic data(int index, logic [519:0] value);
    if ($isunknown(value) && !data_reported[index]) begin
      data_reported[index] = 1'b1;
      $display("INFO data output %s has %0d unknown bits at %.3f ns", data_name[index], unknown_bits(value),
               $realtime);
    end
  endtask

  task automatic check_controls(string phase);
    control(0, slot_valid, phase);
    control(1, slot_sop, phase);
    control(2, slot_eop, phase);
    control(3, pready, phase);
    control(4, pslverr, phase);
    control(5, scan_out, phase);
  endtask

  // SEQUENCE
  // Every reset is held long enough for the synchronizers and the two core stages to act in the
  // slowest domain, and released on its own clock's falling edge. The controls are watched from
  // the end of that hold, through the releases, while nbr_out is judged from two core cycles after
  // nbr_in goes to 0.
  logic released = 1'b0;

  initial begin
    #0.25;
    if (!$isunknown(slot_valid)) begin
      $display("FAIL slot_valid is known before any reset has acted, so the run is not four-state");
      failures++;
    end

    repeat (RESET_PCLKS) @(posedge pclk);
    @(negedge core_clk);
    fork
      begin
        core_rst_n = 1'b1;
        nbr_in = '0;
        @(negedge pclk);
        presetn = 1'b1;
        for (int port = 0; port < 8; port++) begin
          @(negedge rx_clk[port]);
          rx_rst_n[port] = 1'b1;
        end
        repeat (SETTLE_CORE_CYCLES) @(negedge core_clk);
        released = 1'b1;
      end

      for (int cycle = 0; cycle < WATCH_CORE_CYCLES; cycle++) begin
        check_controls(released ? "after reset" : "during release");
        if (cycle >= 2) begin
          control(6, nbr_out, "after nbr_in went to 0");
        end
        if (released) begin
          data(0, slot_data);
          data(1, slot_class);
          data(2, slot_port);
          data(3, slot_bytes);
          data(4, prdata);
        end
        @(negedge core_clk);
      end
    join

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] != 0) begin
        $display("INFO %s was unknown in %0d samples", control_name[index], unknown_samples[index]);
      end else begin
        $display("PASS %s known at every sample", control_name[index]);
      end
    end
    if (failures == 0) begin
      $display("RESET-X PASS (%0d core cycles watched from the end of the reset hold)", WATCH_CORE_CYCLES);
    end else begin
      $display("RESET-X FAIL (%0d control outputs unknown)", failures);
    end
    $finish;
  end

endmodule
