// Port configuration registers and frame counters.
module ibuf_port_regs
  import ibuf_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             scan_en,
  input  logic             cfg_sel,
  input  logic             cfg_write,
  input  logic [5:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic [31:0]      cfg_rdata,
  output logic             cfg_ack,
  output logic [7:0]       pcp_map,
  output logic             default_class,
  output logic [9:0]       thresh_low,
  output logic [9:0]       thresh_high,
  input  logic [1:0][9:0]  ring_fill,
  input  logic [1:0][5:0]  queue_fill,
  input  logic             event_rx_frame,
  input  logic             event_stored,
  input  logic             event_drop_low,
  input  logic             event_drop_high,
  input  logic             event_error,
  input  logic             event_runt,
  input  logic             event_oversize
);

  localparam int NUM_COUNTERS = 7;

  // INPUT REGISTERS
  logic        access;
  logic        write_q;
  logic [5:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      access <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      access <= cfg_sel;
      cfg_ack <= access;
    end
  end

  always_ff @(posedge core_clk) begin
    write_q <= cfg_write;
    addr_q <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // CONFIGURATION
  logic config_write;
  logic config_clk;

  assign config_write = access && write_q && addr_q <= PREG_THRESH_HIGH;

  ibuf_clock_gate u_config_gate (
    .clk(core_clk),
    .enable(config_write || !core_reset_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!core_reset_n) begin
      pcp_map <= PCP_MAP_RESET;
      default_class <= 1'b0;
      thresh_low <= THRESH_RESET;
      thresh_high <= THRESH_RESET;
    end else begin
      if (addr_q == PREG_PCP_MAP) begin
        pcp_map <= wdata_q[7:0];
      end
      if (addr_q == PREG_DEFAULT_CLASS) begin
        default_class <= wdata_q[0];
      end
      if (addr_q == PREG_THRESH_LOW) begin
        thresh_low <= wdata_q[9:0];
      end
      if (addr_q == PREG_THRESH_HIGH) begin
        thresh_high <= wdata_q[9:0];
      end
    end
  end

  // COUNTERS
  // A write and an event in one cycle load the written value plus one.
  logic [NUM_COUNTERS-1:0]       events;
  logic [NUM_COUNTERS-1:0][31:0] counters;

  assign events = {event_oversize, event_runt, event_error, event_drop_high,
                   event_drop_low, event_stored, event_rx_frame};

  always_ff @(posedge core_clk) begin
    for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
      if (!core_reset_n) begin
        counters[counter] <= '0;
      end else if (access && write_q && addr_q == PREG_RX_FRAMES + 6'(counter)) begin
        counters[counter] <= wdata_q + 32'(events[counter]);
      end else begin
        counters[counter] <= counters[counter] + 32'(events[counter]);
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    read_value = '0;
    case (addr_q)
      PREG_PCP_MAP: read_value[7:0] = pcp_map;
      PREG_DEFAULT_CLASS: read_value[0] = default_class;
      PREG_THRESH_LOW: read_value[9:0] = thresh_low;
      PREG_THRESH_HIGH: read_value[9:0] = thresh_high;
      PREG_RING_FILL: read_value = {6'b0, ring_fill[CLASS_HIGH], 6'b0, ring_fill[CLASS_LOW]};
      PREG_QUEUE_FILL: read_value = {10'b0, queue_fill[CLASS_HIGH], 10'b0, queue_fill[CLASS_LOW]};
      default: begin
        if (addr_q >= PREG_RX_FRAMES && addr_q <= PREG_OVERSIZE_FRAMES) begin
          read_value = counters[3'(addr_q - PREG_RX_FRAMES)];
        end
      end
    endcase
  end

  ibuf_clock_gate u_read_gate (
    .clk(core_clk),
    .enable((access && !write_q) || !core_reset_n),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!core_reset_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

endmodule
