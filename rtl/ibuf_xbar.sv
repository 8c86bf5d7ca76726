// Alignment crossbar: column stage S3 under each partition pair and the lane merge of S4.
module ibuf_xbar
  import ibuf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [2*NUM_PORTS*WORD_BITS-1:0]    read_data,
  input  logic [SLOT_SEGS-1:0]                lane_enable,
  input  logic [SLOT_SEGS*3-1:0]              lane_port,
  input  logic [SLOT_SEGS*2-1:0]              lane_index,
  input  logic                                lane_carry,
  input  logic                                carry_load,
  input  logic [2:0]                          carry_port,
  input  logic [1:0]                          carry_index,
  output logic [SLOT_SEGS*SEG_BITS-1:0]       lane_data
);

  localparam int COLUMNS = NUM_PORTS / 2;
  localparam int SOURCES = 8;                 // two ports, two banks, two halves
  localparam int OUTPUTS = SLOT_SEGS + 1;     // four lanes and the carry
  localparam int CARRY = SLOT_SEGS;

  // COLUMN SELECT
  // Source s of column c is half s[0] of bank s[1] of port c + 4 * s[2].
  logic [SOURCES-1:0] select [COLUMNS][OUTPUTS];
  logic [SOURCES-1:0] select_next [COLUMNS][OUTPUTS];

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      for (int l = 0; l < SLOT_SEGS; l++) begin
        for (int s = 0; s < SOURCES; s++) begin
          select_next[c][l][s] = lane_enable[l]
                                 && (lane_port[3*l +: 2] == 2'(c))
                                 && ({lane_port[3*l + 2], lane_index[2*l +: 2]} == 3'(s));
        end
      end
      for (int s = 0; s < SOURCES; s++) begin
        select_next[c][CARRY][s] = carry_load
                                   && (carry_port[1:0] == 2'(c))
                                   && ({carry_port[2], carry_index} == 3'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        if (!rst_n) begin
          select[c][o] <= '0;
        end else begin
          select[c][o] <= select_next[c][o];
        end
      end
    end
  end

  // COLUMN STAGE
  logic [SEG_BITS-1:0] column_out [COLUMNS][OUTPUTS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        logic [SEG_BITS-1:0] merged;
        merged = '0;
        for (int s = 0; s < SOURCES; s++) begin
          merged = merged | (read_data[((2*(c + COLUMNS*(s/4)) + (s/2)%2)*2 + s%2)*SEG_BITS +: SEG_BITS]
                             & {SEG_BITS{select[c][o][s]}});
        end
        column_out[c][o] <= merged;
      end
    end
  end

  // CARRY CONTROL
  logic lane_carry_q [2];
  logic carry_load_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_carry_q[0] <= 1'b0;
      lane_carry_q[1] <= 1'b0;
      carry_load_q[0] <= 1'b0;
      carry_load_q[1] <= 1'b0;
    end else begin
      lane_carry_q[0] <= lane_carry;
      lane_carry_q[1] <= lane_carry_q[0];
      carry_load_q[0] <= carry_load;
      carry_load_q[1] <= carry_load_q[0];
    end
  end

  // LANE MERGE
  // Columns that do not feed a lane drive zero, so the merge is a plain OR.
  logic [SEG_BITS-1:0] carry_word;
  logic [SEG_BITS-1:0] carry_merged;

  always_comb begin
    carry_merged = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      carry_merged = carry_merged | column_out[c][CARRY];
    end
  end

  always_ff @(posedge clk) begin
    if (carry_load_q[1]) begin
      carry_word <= carry_merged;
    end
  end

  always_comb begin
    for (int l = 0; l < SLOT_SEGS; l++) begin
      logic [SEG_BITS-1:0] merged;
      merged = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        merged = merged | column_out[c][l];
      end
      if (l == 0) begin
        merged = merged | (carry_word & {SEG_BITS{lane_carry_q[1]}});
      end
      lane_data[l*SEG_BITS +: SEG_BITS] = merged;
    end
  end

endmodule
