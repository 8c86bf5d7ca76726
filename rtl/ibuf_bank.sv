// One SRAM bank with read-over-write select and its registered read data.
module ibuf_bank
  import ibuf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 read_enable,
  input  logic [PAIR_BITS-1:0] read_row,
  input  logic                 write_req,
  output logic                 write_ack,
  input  logic [PAIR_BITS-1:0] write_row,
  input  logic [WORD_BITS-1:0] write_data,
  output logic [WORD_BITS-1:0] read_data
);

  // ACCESS SELECT
  logic write_pending;
  logic write_now;
  logic read_taken;     // the SRAM sampled a read at the last edge

  assign write_pending = write_req ^ write_ack;
  assign write_now = write_pending && !read_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ack <= 1'b0;
      read_taken <= 1'b0;
    end else begin
      write_ack <= write_ack ^ write_now;
      read_taken <= read_enable;
    end
  end

  // SRAM
  // Address and write data come straight from the S0 and partition flops, which are the S1 stage.
  logic [WORD_BITS-1:0] sram_read_data;

  ibuf_sram u_sram (
    .clk(clk),
    .chip_enable(read_enable || write_pending),
    .write_enable(write_now),
    .address(read_enable ? read_row : write_row),
    .write_data(write_data),
    .read_data(sram_read_data)
  );

  // READ DATA REGISTER
  logic read_clk;

  ibuf_clock_gate u_read_clock_gate (
    .clk(clk),
    .enable(read_taken),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_read_data;
  end

  // ASSERTIONS
  // The checks start once a reset has acted, because registers power up at random in
  // gate-level runs. The reset pipeline also starts at random, so a reset counts only once
  // it has been seen low in four cycles in a row.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] reset_cycles = '0;
  logic       checks_on = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles == 3'd3) begin
      checks_on <= 1'b1;
    end else begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  // A new word is offered only once the last one has been written, and a written word is never written again.
  a_write_not_lost: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    ($past(rst_n) && (write_req != $past(write_req))) |-> (write_ack == $past(write_req)));

  a_write_once: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    write_now |=> (write_ack == $past(write_req)) && (write_ack != $past(write_ack)));

  a_write_held: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    ($past(write_pending) && (write_req == $past(write_req))) |-> (write_row == $past(write_row)));

endmodule
