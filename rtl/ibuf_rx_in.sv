// Receive input register and framing check on the receive clock.
module ibuf_rx_in
  import ibuf_pkg::*;
(
  input  logic                    rx_clk,
  input  logic                    rx_ready,      // receive side of the elastic buffer is out of reset
  input  logic [WORD_BITS-1:0]    rx_data,
  input  logic                    rx_valid,
  input  logic                    rx_sop,
  input  logic                    rx_eop,
  input  logic [3:0]              rx_empty,
  input  logic                    rx_error,
  input  logic [5:0]              fill,          // elastic buffer words as seen on the receive side
  output logic                    write_valid,
  output logic [EB_WORD_BITS-1:0] write_word
);

  // INPUT REGISTER
  logic [WORD_BITS-1:0] data_q;
  logic                 valid_q;
  logic                 sop_q;
  logic                 eop_q;
  logic [3:0]           empty_q;
  logic                 error_q;

  always_ff @(posedge rx_clk) begin
    data_q <= rx_data;
    valid_q <= rx_valid;
    sop_q <= rx_sop;
    eop_q <= rx_eop;
    empty_q <= rx_empty;
    error_q <= rx_error;
  end

  // FRAMING
  logic in_frame;
  logic accept;
  logic restart;
  logic room;
  logic last_slot;
  logic cut;

  assign accept = rx_ready && valid_q && (sop_q || in_frame);
  assign restart = sop_q && in_frame;
  assign last_slot = (fill == 6'(EB_DEPTH - 1));

  // A word that leaves its frame open must also leave a slot for the frame's end,
  // so a frame can always be closed in error when the buffer fills.
  assign room = eop_q ? (fill < 6'(EB_DEPTH)) : (fill < 6'(EB_DEPTH - 1));
  assign cut = !room && last_slot;
  assign write_valid = accept && (room || last_slot);

  always_ff @(posedge rx_clk) begin
    if (!rx_ready) begin
      in_frame <= 1'b0;
    end else if (accept) begin
      in_frame <= write_valid && !eop_q && !cut;
    end
  end

  // BUFFER WORD
  // A start of frame inside an open frame is stored with error set and eop clear. This
  // ends the open frame in error and starts a new one with this word. Because empty has
  // no use on such a word, bit 0 carries the word's own eop and bit 1 its error flag.
  logic       word_eop;
  logic       word_error;
  logic [3:0] word_empty;

  always_comb begin
    word_eop = eop_q;
    word_error = eop_q && error_q;
    word_empty = empty_q;
    if (restart) begin
      word_eop = 1'b0;
      word_error = 1'b1;
      word_empty = {2'b00, error_q, eop_q};
    end
    if (cut) begin
      word_eop = 1'b1;
      word_error = 1'b1;
    end
  end

  assign write_word = {data_q, word_eop, word_error, word_empty};

  // CHECKS
  // From a random start in_frame and fill hold any value until the receive side first
  // leaves reset, so the check waits for a cycle with rx_ready low. The flag drives nothing.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge rx_clk) begin
    if (!rx_ready) begin
      reset_seen <= 1'b1;
    end
  end

  a_fill_room: assert property (@(posedge rx_clk) disable iff (!rx_ready || !reset_seen)
    in_frame |-> (fill < 6'(EB_DEPTH)));

endmodule
