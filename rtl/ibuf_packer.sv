// Frame selection, deficit accounting, credit count and slot plan of the core pipeline.
module ibuf_packer
  import ibuf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               enable,
  input  logic [CREDIT_BITS-1:0]             credit_init,
  input  logic [NUM_QUEUES*QUANTUM_BITS-1:0] quantum,
  input  logic [NUM_PORTS*PAIR_BITS-1:0]     ring_split,
  input  logic [NUM_PORTS-1:0]               wrq_high,
  input  logic [NUM_QUEUES-1:0]              desc_valid,
  input  logic [NUM_QUEUES*LEN_BITS-1:0]     desc_len,
  input  logic [NUM_QUEUES*PAIR_BITS-1:0]    desc_addr,
  output logic [NUM_QUEUES-1:0]              desc_pop,
  output logic [NUM_QUEUES-1:0]              rd_done,
  input  logic                               credit_return,
  output logic [CREDIT_BITS-1:0]             credit,
  output logic [2*NUM_PORTS-1:0]             read_enable,
  output logic [2*NUM_PORTS*PAIR_BITS-1:0]   read_row,
  output logic [SLOT_SEGS-1:0]               lane_enable,
  output logic [SLOT_SEGS*3-1:0]             lane_port,
  output logic [SLOT_SEGS*2-1:0]             lane_index,
  output logic                               lane_carry,
  output logic                               carry_load,
  output logic [2:0]                         carry_port,
  output logic [1:0]                         carry_index,
  output logic [SLOT_SEGS-1:0]               slot_valid,
  output logic [SLOT_SEGS-1:0]               slot_sop,
  output logic [SLOT_SEGS-1:0]               slot_eop,
  output logic [SLOT_SEGS-1:0]               slot_class,
  output logic [SLOT_SEGS*3-1:0]             slot_port,
  output logic [3:0]                         slot_bytes
);

  localparam logic [DEFICIT_BITS-1:0] DEFICIT_FLOOR = DEFICIT_BITS'(-MAX_FRAME_BYTES);

  function automatic logic [NUM_PORTS-1:0] lower_set(input logic [NUM_PORTS-1:0] request);
    logic [NUM_PORTS-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < NUM_PORTS; i++) begin
      below[i] = below[i-1] | request[i-1];
    end
    return below;
  endfunction

  function automatic logic [NUM_PORTS-1:0] first_set(input logic [NUM_PORTS-1:0] request);
    return request & ~lower_set(request);
  endfunction

  function automatic logic [PAIR_BITS-1:0] advance_row(input logic [PAIR_BITS-1:0] row,
                                                       input logic high_class,
                                                       input logic [PAIR_BITS-1:0] split);
    logic [PAIR_BITS:0] plus_one;
    plus_one = {1'b0, row} + 1'b1;
    if (high_class) begin
      return (plus_one[PAIR_BITS-1:0] == split) ? '0 : plus_one[PAIR_BITS-1:0];
    end
    return plus_one[PAIR_BITS] ? split : plus_one[PAIR_BITS-1:0];
  endfunction

  function automatic logic positive(input logic [DEFICIT_BITS-1:0] value);
    return !value[DEFICIT_BITS-1] && (value[DEFICIT_BITS-2:0] != '0);
  endfunction

  // INPUT REGISTERS
  logic [NUM_QUEUES-1:0] head_valid;
  logic [LEN_BITS-1:0]   head_length [NUM_QUEUES];
  logic [PAIR_BITS-1:0]  head_row [NUM_QUEUES];
  logic [NUM_PORTS-1:0]  wrq_high_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      wrq_high_q <= '0;
    end else begin
      head_valid <= desc_valid;
      wrq_high_q <= wrq_high;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      head_length[q] <= desc_len[q*LEN_BITS +: LEN_BITS];
      head_row[q] <= desc_addr[q*PAIR_BITS +: PAIR_BITS];
    end
  end

  // WRITE HOLD CYCLE
  logic [1:0] hold_phase;
  logic       hold_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_phase <= '0;
      hold_cycle <= 1'b0;
    end else begin
      hold_phase <= hold_phase + 2'd1;
      hold_cycle <= (wrq_high_q != '0) && (hold_phase == 2'd2);
    end
  end

  // SPILL STATE
  logic [7:0]           spill_left;        // segments of the spill frame still to send
  logic                 spill_active;
  logic                 spill_open;        // fewer than four left, a new frame can start
  logic                 spill_more;        // more than four left
  logic [NUM_PORTS-1:0] spill_port_mask;
  logic [2:0]           spill_port;
  logic                 spill_class;
  logic [1:0]           spill_lane;        // lane of the frame's first segment
  logic [2:0]           spill_tail;        // frame length modulo 8
  logic [PAIR_BITS-1:0] spill_split;
  logic [PAIR_BITS-1:0] spill_row [2];     // next row of each bank

  // DEFICIT STATE
  logic [DEFICIT_BITS-1:0] deficit [NUM_QUEUES];
  logic [NUM_QUEUES-1:0]   live;           // deficit above zero and not popped in the last three cycles
  logic [NUM_QUEUES-1:0]   ready;          // live and not on the spill port
  logic [NUM_QUEUES-1:0]   popped [3];     // picks of the last three cycles
  logic [LEN_BITS-1:0]     popped_length;
  logic [NUM_PORTS-1:0]    high_above;     // round-robin masks, ports after the last pick
  logic [NUM_PORTS-1:0]    low_above;

  // ISSUE
  logic credit_ok;
  logic can_issue;
  logic open_slot;

  assign can_issue = enable && credit_ok && !hold_cycle;
  assign open_slot = can_issue && spill_open;

  // CANDIDATES AND ARBITRATION
  logic [NUM_QUEUES-1:0] candidate;
  logic [NUM_PORTS-1:0]  high_candidate;
  logic [NUM_PORTS-1:0]  low_candidate;
  logic [NUM_PORTS-1:0]  high_grant;
  logic [NUM_PORTS-1:0]  low_grant;
  logic [NUM_PORTS-1:0]  grant_port;
  logic [NUM_QUEUES-1:0] grant_queue;
  logic                  any_high;
  logic                  pick;
  logic                  issued;

  assign candidate = head_valid & ready & {NUM_QUEUES{open_slot}};

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      high_candidate[p] = candidate[2*p + CLASS_HIGH];
      low_candidate[p] = candidate[2*p + CLASS_LOW];
    end
  end

  // The two classes are arbitrated in parallel and the result chosen late, to keep the S0 loop short.
  always_comb begin
    logic [NUM_PORTS-1:0] high_masked;
    logic [NUM_PORTS-1:0] low_masked;
    high_masked = high_candidate & high_above;
    low_masked = low_candidate & low_above;
    high_grant = (high_masked != '0) ? first_set(high_masked) : first_set(high_candidate);
    low_grant = (low_masked != '0) ? first_set(low_masked) : first_set(low_candidate);
  end

  assign any_high = high_candidate != '0;
  assign pick = any_high || (low_candidate != '0);
  assign grant_port = any_high ? high_grant : low_grant;
  assign issued = can_issue && (spill_active || pick);

  logic [2:0] grant_index;

  always_comb begin
    grant_index = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (grant_port[p]) begin
        grant_index = 3'(p);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      grant_queue[2*p + CLASS_HIGH] = any_high && high_grant[p];
      grant_queue[2*p + CLASS_LOW] = !any_high && low_grant[p];
    end
  end

  // PER-QUEUE PRECOMPUTE
  logic [7:0]            remaining [NUM_QUEUES];   // segments left after the first slot
  logic [NUM_QUEUES-1:0] remaining_more;
  logic [PAIR_BITS-1:0]  second_row [NUM_QUEUES];

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      logic [7:0] segments;
      segments = head_length[q][LEN_BITS-1:3] + 8'(head_length[q][2:0] != '0);
      remaining[q] = segments + 8'(spill_left[1:0]) - 8'd4;
      remaining_more[q] = remaining[q] > 8'd4;
      second_row[q] = advance_row(head_row[q], q[0], ring_split[(q/2)*PAIR_BITS +: PAIR_BITS]);
    end
  end

  // PICKED FRAME
  logic [7:0]           picked_remaining;
  logic                 picked_more;
  logic [LEN_BITS-1:0]  picked_length;
  logic [PAIR_BITS-1:0] picked_row;
  logic [PAIR_BITS-1:0] picked_second_row;
  logic [PAIR_BITS-1:0] picked_split;

  always_comb begin
    picked_remaining = '0;
    picked_more = 1'b0;
    picked_length = '0;
    picked_row = '0;
    picked_second_row = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      picked_remaining = picked_remaining | (remaining[q] & {8{grant_queue[q]}});
      picked_more = picked_more | (remaining_more[q] & grant_queue[q]);
      picked_length = picked_length | (head_length[q] & {LEN_BITS{grant_queue[q]}});
      picked_row = picked_row | (head_row[q] & {PAIR_BITS{grant_queue[q]}});
      picked_second_row = picked_second_row | (second_row[q] & {PAIR_BITS{grant_queue[q]}});
    end
    picked_split = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      picked_split = picked_split | (ring_split[p*PAIR_BITS +: PAIR_BITS] & {PAIR_BITS{grant_port[p]}});
    end
  end

  // SPILL UPDATE
  logic [NUM_PORTS-1:0] spill_port_mask_next;

  always_comb begin
    spill_port_mask_next = spill_port_mask;
    if (can_issue) begin
      if (pick) begin
        spill_port_mask_next = grant_port;
      end else if (!spill_more) begin
        spill_port_mask_next = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_left <= '0;
      spill_active <= 1'b0;
      spill_open <= 1'b1;
      spill_more <= 1'b0;
      spill_port_mask <= '0;
      spill_port <= '0;
      spill_class <= 1'b0;
      spill_lane <= '0;
      spill_tail <= '0;
    end else begin
      spill_port_mask <= spill_port_mask_next;
      if (can_issue) begin
        if (pick) begin
          spill_left <= picked_remaining;
          spill_active <= 1'b1;
          spill_open <= 1'b0;
          spill_more <= picked_more;
          spill_port <= grant_index;
          spill_class <= any_high;
          spill_lane <= spill_left[1:0];
          spill_tail <= picked_length[2:0];
        end else if (spill_more) begin
          spill_left <= spill_left - 8'd4;
          spill_open <= spill_left < 8'd8;
          spill_more <= spill_left > 8'd8;
        end else begin
          spill_left <= '0;
          spill_active <= 1'b0;
          spill_open <= 1'b1;
          spill_more <= 1'b0;
        end
      end
    end
  end

  // Bank 1 of a frame that starts on lane 2 or 3 is first read in its second slot, so its row starts one behind.
  always_ff @(posedge clk) begin
    if (can_issue) begin
      if (pick) begin
        spill_split <= picked_split;
        spill_row[0] <= picked_second_row;
        spill_row[1] <= spill_left[1] ? picked_row : picked_second_row;
      end else if (spill_more) begin
        spill_row[0] <= advance_row(spill_row[0], spill_class, spill_split);
        spill_row[1] <= advance_row(spill_row[1], spill_class, spill_split);
      end
    end
  end

  // ROUND-ROBIN POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_above <= '0;
      low_above <= '0;
    end else if (pick) begin
      if (any_high) begin
        high_above <= lower_set(high_grant);
      end else begin
        low_above <= lower_set(low_grant);
      end
    end
  end

  // DEFICITS
  // A picked queue is charged in the next cycle. No replenish can meet the charge, because the frame just picked
  // leaves at least four segments to send, and the queue's own eligibility is masked until the charge has settled.
  logic                    replenish;
  logic [DEFICIT_BITS-1:0] popped_deficit;
  logic [DEFICIT_BITS-1:0] charged;
  logic [DEFICIT_BITS-1:0] settled [NUM_QUEUES];
  logic [NUM_QUEUES-1:0]   popped_recent_next;
  logic [NUM_QUEUES-1:0]   live_next;

  assign replenish = open_slot && ((head_valid & live) == '0);
  assign popped_recent_next = grant_queue | popped[0] | popped[1];

  always_comb begin
    popped_deficit = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      popped_deficit = popped_deficit | (deficit[q] & {DEFICIT_BITS{popped[0][q]}});
    end
    charged = popped_deficit - DEFICIT_BITS'(popped_length);
  end

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      logic [DEFICIT_BITS-1:0] quantum_q;
      logic [DEFICIT_BITS-1:0] refill;
      quantum_q = DEFICIT_BITS'(quantum[q*QUANTUM_BITS +: QUANTUM_BITS]);
      refill = deficit[q][DEFICIT_BITS-1] ? deficit[q] + quantum_q : quantum_q;
      settled[q] = replenish ? refill : deficit[q];
      live_next[q] = positive(settled[q]) && !popped_recent_next[q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        deficit[q] <= '0;
      end
      live <= '0;
      ready <= '0;
      popped[0] <= '0;
      popped[1] <= '0;
      popped[2] <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        deficit[q] <= popped[0][q] ? charged : settled[q];
        ready[q] <= live_next[q] && !spill_port_mask_next[q/2];
      end
      live <= live_next;
      popped[0] <= grant_queue;
      popped[1] <= popped[0];
      popped[2] <= popped[1];
    end
  end

  always_ff @(posedge clk) begin
    popped_length <= picked_length;
  end

  // CREDIT
  logic                   enable_q;
  logic [CREDIT_BITS-1:0] credit_next;

  always_comb begin
    if (!enable) begin
      credit_next = '0;
    end else if (!enable_q) begin
      credit_next = credit_init;
    end else begin
      credit_next = credit + CREDIT_BITS'(credit_return) - CREDIT_BITS'(issued);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      credit <= '0;
      credit_ok <= 1'b0;
    end else begin
      enable_q <= enable;
      credit <= credit_next;
      credit_ok <= credit_next != '0;
    end
  end

  // READ PLAN
  logic [2:0] spill_count;    // lanes taken by the spill frame in this slot
  logic [1:0] spill_need;
  logic [1:0] new_need;
  logic [2*NUM_PORTS-1:0] read_enable_next;
  logic [PAIR_BITS-1:0]   read_row_next [2*NUM_PORTS];

  assign spill_count = spill_more ? 3'd4 : spill_left[2:0];

  always_comb begin
    logic need_first;
    logic need_other;
    need_first = spill_count >= 3'd1 + 3'(spill_lane[0]);
    need_other = spill_count >= 3'd3 + 3'(spill_lane[0]);
    spill_need[0] = spill_lane[1] ? need_other : need_first;
    spill_need[1] = spill_lane[1] ? need_first : need_other;
  end

  assign new_need = {!spill_left[1], 1'b1};

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < 2; b++) begin
        read_enable_next[2*p + b] = (can_issue && spill_port_mask[p] && spill_need[b])
                                    || (grant_port[p] && new_need[b]);
        read_row_next[2*p + b] = spill_port_mask[p] ? spill_row[b]
                                 : (any_high ? head_row[2*p + CLASS_HIGH] : head_row[2*p + CLASS_LOW]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
    end else begin
      read_enable <= read_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2*NUM_PORTS; k++) begin
      read_row[k*PAIR_BITS +: PAIR_BITS] <= read_row_next[k];
    end
  end

  // POP AND READ DONE
  logic [NUM_QUEUES-1:0] frame_done;
  logic [NUM_QUEUES-1:0] frame_done_q;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int c = 0; c < 2; c++) begin
        frame_done[2*p + c] = can_issue && spill_active && !spill_more && spill_port_mask[p]
                              && (spill_class == c[0]);
      end
    end
  end

  // rd_done leaves a cycle after the read plan, so the SRAM has sampled the frame's last read before it pulses.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done_q <= '0;
      rd_done <= '0;
    end else begin
      frame_done_q <= frame_done;
      rd_done <= frame_done_q;
    end
  end

  assign desc_pop = popped[0];

  // SLOT PLAN
  logic       plan_issued;
  logic [2:0] plan_spill_count;
  logic [2:0] plan_spill_port;
  logic [1:0] plan_spill_lane;
  logic       plan_spill_class;
  logic       plan_spill_end;
  logic [2:0] plan_spill_tail;
  logic       plan_new;
  logic [2:0] plan_new_port;
  logic       plan_new_class;
  logic       plan_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_issued <= 1'b0;
      plan_spill_count <= '0;
      plan_spill_port <= '0;
      plan_spill_lane <= '0;
      plan_spill_class <= 1'b0;
      plan_spill_end <= 1'b0;
      plan_spill_tail <= '0;
      plan_new <= 1'b0;
      plan_new_port <= '0;
      plan_new_class <= 1'b0;
      plan_carry <= 1'b0;
    end else begin
      plan_issued <= issued;
      plan_spill_count <= can_issue ? spill_count : 3'd0;
      plan_spill_port <= spill_port;
      plan_spill_lane <= spill_lane;
      plan_spill_class <= spill_class;
      plan_spill_end <= spill_active && !spill_more;
      plan_spill_tail <= spill_tail;
      plan_new <= pick;
      plan_new_port <= grant_index;
      plan_new_class <= any_high;
      plan_carry <= can_issue && (pick ? spill_left[0] : (spill_more && spill_lane[0]));
    end
  end

  // LANE PLAN
  typedef struct packed {
    logic [SLOT_SEGS-1:0]   valid;
    logic [SLOT_SEGS-1:0]   sop;
    logic [SLOT_SEGS-1:0]   eop;
    logic [SLOT_SEGS-1:0]   high;
    logic [SLOT_SEGS*3-1:0] port;
    logic [3:0]             bytes;
  } slot_meta_t;

  slot_meta_t             meta_next;
  // Three named stages rather than an unpacked array of structs, which Icarus does not elaborate.
  slot_meta_t             meta_s0;
  slot_meta_t             meta_s1;
  slot_meta_t             meta_s2;
  logic [SLOT_SEGS-1:0]   lane_enable_next;
  logic [SLOT_SEGS*2-1:0] lane_index_next;
  logic                   lane_carry_next;
  logic [SLOT_SEGS-1:0]   valid_next;
  logic [SLOT_SEGS-1:0]   sop_next;
  logic [SLOT_SEGS-1:0]   eop_next;
  logic [SLOT_SEGS-1:0]   high_next;
  logic [SLOT_SEGS*3-1:0] port_next;

  always_comb begin
    meta_next = '0;
    lane_enable_next = '0;
    lane_index_next = '0;
    valid_next = '0;
    sop_next = '0;
    eop_next = '0;
    high_next = '0;
    port_next = '0;
    lane_carry_next = plan_issued && (plan_spill_count != '0) && plan_spill_lane[0];
    for (int l = 0; l < SLOT_SEGS; l++) begin
      logic from_spill;
      logic from_new;
      from_spill = plan_issued && (3'(l) < plan_spill_count);
      from_new = plan_issued && plan_new && (3'(l) >= plan_spill_count);
      valid_next[l] = from_spill || from_new;
      sop_next[l] = from_new && (3'(l) == plan_spill_count);
      eop_next[l] = from_spill && plan_spill_end && (3'(l) == plan_spill_count - 3'd1);
      high_next[l] = from_spill ? plan_spill_class : (from_new && plan_new_class);
      port_next[3*l +: 3] = from_spill ? plan_spill_port : (from_new ? plan_new_port : 3'd0);
      lane_index_next[2*l +: 2] = from_spill ? 2'(l) - plan_spill_lane : 2'(l) - plan_spill_count[1:0];
      lane_enable_next[l] = valid_next[l] && !(l == 0 && lane_carry_next);
    end
    // Icarus does not take a variable bit- or part-select into a struct field, so the fields are
    // built as vectors and copied in.
    meta_next.valid = valid_next;
    meta_next.sop = sop_next;
    meta_next.eop = eop_next;
    meta_next.high = high_next;
    meta_next.port = port_next;
    if (plan_issued && plan_spill_end && (plan_spill_count != '0)) begin
      meta_next.bytes = (plan_spill_tail == '0) ? 4'd8 : {1'b0, plan_spill_tail};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= '0;
      lane_port <= '0;
      lane_index <= '0;
      lane_carry <= 1'b0;
      carry_load <= 1'b0;
      carry_port <= '0;
      carry_index <= '0;
      meta_s0 <= '0;
      meta_s1 <= '0;
      meta_s2 <= '0;
    end else begin
      lane_enable <= lane_enable_next;
      lane_port <= meta_next.port;
      lane_index <= lane_index_next;
      lane_carry <= lane_carry_next;
      carry_load <= plan_carry;
      carry_port <= plan_new ? plan_new_port : plan_spill_port;
      carry_index <= plan_new ? 2'd0 - plan_spill_count[1:0] : 2'd0 - plan_spill_lane;
      meta_s0 <= meta_next;
      meta_s1 <= meta_s0;
      meta_s2 <= meta_s1;
    end
  end

  assign slot_valid = meta_s2.valid;
  assign slot_sop = meta_s2.sop;
  assign slot_eop = meta_s2.eop;
  assign slot_class = meta_s2.high;
  assign slot_port = meta_s2.port;
  assign slot_bytes = meta_s2.bytes;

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

  a_pop_spacing: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    (grant_queue & (popped[0] | popped[1] | popped[2])) == '0);

  a_charge_alone: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(replenish && (popped[0] != '0)));

  a_frame_length: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    pick |-> picked_length >= LEN_BITS'(MIN_FRAME_BYTES));

  a_credit: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    issued |-> credit != '0);

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_deficit_check
    a_deficit_floor: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      $signed(deficit[q]) >= $signed(DEFICIT_FLOOR));
    a_deficit_cap: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      replenish |=> $signed(deficit[q]) <= $signed({2'b00, $past(quantum[q*QUANTUM_BITS +: QUANTUM_BITS])}));
    a_deficit_rise: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      ($past(rst_n) && $signed(deficit[q]) > $signed($past(deficit[q]))) |-> $past(replenish));
  end

endmodule
