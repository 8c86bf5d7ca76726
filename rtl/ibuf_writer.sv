// Class rings, admission and bank write issue of one port.
module ibuf_writer
  import ibuf_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             core_reset_n,
  input  logic                             scan_en,
  input  logic                             enable,
  input  logic [PAIR_BITS-1:0]             ring_split,
  input  logic [9:0]                       thresh_low,
  input  logic [9:0]                       thresh_high,
  input  logic                             word_valid,
  input  logic                             word_abort,    // open frame was cut off
  input  logic                             word_first,
  input  logic                             word_last,
  input  logic                             word_error,
  input  logic                             word_class,    // valid with word_first
  input  logic [3:0]                       word_empty,
  input  logic [WORD_BITS-1:0]             word_data,
  output logic                             word_ready,
  output logic [1:0]                       bank_req,
  input  logic [1:0]                       bank_ack,
  output logic [1:0][PAIR_BITS-1:0]        bank_addr,
  output logic [1:0][WORD_BITS-1:0]        bank_data,
  output logic [1:0]                       push,
  output logic [PAIR_BITS-1:0]             push_addr,
  output logic [LEN_BITS-1:0]              push_len,
  input  logic [1:0]                       queue_full,
  input  logic [1:0]                       queue_almost_full,
  input  logic [1:0]                       freed,
  input  logic [1:0][5:0]                  freed_pairs,
  output logic [1:0][9:0]                  ring_fill,
  output logic                             event_drop_low,
  output logic                             event_drop_high,
  output logic                             event_error,
  output logic                             event_runt,
  output logic                             event_oversize
);

  localparam logic [6:0] STORE_LIMIT = 7'(MAX_FRAME_WORDS);         // words 0 to 124 are stored
  localparam logic [6:0] COUNT_LIMIT = 7'(MAX_FRAME_WORDS + 1);

  // RING BOUNDS
  logic [1:0][PAIR_BITS-1:0] ring_first;
  logic [1:0][PAIR_BITS-1:0] ring_last;
  logic [1:0][9:0]           ring_words;
  logic [1:0][9:0]           thresh;
  logic [1:0][9:0]           thresh_force;    // threshold in force
  logic                      enable_last;

  assign ring_first[CLASS_HIGH] = '0;
  assign ring_last[CLASS_HIGH] = ring_split - 1'b1;
  assign ring_first[CLASS_LOW] = ring_split;
  assign ring_last[CLASS_LOW] = '1;
  assign ring_words[CLASS_HIGH] = {1'b0, ring_split, 1'b0};
  assign ring_words[CLASS_LOW] = 10'd512 - {1'b0, ring_split, 1'b0};
  assign thresh[CLASS_LOW] = thresh_low;
  assign thresh[CLASS_HIGH] = thresh_high;

  always_ff @(posedge core_clk) begin
    for (int class_index = 0; class_index < 2; class_index++) begin
      if (thresh[class_index] < ring_words[class_index] - 10'(RING_MARGIN_WORDS)) begin
        thresh_force[class_index] <= thresh[class_index];
      end else begin
        thresh_force[class_index] <= ring_words[class_index] - 10'(RING_MARGIN_WORDS);
      end
    end
  end

  function automatic logic [PAIR_BITS-1:0] next_in_ring(logic [PAIR_BITS-1:0] pair,
                                                        logic [PAIR_BITS-1:0] first,
                                                        logic [PAIR_BITS-1:0] last);
    return (pair == last) ? first : pair + 1'b1;
  endfunction

  // STATE
  logic [1:0][PAIR_BITS-1:0] next_pair;       // start of the next frame in each ring
  logic [1:0][PAIR_BITS-1:0] held_pairs;
  logic                      active;          // admitted frame in progress
  logic                      frame_class;
  logic [PAIR_BITS-1:0]      start_pair;
  logic [PAIR_BITS-1:0]      current_pair;
  logic [6:0]                word_count;      // saturates at COUNT_LIMIT
  logic [1:0]                ack_q;
  logic                      push_valid;
  logic                      push_class;
  logic [1:0]                push_owned;      // bank still holds a word of the frame to push
  logic                      held_valid;      // last stored word, not yet sent to its bank
  logic                      held_bank;
  logic [PAIR_BITS-1:0]      held_pair;

  // WORD DECODE
  logic                 this_class;
  logic [6:0]           index;
  logic                 bank;
  logic [PAIR_BITS-1:0] pair;
  logic [LEN_BITS:0]    length;
  logic                 admit;
  logic                 storing;
  logic                 store;
  logic                 runt;
  logic                 oversize;
  logic                 good_end;
  logic [1:0]           pending;
  logic [1:0]           room;
  logic                 push_fire;
  logic                 release_held;
  logic                 send_now;
  logic                 take;

  assign this_class = word_first ? word_class : frame_class;
  assign index = word_first ? 7'd0 : word_count;
  assign bank = index[0];
  assign pair = word_first ? next_pair[word_class] : current_pair;
  assign length = {index + 7'd1, 4'b0000} - {8'b0, word_empty};
  assign pending = bank_req ^ ack_q;

  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_room
    assign room[class_index] = !queue_full[class_index]
                             && !(push_valid && push_class == 1'(class_index) && queue_almost_full[class_index]);
  end

  assign admit = {1'b0, held_pairs[word_class], 1'b0} < thresh_force[word_class] && room[word_class];
  assign storing = word_first ? admit : active;
  assign runt = length < 12'(MIN_FRAME_BYTES);

  // The end word of a runt or of an errored frame is not stored, because the frame is
  // rewound anyway.
  assign store = storing && !word_abort && index < STORE_LIMIT && !(word_last && (word_error || runt));
  assign oversize = index >= STORE_LIMIT;
  assign good_end = storing && !word_abort && word_last && !word_error && !runt && !oversize;
  assign push_fire = push_valid && push_owned == 2'b00;

  // A stored word waits in the held register until the next word shows that its frame
  // goes on, and is dropped if the frame ends in error, as a runt or by a start of frame.
  // Every frame starts in bank 0, so writing the last word of such frames would load that
  // bank alone with back-to-back one-word frames, faster than its handshake drains. Only
  // the end word of a good frame goes to its bank at once.
  assign release_held = held_valid && !word_abort && (!word_last || good_end);
  assign send_now = store && good_end;

  assign word_ready = word_abort
                   || ((!release_held || !pending[held_bank])
                    && (!send_now || !pending[bank])
                    && (!good_end || !push_valid || push_fire));
  assign take = word_valid && word_ready;

  // FRAME STATE
  logic frame_done;
  logic frame_add;

  assign frame_done = take && (word_abort || word_last);
  assign frame_add = take && good_end;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      active <= 1'b0;
      frame_class <= 1'b0;
      start_pair <= '0;
      current_pair <= '0;
      word_count <= '0;
    end else if (take) begin
      if (word_first) begin
        active <= admit;
        frame_class <= word_class;
        start_pair <= next_pair[word_class];
      end

      if (store && bank) begin
        current_pair <= next_in_ring(pair, ring_first[this_class], ring_last[this_class]);
      end else if (store) begin
        current_pair <= pair;
      end

      if (frame_done) begin
        active <= 1'b0;
        word_count <= '0;
      end else if (index < COUNT_LIMIT) begin
        word_count <= index + 7'd1;
      end
    end
  end

  // RING POINTERS
  // The rings start over when enable rises, because ring_split may only change while
  // enable is low.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      enable_last <= 1'b0;
      next_pair <= '0;
      held_pairs <= '0;
    end else begin
      enable_last <= enable;
      for (int class_index = 0; class_index < 2; class_index++) begin
        if (enable && !enable_last) begin
          next_pair[class_index] <= ring_first[class_index];
          held_pairs[class_index] <= '0;
        end else begin
          if (frame_add && this_class == 1'(class_index)) begin
            next_pair[class_index] <= next_in_ring(pair, ring_first[class_index], ring_last[class_index]);
          end
          held_pairs[class_index] <= held_pairs[class_index]
                                   + ((frame_add && this_class == 1'(class_index)) ? PAIR_BITS'(index[6:1]) + 1'b1 : '0)
                                   - (freed[class_index] ? PAIR_BITS'(freed_pairs[class_index]) : '0);
        end
      end
    end
  end

  // RING FILL
  logic [6:0] stored_words;

  assign stored_words = (word_count < STORE_LIMIT) ? word_count : STORE_LIMIT;

  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_fill
    logic [PAIR_BITS:0] pairs;

    assign pairs = {1'b0, held_pairs[class_index]}
                 + ((active && frame_class == 1'(class_index)) ? {3'b000, stored_words[6:1]} + {8'b0, stored_words[0]} : 9'd0);
    assign ring_fill[class_index] = {pairs, 1'b0};
  end

  // HELD WORD
  logic                 hold_load;
  logic                 held_clk;
  logic [WORD_BITS-1:0] held_data;

  assign hold_load = take && store && !good_end;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      held_valid <= 1'b0;
      held_bank <= 1'b0;
      held_pair <= '0;
    end else if (hold_load) begin
      held_valid <= 1'b1;
      held_bank <= bank;
      held_pair <= pair;
    end else if (take && (frame_done || release_held)) begin
      held_valid <= 1'b0;
    end
  end

  ibuf_clock_gate u_held_gate (
    .clk(core_clk),
    .enable(hold_load),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= word_data;
  end

  // BANK WRITE PORTS
  // Address and data are the only write register, because the bank takes them straight
  // to the SRAM pins. They must hold while req differs from ack.
  logic [1:0] from_held;
  logic [1:0] bank_load;

  assign from_held[0] = take && release_held && !held_bank;
  assign from_held[1] = take && release_held && held_bank;
  assign bank_load[0] = from_held[0] || (take && send_now && !bank);
  assign bank_load[1] = from_held[1] || (take && send_now && bank);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      bank_req <= '0;
      ack_q <= '0;
    end else begin
      bank_req <= bank_req ^ bank_load;
      ack_q <= bank_ack;
    end
  end

  for (genvar bank_index = 0; bank_index < 2; bank_index++) begin : g_bank
    logic                 bank_clk;
    logic [PAIR_BITS-1:0] address;
    logic [WORD_BITS-1:0] data;

    ibuf_clock_gate u_data_gate (
      .clk(core_clk),
      .enable(bank_load[bank_index]),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      address <= from_held[bank_index] ? held_pair : pair;
      data <= from_held[bank_index] ? held_data : word_data;
    end

    assign bank_addr[bank_index] = address;
    assign bank_data[bank_index] = data;
  end

  // DESCRIPTOR PUSH
  // A descriptor waits here until both banks have acknowledged every word of its frame.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      push_valid <= 1'b0;
      push_class <= 1'b0;
      push_addr <= '0;
      push_len <= '0;
      push_owned <= '0;
    end else if (frame_add) begin
      push_valid <= 1'b1;
      push_class <= this_class;
      push_addr <= word_first ? pair : start_pair;
      push_len <= length[LEN_BITS-1:0];
      push_owned <= pending | bank_load;
    end else begin
      if (push_fire) begin
        push_valid <= 1'b0;
      end
      push_owned <= push_owned & pending;
    end
  end

  assign push[CLASS_LOW] = push_fire && push_class == 1'(CLASS_LOW);
  assign push[CLASS_HIGH] = push_fire && push_class == 1'(CLASS_HIGH);

  // EVENTS
  logic frame_end;

  assign frame_end = take && storing && (word_abort || word_last);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      event_drop_low <= 1'b0;
      event_drop_high <= 1'b0;
      event_error <= 1'b0;
      event_runt <= 1'b0;
      event_oversize <= 1'b0;
    end else begin
      event_drop_low <= take && word_first && !admit && word_class == 1'(CLASS_LOW);
      event_drop_high <= take && word_first && !admit && word_class == 1'(CLASS_HIGH);
      event_error <= frame_end && (word_abort || word_error);
      event_runt <= frame_end && !word_abort && !word_error && runt;
      event_oversize <= frame_end && !word_abort && !word_error && !runt && oversize;
    end
  end

  // CHECKS
  // The checks start once a reset has acted, because registers power up at random in
  // gate-level runs.
  logic checks_on;

  initial begin
    checks_on = 1'b0;
  end

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset_n && checks_on) begin
      assert (!(take && word_first && active));
      assert (!(push_fire && push_owned != 2'b00));
    end
  end

endmodule
