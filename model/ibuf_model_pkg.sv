// Reference model of the ingress buffer at its ports and registers.
package ibuf_model_pkg;
  import ibuf_pkg::*;

  // OUTCOMES
  typedef enum int {ADMIT, MAY_DROP, DROP} admission_t;
  typedef enum int {GOOD, FLAGGED, RUNT, OVERSIZE} kind_t;
  typedef enum int {ENABLE_OFF, ENABLE_UNSURE, ENABLE_ON} enable_state_t;

  // COUNTERS
  localparam int COUNT_RX = 0;
  localparam int COUNT_STORED = 1;
  localparam int COUNT_DROP_LOW = 2;
  localparam int COUNT_DROP_HIGH = 3;
  localparam int COUNT_ERROR = 4;
  localparam int COUNT_RUNT = 5;
  localparam int COUNT_OVERSIZE = 6;
  localparam int NUM_COUNTERS = 7;

  localparam logic [5:0] COUNTER_INDEX [NUM_COUNTERS] = '{
    PREG_RX_FRAMES, PREG_STORED_FRAMES, PREG_DROP_LOW, PREG_DROP_HIGH,
    PREG_ERROR_FRAMES, PREG_RUNT_FRAMES, PREG_OVERSIZE_FRAMES};
  localparam string COUNTER_NAME [NUM_COUNTERS] = '{
    "RX_FRAMES", "STORED_FRAMES", "DROP_LOW", "DROP_HIGH", "ERROR_FRAMES", "RUNT_FRAMES", "OVERSIZE_FRAMES"};

  localparam byte unsigned HEADER_MARK = 8'hD5;
  localparam int DOWNSTREAM_DEPTH = 16;

  int unsigned error_count;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH ERROR at %0t: %s", $realtime, message);
  endfunction

  function automatic int ring_words_of(int length);
    int words = (length + 15) / 16;
    if (words > MAX_FRAME_WORDS) words = MAX_FRAME_WORDS;
    return 2 * ((words + 1) / 2);
  endfunction

  // FRAME
  class frame;
    int port;
    int seq;
    int length;
    bit error_flag;
    int class_id;
    kind_t kind;
    byte unsigned data [];
    admission_t admission = ADMIT;
    bit unseen;                                  // discarded uncounted while ENABLE is clear
    bit may_vanish;                              // the core side may never see it
    bit may_cut;                                 // a receive reset may cut it off
    bit cut;                                     // cut off for certain
    int restart_at;                              // word that the next start of frame replaces, 0 for none
    bit restarted;                               // ended at restart_at by the next start of frame
    bit started;
    bit delivered;
    bit skipped;
    longint unsigned sop_time;
    longint unsigned end_time;

    function new(int port, int seq, int length, bit vlan_tagged, int pcp, bit error_flag);
      this.port = port;
      this.seq = seq;
      this.length = length;
      this.error_flag = error_flag;
      if (error_flag) kind = FLAGGED;
      else if (length < MIN_FRAME_BYTES) kind = RUNT;
      else if (length > MAX_FRAME_BYTES) kind = OVERSIZE;
      else kind = GOOD;

      data = new[length];
      foreach (data[i]) data[i] = 8'($urandom());
      data[0] = 8'(seq >> 8);
      data[1] = 8'(seq);
      data[2] = 8'(port);
      data[3] = HEADER_MARK;
      data[4] = 8'(length >> 8);
      data[5] = 8'(length);
      if (vlan_tagged) begin
        data[12] = 8'h81;
        data[13] = 8'h00;
        data[14] = {3'(pcp), data[14][4:0]};
      end else begin
        data[12] = 8'h08;
        data[13] = 8'h00;
      end
    endfunction

    function int words();
      return (length + 15) / 16;
    endfunction

    function int segments();
      return (length + 7) / 8;
    endfunction

    function int ring_words();
      return ring_words_of(length);
    endfunction

    function bit has_vlan();
      return data[12] == 8'h81 && data[13] == 8'h00;
    endfunction

    function string name();
      return $sformatf("port %0d seq %0d (%0d bytes, class %0d)", port, seq, length, class_id);
    endfunction
  endclass

  // PORT
  // Admission depends on when the top finishes reading earlier frames, which the bench cannot see.
  // At the start word the model therefore bounds the ring fill and queue depth from above with
  // every frame not yet seen complete on the slot bus, and from below only for a queue that is
  // held still (quantum 0), with its frames not yet started. A queue entry is held until rd_done,
  // so a started frame still counts in the upper bound. A frame is ADMIT when the upper bound
  // admits it, DROP when the lower bound refuses it, and MAY_DROP otherwise; the drop counters
  // settle the MAY_DROP frames.
  class port_model;
    int port;
    bit [7:0] pcp_map = PCP_MAP_RESET;
    bit default_class;
    int thresh [2];
    int ring_split_words;
    bit frozen [2];
    frame queue [2][$];                          // good frames not yet delivered, oldest first
    frame epoch [$];                             // every frame counted since the last core reset
    frame recent [$];                            // frames whose end word may still be in the elastic buffer
    longint unsigned base [NUM_COUNTERS];
    bit live_written [NUM_COUNTERS];
    longint unsigned live_value [NUM_COUNTERS];
    longint unsigned live_start [NUM_COUNTERS];
    longint unsigned live_end [NUM_COUNTERS];
    int delivered_count;
    int last_delivered_seq;
    longint unsigned delivered_bytes [2];

    function new(int port);
      this.port = port;
      reset();
    endfunction

    function void reset();
      pcp_map = PCP_MAP_RESET;
      default_class = 0;
      thresh[0] = THRESH_RESET;
      thresh[1] = THRESH_RESET;
      ring_split_words = 2 * RING_SPLIT_RESET;
      frozen[0] = 0;
      frozen[1] = 0;
      queue[0].delete();
      queue[1].delete();
      epoch.delete();
      recent.delete();
      foreach (base[k]) begin
        base[k] = 0;
        live_written[k] = 0;
      end
      delivered_count = 0;
    endfunction

    function int class_of(frame f);
      if (f.has_vlan()) return pcp_map[f.data[14][7:5]];
      return default_class;
    endfunction

    function int ring_size(int class_id);
      return class_id == CLASS_HIGH ? ring_split_words : 512 - ring_split_words;
    endfunction

    function int limit(int class_id);
      int margin = ring_size(class_id) - RING_MARGIN_WORDS;
      return thresh[class_id] < margin ? thresh[class_id] : margin;
    endfunction

    // Fill of a ring counted from its queue: every frame not seen complete on the slot bus.
    function int upper_fill(int class_id);
      int fill = 0;
      foreach (queue[class_id][i])
        if (queue[class_id][i].admission != DROP) fill += queue[class_id][i].ring_words();
      return fill;
    endfunction

    function void start_frame(frame f, enable_state_t enable, longint unsigned now);
      int class_id;
      int fill_high = 0;
      int fill_low = 0;
      int entries_high = 0;
      int entries_low = 0;
      int words_limit;

      class_id = class_of(f);
      f.class_id = class_id;
      f.sop_time = now;
      if (enable == ENABLE_OFF) begin
        f.unseen = 1;
        return;
      end
      if (enable == ENABLE_UNSURE) f.may_vanish = 1;

      foreach (queue[class_id][i]) begin
        frame g = queue[class_id][i];
        if (g.admission == DROP) continue;
        fill_high += g.ring_words();
        entries_high++;
        if (frozen[class_id] && g.admission == ADMIT && !g.may_vanish && !g.may_cut && !g.started) begin
          fill_low += g.ring_words();
          entries_low++;
        end
      end

      words_limit = limit(class_id);
      if (fill_high < words_limit && entries_high < DESC_DEPTH) f.admission = ADMIT;
      else if (words_limit <= 0 || frozen[class_id] && (fill_low >= words_limit || entries_low >= DESC_DEPTH)) f.admission = DROP;
      else f.admission = MAY_DROP;

      if (f.kind == GOOD) queue[class_id].push_back(f);
      epoch.push_back(f);
      recent.push_back(f);
      if (recent.size() > 16) void'(recent.pop_front());
    endfunction

    // A receive reset cuts the open frame and may catch frames still in the elastic buffer.
    function void receive_reset(frame open_frame, longint unsigned now, longint unsigned window);
      foreach (recent[i])
        if (recent[i] != open_frame && recent[i].end_time + window >= now) recent[i].may_cut = 1;
      if (open_frame != null) open_frame.cut = 1;
    endfunction

    // Frames of a core reset's epoch are gone once the reset has acted.
    function void core_reset();
      queue[0].delete();
      queue[1].delete();
      epoch.delete();
      recent.delete();
      foreach (base[k]) begin
        base[k] = 0;
        live_written[k] = 0;
      end
      delivered_count = 0;
      pcp_map = PCP_MAP_RESET;
      default_class = 0;
      thresh[0] = THRESH_RESET;
      thresh[1] = THRESH_RESET;
      ring_split_words = 2 * RING_SPLIT_RESET;
    endfunction

    function frame find(int class_id, int seq);
      int index = -1;
      foreach (queue[class_id][i])
        if (queue[class_id][i].seq == seq) begin
          index = i;
          break;
        end
      if (index < 0) return null;
      repeat (index) begin
        frame g = queue[class_id].pop_front();
        g.skipped = 1;
        if (g.admission == ADMIT && !g.may_vanish && !g.may_cut && !g.cut)
          fail($sformatf("frame %s was admitted for certain but never left; a later one did", g.name()));
      end
      queue[class_id][0].started = 1;
      return queue[class_id][0];
    endfunction

    function void finish_frame(frame f);
      if (queue[f.class_id].size() == 0 || queue[f.class_id][0] != f) begin
        fail($sformatf("frame %s ended out of queue order", f.name()));
        return;
      end
      void'(queue[f.class_id].pop_front());
      f.delivered = 1;
      delivered_count++;
      last_delivered_seq = f.seq;
      delivered_bytes[f.class_id] += f.length;
    endfunction

    // Set of counter masks that one frame can add, given what the slot bus showed.
    function void outcomes(frame f, ref bit [NUM_COUNTERS-1:0] masks [$]);
      bit [NUM_COUNTERS-1:0] drop_mask;
      bit [NUM_COUNTERS-1:0] kind_mask;
      masks.delete();
      drop_mask = '0;
      drop_mask[COUNT_RX] = 1;
      drop_mask[f.class_id == CLASS_HIGH ? COUNT_DROP_HIGH : COUNT_DROP_LOW] = 1;
      kind_mask = '0;
      kind_mask[COUNT_RX] = 1;
      case (f.kind)
        GOOD: kind_mask[COUNT_STORED] = 1;
        FLAGGED: kind_mask[COUNT_ERROR] = 1;
        RUNT: kind_mask[COUNT_RUNT] = 1;
        OVERSIZE: kind_mask[COUNT_OVERSIZE] = 1;
      endcase

      if (f.unseen) begin
        masks.push_back('0);
        return;
      end
      if (f.delivered) begin
        masks.push_back(kind_mask);
        return;
      end
      // A frame ended by the next start of frame reaches the core side with its first word, so it is always counted.
      if (f.may_vanish || f.may_cut || f.cut && !f.restarted) masks.push_back('0);
      if (f.may_cut || f.cut) begin
        bit [NUM_COUNTERS-1:0] cut_mask = '0;
        cut_mask[COUNT_RX] = 1;
        cut_mask[COUNT_ERROR] = 1;
        if (f.admission != DROP) masks.push_back(cut_mask);
        if (f.admission != ADMIT || f.kind != GOOD) masks.push_back(drop_mask);
      end
      if (!f.cut) begin
        if (f.admission != DROP && f.kind != GOOD) masks.push_back(kind_mask);
        if (f.admission != ADMIT) masks.push_back(drop_mask);
      end
    endfunction

    // Every frame must be delivered intact or counted, and the counts must agree with the frames.
    function void check_counters(longint unsigned observed [NUM_COUNTERS]);
      longint unsigned low [NUM_COUNTERS];
      longint unsigned high [NUM_COUNTERS];
      longint unsigned net [NUM_COUNTERS];
      bit [NUM_COUNTERS-1:0] masks [$];
      bit [NUM_COUNTERS-1:0] all_of;
      bit [NUM_COUNTERS-1:0] any_of;
      longint unsigned sum;
      bit live_any = 0;

      foreach (low[k]) begin
        low[k] = 0;
        high[k] = 0;
      end

      foreach (epoch[i]) begin
        frame f = epoch[i];
        if (f.kind == GOOD && !f.delivered && !f.unseen && f.admission == ADMIT && !f.may_vanish && !f.may_cut && !f.cut)
          fail($sformatf("frame %s was admitted for certain but never left", f.name()));
        outcomes(f, masks);
        if (masks.size() == 0) begin
          fail($sformatf("frame %s has no outcome that the rules allow", f.name()));
          continue;
        end
        all_of = '1;
        any_of = '0;
        foreach (masks[m]) begin
          all_of &= masks[m];
          any_of |= masks[m];
        end
        for (int k = 0; k < NUM_COUNTERS; k++) begin
          if (live_written[k]) begin
            if (f.sop_time > live_end[k] && all_of[k]) low[k]++;
            if (f.sop_time + 200 > live_start[k] && any_of[k]) high[k]++;
          end else begin
            if (all_of[k]) low[k]++;
            if (any_of[k]) high[k]++;
          end
        end
      end

      for (int k = 0; k < NUM_COUNTERS; k++) begin
        longint unsigned start = live_written[k] ? live_value[k] : base[k];
        live_any |= live_written[k];
        net[k] = observed[k] - start;
        if (observed[k] < start + low[k] || observed[k] > start + high[k])
          fail($sformatf("port %0d %s is %0d, expected %0d to %0d", port, COUNTER_NAME[k], observed[k], start + low[k], start + high[k]));
      end
      if (!live_written[COUNT_STORED] && net[COUNT_STORED] != delivered_count)
        fail($sformatf("port %0d STORED_FRAMES counted %0d, the slot bus showed %0d", port, net[COUNT_STORED], delivered_count));
      if (!live_any) begin
        sum = net[COUNT_STORED] + net[COUNT_DROP_LOW] + net[COUNT_DROP_HIGH] + net[COUNT_ERROR] + net[COUNT_RUNT] + net[COUNT_OVERSIZE];
        if (net[COUNT_RX] != sum)
          fail($sformatf("port %0d RX_FRAMES %0d differs from the sum of its outcomes %0d", port, net[COUNT_RX], sum));
      end
    endfunction

    // Exact fill of a held queue: every frame in it must have a certain outcome.
    function bit held(int class_id, output int fill, output int entries);
      fill = 0;
      entries = 0;
      foreach (queue[class_id][i]) begin
        frame g = queue[class_id][i];
        if (g.admission == MAY_DROP || g.may_vanish || g.may_cut) begin
          fail($sformatf("port %0d class %0d holds %s with an uncertain outcome", port, class_id, g.name()));
          return 0;
        end
        if (g.admission == ADMIT) begin
          fill += g.ring_words();
          if (!g.started) entries++;
        end
      end
      return 1;
    endfunction

    function int pending_count();
      return queue[0].size() + queue[1].size();
    endfunction

    function bit has_waiting(int class_id);
      foreach (queue[class_id][i])
        if (!queue[class_id][i].started && queue[class_id][i].admission == ADMIT) return 1;
      return 0;
    endfunction
  endclass

  // SLOT BUS
  class slot_checker;
    port_model ports [NUM_PORTS];
    frame current;
    bit in_frame;
    bit lost_frame;                              // open frame not known to the model
    int current_port;
    int current_class;
    int next_segment;
    bit reset_window;                            // a core reset may cut the open frame
    longint unsigned cycle;
    longint unsigned slots;
    longint unsigned segments;
    longint unsigned queue_bytes [NUM_QUEUES];
    longint unsigned last_start [NUM_QUEUES];
    longint unsigned longest_wait [NUM_QUEUES];
    bit watch_wait [NUM_QUEUES];
    bit seen_pattern;                            // a chosen spill and pick met in one slot
    int pattern_spill = -1;
    int pattern_port = -1;
    int pattern_lane = -1;
    bit order_check;                             // every queued frame is known and no deficit runs out
    int last_pick [2];
    int order_picks;

    function new();
      foreach (ports[p]) ports[p] = new(p);
    endfunction

    // Pick order among the waiting frames: high class first, and within a class the first port
    // after the one last picked in it. A queue waits out the three cycles after its pop, and the
    // port of the frame that spills into the slot is skipped.
    function void check_order(int port, int class_id, int spill_port);
      bit eligible [2][NUM_PORTS];
      bit any [2] = '{0, 0};
      int expected_class;
      int expected_port = -1;

      foreach (eligible[c, p]) begin
        eligible[c][p] = p != spill_port && cycle - last_start[2*p + c] > 3 && ports[p].has_waiting(c);
        any[c] |= eligible[c][p];
      end
      order_picks++;
      if (!any[0] && !any[1]) begin
        fail($sformatf("frame of port %0d class %0d starts with no queue eligible", port, class_id));
        return;
      end
      expected_class = any[CLASS_HIGH] ? CLASS_HIGH : CLASS_LOW;
      if (class_id != expected_class) begin
        fail($sformatf("frame of port %0d class %0d starts while class %0d is eligible", port, class_id, expected_class));
        return;
      end
      if (last_pick[class_id] >= 0) begin
        for (int k = 1; k <= NUM_PORTS && expected_port < 0; k++)
          if (eligible[class_id][(last_pick[class_id] + k) % NUM_PORTS]) expected_port = (last_pick[class_id] + k) % NUM_PORTS;
        if (port != expected_port)
          fail($sformatf("class %0d picks port %0d after port %0d, expected port %0d", class_id, port, last_pick[class_id], expected_port));
      end
      last_pick[class_id] = port;
    endfunction

    function void start_order_check();
      order_check = 1;
      last_pick = '{-1, -1};
      order_picks = 0;
    endfunction

    function void clear_counts();
      slots = 0;
      segments = 0;
    endfunction

    function void clear_open_frame();
      current = null;
      in_frame = 0;
      lost_frame = 0;
    endfunction

    function void compare_segment(bit [63:0] lane, int lane_index);
      int first = 8 * next_segment;
      for (int b = 0; b < 8 && first + b < current.length; b++)
        if (lane[8*b +: 8] != current.data[first + b]) begin
          fail($sformatf("frame %s segment %0d byte %0d is %02h, expected %02h (lane %0d)",
                         current.name(), next_segment, b, lane[8*b +: 8], current.data[first + b], lane_index));
          return;
        end
    endfunction

    function void start_frame(bit [63:0] lane, int port, int class_id);
      int seq = {lane[7:0], lane[15:8]};
      frame f = null;
      if (lane[31:24] == HEADER_MARK && lane[23:16] == port)
        f = ports[port].find(class_id, seq);
      if (f == null) begin
        fail($sformatf("unexpected frame on port %0d class %0d (header seq %0d, port byte %0d): stale, repeated, out of order or dropped",
                       port, class_id, seq, lane[23:16]));
        lost_frame = 1;
      end
      current = f;
      in_frame = 1;
      current_port = port;
      current_class = class_id;
      next_segment = 0;
    endfunction

    function void check_slot(bit [255:0] data, bit [3:0] valid, bit [3:0] sop, bit [3:0] eop,
                             bit [3:0] class_bits, bit [11:0] port_bits, bit [3:0] bytes);
      int spill_port;
      int starts = 0;
      int ends = 0;
      int expected_bytes = 0;
      int last_valid = -1;

      cycle++;
      if (valid == 4'b0000) return;
      if (!(valid inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))
        fail($sformatf("slot_valid %04b is not a prefix", valid));
      slots++;
      spill_port = in_frame ? current_port : -1;

      for (int k = 0; k < SLOT_SEGS; k++) begin
        bit [63:0] lane = data[64*k +: 64];
        int port = port_bits[3*k +: 3];
        int class_id = class_bits[k];
        if (!valid[k]) continue;
        segments++;
        last_valid = k;

        if (sop[k]) begin
          starts++;
          if (in_frame) begin
            fail($sformatf("segment %0d starts a frame while %0d of port %0d is open", k, next_segment, current_port));
            clear_open_frame();
          end
          if (port == spill_port)
            fail($sformatf("new frame in segment %0d comes from port %0d, the port of the spill frame", k, port));
          if (starts > 1) fail("two frames start in one slot");
          if (order_check) check_order(port, class_id, spill_port);
          start_frame(lane, port, class_id);
          last_start[2*port + class_id] = cycle;
          if (spill_port == pattern_spill && port == pattern_port && k == pattern_lane) seen_pattern = 1;
        end else if (!in_frame) begin
          fail($sformatf("segment %0d of port %0d continues no open frame", k, port));
          continue;
        end else if (port != current_port || class_id != current_class) begin
          fail($sformatf("segment %0d shows port %0d class %0d inside a frame of port %0d class %0d",
                         k, port, class_id, current_port, current_class));
        end

        if (current != null) begin
          if (next_segment >= current.segments())
            fail($sformatf("frame %s runs past its %0d segments", current.name(), current.segments()));
          else
            compare_segment(lane, k);
        end
        next_segment++;

        if (eop[k]) begin
          ends++;
          if (current != null) begin
            if (next_segment != current.segments())
              fail($sformatf("frame %s ends after %0d segments, expected %0d", current.name(), next_segment, current.segments()));
            expected_bytes = current.length - 8 * (current.segments() - 1);
            if (bytes != expected_bytes)
              fail($sformatf("frame %s ends with slot_bytes %0d, expected %0d", current.name(), bytes, expected_bytes));
            queue_bytes[2*current.port + current.class_id] += current.length;
            ports[current.port].finish_frame(current);
          end else if (!lost_frame) begin
            fail("end of frame with no open frame");
          end
          clear_open_frame();
        end else if (current != null && next_segment >= current.segments()) begin
          fail($sformatf("frame %s has no end flag on its last segment", current.name()));
        end
      end

      if (ends > 1) fail("two frames end in one slot");
      if (ends == 0 && bytes != 0) fail($sformatf("slot_bytes is %0d in a slot with no end of frame", bytes));
      if (in_frame && last_valid < SLOT_SEGS - 1)
        fail($sformatf("open frame of port %0d stops at segment %0d of its slot", current_port, last_valid));
    endfunction

    // A queue whose wait is watched must see a new frame start within the bound.
    function void watch(int queue_index, bit on);
      watch_wait[queue_index] = on;
      last_start[queue_index] = cycle;
      longest_wait[queue_index] = 0;
    endfunction

    function void update_waits();
      foreach (watch_wait[q])
        if (watch_wait[q] && cycle - last_start[q] > longest_wait[q]) longest_wait[q] = cycle - last_start[q];
    endfunction
  endclass

endpackage
