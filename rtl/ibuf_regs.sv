// Top registers, slot counters and the port configuration bus.
module ibuf_regs
  import ibuf_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                scan_en,
  input  logic                                access_valid,
  input  logic                                access_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                         access_addr,   // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                         access_wdata,
  output logic                                access_done,
  output logic [31:0]                         access_rdata,
  output logic                                enable,
  output logic [CREDIT_BITS-1:0]              credit_init,
  output logic [NUM_QUEUES*QUANTUM_BITS-1:0]  quantum,
  output logic [NUM_PORTS*PAIR_BITS-1:0]      ring_split,
  input  logic [CREDIT_BITS-1:0]              credit,
  input  logic                                slot_issued,
  input  logic [2:0]                          slot_segments,
  input  logic [NUM_PORTS-1:0]                wrq_high,
  output logic [NUM_PORTS-1:0]                cfg_sel,
  output logic [NUM_PORTS-1:0]                cfg_write,
  output logic [NUM_PORTS*6-1:0]              cfg_addr,
  output logic [NUM_PORTS*32-1:0]             cfg_wdata,
  input  logic [NUM_PORTS*32-1:0]             cfg_rdata,
  input  logic [NUM_PORTS-1:0]                cfg_ack
);

  localparam logic [8:0] WORD_CTRL = REG_CTRL[10:2];
  localparam logic [8:0] WORD_STATUS = REG_STATUS[10:2];
  localparam logic [8:0] WORD_CREDIT_INIT = REG_CREDIT_INIT[10:2];
  localparam logic [8:0] WORD_CREDIT = REG_CREDIT[10:2];
  localparam logic [8:0] WORD_SLOT_COUNT = REG_SLOT_COUNT[10:2];
  localparam logic [8:0] WORD_SEGMENT_COUNT = REG_SEGMENT_COUNT[10:2];
  localparam logic [4:0] BLOCK_QUANTUM = REG_QUANTUM[10:6];        // 16 words
  localparam logic [5:0] BLOCK_RING_SPLIT = REG_RING_SPLIT[10:5];  // 8 words

  // DECODE

  logic       port_access;
  logic [2:0] port_index;
  logic [8:0] top_word;
  logic       top_write;
  logic       ctrl_write;
  logic       credit_init_write;
  logic       slot_count_write;
  logic       segment_count_write;
  logic       quantum_write;
  logic       ring_split_write;
  logic [8:0] split_words;

  assign port_access = access_valid && access_addr[11];
  assign port_index = access_addr[10:8];
  assign top_word = access_addr[10:2];
  assign top_write = access_valid && access_write && !access_addr[11];

  assign split_words = access_wdata[8:0];

  assign ctrl_write = top_write && top_word == WORD_CTRL;
  assign slot_count_write = top_write && top_word == WORD_SLOT_COUNT;
  assign segment_count_write = top_write && top_word == WORD_SEGMENT_COUNT;
  assign quantum_write = top_write && top_word[8:4] == BLOCK_QUANTUM;

  // RING_SPLIT and CREDIT_INIT are locked while ENABLE is set
  assign credit_init_write = top_write && !enable && top_word == WORD_CREDIT_INIT;
  assign ring_split_write = top_write && !enable && top_word[8:3] == BLOCK_RING_SPLIT
                            && !split_words[0]
                            && split_words[8:1] >= RING_SPLIT_MIN
                            && split_words[8:1] <= RING_SPLIT_MAX;

  // ENABLE

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enable <= 1'b0;
    end else if (ctrl_write && access_wdata[0]) begin
      enable <= 1'b1;
    end
  end

  // QUANTUM BANK

  logic quantum_clock;

  ibuf_clock_gate u_quantum_gate (
    .clk(core_clk),
    .enable(quantum_write || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk(quantum_clock)
  );

  always_ff @(posedge quantum_clock) begin
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      if (!core_rst_n) begin
        quantum[queue*QUANTUM_BITS +: QUANTUM_BITS] <= QUANTUM_RESET;
      end else if (quantum_write && top_word[3:0] == 4'(queue)) begin
        quantum[queue*QUANTUM_BITS +: QUANTUM_BITS] <= access_wdata[QUANTUM_BITS-1:0];
      end
    end
  end

  // LOCKED BANK

  logic locked_clock;

  ibuf_clock_gate u_locked_gate (
    .clk(core_clk),
    .enable(ring_split_write || credit_init_write || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk(locked_clock)
  );

  always_ff @(posedge locked_clock) begin
    if (!core_rst_n) begin
      credit_init <= CREDIT_INIT_RESET;
    end else if (credit_init_write) begin
      credit_init <= access_wdata[CREDIT_BITS-1:0];
    end
  end

  always_ff @(posedge locked_clock) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (!core_rst_n) begin
        ring_split[port*PAIR_BITS +: PAIR_BITS] <= RING_SPLIT_RESET;
      end else if (ring_split_write && top_word[2:0] == 3'(port)) begin
        ring_split[port*PAIR_BITS +: PAIR_BITS] <= split_words[8:1];
      end
    end
  end

  // SLOT COUNTERS

  logic [31:0] slot_count;
  logic [31:0] segment_count;
  logic [31:0] slot_count_base;
  logic [31:0] segment_count_base;

  // A write and an event in one cycle give the written value plus the event.
  assign slot_count_base = slot_count_write ? access_wdata : slot_count;
  assign segment_count_base = segment_count_write ? access_wdata : segment_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_count <= '0;
      segment_count <= '0;
    end else begin
      slot_count <= slot_count_base + 32'(slot_issued);
      segment_count <= segment_count_base + (slot_issued ? 32'(slot_segments) : 32'd0);
    end
  end

  // TOP READ

  logic [31:0] top_rdata;

  always_comb begin
    top_rdata = '0;
    if (top_word == WORD_CTRL) begin
      top_rdata[0] = enable;
    end
    if (top_word == WORD_STATUS) begin
      top_rdata[NUM_PORTS-1:0] = wrq_high;
      top_rdata[NUM_PORTS] = enable;
    end
    if (top_word == WORD_CREDIT_INIT) begin
      top_rdata[CREDIT_BITS-1:0] = credit_init;
    end
    if (top_word == WORD_CREDIT) begin
      top_rdata[CREDIT_BITS-1:0] = credit;
    end
    if (top_word == WORD_SLOT_COUNT) begin
      top_rdata = slot_count;
    end
    if (top_word == WORD_SEGMENT_COUNT) begin
      top_rdata = segment_count;
    end
    if (top_word[8:4] == BLOCK_QUANTUM) begin
      top_rdata[QUANTUM_BITS-1:0] = quantum[top_word[3:0]*QUANTUM_BITS +: QUANTUM_BITS];
    end
    if (top_word[8:3] == BLOCK_RING_SPLIT) begin
      top_rdata[8:1] = ring_split[top_word[2:0]*PAIR_BITS +: PAIR_BITS];
    end
  end

  // PORT CONFIGURATION BUS

  logic [NUM_PORTS-1:0] port_launch;
  logic [NUM_PORTS-1:0] port_pending;
  logic [31:0]          port_rdata;
  logic                 port_answer;

  always_comb begin
    port_rdata = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (port_pending[port] && cfg_ack[port]) begin
        port_rdata = port_rdata | cfg_rdata[port*32 +: 32];
      end
    end
  end

  assign port_answer = |(port_pending & cfg_ack);

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    logic        copy_clock;
    logic        copy_write;
    logic [5:0]  copy_addr;
    logic [31:0] copy_wdata;

    assign port_launch[port] = port_access && port_index == 3'(port);

    ibuf_clock_gate u_copy_gate (
      .clk(core_clk),
      .enable(port_launch[port] || !core_rst_n),
      .test_enable(scan_en),
      .gated_clk(copy_clock)
    );

    // copies placed near each partition
    always_ff @(posedge copy_clock) begin
      if (!core_rst_n) begin
        copy_write <= 1'b0;
        copy_addr <= '0;
        copy_wdata <= '0;
      end else begin
        copy_write <= access_write;
        copy_addr <= access_addr[7:2];
        copy_wdata <= access_wdata;
      end
    end

    assign cfg_write[port] = copy_write;
    assign cfg_addr[port*6 +: 6] = copy_addr;
    assign cfg_wdata[port*32 +: 32] = copy_wdata;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        cfg_sel[port] <= 1'b0;
        port_pending[port] <= 1'b0;
      end else begin
        cfg_sel[port] <= port_launch[port];
        if (port_launch[port]) begin
          port_pending[port] <= 1'b1;
        end else if (cfg_ack[port]) begin
          port_pending[port] <= 1'b0;
        end
      end
    end
  end

  // ACCESS RESPONSE

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_done <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done <= (access_valid && !access_addr[11]) || port_answer;
      if (access_valid && !access_addr[11]) begin
        access_rdata <= top_rdata;
      end else if (port_answer) begin
        access_rdata <= port_rdata;
      end
    end
  end

endmodule
