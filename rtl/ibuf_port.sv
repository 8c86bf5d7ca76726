// Port partition: receive input, elastic buffer, classifier, writer, queues and registers.
module ibuf_port
  import ibuf_pkg::*;
(
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [3:0]   rx_empty,
  input  logic         rx_error,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,     // chains are stitched after synthesis
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [7:0]   ring_split,
  output logic         wr0_req,
  input  logic         wr0_ack,
  output logic [7:0]   wr0_addr,
  output logic [127:0] wr0_data,
  output logic         wr1_req,
  input  logic         wr1_ack,
  output logic [7:0]   wr1_addr,
  output logic [127:0] wr1_data,
  input  logic [1:0]   rd_done,
  output logic         wrq_high,
  output logic [1:0]   desc_valid,
  output logic [21:0]  desc_len,
  output logic [15:0]  desc_addr,
  input  logic [1:0]   desc_pop,
  input  logic         cfg_sel,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_ack
);

  assign scan_out = 4'b0000;

  // RESETS AND STATIC INPUTS
  logic                 rx_reset_n;
  logic                 core_reset_n;    // stage B of the core reset
  logic                 enable_q;
  logic [PAIR_BITS-1:0] ring_split_q;

  ibuf_sync u_rx_reset_sync (
    .clk(rx_clk),
    .clear_n(1'b1),
    .d(rx_rst_n),
    .q(rx_reset_n)
  );

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      enable_q <= 1'b0;
      ring_split_q <= RING_SPLIT_RESET;
    end else begin
      enable_q <= enable;
      ring_split_q <= ring_split;
    end
  end

  // RECEIVE INPUT
  logic                    rx_ready;
  logic [5:0]              rx_fill;
  logic                    buffer_write;
  logic [EB_WORD_BITS-1:0] buffer_write_word;

  ibuf_rx_in u_rx_in (
    .rx_clk(rx_clk),
    .rx_ready(rx_ready),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_sop(rx_sop),
    .rx_eop(rx_eop),
    .rx_empty(rx_empty),
    .rx_error(rx_error),
    .fill(rx_fill),
    .write_valid(buffer_write),
    .write_word(buffer_write_word)
  );

  // ELASTIC BUFFER
  logic                    buffer_clear;
  logic                    head_valid;
  logic [EB_WORD_BITS-1:0] head_word;
  logic                    head_pop;

  ibuf_elastic u_elastic (
    .rx_clk(rx_clk),
    .rx_reset_n(rx_reset_n),
    .scan_en(scan_en),
    .rx_ready(rx_ready),
    .rx_fill(rx_fill),
    .write_valid(buffer_write),
    .write_word(buffer_write_word),
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .core_clear(buffer_clear),
    .read_valid(head_valid),
    .read_word(head_word),
    .read_pop(head_pop),
    .wrq_high(wrq_high)
  );

  // CLASSIFIER
  logic [7:0]           pcp_map;
  logic                 default_class;
  logic                 word_valid;
  logic                 word_abort;
  logic                 word_first;
  logic                 word_last;
  logic                 word_error;
  logic                 word_class;
  logic [3:0]           word_empty;
  logic [WORD_BITS-1:0] word_data;
  logic                 word_ready;
  logic                 event_rx_frame;

  ibuf_classify u_classify (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .enable(enable_q),
    .pcp_map(pcp_map),
    .default_class(default_class),
    .buffer_clear(buffer_clear),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_pop(head_pop),
    .word_valid(word_valid),
    .word_abort(word_abort),
    .word_first(word_first),
    .word_last(word_last),
    .word_error(word_error),
    .word_class(word_class),
    .word_empty(word_empty),
    .word_data(word_data),
    .word_ready(word_ready),
    .event_frame(event_rx_frame)
  );

  // WRITER
  logic [9:0]                thresh_low;
  logic [9:0]                thresh_high;
  logic [1:0][PAIR_BITS-1:0] bank_addr;
  logic [1:0][WORD_BITS-1:0] bank_data;
  logic [1:0]                push;
  logic [PAIR_BITS-1:0]      push_addr;
  logic [LEN_BITS-1:0]       push_len;
  logic [1:0]                queue_full;
  logic [1:0]                queue_almost_full;
  logic [1:0]                freed;
  logic [1:0][5:0]           freed_pairs;
  logic [1:0][9:0]           ring_fill;
  logic                      event_drop_low;
  logic                      event_drop_high;
  logic                      event_error;
  logic                      event_runt;
  logic                      event_oversize;

  ibuf_writer u_writer (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .enable(enable_q),
    .ring_split(ring_split_q),
    .thresh_low(thresh_low),
    .thresh_high(thresh_high),
    .word_valid(word_valid),
    .word_abort(word_abort),
    .word_first(word_first),
    .word_last(word_last),
    .word_error(word_error),
    .word_class(word_class),
    .word_empty(word_empty),
    .word_data(word_data),
    .word_ready(word_ready),
    .bank_req({wr1_req, wr0_req}),
    .bank_ack({wr1_ack, wr0_ack}),
    .bank_addr(bank_addr),
    .bank_data(bank_data),
    .push(push),
    .push_addr(push_addr),
    .push_len(push_len),
    .queue_full(queue_full),
    .queue_almost_full(queue_almost_full),
    .freed(freed),
    .freed_pairs(freed_pairs),
    .ring_fill(ring_fill),
    .event_drop_low(event_drop_low),
    .event_drop_high(event_drop_high),
    .event_error(event_error),
    .event_runt(event_runt),
    .event_oversize(event_oversize)
  );

  assign wr0_addr = bank_addr[0];
  assign wr0_data = bank_data[0];
  assign wr1_addr = bank_addr[1];
  assign wr1_data = bank_data[1];

  // DESCRIPTOR QUEUES
  logic [1:0][5:0] queue_fill;

  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_queue
    ibuf_desc_queue u_queue (
      .core_clk(core_clk),
      .core_reset_n(core_reset_n),
      .scan_en(scan_en),
      .push(push[class_index]),
      .push_addr(push_addr),
      .push_len(push_len),
      .pop(desc_pop[class_index]),
      .done(rd_done[class_index]),
      .head_valid(desc_valid[class_index]),
      .head_addr(desc_addr[PAIR_BITS*class_index +: PAIR_BITS]),
      .head_len(desc_len[LEN_BITS*class_index +: LEN_BITS]),
      .queued(queue_fill[class_index]),
      .full(queue_full[class_index]),
      .almost_full(queue_almost_full[class_index]),
      .freed(freed[class_index]),
      .freed_pairs(freed_pairs[class_index])
    );
  end

  // REGISTERS
  ibuf_port_regs u_regs (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .cfg_sel(cfg_sel),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_ack(cfg_ack),
    .pcp_map(pcp_map),
    .default_class(default_class),
    .thresh_low(thresh_low),
    .thresh_high(thresh_high),
    .ring_fill(ring_fill),
    .queue_fill(queue_fill),
    .event_rx_frame(event_rx_frame),
    .event_stored(|push),
    .event_drop_low(event_drop_low),
    .event_drop_high(event_drop_high),
    .event_error(event_error),
    .event_runt(event_runt),
    .event_oversize(event_oversize)
  );

endmodule
