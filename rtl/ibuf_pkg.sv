// Shared sizes and register map of the ingress buffer.
package ibuf_pkg;

  // SIZING
  localparam int DESC_DEPTH = 16;               // descriptor entries per class queue (16 to 48)
  localparam int NUM_PORTS = 8;
  localparam int NUM_QUEUES = 2 * NUM_PORTS;    // queue q = 2 * port + class

  // FRAMES AND STORAGE
  localparam int WORD_BITS = 128;
  localparam int SEG_BITS = 64;
  localparam int PAIR_BITS = 8;                 // row address of both banks
  localparam int LEN_BITS = 11;                 // frame length in bytes
  localparam int MIN_FRAME_BYTES = 64;
  localparam int MAX_FRAME_BYTES = 2000;
  localparam int MAX_FRAME_WORDS = 125;
  localparam int RING_MARGIN_WORDS = 126;       // threshold never exceeds ring size less this
  localparam int CLASS_LOW = 0;
  localparam int CLASS_HIGH = 1;

  // ELASTIC BUFFER
  localparam int EB_DEPTH = 32;
  localparam int EB_WORD_BITS = 134;            // data, eop, error, empty
  localparam int WRQ_HIGH_MARK = 24;

  // SLOT BUS
  localparam int SLOT_SEGS = 4;
  localparam int CREDIT_BITS = 7;

  // DEFICIT
  localparam int QUANTUM_BITS = 11;
  localparam int DEFICIT_BITS = 13;             // signed, -2000 to 2047

  // TOP REGISTERS (byte address)
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CREDIT_INIT = 12'h008;
  localparam logic [11:0] REG_CREDIT = 12'h00C;
  localparam logic [11:0] REG_SLOT_COUNT = 12'h010;
  localparam logic [11:0] REG_SEGMENT_COUNT = 12'h014;
  localparam logic [11:0] REG_QUANTUM = 12'h040;       // 16 words, queue q at 0x040 + 4q
  localparam logic [11:0] REG_RING_SPLIT = 12'h080;    // 8 words, port p at 0x080 + 4p
  localparam logic [11:0] REG_PORT_BASE = 12'h800;     // port p at 0x800 + 0x100 p

  // PORT REGISTERS (word index on cfg_addr)
  localparam logic [5:0] PREG_PCP_MAP = 6'h00;
  localparam logic [5:0] PREG_DEFAULT_CLASS = 6'h01;
  localparam logic [5:0] PREG_THRESH_LOW = 6'h02;
  localparam logic [5:0] PREG_THRESH_HIGH = 6'h03;
  localparam logic [5:0] PREG_RING_FILL = 6'h04;
  localparam logic [5:0] PREG_QUEUE_FILL = 6'h05;
  localparam logic [5:0] PREG_RX_FRAMES = 6'h08;
  localparam logic [5:0] PREG_STORED_FRAMES = 6'h09;
  localparam logic [5:0] PREG_DROP_LOW = 6'h0A;
  localparam logic [5:0] PREG_DROP_HIGH = 6'h0B;
  localparam logic [5:0] PREG_ERROR_FRAMES = 6'h0C;
  localparam logic [5:0] PREG_RUNT_FRAMES = 6'h0D;
  localparam logic [5:0] PREG_OVERSIZE_FRAMES = 6'h0E;

  // RESET VALUES
  localparam logic [7:0] PCP_MAP_RESET = 8'hF0;
  localparam logic [9:0] THRESH_RESET = 10'd130;
  localparam logic [7:0] RING_SPLIT_RESET = 8'd128;    // in pairs: 256 words each ring
  localparam logic [7:0] RING_SPLIT_MIN = 8'd64;
  localparam logic [7:0] RING_SPLIT_MAX = 8'd192;
  localparam logic [CREDIT_BITS-1:0] CREDIT_INIT_RESET = 7'd16;
  localparam logic [QUANTUM_BITS-1:0] QUANTUM_RESET = 11'd2000;

endpackage
