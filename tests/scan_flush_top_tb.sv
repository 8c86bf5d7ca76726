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
  // The functional clocks stay low and every reset stays released. The functional data
  // inputs take new random values with every shift, because no chain may depend on them
  // while scan_en is high.
  localparam int RX_BITS = 136;
  localparam int NOISE_BITS = 8 * RX_BITS + 520 + 1 + 47;
  localparam int NOISE_WORDS = (NOISE_BITS + 31) / 32;
  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [32*NOISE_WORDS-1:0] noise = '0;
  integer noise_seed = 7;
  logic [8*RX_BITS-1:0] rx_noise;
  logic [519:0] nbr_noise;
  logic credit_noise;
  logic [46:0] apb_noise;

  assign {apb_noise, credit_noise, nbr_noise, rx_noise} = noise[NOISE_BITS-1:0];

  ibuf_top dut (
    .core_clk(1'b0), .core_rst_n(1'b1),
    .rx0_clk(1'b0), .rx0_rst_n(1'b1), .rx0_data(rx_noise[127:0]), .rx0_valid(rx_noise[128]), .rx0_sop(rx_noise[129]),
    .rx0_eop(rx_noise[130]), .rx0_empty(rx_noise[134:131]), .rx0_error(rx_noise[135]),
    .rx1_clk(1'b0), .rx1_rst_n(1'b1), .rx1_data(rx_noise[263:136]), .rx1_valid(rx_noise[264]), .rx1_sop(rx_noise[265]),
    .rx1_eop(rx_noise[266]), .rx1_empty(rx_noise[270:267]), .rx1_error(rx_noise[271]),
    .rx2_clk(1'b0), .rx2_rst_n(1'b1), .rx2_data(rx_noise[399:272]), .rx2_valid(rx_noise[400]), .rx2_sop(rx_noise[401]),
    .rx2_eop(rx_noise[402]), .rx2_empty(rx_noise[406:403]), .rx2_error(rx_noise[407]),
    .rx3_clk(1'b0), .rx3_rst_n(1'b1), .rx3_data(rx_noise[535:408]), .rx3_valid(rx_noise[536]), .rx3_sop(rx_noise[537]),
    .rx3_eop(rx_noise[538]), .rx3_empty(rx_noise[542:539]), .rx3_error(rx_noise[543]),
    .rx4_clk(1'b0), .rx4_rst_n(1'b1), .rx4_data(rx_noise[671:544]), .rx4_valid(rx_noise[672]), .rx4_sop(rx_noise[673]),
    .rx4_eop(rx_noise[674]), .rx4_empty(rx_noise[678:675]), .rx4_error(rx_noise[679]),
    .rx5_clk(1'b0), .rx5_rst_n(1'b1), .rx5_data(rx_noise[807:680]), .rx5_valid(rx_noise[808]), .rx5_sop(rx_noise[809]),
    .rx5_eop(rx_noise[810]), .rx5_empty(rx_noise[814:811]), .rx5_error(rx_noise[815]),
    .rx6_clk(1'b0), .rx6_rst_n(1'b1), .rx6_data(rx_noise[943:816]), .rx6_valid(rx_noise[944]), .rx6_sop(rx_noise[945]),
    .rx6_eop(rx_noise[946]), .rx6_empty(rx_noise[950:947]), .rx6_error(rx_noise[951]),
    .rx7_clk(1'b0), .rx7_rst_n(1'b1), .rx7_data(rx_noise[1079:952]), .rx7_valid(rx_noise[1080]), .rx7_sop(rx_noise[1081]),
    .rx7_eop(rx_noise[1082]), .rx7_empty(rx_noise[1086:1083]), .rx7_error(rx_noise[1087]),
    .slot_data(), .slot_valid(), .slot_sop(), .slot_eop(), .slot_class(), .slot_port(), .slot_bytes(),
    .slot_credit(credit_noise), .nbr_in(nbr_noise), .nbr_out(),
    .pclk(1'b0), .presetn(1'b1), .psel(apb_noise[0]), .penable(apb_noise[1]), .pwrite(apb_noise[2]),
    .paddr(apb_noise[14:3]), .pwdata(apb_noise[46:15]),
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
      for (int word = 0; word < NOISE_WORDS; word++) begin
        noise[32*word +: 32] = $random(noise_seed);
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
