`timescale 1ns/1ps

module ibuf_tb;
  import ibuf_pkg::*;
  import ibuf_model_pkg::*;

  localparam real RX_HIGH_NS = 1.280;
  localparam real RX_LOW_NS = 1.2797;             // 2.5597 ns in all
  localparam real PCLK_HALF_NS = 5.0;
  localparam longint unsigned RX_RESET_WINDOW_NS = 150;
  localparam int RX_RECOVERY_CYCLES = 12;         // a start of frame this late after a receive reset is accepted
  localparam int RESET_SETTLE_CYCLES = 8;
  localparam int APB_SEES_CORE_PCLKS = 3;
  localparam int DS_STALL = 0;
  localparam int DS_DRAIN = 1;
  localparam int DS_RANDOM = 2;
  localparam int DS_SINK = 3;                     // takes slots but returns no credit
  localparam int HOLD_CREDIT_MARGIN = 10;         // bench credit balance that leaves the block at least one
  localparam int HOLD_CREDIT_CYCLES = 8;
  localparam int MIN_HOLDS_SEEN = 4;

  // CLOCKS AND RESETS
  real core_period = 1.0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_clk [NUM_PORTS];
  logic rx_rst_n [NUM_PORTS];
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [36:0] scan_in = '0;
  logic [36:0] scan_out;

  // MAC RECEIVE
  logic [127:0] rx_data [NUM_PORTS];
  logic rx_valid [NUM_PORTS];
  logic rx_sop [NUM_PORTS];
  logic rx_eop [NUM_PORTS];
  logic [3:0] rx_empty [NUM_PORTS];
  logic rx_error [NUM_PORTS];

  // SLOT BUS
  logic [255:0] slot_data;
  logic [3:0] slot_valid;
  logic [3:0] slot_sop;
  logic [3:0] slot_eop;
  logic [3:0] slot_class;
  logic [11:0] slot_port;
  logic [3:0] slot_bytes;
  logic slot_credit = 1'b0;

  // NEIGHBOR BUS
  logic [519:0] nbr_in = '0;
  logic [519:0] nbr_out;

  // APB
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  ibuf_top dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .rx0_clk(rx_clk[0]), .rx0_rst_n(rx_rst_n[0]), .rx0_data(rx_data[0]), .rx0_valid(rx_valid[0]),
    .rx0_sop(rx_sop[0]), .rx0_eop(rx_eop[0]), .rx0_empty(rx_empty[0]), .rx0_error(rx_error[0]),
    .rx1_clk(rx_clk[1]), .rx1_rst_n(rx_rst_n[1]), .rx1_data(rx_data[1]), .rx1_valid(rx_valid[1]),
    .rx1_sop(rx_sop[1]), .rx1_eop(rx_eop[1]), .rx1_empty(rx_empty[1]), .rx1_error(rx_error[1]),
    .rx2_clk(rx_clk[2]), .rx2_rst_n(rx_rst_n[2]), .rx2_data(rx_data[2]), .rx2_valid(rx_valid[2]),
    .rx2_sop(rx_sop[2]), .rx2_eop(rx_eop[2]), .rx2_empty(rx_empty[2]), .rx2_error(rx_error[2]),
    .rx3_clk(rx_clk[3]), .rx3_rst_n(rx_rst_n[3]), .rx3_data(rx_data[3]), .rx3_valid(rx_valid[3]),
    .rx3_sop(rx_sop[3]), .rx3_eop(rx_eop[3]), .rx3_empty(rx_empty[3]), .rx3_error(rx_error[3]),
    .rx4_clk(rx_clk[4]), .rx4_rst_n(rx_rst_n[4]), .rx4_data(rx_data[4]), .rx4_valid(rx_valid[4]),
    .rx4_sop(rx_sop[4]), .rx4_eop(rx_eop[4]), .rx4_empty(rx_empty[4]), .rx4_error(rx_error[4]),
    .rx5_clk(rx_clk[5]), .rx5_rst_n(rx_rst_n[5]), .rx5_data(rx_data[5]), .rx5_valid(rx_valid[5]),
    .rx5_sop(rx_sop[5]), .rx5_eop(rx_eop[5]), .rx5_empty(rx_empty[5]), .rx5_error(rx_error[5]),
    .rx6_clk(rx_clk[6]), .rx6_rst_n(rx_rst_n[6]), .rx6_data(rx_data[6]), .rx6_valid(rx_valid[6]),
    .rx6_sop(rx_sop[6]), .rx6_eop(rx_eop[6]), .rx6_empty(rx_empty[6]), .rx6_error(rx_error[6]),
    .rx7_clk(rx_clk[7]), .rx7_rst_n(rx_rst_n[7]), .rx7_data(rx_data[7]), .rx7_valid(rx_valid[7]),
    .rx7_sop(rx_sop[7]), .rx7_eop(rx_eop[7]), .rx7_empty(rx_empty[7]), .rx7_error(rx_error[7]),
    .slot_data(slot_data), .slot_valid(slot_valid), .slot_sop(slot_sop), .slot_eop(slot_eop),
    .slot_class(slot_class), .slot_port(slot_port), .slot_bytes(slot_bytes), .slot_credit(slot_credit),
    .nbr_in(nbr_in), .nbr_out(nbr_out),
    .pclk(pclk), .presetn(presetn), .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr),
    .pwdata(pwdata), .prdata(prdata), .pready(pready), .pslverr(pslverr),
    .scan_clk(scan_clk), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out));

  // BENCH STATE
  slot_checker scoreboard = new();
  string test_name = "workload";
  int queue_idle_cycles = 3000;            // idle time of queue 13 in test_sched
  int runt_rounds = 10;                    // rounds of three-word runts in test_runts
  int unsigned seed = 1;
  enable_state_t enable_state = ENABLE_OFF;
  bit monitor_on;
  bit expect_idle;
  int idle_cycles;
  int core_low_cycles;
  longint unsigned core_cycles;

  // Register shadows that the model does not keep
  int credit_init_shadow = CREDIT_INIT_RESET;
  int quantum_shadow [NUM_QUEUES];
  logic [31:0] slot_count_base;
  logic [31:0] segment_count_base;

  // Downstream slot buffer, reset with core_rst_n
  int ds_mode = DS_DRAIN;
  int ds_percent = 100;
  int ds_occupancy;
  int ds_owed;
  int ds_extra;
  int ds_peak;
  int credit_balance;
  bit credit_tracking;

  // Write hold cadence
  int credit_sure_cycles;
  bit hold_seen;
  longint unsigned last_hold_cycle;
  int hold_count;

  // Per-port transmit state
  frame tx_queue [NUM_PORTS][$];
  frame tx_current [NUM_PORTS];
  int tx_word [NUM_PORTS];
  int tx_gap [NUM_PORTS];
  int next_seq [NUM_PORTS];
  bit auto_traffic [NUM_PORTS];
  int min_length [NUM_PORTS];
  int max_length [NUM_PORTS];
  int high_percent [NUM_PORTS];
  int untagged_percent [NUM_PORTS];
  int bubble_percent [NUM_PORTS];               // valid low between words of a frame
  int stray_percent [NUM_PORTS];                // valid word without rx_sop between frames
  int restart_percent [NUM_PORTS];              // frames cut by the next start of frame
  int tx_restart_at [NUM_PORTS];
  int gap_min [NUM_PORTS];
  int gap_max [NUM_PORTS];
  int rx_reset_cycles [NUM_PORTS];
  int rx_recovery [NUM_PORTS];
  bit rx_in_reset [NUM_PORTS];
  bit sof_after_core_reset [NUM_PORTS];
  bit core_seen_high [NUM_PORTS];
  int frames_sent [NUM_PORTS];
  bit rx_clock_stopped [NUM_PORTS] = '{default: 1'b0};

  semaphore apb_lock = new(1);

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_rx_clock
    initial begin
      rx_clk[p] = 1'b0;
      #(0.17 + 0.29 * p);
      forever begin
        // A clock that starts again keeps its edges off the core clock's
        if (rx_clock_stopped[p]) begin
          wait (!rx_clock_stopped[p]);
          #(0.31);
        end
        rx_clk[p] = 1'b1;
        #(RX_HIGH_NS);
        rx_clk[p] = 1'b0;
        #(RX_LOW_NS);
      end
    end
  end

  // pclk_slip lengthens the next half period once, to move pclk against the core clock.
  real pclk_slip = 0.0;

  initial begin
    #0.7;
    forever begin
      real half;
      half = PCLK_HALF_NS + pclk_slip;
      pclk_slip = 0.0;
      #(half);
      pclk = ~pclk;
    end
  end

  // FRAMES
  function automatic frame new_frame(int p, int length, bit vlan_tagged, int pcp, bit error_flag);
    frame f;
    next_seq[p]++;
    f = new(p, next_seq[p], length, vlan_tagged, pcp, error_flag);
    return f;
  endfunction

  // Frame of either class under the reset PCP map (PCP 4 to 7 high)
  function automatic frame class_frame(int p, int length, bit high);
    return new_frame(p, length, 1'b1, high ? 4 + $urandom_range(3) : $urandom_range(3), 1'b0);
  endfunction

  function automatic frame auto_frame(int p);
    int length = min_length[p] + $urandom_range(max_length[p] - min_length[p]);
    if (untagged_percent[p] > 0 && $urandom_range(99) < untagged_percent[p]) return new_frame(p, length, 1'b0, 0, 1'b0);
    return class_frame(p, length, $urandom_range(99) < high_percent[p]);
  endfunction

  task automatic send(int p, frame f);
    tx_queue[p].push_back(f);
  endtask

  // MAC DRIVER
  // Inputs other than rx_valid carry random values while rx_valid is low.
  task automatic rx_idle(int p, bit stray);
    logic [127:0] data;
    for (int i = 0; i < 4; i++) data[32*i +: 32] = $urandom();
    rx_data[p] <= data;
    rx_valid[p] <= stray;
    rx_sop[p] <= stray ? 1'b0 : 1'($urandom());
    rx_eop[p] <= 1'($urandom());
    rx_empty[p] <= 4'($urandom());
    rx_error[p] <= 1'($urandom());
  endtask

  // The driver owns rx_rst_n so that a receive reset can end exactly one cycle before a start of frame.
  task automatic rx_step(int p);
    bit fresh = 1'b0;
    bit last;
    int word;
    frame f;
    logic [127:0] data;

    if (!core_rst_n) core_seen_high[p] = 1'b0;
    else if (!core_seen_high[p]) begin
      core_seen_high[p] = 1'b1;
      if (sof_after_core_reset[p]) begin
        sof_after_core_reset[p] = 1'b0;
        tx_current[p] = null;
        tx_gap[p] = 0;
        fresh = 1'b1;
      end
    end

    if (rx_reset_cycles[p] > 0) begin
      if (!rx_in_reset[p]) begin
        rx_in_reset[p] = 1'b1;
        scoreboard.ports[p].receive_reset(tx_current[p], $time, RX_RESET_WINDOW_NS);
      end
      rx_reset_cycles[p]--;
      rx_rst_n[p] <= 1'b0;
      if (rx_reset_cycles[p] == 0) begin
        rx_rst_n[p] <= 1'b1;
        rx_in_reset[p] = 1'b0;
        rx_recovery[p] = RX_RECOVERY_CYCLES;
        tx_current[p] = null;
        tx_gap[p] = 0;
        fresh = 1'b1;
      end
    end

    // A frame that starts before the elastic buffer has left reset may be discarded whole.
    if (rx_recovery[p] > 0 && !fresh) rx_recovery[p]--;

    // Bubbles, and a start of frame that cuts the open frame off
    if (tx_current[p] != null && bubble_percent[p] > 0 && $urandom_range(99) < bubble_percent[p]) begin
      rx_idle(p, 1'b0);
      return;
    end
    if (tx_current[p] != null && tx_word[p] == tx_restart_at[p] && (tx_queue[p].size() != 0 || auto_traffic[p])) begin
      tx_current[p].cut = 1'b1;
      tx_current[p].restarted = tx_current[p].restart_at > 0;
      tx_current[p].end_time = $time;
      tx_current[p] = null;
      tx_gap[p] = 0;
    end

    if (tx_current[p] == null) begin
      if (tx_gap[p] > 0 && !fresh) begin
        tx_gap[p]--;
        rx_idle(p, stray_percent[p] > 0 && $urandom_range(99) < stray_percent[p]);
        return;
      end
      if (tx_queue[p].size() == 0 && auto_traffic[p]) tx_queue[p].push_back(auto_frame(p));
      if (tx_queue[p].size() == 0) begin
        rx_idle(p, 1'b0);
        return;
      end
      f = tx_queue[p].pop_front();
      tx_current[p] = f;
      tx_word[p] = 0;
      tx_restart_at[p] = 0;
      if (restart_percent[p] > 0 && f.words() > 2 && $urandom_range(99) < restart_percent[p])
        tx_restart_at[p] = 1 + $urandom_range(f.words() - 3);
      if (f.restart_at > 0) tx_restart_at[p] = f.restart_at;
      if (rx_in_reset[p] || !core_rst_n)
        scoreboard.ports[p].start_frame(f, ENABLE_OFF, $time);
      else if (fresh || rx_recovery[p] > 0)
        scoreboard.ports[p].start_frame(f, enable_state == ENABLE_OFF ? ENABLE_OFF : ENABLE_UNSURE, $time);
      else
        scoreboard.ports[p].start_frame(f, enable_state, $time);
    end

    f = tx_current[p];
    word = tx_word[p];
    last = word == f.words() - 1;
    for (int b = 0; b < 16; b++)
      data[8*b +: 8] = 16 * word + b < f.length ? f.data[16 * word + b] : 8'($urandom());
    rx_data[p] <= data;
    rx_valid[p] <= 1'b1;
    rx_sop[p] <= word == 0;
    rx_eop[p] <= last;
    rx_empty[p] <= last ? 4'(16 * f.words() - f.length) : 4'd0;
    rx_error[p] <= last && f.error_flag;
    tx_word[p]++;
    if (last) begin
      f.end_time = $time;
      tx_current[p] = null;
      tx_gap[p] = gap_min[p] + $urandom_range(gap_max[p] - gap_min[p]);
      frames_sent[p]++;
    end
  endtask

  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_mac
    initial begin
      rx_rst_n[p] = 1'b0;
      rx_valid[p] = 1'b0;
      rx_sop[p] = 1'b0;
      rx_eop[p] = 1'b0;
      rx_error[p] = 1'b0;
      rx_empty[p] = '0;
      rx_data[p] = '0;
      forever begin
        @(posedge rx_clk[p]);
        rx_step(p);
      end
    end
  end

  function automatic bit port_idle(int p);
    return tx_current[p] == null && tx_queue[p].size() == 0 && !auto_traffic[p];
  endfunction

  task automatic wait_ports_idle();
    for (int p = 0; p < NUM_PORTS; p++) auto_traffic[p] = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++)
      while (!port_idle(p)) @(posedge core_clk);
  endtask

  // Receive reset in mid-frame, then a start of frame in the first cycle after it
  task automatic receive_reset(int p, int cycles, frame next);
    forever begin
      @(posedge rx_clk[p]);
      if (tx_current[p] != null && tx_word[p] >= 2 && tx_word[p] + 2 < tx_current[p].words()) break;
    end
    tx_queue[p].push_front(next);
    rx_reset_cycles[p] = cycles;
    while (rx_reset_cycles[p] != 0) @(posedge rx_clk[p]);
  endtask

  // APB
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error, input bit at_edge = 1'b0);
    int waited = 0;
    apb_lock.get();
    if (!at_edge) @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= wdata;
    @(posedge pclk);
    penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (pready) break;
      if (++waited > 1000) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
    end
    rdata = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    apb_lock.put();
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error) fail($sformatf("read of %03h completed with pslverr", address));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error) fail($sformatf("write of %03h completed with pslverr", address));
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s (%03h) reads %08h, expected %08h", what, address, data, expected));
  endtask

  function automatic logic [11:0] port_reg(int p, logic [5:0] index);
    return REG_PORT_BASE + 12'(p * 'h100) + 12'(4 * index);
  endfunction

  function automatic logic [11:0] quantum_reg(int q);
    return REG_QUANTUM + 12'(4 * q);
  endfunction

  function automatic logic [11:0] split_reg(int p);
    return REG_RING_SPLIT + 12'(4 * p);
  endfunction

  // Register writes that the model follows
  task automatic set_threshold(int p, int class_id, int words);
    reg_write(port_reg(p, class_id == CLASS_HIGH ? PREG_THRESH_HIGH : PREG_THRESH_LOW), words);
    scoreboard.ports[p].thresh[class_id] = words & 'h3FF;
  endtask

  task automatic set_quantum(int q, int bytes);
    reg_write(quantum_reg(q), bytes);
    quantum_shadow[q] = bytes & 'h7FF;
    scoreboard.ports[q / 2].frozen[q % 2] = quantum_shadow[q] == 0;
  endtask

  task automatic set_ring_split(int p, int words);
    reg_write(split_reg(p), words);
    scoreboard.ports[p].ring_split_words = words;
  endtask

  task automatic set_credit_init(int credits);
    reg_write(REG_CREDIT_INIT, credits);
    credit_init_shadow = credits;
  endtask

  // The core carries out the write before pready, so slots may leave while the access completes.
  // No slot is out and no credit owed before ENABLE, so the balance starts here.
  task automatic enable_block();
    enable_state = ENABLE_UNSURE;
    expect_idle = 1'b0;
    credit_balance = credit_init_shadow;
    credit_tracking = 1'b1;
    reg_write(REG_CTRL, 32'h1);
    enable_state = ENABLE_ON;
  endtask

  // DOWNSTREAM, SLOT MONITOR AND NEIGHBOR BUS
  logic [519:0] nbr_history [2];
  int nbr_cycles;

  function automatic logic [519:0] random_wide();
    logic [519:0] value;
    for (int i = 0; i < 17; i++) value[32*i +: 32] = $urandom();
    return value;
  endfunction

  always @(posedge core_clk) begin
    bit issued;
    bit pop;

    core_cycles++;
    issued = |slot_valid;

    if (!core_rst_n) core_low_cycles++;
    else core_low_cycles = 0;

    // An empty slot inside an open frame while the block surely holds a credit is a write hold.
    // Such cycles recur every four cycles from the core reset on.
    if (credit_tracking && credit_balance >= HOLD_CREDIT_MARGIN) credit_sure_cycles++;
    else credit_sure_cycles = 0;
    if (monitor_on && !issued && scoreboard.in_frame && enable_state == ENABLE_ON && credit_sure_cycles > HOLD_CREDIT_CYCLES) begin
      if (hold_seen && (core_cycles - last_hold_cycle) % 4 != 0)
        fail($sformatf("write hold cycles %0d cycles apart, not a multiple of four", core_cycles - last_hold_cycle));
      hold_seen = 1'b1;
      last_hold_cycle = core_cycles;
      hold_count++;
    end

    if (monitor_on) begin
      scoreboard.check_slot(slot_data, slot_valid, slot_sop, slot_eop, slot_class, slot_port, slot_bytes);
      scoreboard.update_waits();
      if (issued && (expect_idle || core_low_cycles > RESET_SETTLE_CYCLES))
        fail($sformatf("slot_valid %04b while the block is in reset or disabled", slot_valid));
    end
    idle_cycles = issued ? 0 : idle_cycles + 1;

    if (!core_rst_n) begin
      ds_occupancy = 0;
      ds_owed = 0;
      ds_extra = 0;
      slot_credit <= 1'b0;
    end else begin
      pop = ds_occupancy > 0 && (ds_mode inside {DS_DRAIN, DS_SINK} || (ds_mode == DS_RANDOM && $urandom_range(99) < ds_percent));
      if (issued && ds_occupancy >= DOWNSTREAM_DEPTH)
        fail($sformatf("downstream overflow: slot issued with %0d slots already buffered", ds_occupancy));
      if (pop) begin
        ds_occupancy--;
        if (ds_mode != DS_SINK) ds_owed++;
      end
      if (issued) ds_occupancy++;
      if (ds_occupancy > ds_peak) ds_peak = ds_occupancy;
      if (credit_tracking && issued) credit_balance--;
      if (ds_owed > 0 || ds_extra > 0) begin
        if (ds_owed > 0) ds_owed--;
        else ds_extra--;
        slot_credit <= 1'b1;
        if (credit_tracking) credit_balance++;
      end else begin
        slot_credit <= 1'b0;
      end
    end

    // nbr_out is nbr_in two cycles later and has no reset
    if (nbr_cycles >= 3 && nbr_out !== nbr_history[1]) fail("nbr_out is not nbr_in of two cycles before");
    nbr_history[1] = nbr_history[0];
    nbr_history[0] = nbr_in;
    nbr_in <= random_wide();
    nbr_cycles++;
  end

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_quiet(int quiet_cycles, int limit);
    int waited = 0;
    while (idle_cycles < quiet_cycles) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        fail($sformatf("slot bus still busy after %0d cycles", limit));
        return;
      end
    end
  endtask

  // RESETS
  task automatic core_reset(int cycles);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    enable_state = ENABLE_OFF;
    credit_tracking = 1'b0;
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= 1'b1;
    wait_cycles(RESET_SETTLE_CYCLES);
    wait_apb_sees_core();
    settle_core_reset();
  endtask

  // The APB side learns of the end of a core reset through its own synchronizer.
  task automatic wait_apb_sees_core();
    repeat (APB_SEES_CORE_PCLKS) @(posedge pclk);
  endtask

  // Frames of the old epoch are gone once the reset has acted, and registers are back at reset.
  function automatic void settle_core_reset();
    foreach (scoreboard.ports[p]) scoreboard.ports[p].core_reset();
    scoreboard.clear_open_frame();
    scoreboard.clear_counts();
    credit_init_shadow = CREDIT_INIT_RESET;
    foreach (quantum_shadow[q]) quantum_shadow[q] = QUANTUM_RESET;
    slot_count_base = 0;
    segment_count_base = 0;
    expect_idle = 1'b1;
    hold_seen = 1'b0;
  endfunction

  task automatic initial_reset();
    core_rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(20);
    for (int p = 0; p < NUM_PORTS; p++)
      if (!rx_clock_stopped[p]) rx_rst_n[p] <= 1'b1;
    @(posedge pclk);
    presetn <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    wait_cycles(RESET_SETTLE_CYCLES);
    wait_apb_sees_core();
    settle_core_reset();
    monitor_on = 1'b1;
  endtask

  // END OF RUN
  task automatic read_counters(int p, output longint unsigned values [NUM_COUNTERS]);
    logic [31:0] data;
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      reg_read(port_reg(p, COUNTER_INDEX[k]), data);
      values[k] = data;
    end
  endtask

  task automatic final_checks();
    longint unsigned values [NUM_COUNTERS];
    logic [31:0] data;

    wait_ports_idle();
    for (int q = 0; q < NUM_QUEUES; q++)
      if (quantum_shadow[q] == 0) set_quantum(q, QUANTUM_RESET);
    ds_mode = DS_DRAIN;
    wait_quiet(400, 40000);
    wait_cycles(20);

    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_reg(port_reg(p, PREG_QUEUE_FILL), 0, $sformatf("port %0d QUEUE_FILL after the drain", p));
      expect_reg(port_reg(p, PREG_RING_FILL), 0, $sformatf("port %0d RING_FILL after the drain", p));
      read_counters(p, values);
      scoreboard.ports[p].check_counters(values);
    end

    expect_reg(REG_SLOT_COUNT, slot_count_base + 32'(scoreboard.slots), "SLOT_COUNT against the slots seen");
    expect_reg(REG_SEGMENT_COUNT, segment_count_base + 32'(scoreboard.segments), "SEGMENT_COUNT against the segments seen");
    if (credit_tracking) expect_reg(REG_CREDIT, 32'(credit_balance), "CREDIT against the credits issued and returned");
    reg_read(REG_STATUS, data);
    if (data[7:0] != 0) fail($sformatf("STATUS shows wrq_high %08b with every port idle", data[7:0]));
    if (data[8] != (enable_state == ENABLE_ON)) fail($sformatf("STATUS ENABLE is %0b", data[8]));
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_cycles);
    for (int p = 0; p < NUM_PORTS; p++)
      $display("port %0d sent %0d frames, delivered %0d", p, frames_sent[p], scoreboard.ports[p].delivered_count);
    $display("downstream peak %0d slots, %0d write hold cycles seen, %0d errors", ds_peak, hold_count, ibuf_model_pkg::error_count);
    if (ibuf_model_pkg::error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #400us;
    fail("watchdog: the run did not finish in 400 us of simulated time");
    finish_run();
  end

  always @(posedge core_clk)
    if (ibuf_model_pkg::error_count > 30) begin
      $display("too many errors, stopping");
      finish_run();
    end

  // TEST: WORKLOAD
  // Every port sends 64- to 128-byte frames at line rate and the downstream returns every credit.
  task automatic test_workload();
    longint unsigned first_segments;
    longint unsigned first_cycle;
    real fill;

    enable_block();
    for (int p = 0; p < NUM_PORTS; p++) begin
      min_length[p] = 64;
      max_length[p] = 128;
      high_percent[p] = 50;
      auto_traffic[p] = 1'b1;
    end
    wait_cycles(1000);
    first_segments = scoreboard.segments;
    first_cycle = scoreboard.cycle;
    wait_cycles(3000);
    fill = 100.0 * real'(scoreboard.segments - first_segments) / (4.0 * real'(scoreboard.cycle - first_cycle));
    $display("FIGURE segment_fill_pct %0.2f", fill);
    wait_ports_idle();
  endtask

  // TEST: SINGLE PORT
  task automatic test_single();
    int lengths [3] = '{64, 65, 96};
    int holds_before;

    enable_block();

    // First frame after reset, alone on the bus
    send(0, class_frame(0, 64, 1'b1));
    wait_ports_idle();
    wait_quiet(50, 2000);

    // One port alone with 64-, 65- and 96-byte frames, spaced and back to back
    for (int i = 0; i < 12; i++) begin
      send(3, class_frame(3, lengths[i % 3], 1'b1));
      wait_ports_idle();
      wait_quiet(20 + 7 * i, 2000);
    end
    for (int i = 0; i < 30; i++) send(3, class_frame(3, lengths[i % 3], i % 5 == 0));
    wait_ports_idle();
    wait_quiet(50, 5000);
    if (scoreboard.ports[3].pending_count() != 0) fail("port 3 frames sent alone did not all leave");

    // One port at line rate with random credit, so writes are in flight when the port is picked,
    // and long enough to wrap both rings more than twice
    ds_mode = DS_RANDOM;
    ds_percent = 70;
    min_length[2] = 64;
    max_length[2] = 200;
    high_percent[2] = 50;
    auto_traffic[2] = 1'b1;
    wait_cycles(4000);
    wait_ports_idle();
    ds_mode = DS_DRAIN;
    wait_quiet(50, 5000);
    if (scoreboard.ports[2].delivered_bytes[0] < 2 * 16 * 256 || scoreboard.ports[2].delivered_bytes[1] < 2 * 16 * 256)
      fail($sformatf("port 2 moved only %0d and %0d bytes, too few to wrap its rings",
                     scoreboard.ports[2].delivered_bytes[0], scoreboard.ports[2].delivered_bytes[1]));

    // Two 2,000-byte frames held in each port's high queue are read back to back, one port at a time,
    // with credit to spare while that port receives 64-byte low frames, each followed by a high frame
    // that a zero threshold drops. The port's writes back up, so the write holds show on the slot bus,
    // and a low frame can start from the backlog with its first bank already free.
    for (int p = 0; p < NUM_PORTS; p++) begin
      set_quantum(2 * p + CLASS_HIGH, 0);
      gap_min[p] = 0;
      gap_max[p] = 0;
      send(p, class_frame(p, MAX_FRAME_BYTES, 1'b1));
      send(p, class_frame(p, MAX_FRAME_BYTES, 1'b1));
    end
    wait_ports_idle();
    wait_cycles(100);
    for (int p = 0; p < NUM_PORTS; p++) begin
      set_threshold(p, CLASS_HIGH, 0);
      for (int i = 0; i < 10; i++) begin
        send(p, class_frame(p, 64, 1'b0));
        send(p, class_frame(p, 100 + $urandom_range(28), 1'b1));
      end
      do @(posedge rx_clk[p]); while (tx_current[p] == null || tx_word[p] != 1);
      holds_before = hold_count;
      set_quantum(2 * p + CLASS_HIGH, QUANTUM_RESET);
      wait_ports_idle();
      wait_quiet(20, 5000);
      if (hold_count - holds_before < MIN_HOLDS_SEEN)
        fail($sformatf("only %0d write hold cycles seen while port %0d was read back to back", hold_count - holds_before, p));
      set_threshold(p, CLASS_HIGH, THRESH_RESET);
    end
  endtask

  // TEST: SPILL INTO A COLUMN PARTNER
  // With no credit the two frames wait in their queues, so the high one is picked first from lane 0
  // and the low one is the only candidate for the slot where the first ends.
  task automatic spill_case(int first_port, int first_length, int second_port, int second_length);
    logic [31:0] data;
    int waited = 0;

    core_reset(3);
    set_credit_init(0);
    enable_block();
    ds_mode = DS_DRAIN;
    send(first_port, class_frame(first_port, first_length, 1'b1));
    send(second_port, class_frame(second_port, second_length, 1'b0));
    wait_ports_idle();
    forever begin
      reg_read(port_reg(first_port, PREG_QUEUE_FILL), data);
      if (data[21:16] == 1) begin
        reg_read(port_reg(second_port, PREG_QUEUE_FILL), data);
        if (data[5:0] == 1) break;
      end
      if (++waited > 50) begin
        fail("spill frames never reached their queues");
        break;
      end
    end

    scoreboard.seen_pattern = 1'b0;
    scoreboard.pattern_spill = first_port;
    scoreboard.pattern_port = second_port;
    scoreboard.pattern_lane = (first_length + 7) / 8 % 4;
    ds_extra = DOWNSTREAM_DEPTH;
    waited = 0;
    while (scoreboard.ports[first_port].pending_count() != 0 || scoreboard.ports[second_port].pending_count() != 0) begin
      @(posedge core_clk);
      if (++waited > 2000) begin
        fail("spill frames did not leave");
        break;
      end
    end
    wait_quiet(50, 2000);
    if (!scoreboard.seen_pattern)
      fail($sformatf("%0d-byte spill from port %0d was not followed by port %0d in lane %0d",
                     first_length, first_port, second_port, scoreboard.pattern_lane));
    scoreboard.pattern_spill = -1;
  endtask

  // EXACT CREDIT
  // With CREDIT_INIT 0 and a downstream that returns nothing, the block holds only the credits given
  // here. Each grant is no more than the slots that the frames still need, so every frame leaves and
  // the count ends at zero, and frames sent next wait in their queues until the next grant.
  task automatic send_counted(int p, frame f, ref longint unsigned segments);
    send(p, f);
    segments += f.segments();
  endtask

  task automatic drain_exact(longint unsigned first_segment, longint unsigned segments);
    int waited = 0;
    forever begin
      longint unsigned left = segments - (scoreboard.segments - first_segment);
      if (left == 0) break;
      if (ds_extra == 0 && credit_balance == 0) ds_extra = int'((left + 3) / 4);
      @(posedge core_clk);
      if (++waited > 20000) begin
        fail($sformatf("%0d segments still queued after %0d cycles", left, waited));
        break;
      end
    end
    wait_cycles(10);
    if (credit_balance != 0) fail($sformatf("%0d credits left after an exact drain", credit_balance));
  endtask

  task automatic start_exact_credit();
    core_reset(3);
    set_credit_init(0);
    ds_mode = DS_SINK;
    enable_block();
  endtask

  // Pick order within a class: low frames waiting on five ports and high frames on two, one of
  // which also has low frames, all queued before the first credit
  task automatic pick_order_case();
    int low_ports [5] = '{0, 1, 2, 4, 6};
    longint unsigned first_segment = scoreboard.segments;
    longint unsigned segments = 0;

    for (int i = 0; i < 6; i++) begin
      foreach (low_ports[k]) send_counted(low_ports[k], class_frame(low_ports[k], 64 + $urandom_range(64), 1'b0), segments);
      send_counted(7, class_frame(7, 64 + $urandom_range(64), 1'b1), segments);
      if (i < 2) send_counted(2, class_frame(2, 64 + $urandom_range(64), 1'b1), segments);
    end
    wait_ports_idle();
    wait_cycles(100);
    scoreboard.start_order_check();
    drain_exact(first_segment, segments);
    scoreboard.order_check = 1'b0;
    if (scoreboard.order_picks != 38) fail($sformatf("pick order checked on %0d frames, expected 38", scoreboard.order_picks));
  endtask

  // Every descriptor queue full with its oldest entry at each index in turn, with nothing popped
  task automatic full_queue_rounds();
    int long_length = (DESC_DEPTH - 1) * ring_words_of(128) < THRESH_RESET ? 128 : 64;
    longint unsigned first_segment;
    longint unsigned segments;

    for (int round = 0; round < DESC_DEPTH; round++) begin
      first_segment = scoreboard.segments;
      segments = 0;
      for (int p = 0; p < NUM_PORTS; p++)
        for (int i = 0; i < 2 * DESC_DEPTH; i++)
          send_counted(p, class_frame(p, i % 4 < 2 ? 64 : long_length, i % 2 == 1), segments);
      wait_ports_idle();
      wait_cycles(50);
      drain_exact(first_segment, segments);

      // One more push on every queue moves the oldest entry of the next fill one index on
      first_segment = scoreboard.segments;
      segments = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        send_counted(p, class_frame(p, 64, 1'b0), segments);
        send_counted(p, class_frame(p, 64, 1'b1), segments);
      end
      wait_ports_idle();
      drain_exact(first_segment, segments);
    end
    ds_mode = DS_DRAIN;
    ds_extra = DOWNSTREAM_DEPTH;
  endtask

  task automatic test_spill();
    spill_case(1, 88, 5, 65);
    spill_case(5, 88, 1, 65);
    spill_case(2, 72, 6, 64);
    spill_case(6, 80, 2, 96);
    spill_case(3, 104, 7, 72);
    spill_case(0, 88, 1, 65);
    spill_case(4, 65, 0, 88);
    start_exact_credit();
    pick_order_case();
    full_queue_rounds();
  endtask

  // TEST: TAIL DROP, ERRORED FRAMES AND RING SPLIT
  task automatic expect_held(int p);
    int fill [2];
    int entries [2];
    for (int c = 0; c < 2; c++) void'(scoreboard.ports[p].held(c, fill[c], entries[c]));
    expect_reg(port_reg(p, PREG_RING_FILL), (fill[1] << 16) | fill[0], $sformatf("port %0d RING_FILL with its queues held", p));
    expect_reg(port_reg(p, PREG_QUEUE_FILL), (entries[1] << 16) | entries[0], $sformatf("port %0d QUEUE_FILL with its queues held", p));
  endtask

  task automatic test_tail();
    int lengths [6] = '{64, 65, 127, 128, 1000, 2000};
    int long_lengths [4] = '{1490, 1515, 1536, 1504};

    // Held queues, so every admission is exact
    set_quantum(1, 0);
    set_quantum(4, 0);
    set_quantum(6, 0);
    set_quantum(7, 0);
    set_threshold(0, CLASS_HIGH, 129);
    set_threshold(2, CLASS_LOW, 1000);
    set_ring_split(3, 128);
    set_threshold(3, CLASS_LOW, 300);

    // Every counter one event short of bit 16
    for (int p = 0; p < NUM_PORTS; p++)
      for (int k = 0; k < NUM_COUNTERS; k++) begin
        reg_write(port_reg(p, COUNTER_INDEX[k]), 32'h0000_FFFF);
        scoreboard.ports[p].base[k] = 32'h0000_FFFF;
      end
    enable_block();

    // Port 0 high ring one word under its threshold, then errored and long frames
    gap_min[0] = 30;
    gap_max[0] = 30;
    send(0, class_frame(0, 1000, 1'b1));
    send(0, class_frame(0, 1024, 1'b1));
    send(0, new_frame(0, 40, 1'b1, 7, 1'b0));
    send(0, new_frame(0, 100, 1'b1, 7, 1'b1));
    send(0, new_frame(0, 2001, 1'b1, 7, 1'b0));
    send(0, new_frame(0, 2064, 1'b1, 7, 1'b0));
    send(0, new_frame(0, 9000, 1'b1, 7, 1'b0));
    send(0, class_frame(0, 64, 1'b1));
    send(0, class_frame(0, 64, 1'b1));
    send(0, new_frame(0, 40, 1'b1, 7, 1'b0));

    // Port 2 low queue filled to its depth, back to back so that a frame is admitted while the
    // one before it is still being written
    for (int i = 0; i < DESC_DEPTH + 2; i++) send(2, class_frame(2, 64, 1'b0));

    // Port 3 with a 128-word high ring and a 384-word low ring
    gap_min[3] = 10;
    gap_max[3] = 10;
    for (int i = 0; i < 3; i++) send(3, class_frame(3, 64, 1'b1));
    for (int i = 0; i < 6; i++) send(3, class_frame(3, 1000, 1'b0));

    wait_ports_idle();
    wait_cycles(300);
    expect_held(0);
    expect_held(2);
    expect_held(3);

    set_quantum(1, QUANTUM_RESET);
    set_quantum(4, QUANTUM_RESET);
    set_quantum(6, QUANTUM_RESET);
    set_quantum(7, QUANTUM_RESET);
    wait_quiet(100, 20000);

    // Every low ring held within 125 words of full, then a long frame dropped at admission. Its words
    // must not reach the ring, where they would wrap over the oldest stored frame.
    for (int p = 0; p < NUM_PORTS; p++) begin
      int fill = 0;
      set_quantum(2 * p + CLASS_LOW, 0);
      while (fill < scoreboard.ports[p].limit(CLASS_LOW)) begin
        send(p, class_frame(p, MAX_FRAME_BYTES, 1'b0));
        fill += ring_words_of(MAX_FRAME_BYTES);
      end
      if (scoreboard.ports[p].ring_size(CLASS_LOW) - fill >= MAX_FRAME_WORDS)
        fail($sformatf("port %0d low ring keeps %0d words free", p, scoreboard.ports[p].ring_size(CLASS_LOW) - fill));
      send(p, class_frame(p, MAX_FRAME_BYTES, 1'b0));
    end
    wait_ports_idle();
    wait_cycles(300);
    for (int p = 0; p < NUM_PORTS; p++) expect_held(p);
    for (int p = 0; p < NUM_PORTS; p++) set_quantum(2 * p + CLASS_LOW, QUANTUM_RESET);
    wait_quiet(100, 20000);

    // Classification by PCP map and default class
    reg_write(port_reg(5, PREG_PCP_MAP), 32'h0F);
    scoreboard.ports[5].pcp_map = 8'h0F;
    reg_write(port_reg(5, PREG_DEFAULT_CLASS), 32'h1);
    scoreboard.ports[5].default_class = 1'b1;
    for (int i = 0; i < 24; i++) send(5, new_frame(5, 64 + 9 * i, i % 3 != 0, i % 8, 1'b0));

    // Port 0 with a PCP map in which every pair of neighbouring PCP values differs
    reg_write(port_reg(0, PREG_PCP_MAP), 32'h96);
    scoreboard.ports[0].pcp_map = 8'h96;
    for (int i = 0; i < 16; i++) send(0, new_frame(0, 64 + 11 * i, 1'b1, i % 8, 1'b0));

    // Errored, short and long frames mixed with good ones while the rings move
    gap_min[4] = 0;
    gap_max[4] = 4;
    for (int i = 0; i < 40; i++) begin
      case (i % 8)
        1: send(4, new_frame(4, 20 + i, 1'b1, 5, 1'b0));
        3: send(4, new_frame(4, 300 + i, 1'b1, 1, 1'b1));
        5: send(4, new_frame(4, 2001 + 13 * i, 1'b1, 6, 1'b0));
        default: send(4, class_frame(4, lengths[i % 6], i % 2 == 0));
      endcase
    end
    wait_ports_idle();

    // Port 0 alone with frames of 94 to 96 words, which are good and stored whole. While each is
    // written, RING_FILL counts it in its own ring only (PCP 0 is low and PCP 1 high in map 0x96).
    foreach (long_lengths[i]) begin
      logic [31:0] fill;
      int own;
      int other;
      bit high = i % 2 == 1;

      wait_quiet(50, 5000);
      send(0, new_frame(0, long_lengths[i], 1'b1, high, 1'b0));
      do @(posedge rx_clk[0]); while (tx_current[0] == null || tx_word[0] != 24);
      reg_read(port_reg(0, PREG_RING_FILL), fill);
      own = high ? fill[25:16] : fill[9:0];
      other = high ? fill[9:0] : fill[25:16];
      if (other != 0 || own == 0 || own % 2 != 0 || own > ring_words_of(long_lengths[i]))
        fail($sformatf("RING_FILL %08h while port 0 writes a %0d-byte frame of class %0d", fill, long_lengths[i], high));
      wait_ports_idle();
    end
    wait_quiet(50, 5000);
    reg_write(port_reg(0, PREG_PCP_MAP), PCP_MAP_RESET);
    scoreboard.ports[0].pcp_map = PCP_MAP_RESET;

    // Tail drop under load: every port at line rate with low thresholds
    for (int p = 0; p < NUM_PORTS; p++) begin
      set_threshold(p, CLASS_LOW, 40);
      set_threshold(p, CLASS_HIGH, 24);
      gap_min[p] = 0;
      gap_max[p] = 0;
      min_length[p] = 64;
      max_length[p] = 256;
      high_percent[p] = 50;
      auto_traffic[p] = 1'b1;
    end
    wait_cycles(2500);
    wait_ports_idle();
  endtask

  // TEST: CREDIT STALLS
  task automatic test_stall();

    // Credit count programmed before ENABLE: the downstream must never hold more than it
    set_credit_init(8);
    ds_mode = DS_STALL;
    enable_block();
    for (int p = 0; p < NUM_PORTS; p++) begin
      min_length[p] = 64;
      max_length[p] = 128;
      high_percent[p] = 50;
      auto_traffic[p] = 1'b1;
    end
    wait_cycles(600);
    if (ds_occupancy != 8) fail($sformatf("downstream holds %0d slots with CREDIT_INIT 8", ds_occupancy));
    expect_reg(REG_CREDIT, 0, "CREDIT with the downstream stalled");
    ds_mode = DS_DRAIN;
    wait_cycles(600);

    // Full downstream of 16, then a core reset while stalled
    core_reset(5);
    ds_mode = DS_STALL;
    enable_block();
    wait_cycles(600);
    if (ds_occupancy != DOWNSTREAM_DEPTH) fail($sformatf("downstream holds %0d slots, expected it full", ds_occupancy));
    expect_reg(REG_CREDIT, 0, "CREDIT with the downstream full");
    wait_ports_idle();
    core_reset(20);
    expect_reg(REG_CREDIT, 0, "CREDIT after a core reset");
    set_ring_split(0, 384);
    ds_mode = DS_DRAIN;
    enable_block();
    expect_reg(REG_CREDIT, DOWNSTREAM_DEPTH, "CREDIT after ENABLE");
    for (int p = 0; p < NUM_PORTS; p++) auto_traffic[p] = 1'b1;
    wait_cycles(1500);
    wait_ports_idle();
    wait_quiet(50, 5000);

    // Port 0 fills its 384-word high ring with three 2,000-byte frames while the downstream is stalled
    // for about 1.5 us, then keeps receiving at line rate while they are read back to back. The release
    // is timed so that the next frame is admitted as the first read ends and is written during the other two.
    set_threshold(0, CLASS_HIGH, 300);
    ds_mode = DS_STALL;
    min_length[0] = 2000;
    max_length[0] = 2000;
    high_percent[0] = 100;
    gap_min[0] = 0;
    gap_max[0] = 0;
    auto_traffic[0] = 1'b1;
    wait_cycles(1100);
    do @(posedge rx_clk[0]); while (tx_current[0] == null || tx_word[0] != 1);
    repeat (94) @(posedge rx_clk[0]);
    ds_mode = DS_DRAIN;
    wait_cycles(2500);
    wait_ports_idle();
    wait_quiet(50, 5000);

    // Port 0 read nearly every cycle while it receives frames of an even word count, with port 4
    // filling the gaps, so one bank acknowledges a frame's last word before the other bank's words
    ds_mode = DS_STALL;
    min_length[0] = 96;
    max_length[0] = 128;
    high_percent[0] = 100;
    auto_traffic[0] = 1'b1;
    wait_cycles(500);
    ds_mode = DS_DRAIN;
    min_length[4] = 64;
    max_length[4] = 64;
    high_percent[4] = 0;
    gap_min[4] = 4;
    gap_max[4] = 12;
    auto_traffic[4] = 1'b1;
    wait_cycles(2500);
    wait_ports_idle();
  endtask

  // TEST: RESETS
  task automatic test_resets();
    frame first_after_reset [NUM_PORTS];
    logic [31:0] data;
    bit error;
    logic [31:0] counted;
    int quick_enables = 0;

    enable_block();
    set_threshold(2, CLASS_HIGH, 99);
    for (int p = 0; p < NUM_PORTS; p++) begin
      min_length[p] = 64;
      max_length[p] = 160;
      high_percent[p] = 50;
      gap_min[p] = 0;
      gap_max[p] = 3;
      auto_traffic[p] = 1'b1;
    end
    wait_cycles(500);

    // Receive reset alone on every port in mid-frame, port 2 with frames held in its queues
    set_quantum(4, 0);
    set_quantum(5, 0);
    wait_cycles(300);
    for (int p = 0; p < NUM_PORTS; p++) begin
      first_after_reset[p] = class_frame(p, 64 + 8 * p, p % 2 == 1);
      receive_reset(p, 3 + p, first_after_reset[p]);
    end
    wait_cycles(200);
    set_quantum(4, QUANTUM_RESET);
    set_quantum(5, QUANTUM_RESET);
    wait_cycles(300);

    // APB reset alone in mid-traffic, then an access in the first cycle after it
    @(posedge pclk);
    presetn <= 1'b0;
    repeat (2) @(posedge pclk);
    repeat (3) begin
      @(posedge pclk);
      if (pready !== 1'b0) fail("pready is high while presetn is low");
    end
    presetn <= 1'b1;
    apb_access(1'b0, port_reg(2, PREG_THRESH_HIGH), '0, data, error, 1'b1);
    if (error || data != 99) fail($sformatf("first read after an APB reset gave %0d, pslverr %0b", data, error));
    expect_reg(REG_STATUS, 32'h100, "STATUS after an APB reset alone");

    // APB reset in the middle of an access, then the next access must still complete
    apb_lock.get();
    @(posedge pclk);
    psel <= 1'b1;
    pwrite <= 1'b0;
    paddr <= port_reg(1, PREG_THRESH_LOW);
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    presetn <= 1'b0;
    psel <= 1'b0;
    penable <= 1'b0;
    repeat (3) @(posedge pclk);
    presetn <= 1'b1;
    apb_lock.put();
    expect_reg(port_reg(2, PREG_THRESH_HIGH), 99, "THRESH_HIGH after an APB reset in mid-access");
    foreach (first_after_reset[p]) begin
      int waited = 0;
      while (scoreboard.ports[p].last_delivered_seq <= first_after_reset[p].seq && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited == 4000) fail($sformatf("port %0d delivered no frame that started after its receive reset", p));
    end

    // Core reset of one cycle in mid-traffic with an APB write under way, a start of frame on every
    // port and an APB access in the first cycle after the reset ends
    for (int p = 0; p < NUM_PORTS; p++) sof_after_core_reset[p] = 1'b1;
    fork
      apb_access(1'b1, port_reg(1, PREG_THRESH_LOW), 77, data, error);
      begin
        @(posedge pclk);
        #5;
        @(posedge core_clk);
        core_rst_n <= 1'b0;
        enable_state = ENABLE_OFF;
        credit_tracking = 1'b0;
        @(posedge core_clk);
        core_rst_n <= 1'b1;
        wait_cycles(RESET_SETTLE_CYCLES);
        settle_core_reset();
      end
    join
    // Either side of the reset may carry out the write, but it must complete
    reg_read(port_reg(1, PREG_THRESH_LOW), data);
    if (data != 77 && data != THRESH_RESET) fail($sformatf("THRESH_LOW written across a core reset reads %0d", data));
    if (data == 77) scoreboard.ports[1].thresh[CLASS_LOW] = 77;
    expect_reg(port_reg(2, PREG_THRESH_HIGH), THRESH_RESET, "THRESH_HIGH after a core reset");
    expect_reg(REG_CTRL, 0, "CTRL after a core reset");
    expect_reg(port_reg(3, PREG_RX_FRAMES), 0, "RX_FRAMES after a core reset, with ENABLE clear");
    enable_block();
    set_threshold(3, CLASS_HIGH, 99);
    wait_cycles(600);

    // Core reset of 100 cycles in mid-traffic: an access during it fails, one right after it works
    for (int p = 0; p < NUM_PORTS; p++) sof_after_core_reset[p] = 1'b1;
    fork
      core_reset(100);
      begin
        #50;
        apb_access(1'b1, port_reg(3, PREG_THRESH_HIGH), 55, data, error);
        if (!error) fail("APB write during a core reset completed without pslverr");
      end
      begin
        wait (core_rst_n == 1'b0);
        wait (core_rst_n == 1'b1);
        apb_lock.get();
        @(posedge pclk);
        apb_lock.put();
        apb_access(1'b0, REG_CREDIT_INIT, '0, data, error, 1'b1);
        if (!error && data != CREDIT_INIT_RESET) fail($sformatf("CREDIT_INIT reads %0d right after a core reset", data));
      end
    join
    expect_reg(port_reg(3, PREG_THRESH_HIGH), THRESH_RESET, "THRESH_HIGH written during a core reset");
    reg_read(port_reg(0, PREG_RX_FRAMES), counted);
    if (counted != 0) fail($sformatf("port 0 counted %0d frames with ENABLE clear", counted));
    wait_cycles(200);
    expect_reg(port_reg(0, PREG_RX_FRAMES), 0, "RX_FRAMES with ENABLE clear after a core reset");
    enable_block();
    wait_cycles(1000);
    wait_ports_idle();

    // Core resets of five cycles with the receive ports idle and a write of ENABLE under way, so that
    // ENABLE may be set within a few cycles of the reset's end. Each round first moves the elastic
    // buffer of port 0 by a few words. No word written before the reset may reach a ring after it.
    wait_quiet(50, 5000);
    core_reset(20);
    for (int round = 0; round < 3; round++) begin
      send(0, class_frame(0, 80 + 48 * round, round % 2 == 1));
      wait_ports_idle();
      wait_quiet(50, 5000);
      fork
        apb_access(1'b1, REG_CTRL, 32'h1, data, error);
        begin
          @(posedge pclk);
          #1;
          @(posedge core_clk);
          core_rst_n <= 1'b0;
          enable_state = ENABLE_OFF;
          credit_tracking = 1'b0;
          repeat (5) @(posedge core_clk);
          core_rst_n <= 1'b1;
        end
      join
      wait_cycles(RESET_SETTLE_CYCLES);
      wait_apb_sees_core();
      settle_core_reset();
      reg_read(REG_CTRL, data);
      if (data == 1) begin
        quick_enables++;
        enable_state = ENABLE_ON;
        expect_idle = 1'b0;
        credit_balance = credit_init_shadow;
        credit_tracking = 1'b1;
      end else begin
        enable_block();
      end
      wait_cycles(200);
    end
    $display("ENABLE written across a short core reset took effect after it in %0d of 3 rounds", quick_enables);
    for (int p = 0; p < NUM_PORTS; p++)
      for (int i = 0; i < 4; i++) send(p, class_frame(p, 64 + 40 * i, (p + i) % 2 == 1));
    wait_ports_idle();
    wait_quiet(50, 5000);
    held_write_cut();
  endtask

  // Receive reset of port 0 in mid-frame while reads of its own stored 2,000-byte frame hold its
  // bank writes, so the classifier's word waits from before the flush until after it. A filler
  // frame of port 1 first takes every credit, so that the stored frame is read back to back once
  // the downstream lets go. The open frame must still be cut off and the frames after the reset
  // must leave alone and intact. The flush ends about 13 cycles after the receive reset, so the
  // stored frame must still be read back to back for 30 cycles after it for the case to hold.
  localparam int HELD_AFTER_RESET_CYCLES = 30;

  task automatic held_write_cut();
    frame filler;
    frame stored;
    frame open_frame;
    frame closing;
    int waited = 0;
    int empty_slots = 0;
    longint unsigned reset_end;

    ds_mode = DS_STALL;
    filler = class_frame(1, 1000, 1'b1);
    send(1, filler);
    while (ds_occupancy < DOWNSTREAM_DEPTH && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited == 2000) fail("the filler frame did not fill the stalled downstream");
    stored = class_frame(0, MAX_FRAME_BYTES, 1'b1);
    send(0, stored);
    wait_ports_idle();
    wait_cycles(300);

    open_frame = class_frame(0, 1000, 1'b1);
    send(0, open_frame);
    do @(posedge rx_clk[0]); while (tx_current[0] != open_frame || tx_word[0] < 4);
    ds_mode = DS_DRAIN;
    waited = 0;
    while (!stored.started && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited == 200) fail("the stored 2,000-byte frame did not start within 200 cycles of the release");
    fork
      begin
        receive_reset(0, 3, class_frame(0, 64, 1'b1));
        reset_end = core_cycles;
      end
      while (!stored.delivered) begin
        @(negedge core_clk);
        if (!stored.delivered && slot_valid == 4'b0000) empty_slots++;
      end
    join
    $display("receive reset under held writes: the stored frame ended %0d cycles after it, with %0d empty slots",
             core_cycles - reset_end, empty_slots);
    if (empty_slots != 0 || core_cycles - reset_end < HELD_AFTER_RESET_CYCLES)
      fail($sformatf("the stored frame's reads held port 0's writes for %0d cycles after its receive reset, with %0d empty slots",
                     core_cycles - reset_end, empty_slots));
    while (!port_idle(0)) @(posedge rx_clk[0]);
    repeat (RX_RECOVERY_CYCLES) @(posedge rx_clk[0]);
    closing = class_frame(0, 200, 1'b0);
    send(0, closing);
    wait_ports_idle();
    wait_frame_sent(closing, 5000, "the 200-byte frame after a receive reset under held writes");
    if (!stored.delivered) fail("the stored 2,000-byte frame was not delivered");
    if (open_frame.delivered) fail("the frame cut by a receive reset under held writes was delivered");
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    logic [31:0] data;

    // Reset values
    expect_reg(REG_CTRL, 0, "CTRL");
    expect_reg(REG_STATUS, 0, "STATUS");
    expect_reg(REG_CREDIT_INIT, CREDIT_INIT_RESET, "CREDIT_INIT");
    expect_reg(REG_CREDIT, 0, "CREDIT");
    expect_reg(REG_SLOT_COUNT, 0, "SLOT_COUNT");
    expect_reg(REG_SEGMENT_COUNT, 0, "SEGMENT_COUNT");
    for (int q = 0; q < NUM_QUEUES; q++) expect_reg(quantum_reg(q), QUANTUM_RESET, $sformatf("QUANTUM[%0d]", q));
    for (int p = 0; p < NUM_PORTS; p++) expect_reg(split_reg(p), 2 * RING_SPLIT_RESET, $sformatf("RING_SPLIT[%0d]", p));
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_reg(port_reg(p, PREG_PCP_MAP), PCP_MAP_RESET, $sformatf("port %0d PCP_MAP", p));
      expect_reg(port_reg(p, PREG_DEFAULT_CLASS), 0, $sformatf("port %0d DEFAULT_CLASS", p));
      expect_reg(port_reg(p, PREG_THRESH_LOW), THRESH_RESET, $sformatf("port %0d THRESH_LOW", p));
      expect_reg(port_reg(p, PREG_THRESH_HIGH), THRESH_RESET, $sformatf("port %0d THRESH_HIGH", p));
      expect_reg(port_reg(p, PREG_RING_FILL), 0, $sformatf("port %0d RING_FILL", p));
      expect_reg(port_reg(p, PREG_QUEUE_FILL), 0, $sformatf("port %0d QUEUE_FILL", p));
      for (int k = 0; k < NUM_COUNTERS; k++)
        expect_reg(port_reg(p, COUNTER_INDEX[k]), 0, $sformatf("port %0d %s", p, COUNTER_NAME[k]));
    end

    // Unused bits, read-only registers and holes
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    expect_reg(REG_CTRL, 0, "CTRL after writing 0 to ENABLE");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 0, "STATUS after a write");
    reg_write(REG_CREDIT, 32'hFFFF_FFFF);
    expect_reg(REG_CREDIT, 0, "CREDIT after a write");
    reg_write(REG_CREDIT_INIT, 32'hFFFF_FFFF);
    expect_reg(REG_CREDIT_INIT, 32'h7F, "CREDIT_INIT after writing all ones");
    reg_write(REG_SLOT_COUNT, 32'hDEAD_BEEF);
    expect_reg(REG_SLOT_COUNT, 32'hDEAD_BEEF, "SLOT_COUNT after a write");
    reg_write(REG_SEGMENT_COUNT, 32'h1234_5678);
    expect_reg(REG_SEGMENT_COUNT, 32'h1234_5678, "SEGMENT_COUNT after a write");
    for (int q = 0; q < NUM_QUEUES; q++) reg_write(quantum_reg(q), 32'hFFFF_F800 | (100 * q + 7));
    for (int q = 0; q < NUM_QUEUES; q++) expect_reg(quantum_reg(q), 100 * q + 7, $sformatf("QUANTUM[%0d] after a write", q));
    reg_write(quantum_reg(3), 32'hFFFF_FFFF);
    expect_reg(quantum_reg(3), 32'h7FF, "QUANTUM[3] after writing all ones");
    expect_reg(12'h018, 0, "hole at 018");
    reg_write(12'h018, 32'hFFFF_FFFF);
    expect_reg(12'h018, 0, "hole at 018 after a write");
    expect_reg(12'h0C0, 0, "hole at 0C0");
    expect_reg(12'h7FC, 0, "hole at 7FC");
    expect_reg(port_reg(6, 6'h06), 0, "hole in the port 6 registers");
    expect_reg(port_reg(7, 6'h3F), 0, "last port address");
    expect_reg(REG_CREDIT_INIT | 12'h3, 32'h7F, "CREDIT_INIT with address bits 1:0 set");

    // RING_SPLIT accepts even values from 128 to 384 only
    reg_write(split_reg(0), 200);
    expect_reg(split_reg(0), 200, "RING_SPLIT[0] after writing 200");
    reg_write(split_reg(0), 201);
    reg_write(split_reg(0), 126);
    reg_write(split_reg(0), 386);
    reg_write(split_reg(0), 0);
    expect_reg(split_reg(0), 200, "RING_SPLIT[0] after odd and out of range writes");
    reg_write(split_reg(1), 32'hFFFF_0180);
    expect_reg(split_reg(1), 384, "RING_SPLIT[1] after writing 384 with high bits set");
    reg_write(split_reg(2), 128);
    expect_reg(split_reg(2), 128, "RING_SPLIT[2] after writing 128");

    // Port registers
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_write(port_reg(p, PREG_PCP_MAP), 32'hFFFF_FF00 | (8'h5A ^ 8'(p)));
      reg_write(port_reg(p, PREG_DEFAULT_CLASS), 32'hFFFF_FFFF);
      reg_write(port_reg(p, PREG_THRESH_LOW), 32'hFFFF_FC00 | (10 * p + 3));
      reg_write(port_reg(p, PREG_THRESH_HIGH), 32'hFFFF_FFFF);
      reg_write(port_reg(p, PREG_RING_FILL), 32'hFFFF_FFFF);
      reg_write(port_reg(p, PREG_QUEUE_FILL), 32'hFFFF_FFFF);
      for (int k = 0; k < NUM_COUNTERS; k++) reg_write(port_reg(p, COUNTER_INDEX[k]), {8'(p), 8'(k), 16'hA55A});
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_reg(port_reg(p, PREG_PCP_MAP), 8'h5A ^ 8'(p), $sformatf("port %0d PCP_MAP after a write", p));
      expect_reg(port_reg(p, PREG_DEFAULT_CLASS), 1, $sformatf("port %0d DEFAULT_CLASS after a write", p));
      expect_reg(port_reg(p, PREG_THRESH_LOW), 10 * p + 3, $sformatf("port %0d THRESH_LOW after a write", p));
      expect_reg(port_reg(p, PREG_THRESH_HIGH), 32'h3FF, $sformatf("port %0d THRESH_HIGH after a write", p));
      expect_reg(port_reg(p, PREG_RING_FILL), 0, $sformatf("port %0d RING_FILL after a write", p));
      expect_reg(port_reg(p, PREG_QUEUE_FILL), 0, $sformatf("port %0d QUEUE_FILL after a write", p));
      for (int k = 0; k < NUM_COUNTERS; k++)
        expect_reg(port_reg(p, COUNTER_INDEX[k]), {8'(p), 8'(k), 16'hA55A}, $sformatf("port %0d %s after a write", p, COUNTER_NAME[k]));
    end

    // The other value of every threshold bit
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_write(port_reg(p, PREG_THRESH_LOW), 32'h3FF ^ (10 * p + 3));
      reg_write(port_reg(p, PREG_THRESH_HIGH), 0);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_reg(port_reg(p, PREG_THRESH_LOW), 32'h3FF ^ (10 * p + 3), $sformatf("port %0d THRESH_LOW after a second write", p));
      expect_reg(port_reg(p, PREG_THRESH_HIGH), 0, $sformatf("port %0d THRESH_HIGH after writing 0", p));
    end

    // Back to a working setup, counters counting on from written values
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_write(port_reg(p, PREG_PCP_MAP), PCP_MAP_RESET);
      reg_write(port_reg(p, PREG_DEFAULT_CLASS), p % 2 == 0);
      scoreboard.ports[p].default_class = p % 2 == 0;
      set_threshold(p, CLASS_LOW, THRESH_RESET);
      set_threshold(p, CLASS_HIGH, THRESH_RESET);
      for (int k = 0; k < NUM_COUNTERS; k++) scoreboard.ports[p].base[k] = {8'(p), 8'(k), 16'hA55A};
    end
    for (int q = 0; q < NUM_QUEUES; q++) set_quantum(q, QUANTUM_RESET);
    set_ring_split(0, 200);
    set_ring_split(1, 384);
    set_ring_split(2, 128);
    set_ring_split(3, 310);
    set_ring_split(4, 254);
    set_ring_split(5, 340);
    set_ring_split(6, 170);
    set_ring_split(7, 364);
    set_credit_init(12);
    slot_count_base = 32'hDEAD_BEEF;
    segment_count_base = 32'h1234_5678;

    // ENABLE is set-only and locks RING_SPLIT and CREDIT_INIT
    expect_reg(REG_CREDIT, 0, "CREDIT before ENABLE");
    enable_block();
    expect_reg(REG_CTRL, 1, "CTRL after ENABLE");
    reg_write(REG_CTRL, 0);
    expect_reg(REG_CTRL, 1, "CTRL after writing 0 with ENABLE set");
    expect_reg(REG_STATUS, 32'h100, "STATUS with ENABLE set");
    expect_reg(REG_CREDIT, 12, "CREDIT loaded from CREDIT_INIT");
    reg_write(REG_CREDIT_INIT, 20);
    expect_reg(REG_CREDIT_INIT, 12, "CREDIT_INIT written with ENABLE set");
    reg_write(split_reg(0), 256);
    expect_reg(split_reg(0), 200, "RING_SPLIT[0] written with ENABLE set");

    // Traffic over the moved ring splits, with untagged frames, bubbles, stray words and frames cut
    // by a start of frame, then a counter written while it counts
    for (int p = 0; p < NUM_PORTS; p++) begin
      min_length[p] = 64;
      max_length[p] = 300;
      high_percent[p] = 50;
      untagged_percent[p] = 20;
      bubble_percent[p] = 10;
      stray_percent[p] = 20;
      restart_percent[p] = 10;
      gap_min[p] = 0;
      gap_max[p] = 2;
      auto_traffic[p] = 1'b1;
    end
    wait_cycles(1500);
    scoreboard.ports[6].live_start[COUNT_RX] = $time;
    scoreboard.ports[6].live_value[COUNT_RX] = 5000;
    scoreboard.ports[6].live_written[COUNT_RX] = 1'b1;
    reg_write(port_reg(6, PREG_RX_FRAMES), 5000);
    scoreboard.ports[6].live_end[COUNT_RX] = $time;
    wait_cycles(1500);
    wait_ports_idle();
  endtask

  // TEST: SCHEDULING SHARES
  function automatic int quantum_sum();
    int sum = 0;
    foreach (quantum_shadow[q]) sum += quantum_shadow[q];
    return sum;
  endfunction

  task automatic check_shares(longint unsigned start_bytes [NUM_QUEUES], string phase);
    longint unsigned total = 0;
    longint unsigned taken [NUM_QUEUES];
    real expected;
    real tolerance;
    foreach (taken[q]) begin
      taken[q] = scoreboard.queue_bytes[q] - start_bytes[q];
      total += taken[q];
    end
    foreach (taken[q]) begin
      expected = real'(total) * quantum_shadow[q] / quantum_sum();
      tolerance = quantum_shadow[q] + 256.0;
      $display("%s: queue %0d took %0d bytes, share %0.0f", phase, q, taken[q], expected);
      if (real'(taken[q]) > expected + tolerance || real'(taken[q]) < expected - tolerance)
        fail($sformatf("%s: queue %0d took %0d bytes against %0.0f from its quantum", phase, q, taken[q], expected));
    end
  endtask

  task automatic test_sched();
    longint unsigned start_bytes [NUM_QUEUES];
    int bound;

    for (int p = 0; p < NUM_PORTS; p++) begin
      set_quantum(2 * p + CLASS_HIGH, p < 4 ? 1600 : 1200);
      set_quantum(2 * p + CLASS_LOW, p < 4 ? 800 : 1200);
      min_length[p] = 64;
      max_length[p] = 128;
      high_percent[p] = 50;
      auto_traffic[p] = 1'b1;
    end

    // Queue 13 (port 6 low) idles under full load
    // The bench's runs keep it to 3,000 cycles for time. The long run outside
    // the bench sets +queue_idle_cycles=100000.
    high_percent[6] = 100;
    enable_block();
    wait_cycles(queue_idle_cycles);
    high_percent[6] = 50;
    wait_cycles(200);
    start_bytes = scoreboard.queue_bytes;
    wait_cycles(3000);
    check_shares(start_bytes, "after an idle queue resumes");

    // Queue 3 (port 1 high) empties, then takes a burst while the low queues are backlogged
    high_percent[1] = 0;
    wait_cycles(1000);
    for (int q = 0; q < NUM_QUEUES; q += 2) scoreboard.watch(q, 1'b1);
    high_percent[1] = 100;
    start_bytes = scoreboard.queue_bytes;
    wait_cycles(1500);
    check_shares(start_bytes, "during a high burst");
    bound = (quantum_sum() + NUM_QUEUES * 128) / 16;
    for (int q = 0; q < NUM_QUEUES; q += 2) begin
      if (scoreboard.longest_wait[q] > bound)
        fail($sformatf("low queue %0d waited %0d cycles during the burst, bound %0d", q, scoreboard.longest_wait[q], bound));
      scoreboard.watch(q, 1'b0);
    end
    wait_ports_idle();
  endtask

  // TEST: RECEIVE CLOCKS STOPPED FROM POWER-UP
  // Run with +verilator+rand+reset+2: from a start of zeros the elastic buffers of the stopped
  // ports look flushed and empty, and a fault that pops power-up words stays hidden.
  localparam int STOPPED_PORTS [6] = '{0, 1, 2, 4, 5, 6};
  localparam int RUNNING_PORTS [2] = '{3, 7};

  task automatic expect_port_silent(int p, string when);
    expect_reg(port_reg(p, PREG_RING_FILL), 0, $sformatf("port %0d RING_FILL %s", p, when));
    expect_reg(port_reg(p, PREG_QUEUE_FILL), 0, $sformatf("port %0d QUEUE_FILL %s", p, when));
    for (int k = 0; k < NUM_COUNTERS; k++)
      expect_reg(port_reg(p, COUNTER_INDEX[k]), 0, $sformatf("port %0d %s %s", p, COUNTER_NAME[k], when));
  endtask

  task automatic test_powerup();
    enable_block();
    foreach (RUNNING_PORTS[i]) begin
      min_length[RUNNING_PORTS[i]] = 64;
      max_length[RUNNING_PORTS[i]] = 160;
      auto_traffic[RUNNING_PORTS[i]] = 1'b1;
    end
    wait_cycles(800);
    foreach (STOPPED_PORTS[i]) expect_port_silent(STOPPED_PORTS[i], "with its receive clock stopped since power-up");

    // Stopped clocks start one by one, each under a receive reset, with rx_valid low
    foreach (STOPPED_PORTS[i]) begin
      int p = STOPPED_PORTS[i];
      rx_reset_cycles[p] = 2 + $urandom_range(58);
      $display("port %0d receive clock starts at %0t with %0d cycles of receive reset", p, $time, rx_reset_cycles[p]);
      rx_clock_stopped[p] = 1'b0;
      wait_cycles(1 + $urandom_range(40));
    end
    foreach (STOPPED_PORTS[i])
      while (rx_reset_cycles[STOPPED_PORTS[i]] != 0) @(posedge core_clk);
    wait_cycles(600);
    foreach (STOPPED_PORTS[i]) expect_port_silent(STOPPED_PORTS[i], "after its receive clock started");
    wait_ports_idle();

    // Traffic on every port
    for (int p = 0; p < NUM_PORTS; p++)
      for (int i = 0; i < 6; i++) send(p, class_frame(p, 64 + 23 * i, (p + i) % 2 == 1));
    wait_ports_idle();
  endtask

  // TEST: RUNTS BACK TO BACK
  localparam int RUNTS = 300;

  task automatic check_runt_counts(string phase, int sent, output longint unsigned values [NUM_COUNTERS]);
    read_counters(0, values);
    $display("%s: RX_FRAMES %0d, RUNT_FRAMES %0d of %0d runts, ERROR_FRAMES %0d, DROP_LOW %0d, DROP_HIGH %0d",
             phase, values[COUNT_RX], values[COUNT_RUNT], sent, values[COUNT_ERROR], values[COUNT_DROP_LOW], values[COUNT_DROP_HIGH]);
    if (values[COUNT_ERROR] != 0) fail($sformatf("%s: ERROR_FRAMES is %0d with no errored or cut frame", phase, values[COUNT_ERROR]));
    scoreboard.ports[0].check_counters(values);
  endtask

  task automatic test_runts();
    frame long_frame;
    longint unsigned values [NUM_COUNTERS];

    gap_min[0] = 0;
    gap_max[0] = 0;

    // One-word runts on consecutive receive cycles, then a 200-byte frame in the next cycle
    enable_block();
    for (int i = 0; i < RUNTS; i++) send(0, new_frame(0, 1 + $urandom_range(15), 1'b0, 0, 1'b0));
    long_frame = class_frame(0, 200, 1'b0);
    send(0, long_frame);
    wait_ports_idle();
    wait_quiet(50, 5000);
    check_runt_counts("one-word runts", RUNTS, values);
    if (values[COUNT_RUNT] != RUNTS) fail($sformatf("RUNT_FRAMES counted %0d of %0d one-word runts", values[COUNT_RUNT], RUNTS));
    if (!long_frame.delivered) fail("the 200-byte frame after the one-word runts was not sent");

    // Three-word runts back to back while four long frames held by the downstream are read out.
    // Runts that meet a ring still above its threshold are dropped at admission, which the model allows.
    core_reset(3);
    set_ring_split(0, 128);
    set_threshold(0, CLASS_LOW, 258);
    enable_block();
    for (int round = 0; round < runt_rounds; round++) begin
      ds_mode = DS_STALL;
      for (int i = 0; i < 3; i++) send(0, class_frame(0, MAX_FRAME_BYTES, 1'b0));
      send(0, class_frame(0, MAX_FRAME_BYTES, 1'b1));
      wait_ports_idle();
      wait_cycles(200);
      for (int i = 0; i < RUNTS; i++) send(0, class_frame(0, 33 + $urandom_range(15), 1'($urandom)));
      do @(posedge rx_clk[0]); while (tx_current[0] == null);
      ds_mode = DS_DRAIN;
      wait_ports_idle();
      wait_quiet(50, 5000);
    end
    check_runt_counts($sformatf("three-word runts, %0d rounds", runt_rounds), runt_rounds * RUNTS, values);
  endtask

  // TEST: APB READ ACROSS A SHORT CORE RESET
  // SLOT_COUNT is written with mostly ones before each read, so a mix of it and its reset value shows.
  // A read carried out after the reset must send its acknowledge back through the two-flop
  // synchronizer, so its reset value cannot reach pready before the fourth pclk edge after the reset.
  localparam int APB_RESET_OFFSETS = 61;
  localparam int REPLY_EDGES = 4;

  task automatic test_apb_reset();
    logic [31:0] data;
    logic [31:0] written;
    bit error;
    realtime setup_time;
    realtime fall_time;
    realtime rise_time;
    realtime done_time;
    int edges;
    int served_before = 0;
    int served_after = 0;
    int refused = 0;

    for (int offset = 0; offset < APB_RESET_OFFSETS; offset++) begin
      written = 32'hFFFF_FF00 | 32'(offset);
      reg_write(REG_SLOT_COUNT, written);
      wait_cycles(20);

      fork
        begin
          apb_access(1'b0, REG_SLOT_COUNT, '0, data, error);
          done_time = $realtime;
        end
        begin
          @(posedge psel);
          setup_time = $realtime + 2 * PCLK_HALF_NS;
          repeat (offset + 1) @(posedge core_clk);
          core_rst_n <= 1'b0;
          fall_time = $realtime;
          enable_state = ENABLE_OFF;
          credit_tracking = 1'b0;
          repeat (2) @(posedge core_clk);
          core_rst_n <= 1'b1;
          rise_time = $realtime;
        end
      join

      edges = done_time > rise_time ? int'($ceil((done_time - rise_time) / (2 * PCLK_HALF_NS))) : 0;
      if (error) begin
        refused++;
        if (setup_time < fall_time || setup_time > rise_time + 4 * core_period + 6 * PCLK_HALF_NS)
          fail($sformatf("offset %0d ns: read started at %0t, outside the core reset from %0t to %0t, completed with pslverr",
                         offset, setup_time, fall_time, rise_time));
      end else if (data == written) begin
        served_before++;
      end else if (data == 0) begin
        served_after++;
        if (edges < REPLY_EDGES)
          fail($sformatf("offset %0d ns: read returned the reset value %0d pclk edges after the reset ended, before its acknowledge could cross",
                         offset, edges));
      end else begin
        fail($sformatf("offset %0d ns: read returned %08h, neither %08h from before the reset nor its reset value 0",
                       offset, data, written));
      end

      wait_cycles(RESET_SETTLE_CYCLES);
      wait_apb_sees_core();
      settle_core_reset();
      expect_reg(REG_SLOT_COUNT, 0, $sformatf("SLOT_COUNT after the reset at offset %0d ns", offset));
    end
    $display("reads across a short core reset: %0d served before it, %0d after it, %0d refused", served_before, served_after, refused);
  endtask

  // TEST: APB ACCESS RIGHT AFTER A SHORT CORE RESET
  // Every reset length from two to eight core cycles meets every setup phase from 0 to 40 core
  // cycles after core_rst_n rises. Both reset edges sit at a random point of the core cycle, and
  // pclk slips against the core clock before each round. Reads of top registers, reads of port
  // registers, which answer four core cycles later, and writes take turns. Each read register
  // holds a written value before the reset, so a read returns either it or the reset value.
  localparam int SHORT_RESET_MIN = 2;
  localparam int SHORT_RESET_MAX = 8;
  localparam int RESUME_OFFSETS = 41;
  localparam int RESUME_LEAD_EDGES = 6;
  localparam int REFUSE_CORE_CYCLES = 5;
  localparam int REFUSE_PCLKS = 3;

  typedef enum int {TOP_READ, PORT_READ, ACCESS_WRITE} resume_kind_t;

  int resume_served;
  int resume_refused;
  int resume_earlier;

  task automatic resume_round(int length, int offset, resume_kind_t kind);
    logic [11:0] address;
    logic [31:0] written;
    logic [31:0] reset_value;
    logic [31:0] value;
    logic [31:0] data;
    bit write = kind == ACCESS_WRITE;
    bit error;
    bit top = kind == TOP_READ || kind == ACCESS_WRITE && offset % 2 == 0;
    realtime lead_time;
    realtime rise_time;
    realtime taken_time;
    string what;

    // Target register and its values
    if (top) begin
      int q = $urandom_range(NUM_QUEUES - 1);
      address = quantum_reg(q);
      reset_value = QUANTUM_RESET;
      written = 1 + $urandom_range(1998);
      value = 1 + $urandom_range(1998);
    end else begin
      int p = $urandom_range(NUM_PORTS - 1);
      address = port_reg(p, PREG_THRESH_LOW);
      reset_value = THRESH_RESET;
      written = 131 + $urandom_range(800);
      value = 131 + $urandom_range(800);
    end
    what = $sformatf("%s of %03h, reset of %0d core cycles, setup phase %0d core cycles after it",
                     write ? "write" : "read", address, length, offset);
    if (!write) reg_write(address, written);

    // Fresh phase between pclk and the core clock
    pclk_slip = 0.01 * $urandom_range(99);
    repeat (3) @(posedge pclk);

    // Setup phase RESUME_LEAD_EDGES pclk edges from here, reset placed back from it
    lead_time = $realtime;
    rise_time = lead_time + RESUME_LEAD_EDGES * 2 * PCLK_HALF_NS - offset * core_period - 0.01 * $urandom_range(99);
    fork
      begin
        repeat (RESUME_LEAD_EDGES - 1) @(posedge pclk);
        apb_access(write, address, value, data, error);
      end
      begin
        @(posedge psel);
        taken_time = $realtime + 2 * PCLK_HALF_NS;
      end
      begin
        #(rise_time - length * core_period - $realtime);
        core_rst_n <= 1'b0;
        enable_state = ENABLE_OFF;
        credit_tracking = 1'b0;
        #(length * core_period);
        core_rst_n <= 1'b1;
      end
    join
    wait_cycles(RESET_SETTLE_CYCLES);
    wait_apb_sees_core();
    settle_core_reset();

    // Outcome of the access
    if (error) begin
      resume_refused++;
      if (taken_time > rise_time + REFUSE_CORE_CYCLES * core_period + REFUSE_PCLKS * 2 * PCLK_HALF_NS)
        fail($sformatf("%s: taken at %0t, %0.1f ns after the reset ended, completed with pslverr",
                       what, taken_time, taken_time - rise_time));
    end else if (write) begin
      resume_served++;
    end else if (data == written) begin
      resume_earlier++;
    end else if (data == reset_value) begin
      resume_served++;
    end else begin
      fail($sformatf("%s: returned %08h, neither %08h written before the reset nor its reset value %08h",
                     what, data, written, reset_value));
    end

    // Register afterwards
    expect_reg(address, write && !error ? value : reset_value, $sformatf("register after the %s", what));
  endtask

  task automatic test_apb_resume();
    for (int offset = 0; offset < RESUME_OFFSETS; offset++)
      for (int length = SHORT_RESET_MIN; length <= SHORT_RESET_MAX; length++)
        resume_round(length, offset, resume_kind_t'((offset + length) % 3));
    $display("accesses after a short core reset: %0d served, %0d refused, %0d reads with the value from before it",
             resume_served, resume_refused, resume_earlier);
  endtask

  // TEST: FRAMES ENDED BY THE NEXT START OF FRAME
  // Each frame is one word longer than the words sent of it, so no word carries rx_eop.
  // Every such frame must be counted. A full elastic buffer shows as a frame counted nowhere,
  // because the start word that meets it is lost, or as a following frame that is not sent.
  localparam int RESTARTS = 300;
  localparam int RESTART_RELEASE_CYCLES = 1230;
  localparam int RESTART_RELEASE_STEP = 50;

  int restart_rounds = 6;

  task automatic wait_frame_sent(frame f, int limit, string what);
    int waited = 0;
    while (!f.delivered) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        fail($sformatf("%s was not sent within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  function automatic frame restart_frame(int p, int words_sent, bit high);
    frame f = class_frame(p, 16 * words_sent + 1 + $urandom_range(14), high);
    f.restart_at = words_sent;
    return f;
  endfunction

  task automatic check_restart_counts(string phase, int restarts, int others, output longint unsigned values [NUM_COUNTERS]);
    longint unsigned counted;
    read_counters(0, values);
    counted = values[COUNT_ERROR] + values[COUNT_DROP_LOW] + values[COUNT_DROP_HIGH] + values[COUNT_STORED];
    $display("%s: RX_FRAMES %0d, ERROR_FRAMES %0d, DROP_LOW %0d, DROP_HIGH %0d, STORED_FRAMES %0d of %0d frames ended by a start of frame and %0d others",
             phase, values[COUNT_RX], values[COUNT_ERROR], values[COUNT_DROP_LOW], values[COUNT_DROP_HIGH],
             values[COUNT_STORED], restarts, others);
    if (values[COUNT_RX] != restarts + others)
      fail($sformatf("%s: RX_FRAMES counted %0d of %0d frames", phase, values[COUNT_RX], restarts + others));
    if (counted != restarts + others)
      fail($sformatf("%s: %0d of %0d frames counted in ERROR_FRAMES, DROP_LOW, DROP_HIGH or STORED_FRAMES",
                     phase, counted, restarts + others));
    if (values[COUNT_RUNT] != 0 || values[COUNT_OVERSIZE] != 0)
      fail($sformatf("%s: RUNT_FRAMES %0d and OVERSIZE_FRAMES %0d with no runt or oversize frame ended",
                     phase, values[COUNT_RUNT], values[COUNT_OVERSIZE]));
    scoreboard.ports[0].check_counters(values);
  endtask

  task automatic test_restarts();
    frame closing;
    longint unsigned values [NUM_COUNTERS];

    gap_min[0] = 0;
    gap_max[0] = 0;

    // One word per frame on consecutive receive cycles, then a 200-byte frame in the next cycle
    enable_block();
    for (int i = 0; i < RESTARTS; i++) send(0, restart_frame(0, 1, 1'($urandom)));
    closing = class_frame(0, 200, 1'b0);
    send(0, closing);
    wait_ports_idle();
    wait_frame_sent(closing, 5000, "the 200-byte frame after the one-word frames");
    wait_quiet(50, 5000);
    check_restart_counts("one word per frame", RESTARTS, 1, values);
    if (values[COUNT_ERROR] != RESTARTS)
      fail($sformatf("ERROR_FRAMES counted %0d of %0d frames of one word", values[COUNT_ERROR], RESTARTS));

    // Three words per frame while the downstream lets go four long frames, released 50 cycles
    // later each round. Frames that meet the low ring above its threshold are dropped at admission.
    core_reset(3);
    set_ring_split(0, 128);
    set_threshold(0, CLASS_LOW, 258);
    enable_block();
    for (int round = 0; round < restart_rounds; round++) begin
      ds_mode = DS_STALL;
      for (int i = 0; i < 3; i++) send(0, class_frame(0, MAX_FRAME_BYTES, 1'b0));
      send(0, class_frame(0, MAX_FRAME_BYTES, 1'b1));
      for (int i = 0; i < RESTARTS; i++) send(0, restart_frame(0, 3, 1'($urandom)));
      closing = class_frame(0, 64, round % 2 == 1);
      send(0, closing);
      wait_cycles(RESTART_RELEASE_CYCLES + RESTART_RELEASE_STEP * round);
      ds_mode = DS_DRAIN;
      wait_ports_idle();
      wait_frame_sent(closing, 5000, $sformatf("round %0d: the 64-byte frame after the three-word frames", round));
      wait_quiet(50, 5000);
    end
    check_restart_counts($sformatf("three words per frame, %0d rounds", restart_rounds), restart_rounds * RESTARTS,
                         restart_rounds * 5, values);
  endtask

  // TEST: RECEIVE CLOCKS THAT START AFTER ENABLE
  // Run with +verilator+rand+reset+2 like test_powerup. The MAC of each late port sends four
  // frames from the first receive edge while rxN_rst_n is still low, and the reset ends 4 to 12
  // receive cycles after the last word. None of those words may be taken.
  localparam int LATE_PORTS [7] = '{0, 1, 2, 3, 4, 5, 6};
  localparam int EARLY_PORT = 7;
  localparam int LATE_FRAMES = 4;

  task automatic test_late_clocks();
    enable_block();
    min_length[EARLY_PORT] = 64;
    max_length[EARLY_PORT] = 160;
    auto_traffic[EARLY_PORT] = 1'b1;
    wait_cycles(400);
    foreach (LATE_PORTS[i]) expect_port_silent(LATE_PORTS[i], "with its receive clock stopped since power-up");

    // Each clock starts with frames waiting and its receive reset held
    foreach (LATE_PORTS[i]) begin
      int p = LATE_PORTS[i];
      int words = 0;
      gap_min[p] = 0;
      gap_max[p] = 0;
      for (int k = 0; k < LATE_FRAMES; k++) begin
        int frame_words = 1 + $urandom_range(3);
        frame f = class_frame(p, 16 * frame_words - $urandom_range(frame_words == 1 ? 1 : 15), 1'($urandom));
        send(p, f);
        words += f.words();
      end
      rx_reset_cycles[p] = words + 4 + $urandom_range(8);
      $display("port %0d receive clock starts at %0t with %0d words sent under %0d cycles of receive reset",
               p, $time, words, rx_reset_cycles[p]);
      rx_clock_stopped[p] = 1'b0;
      wait_cycles(1 + $urandom_range(40));
    end
    foreach (LATE_PORTS[i])
      while (rx_reset_cycles[LATE_PORTS[i]] != 0) @(posedge core_clk);
    wait_cycles(600);
    foreach (LATE_PORTS[i]) expect_port_silent(LATE_PORTS[i], "after words sent under its receive reset");
    wait_ports_idle();

    // Traffic on every port
    for (int p = 0; p < NUM_PORTS; p++)
      for (int i = 0; i < 6; i++) send(p, class_frame(p, 64 + 23 * i, (p + i) % 2 == 1));
    wait_ports_idle();
  endtask

  // RUN
  // +test takes one name or several joined by commas, run in turn with a core reset between
  // them, so that related cases share one run.
  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "single": test_single();
      "spill": test_spill();
      "tail": test_tail();
      "stall": test_stall();
      "resets": test_resets();
      "registers": test_registers();
      "sched": test_sched();
      "powerup": test_powerup();
      "runts": test_runts();
      "apb_reset": test_apb_reset();
      "apb_resume": test_apb_resume();
      "restarts": test_restarts();
      "late_clocks": test_late_clocks();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string test_names [$];
    int start;

    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("queue_idle_cycles=%d", queue_idle_cycles));
    void'($value$plusargs("runt_rounds=%d", runt_rounds));
    void'($urandom(seed));
    void'($value$plusargs("restart_rounds=%d", restart_rounds));

    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        test_names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end

    if ("powerup" inside {test_names}) foreach (STOPPED_PORTS[i]) rx_clock_stopped[STOPPED_PORTS[i]] = 1'b1;
    if ("late_clocks" inside {test_names}) foreach (LATE_PORTS[i]) rx_clock_stopped[LATE_PORTS[i]] = 1'b1;
    foreach (quantum_shadow[q]) quantum_shadow[q] = QUANTUM_RESET;
    for (int p = 0; p < NUM_PORTS; p++) begin
      min_length[p] = 64;
      max_length[p] = 128;
      high_percent[p] = 50;
      core_seen_high[p] = 1'b1;
    end
    initial_reset();

    foreach (test_names[i]) begin
      if (i > 0) begin
        wait_ports_idle();
        core_reset(3);
      end
      $display("test %s at %0t", test_names[i], $time);
      run_test(test_names[i]);
    end

    final_checks();
    finish_run();
  end

endmodule
