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
  // A reset on either side stops both sides (clear). A side zeroes its pointers (flush)
  // only while it sees the other side stopped, and a reset request is held until the
  // other side has flushed. Neither side therefore sees the other pointer jump while it
  // runs, and both pointers read zero before either side runs again.
  logic rx_request;
  logic rx_clear;
  logic rx_flush;
  logic rx_flushed;
  logic core_request;
  logic core_flush;
  logic core_flushed;
  logic core_clear_rx;
  logic core_flushed_rx;
  logic rx_request_core;
  logic rx_clear_core;
  logic rx_flushed_core;

  ibuf_sync u_core_clear_sync (
    .clk(rx_clk),
    .clear_n(1'b1),
    .d(core_clear),
    .q(core_clear_rx)
  );

  ibuf_sync u_core_flushed_sync (
    .clk(rx_clk),
    .clear_n(1'b1),
    .d(core_flushed),
    .q(core_flushed_rx)
  );

  ibuf_sync u_rx_request_sync (
    .clk(core_clk),
    .clear_n(1'b1),
    .d(rx_request),
    .q(rx_request_core)
  );

  ibuf_sync u_rx_clear_sync (
    .clk(core_clk),
    .clear_n(1'b1),
    .d(rx_clear),
    .q(rx_clear_core)
  );

  ibuf_sync u_rx_flushed_sync (
    .clk(core_clk),
    .clear_n(1'b1),
    .d(rx_flushed),
    .q(rx_flushed_core)
  );

  assign rx_flush = rx_clear && core_clear_rx;
  assign core_flush = core_clear && rx_clear_core;

  always_ff @(posedge rx_clk) begin
    rx_request <= !rx_reset_n || (rx_request && !core_flushed_rx);
    rx_clear <= !rx_reset_n || rx_request || core_clear_rx;
    rx_flushed <= rx_flush;
  end

  always_ff @(posedge core_clk) begin
    core_request <= !core_reset_n || (core_request && !rx_flushed_core);
    core_clear <= !core_reset_n || core_request || rx_request_core;
    core_flushed <= core_flush;
  end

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
  // From a random start the pointers and synchronizers hold any value, and a clear or a
  // flush can read true for a cycle or two before any reset has acted. The checks start
  // once both sides have held their flush for four cycles in a row, which only a reset
  // handshake does. The counters drive nothing.
  logic [2:0] rx_flush_cycles;
  logic [2:0] core_flush_cycles;
  logic       checks_on;

  initial begin
    rx_flush_cycles = '0;
    core_flush_cycles = '0;
  end

  always @(posedge rx_clk) begin
    if (!rx_flush) begin
      rx_flush_cycles <= '0;
    end else if (rx_flush_cycles != 3'd4) begin
      rx_flush_cycles <= rx_flush_cycles + 3'd1;
    end
  end

  always @(posedge core_clk) begin
    if (!core_flush) begin
      core_flush_cycles <= '0;
    end else if (core_flush_cycles != 3'd4) begin
      core_flush_cycles <= core_flush_cycles + 3'd1;
    end
  end

  logic rx_flush_held;
  logic core_flush_held;

  initial begin
    rx_flush_held = 1'b0;
    core_flush_held = 1'b0;
  end

  always @(posedge rx_clk) begin
    if (rx_flush_cycles == 3'd4) begin
      rx_flush_held <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (core_flush_cycles == 3'd4) begin
      core_flush_held <= 1'b1;
    end
  end

  assign checks_on = rx_flush_held && core_flush_held;

  a_rx_fill: assert property (@(posedge rx_clk) disable iff (rx_clear || !checks_on)
    rx_fill <= 6'(EB_DEPTH));

  a_core_fill: assert property (@(posedge core_clk) disable iff (core_clear || !checks_on)
    core_fill <= pointer_t'(EB_DEPTH));

  a_pop_valid: assert property (@(posedge core_clk) disable iff (core_clear || !checks_on)
    read_pop |-> read_valid);

endmodule
