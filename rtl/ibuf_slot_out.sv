// Slot bus output register, credit return register and slot counter events.
module ibuf_slot_out
  import ibuf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [SLOT_SEGS*SEG_BITS-1:0] lane_data,
  input  logic [SLOT_SEGS-1:0]          lane_valid,
  input  logic [SLOT_SEGS-1:0]          lane_sop,
  input  logic [SLOT_SEGS-1:0]          lane_eop,
  input  logic [SLOT_SEGS-1:0]          lane_class,
  input  logic [SLOT_SEGS*3-1:0]        lane_port,
  input  logic [3:0]                    lane_bytes,
  input  logic                          slot_credit,
  output logic                          credit_return,
  output logic [SLOT_SEGS*SEG_BITS-1:0] slot_data,
  output logic [SLOT_SEGS-1:0]          slot_valid,
  output logic [SLOT_SEGS-1:0]          slot_sop,
  output logic [SLOT_SEGS-1:0]          slot_eop,
  output logic [SLOT_SEGS-1:0]          slot_class,
  output logic [SLOT_SEGS*3-1:0]        slot_port,
  output logic [3:0]                    slot_bytes,
  output logic                          slot_issued,
  output logic [2:0]                    slot_segments
);

  // SLOT REGISTER
  always_ff @(posedge clk) begin
    slot_data <= lane_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_sop <= '0;
      slot_eop <= '0;
      slot_class <= '0;
      slot_port <= '0;
      slot_bytes <= '0;
      credit_return <= 1'b0;
    end else begin
      slot_valid <= lane_valid;
      slot_sop <= lane_sop;
      slot_eop <= lane_eop;
      slot_class <= lane_class;
      slot_port <= lane_port;
      slot_bytes <= lane_bytes;
      credit_return <= slot_credit;
    end
  end

  // COUNTER EVENTS
  // Valid segments form a prefix, so the count follows from the highest valid lane.
  logic [2:0] segment_count;

  always_comb begin
    segment_count = '0;
    for (int l = 0; l < SLOT_SEGS; l++) begin
      if (lane_valid[l]) begin
        segment_count = 3'(l + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_issued <= 1'b0;
      slot_segments <= '0;
    end else begin
      slot_issued <= lane_valid != '0;
      slot_segments <= segment_count;
    end
  end

  // ASSERTIONS
  // The checks start once a reset has acted, because registers power up at random in gate-level runs.
  /* verilator lint_off PROCASSINIT */
  logic checks_on = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  a_prefix: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    (lane_valid & (lane_valid + 1'b1)) == '0);

endmodule
