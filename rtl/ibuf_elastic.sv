// Gray-pointer elastic buffer from the receive clock to the core clock.
module ibuf_elastic
  import ibuf_pkg::*;
(
  input  logic                    rx_clk,
  input  logic                    rx_reset_n,     // synchronized receive reset
  input  logic                    scan_en,
  output logic                    rx_ready,
  output logic [5:0]              rx_fill,
  input  logic                    write_valid,
  input  logic [EB_WORD_BITS-1:0] write_word,
  input  logic                    core_clk,
  input  logic                    core_reset_n,
  output logic                    core_clear,     // core side held in reset
  output logic                    read_valid,
  output logic [EB_WORD_BITS-1:0] read_word,
  input  logic                    read_pop,
  output logic                    wrq_high
);

  localparam int INDEX_BITS = $clog2(EB_DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t binary_to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t gray_to_binary(pointer_t value);
    pointer_t result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index+1] ^ value[bit_index];
    end
    return result;
  endfunction

  // RESET HANDSHAKE
  // A reset on either side stops both sides (clear), and the core side then runs a
  // flush handshake. It first waits for rx_flushed to read low with its own flush
  // request low, then raises the request and waits for rx_flushed to read high. The
  // receive side zeroes its pointers only while it is stopped and sees that request, in
  // the same edge that sets rx_flushed. Receive flops hold power-up values until rx_clk
  // runs, so a level seen only high proves nothing, and the core side leaves its clear
  // state only on a flush that the receive side performed for its own request.
  logic rx_request;
  logic rx_clear;
  logic rx_flush;
  logic rx_flushed;
  logic core_request;
  logic core_flush_request;
  logic core_flush;
  logic core_clear_rx;
  logic flush_request_rx;
  logic rx_request_core;
  logic rx_flushed_core;

  ibuf_sync u_core_clear_sync (
    .clk(rx_clk),
    .clear_n(1'b1),
    .d(core_clear),
    .q(core_clear_rx)
  );

  ibuf_sync u_flush_request_sync (
    .clk(rx_clk),
    .clear_n(1'b1),
    .d(core_flush_request),
    .q(flush_request_rx)
  );

  ibuf_sync u_rx_request_sync (
    .clk(core_clk),
    .clear_n(1'b1),
    .d(rx_request),
    .q(rx_request_core)
  );

  ibuf_sync u_rx_flushed_sync (
    .clk(core_clk),
    .clear_n(1'b1),
    .d(rx_flushed),
    .q(rx_flushed_core)
  );

  assign rx_flush = rx_clear && flush_request_rx;

  // A receive reset is held as a request until a flush has zeroed both pointers.
  // The receive side also stays stopped for the two edges after each flush. In the first
  // two edges of a clock that starts after power-up, rx_reset_n and the synchronized core
  // levels still show power-up values, and a flush made on them can let the core side
  // out of its clear state. By the third edge the receive reset has crossed and holds
  // the side stopped, so no word is written before the core side clears again.
  always_ff @(posedge rx_clk) begin
    rx_request <= !rx_reset_n || (rx_request && !rx_flush);
    rx_clear <= !rx_reset_n || rx_request || core_clear_rx || rx_flush || rx_flushed;
    rx_flushed <= rx_flush;
  end

  // The core side flushes in the edge that sees the receive side's flush, while the
  // receive side is still stopped by core_clear. A receive request still in view holds
  // the core side until the receive reset has ended.
  assign core_flush = core_request && core_flush_request && rx_flushed_core && !rx_request_core;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || (!core_request && rx_request_core)) begin
      core_request <= 1'b1;
      core_flush_request <= 1'b0;
    end else if (core_flush) begin
      core_request <= 1'b0;
      core_flush_request <= 1'b0;
    end else if (core_request && !rx_flushed_core) begin
      core_flush_request <= 1'b1;
    end
  end

  assign core_clear = core_request;

  assign rx_ready = !rx_clear;

  // WRITE POINTER
  pointer_t write_pointer;
  pointer_t write_gray;
  pointer_t read_gray;
  pointer_t read_gray_rx;

  ibuf_sync #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clk(rx_clk),
    .clear_n(!rx_clear),
    .d(read_gray),
    .q(read_gray_rx)
  );

  assign rx_fill = 6'(write_pointer - gray_to_binary(read_gray_rx));

  always_ff @(posedge rx_clk) begin
    if (rx_flush) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= binary_to_gray(write_pointer + 1'b1);
    end
  end

  // STORAGE
  logic [EB_DEPTH-1:0][EB_WORD_BITS-1:0] row_words;

  for (genvar row = 0; row < EB_DEPTH; row++) begin : g_row
    logic                    row_clk;
    logic [EB_WORD_BITS-1:0] word;

    ibuf_clock_gate u_row_gate (
      .clk(rx_clk),
      .enable(write_valid && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(row)),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      word <= write_word;
    end

    assign row_words[row] = word;
  end

  // READ POINTER
  pointer_t read_pointer;
  pointer_t write_gray_core;
  pointer_t core_fill;

  ibuf_sync #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
    .clk(core_clk),
    .clear_n(!core_clear),
    .d(write_gray),
    .q(write_gray_core)
  );

  assign core_fill = gray_to_binary(write_gray_core) - read_pointer;
  assign read_valid = !core_clear && core_fill != '0;
  assign read_word = row_words[read_pointer[INDEX_BITS-1:0]];

  always_ff @(posedge core_clk) begin
    if (core_flush) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_pop) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= binary_to_gray(read_pointer + 1'b1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      wrq_high <= 1'b0;
    end else begin
      wrq_high <= core_fill >= pointer_t'(WRQ_HIGH_MARK);
    end
  end

  // ASSERTIONS
  // From a random start the pointers and synchronizers hold any value until a flush
  // handshake has completed after a core reset, so the checks wait for that. The reset
  // pipeline also starts at random, so a reset counts only once it has been seen low in
  // four cycles in a row. The flags drive nothing.
  logic [2:0] core_reset_cycles;
  logic       checks_on;

  initial begin
    core_reset_cycles = '0;
    checks_on = 1'b0;
  end

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      if (core_reset_cycles != 3'd4) begin
        core_reset_cycles <= core_reset_cycles + 3'd1;
      end
    end else if (core_reset_cycles != 3'd4) begin
      core_reset_cycles <= '0;
    end else if (core_flush) begin
      checks_on <= 1'b1;
    end
  end

  a_rx_fill: assert property (@(posedge rx_clk) disable iff (rx_clear || !checks_on)
    rx_fill <= 6'(EB_DEPTH));

  a_core_fill: assert property (@(posedge core_clk) disable iff (core_clear || !checks_on)
    core_fill <= pointer_t'(EB_DEPTH));

  a_pop_valid: assert property (@(posedge core_clk) disable iff (core_clear || !checks_on)
    read_pop |-> read_valid);

endmodule
