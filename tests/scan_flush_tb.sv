`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 4;
  localparam int MAX_SHIFTS = 32768;
  localparam real SHIFT_HALF_NS = 5.0;        // 100 MHz scan clock

  // CHAIN SETTINGS
  int length [CHAINS];
  int parity [CHAINS];
  int margin = 64;
  int longest = 0;
  int shifts;

  // DUT
  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // The scan clock reaches both trees of the partition in shift mode.
  ibuf_port dut (
    .rx_clk(shift_clk), .rx_rst_n(1'b1), .rx_data('0), .rx_valid(1'b0), .rx_sop(1'b0), .rx_eop(1'b0),
    .rx_empty('0), .rx_error(1'b0), .scan_in(scan_in), .scan_out(scan_out),
    .core_clk(shift_clk), .core_rst_n(1'b1), .scan_en(1'b1), .enable(1'b0), .ring_split('0),
    .wr0_req(), .wr0_ack(1'b0), .wr0_addr(), .wr0_data(), .wr1_req(), .wr1_ack(1'b0), .wr1_addr(), .wr1_data(),
    .rd_done('0), .wrq_high(), .desc_valid(), .desc_len(), .desc_addr(), .desc_pop('0),
    .cfg_sel(1'b0), .cfg_write(1'b0), .cfg_addr('0), .cfg_wdata('0), .cfg_rdata(), .cfg_ack()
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
      $display("FAIL %0d shifts exceed the bench's %0d", shifts, MAX_SHIFTS);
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
    // scan_out is sampled and scan_in changed on the falling edge, so observed[n] is the chain's
    // output after n rising edges, and a bit driven before edge n + 1 shows at n + length.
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
      $display("SCAN-FLUSH %s (%0d shifts)", failed_chains == 0 ? "PASS" : "FAIL", shifts);
    end
    $finish;
  end

  // Where a chain fails, the shift count and parity at which its first margin bits do appear are
  // reported, to tell a wrong length from a broken chain.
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
