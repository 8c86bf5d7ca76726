`timescale 1ns/1ps

module scan_flush_top_tb;

  localparam int CHAINS = 37;
  localparam int MAX_SHIFTS = 16384;
  localparam real SHIFT_HALF_NS = 5.0;        // 100 MHz scan clock

  // CHAIN SETTINGS
  int length [CHAINS];
  int parity [CHAINS];
  int margin = 64;
  int longest = 0;
  int shifts;

  // DUT
  // Shift mode: test_mode puts scan_clk on all ten trees and scan_en selects the scan inputs.
  // The functional clocks stay low and every reset stays released.
  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  ibuf_top dut (
    .core_clk(1'b0), .core_rst_n(1'b1),
    .rx0_clk(1'b0), .rx0_rst_n(1'b1), .rx0_data('0), .rx0_valid(1'b0), .rx0_sop(1'b0), .rx0_eop(1'b0),
    .rx0_empty('0), .rx0_error(1'b0),
    .rx1_clk(1'b0), .rx1_rst_n(1'b1), .rx1_data('0), .rx1_valid(1'b0), .rx1_sop(1'b0), .rx1_eop(1'b0),
    .rx1_empty('0), .rx1_error(1'b0),
    .rx2_clk(1'b0), .rx2_rst_n(1'b1), .rx2_data('0), .rx2_valid(1'b0), .rx2_sop(1'b0), .rx2_eop(1'b0),
    .rx2_empty('0), .rx2_error(1'b0),
    .rx3_clk(1'b0), .rx3_rst_n(1'b1), .rx3_data('0), .rx3_valid(1'b0), .rx3_sop(1'b0), .rx3_eop(1'b0),
    .rx3_empty('0), .rx3_error(1'b0),
    .rx4_clk(1'b0), .rx4_rst_n(1'b1), .rx4_data('0), .rx4_valid(1'b0), .rx4_sop(1'b0), .rx4_eop(1'b0),
    .rx4_empty('0), .rx4_error(1'b0),
    .rx5_clk(1'b0), .rx5_rst_n(1'b1), .rx5_data('0), .rx5_valid(1'b0), .rx5_sop(1'b0), .rx5_eop(1'b0),
    .rx5_empty('0), .rx5_error(1'b0),
    .rx6_clk(1'b0), .rx6_rst_n(1'b1), .rx6_data('0), .rx6_valid(1'b0), .rx6_sop(1'b0), .rx6_eop(1'b0),
    .rx6_empty('0), .rx6_error(1'b0),
    .rx7_clk(1'b0), .rx7_rst_n(1'b1), .rx7_data('0), .rx7_valid(1'b0), .rx7_sop(1'b0), .rx7_eop(1'b0),
    .rx7_empty('0), .rx7_error(1'b0),
    .slot_data(), .slot_valid(), .slot_sop(), .slot_eop(), .slot_class(), .slot_port(), .slot_bytes(),
    .slot_credit(1'b0), .nbr_in('0), .nbr_out(),
    .pclk(1'b0), .presetn(1'b1), .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .paddr('0), .pwdata('0),
    .prdata(), .pready(), .pslverr(),
    .scan_clk(shift_clk), .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // PATTERNS
  // One xorshift generator per chain, seeded by the chain number, so every run shifts the same bits.
  bit pattern [CHAINS][MAX_SHIFTS];
  logic observed [CHAINS][MAX_SHIFTS];

  function automatic bit [31:0] xorshift(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), value)) begin
        $display("FAIL no parity given for chain %0d", chain);
        $finish;
      end
      parity[chain] = value;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    void'($value$plusargs("margin=%d", margin));
    shifts = 2 * longest + margin;
    if (shifts > MAX_SHIFTS) begin
      $display("FAIL %0d shifts exceed the testbench's %0d", shifts, MAX_SHIFTS);
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state;
      state = 32'h9e3779b9 ^ (chain + 1);
      for (int index = 0; index < length[chain] + margin; index++) begin
        state = xorshift(state);
        pattern[chain][index] = state[0];
      end
    end

    // SHIFT
    // Every chain shifts at once. scan_out is sampled and scan_in changed on the falling edge,
    // so observed[n] is a chain's output after n rising edges and the bit driven before
    // edge n + 1 must show at n + length.
    for (int edge_count = 0; edge_count <= shifts; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][edge_count] = scan_out[chain];
        scan_in[chain] = edge_count < length[chain] + margin ? pattern[chain][edge_count] : 1'b0;
      end
      #SHIFT_HALF_NS shift_clk = 1'b1;
      #SHIFT_HALF_NS shift_clk = 1'b0;
    end

    // CHECK
    begin
      int failed_chains;
      failed_chains = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int errors;
        int first;
        errors = 0;
        first = -1;
        for (int index = 0; index < length[chain] + margin; index++) begin
          if (observed[chain][index + length[chain]] !== (pattern[chain][index] ^ parity[chain][0])) begin
            errors++;
            first = first < 0 ? index : first;
          end
        end
        if (errors == 0) begin
          $display("PASS chain %0d: %0d bits out after %0d shifts, parity %0d", chain, length[chain] + margin,
                   length[chain], parity[chain]);
        end else begin
          $display("FAIL chain %0d: %0d of %0d bits wrong, first at bit %0d (observed %b after %0d shifts)",
                   chain, errors, length[chain] + margin, first, observed[chain][first + length[chain]],
                   first + length[chain]);
          report_offset(chain);
          failed_chains++;
        end
      end
      $display("SCAN-FLUSH %s (%0d chains, %0d shifts)", failed_chains == 0 ? "PASS" : "FAIL", CHAINS, shifts);
    end
    $finish;
  end

  // A failing chain reports the shift count and parity at which its first bits do appear,
  // which tells a wrong length from a broken chain.
  task automatic report_offset(int chain);
    for (int offset = 0; offset + margin <= shifts; offset++) begin
      for (int invert = 0; invert < 2; invert++) begin
        int hits;
        hits = 0;
        for (int index = 0; index < margin; index++) begin
          hits += observed[chain][index + offset] === (pattern[chain][index] ^ invert[0]);
        end
        if (hits == margin) begin
          $display("INFO chain %0d: the first %0d bits appear after %0d shifts with parity %0d", chain, margin,
                   offset, invert);
          return;
        end
      end
    end
    $display("INFO chain %0d: the pattern appears at no shift count", chain);
  endtask

endmodule
