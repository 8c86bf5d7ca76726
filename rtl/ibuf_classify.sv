// Frame framing, VLAN class and enable gate between the elastic buffer and the writer.
module ibuf_classify
  import ibuf_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_reset_n,
  input  logic                    scan_en,
  input  logic                    enable,
  input  logic [7:0]              pcp_map,
  input  logic                    default_class,
  input  logic                    buffer_clear,    // core side of the elastic buffer in reset
  input  logic                    head_valid,
  input  logic [EB_WORD_BITS-1:0] head_word,
  output logic                    head_pop,
  output logic                    word_valid,
  output logic                    word_abort,
  output logic                    word_first,
  output logic                    word_last,
  output logic                    word_error,
  output logic                    word_class,
  output logic [3:0]              word_empty,
  output logic [WORD_BITS-1:0]    word_data,
  input  logic                    word_ready,
  output logic                    event_frame
);

  // HEAD DECODE
  // A word with error set and eop clear restarts the frame (see ibuf_rx_in), and its
  // empty field then holds its own end and error flags.
  logic [WORD_BITS-1:0] head_data;
  logic                 head_eop;
  logic                 head_error;
  logic [3:0]           head_empty;
  logic                 head_restart;
  logic                 head_last;
  logic                 head_last_error;
  logic                 head_tagged;
  logic                 head_class;

  assign {head_data, head_eop, head_error, head_empty} = head_word;
  assign head_restart = head_error && !head_eop;
  assign head_last = head_eop || (head_restart && head_empty[0]);
  assign head_last_error = head_eop ? head_error : head_empty[1];
  assign head_tagged = head_data[103:96] == 8'h81 && head_data[111:104] == 8'h00;
  assign head_class = head_tagged ? pcp_map[head_data[119:117]] : default_class;

  // FRAME STATE
  logic frame_open;
  logic frame_forward;    // open frame goes to the writer
  logic cut_pending;
  logic take;
  logic close;
  logic first;
  logic forward;

  assign take = !word_valid || word_ready;
  assign close = frame_open && (buffer_clear || cut_pending || (head_valid && head_restart));
  assign head_pop = take && !close && head_valid;
  assign first = !frame_open;
  assign forward = first ? enable : frame_forward;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      frame_open <= 1'b0;
      frame_forward <= 1'b0;
      cut_pending <= 1'b0;
      word_valid <= 1'b0;
      word_abort <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_error <= 1'b0;
      word_class <= 1'b0;
      word_empty <= '0;
      event_frame <= 1'b0;
    end else begin
      cut_pending <= frame_open && (cut_pending || buffer_clear) && !(take && close);
      event_frame <= head_pop && first && enable;

      if (take) begin
        if (close) begin
          frame_open <= 1'b0;
          word_valid <= frame_forward;
          word_abort <= 1'b1;
          word_first <= 1'b0;
          word_last <= 1'b1;
          word_error <= 1'b1;
        end else if (head_valid) begin
          frame_open <= !head_last;
          frame_forward <= forward;
          word_valid <= forward;
          word_abort <= 1'b0;
          word_first <= first;
          word_last <= head_last;
          word_error <= head_last && head_last_error;
          word_empty <= head_eop ? head_empty : 4'd0;
          if (first) begin
            word_class <= head_class;
          end
        end else begin
          word_valid <= 1'b0;
        end
      end
    end
  end

  // WORD DATA
  logic data_clk;

  ibuf_clock_gate u_data_gate (
    .clk(core_clk),
    .enable(head_pop),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    word_data <= head_data;
  end

endmodule
