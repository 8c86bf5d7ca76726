// Descriptor queue of one class, with ring release on read completion.
module ibuf_desc_queue
  import ibuf_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_reset_n,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [PAIR_BITS-1:0] push_addr,
  input  logic [LEN_BITS-1:0]  push_len,
  input  logic                 pop,            // partition input, captured here
  input  logic                 done,           // partition input, captured here
  output logic                 head_valid,
  output logic [PAIR_BITS-1:0] head_addr,
  output logic [LEN_BITS-1:0]  head_len,
  output logic [5:0]           queued,         // entries not yet popped
  output logic                 full,           // entries not yet freed
  output logic                 almost_full,
  output logic                 freed,
  output logic [5:0]           freed_pairs
);

  localparam int INDEX_BITS = $clog2(DESC_DEPTH);
  localparam int COUNT_BITS = $clog2(DESC_DEPTH + 1);
  localparam int ENTRY_BITS = PAIR_BITS + LEN_BITS;

  typedef logic [INDEX_BITS-1:0] index_t;
  typedef logic [COUNT_BITS-1:0] count_t;

  function automatic index_t next_index(index_t index);
    return (index == index_t'(DESC_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // INPUT REGISTERS
  logic pop_q;
  logic done_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pop_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      pop_q <= pop;
      done_q <= done;
    end
  end

  // POINTERS AND COUNTS
  index_t write_index;
  index_t head_index;
  index_t free_index;
  index_t head_index_next;
  count_t queued_count;
  count_t held_count;

  assign head_index_next = pop_q ? next_index(head_index) : head_index;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      write_index <= '0;
      head_index <= '0;
      free_index <= '0;
      queued_count <= '0;
      held_count <= '0;
    end else begin
      if (push) begin
        write_index <= next_index(write_index);
      end
      if (done_q) begin
        free_index <= next_index(free_index);
      end
      head_index <= head_index_next;
      queued_count <= queued_count + count_t'(push) - count_t'(pop_q);
      held_count <= held_count + count_t'(push) - count_t'(done_q);
    end
  end

  assign queued = 6'(queued_count);
  assign full = held_count == count_t'(DESC_DEPTH);
  assign almost_full = held_count == count_t'(DESC_DEPTH - 1);

  // ENTRIES
  logic [DESC_DEPTH-1:0][ENTRY_BITS-1:0] entries;

  for (genvar entry = 0; entry < DESC_DEPTH; entry++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value;

    ibuf_clock_gate u_entry_gate (
      .clk(core_clk),
      .enable(push && write_index == index_t'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {push_addr, push_len};
    end

    assign entries[entry] = value;
  end

  // HEAD REGISTER
  // A push into an empty queue goes straight to the head register, so it shows one
  // cycle after the push.
  logic [ENTRY_BITS-1:0] head_next;

  assign head_next = (push && head_index_next == write_index) ? {push_addr, push_len}
                                                               : entries[head_index_next];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      head_valid <= 1'b0;
      head_addr <= '0;
      head_len <= '0;
    end else begin
      head_valid <= queued_count + count_t'(push) - count_t'(pop_q) != '0;
      {head_addr, head_len} <= head_next;
    end
  end

  // RELEASE
  logic [ENTRY_BITS-1:0] free_entry;
  logic [LEN_BITS-1:0] free_len;

  // The entry is read whole and then sliced, which every simulator accepts.
  assign free_entry = entries[free_index];
  assign free_len = free_entry[LEN_BITS-1:0];
  assign freed = done_q;
  assign freed_pairs = 6'((free_len + LEN_BITS'(31)) >> 5);

  // ASSERTIONS
  // From a random start the counts hold any value until the first reset, so the checks
  // wait for it. The reset pipeline also starts at random, so a reset counts only once it
  // has been seen low in four cycles in a row. The flags drive nothing.
  logic [2:0] reset_cycles;
  logic       reset_seen;

  initial begin
    reset_cycles = '0;
    reset_seen = 1'b0;
  end

  always @(posedge core_clk) begin
    if (core_reset_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles == 3'd3) begin
      reset_seen <= 1'b1;
    end else begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  a_pop_not_empty: assert property (@(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    pop_q |-> queued_count != '0);

  a_done_popped: assert property (@(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    done_q |-> held_count != queued_count);

  a_push_not_full: assert property (@(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    push |-> !full);

endmodule
