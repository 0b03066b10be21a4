// Upstream receive path on the behavioural primitive models
`timescale 1ps / 1ps
module tb_upstream_receive;
  import hub_pkg::*;
  import link_code_pkg::*;

  localparam int BIT_PS = 2000;
  localparam int TICK_PS = 8000;
  localparam int STABLE_MEASUREMENTS = 4;
  localparam int MEASURE_INTERVAL = 256;

  int run_ticks = 40000;
  int align_period = 8;
  int epoch_length = 12;
  int min_eye_changes = 0;
  longint origin_change_at = -1;
  int origin_notice = 2;
  int errors = 0;
  string plant = "";

  // Parent clock and data at our pins
  int clock_phase_ps;
  int data_skew_ps;
  int cleaner_phase_ps;
  real drift_ps_per_tick = 0.0;
  logic up_pclk = 1'b0;
  logic up_prxd = 1'b0;
  logic parent_running = 1'b1;
  logic clk_ref = 1'b0;
  logic cleaner_lock = 1'b0;
  realtime pin_start;

  initial begin
    clock_phase_ps = $urandom_range(7999, 0);
    data_skew_ps = $urandom_range(1999, 0);
    cleaner_phase_ps = $urandom_range(7999, 0);
    void'($value$plusargs("clock_phase=%d", clock_phase_ps));
    void'($value$plusargs("data_skew=%d", data_skew_ps));
    void'($value$plusargs("cleaner_phase=%d", cleaner_phase_ps));
    void'($value$plusargs("drift=%f", drift_ps_per_tick));
    void'($value$plusargs("ticks=%d", run_ticks));
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("align_period=%d", align_period));
    void'($value$plusargs("epoch_length=%d", epoch_length));
    void'($value$plusargs("min_eye_changes=%d", min_eye_changes));
    void'($value$plusargs("origin_change_at=%d", origin_change_at));
    void'($value$plusargs("origin_notice=%d", origin_notice));
    pin_start = realtime'(clock_phase_ps);
    $display("clock phase %0d ps, data skew %0d ps, cleaner phase %0d ps, drift %0.3f ps/tick",
             clock_phase_ps, data_skew_ps, cleaner_phase_ps, drift_ps_per_tick);
    $display("parent epoch length %0d, align period %0d", epoch_length, align_period);
  end

  // The forwarded clock rises with the first bit of every tick
  initial begin
    #(clock_phase_ps);
    forever begin
      if (parent_running) up_pclk = 1'b1;
      #(TICK_PS / 2);
      up_pclk = 1'b0;
      #(TICK_PS / 2);
    end
  end

  // The cleaner follows the parent with its own phase and holds over
  initial begin
    #(clock_phase_ps + cleaner_phase_ps);
    forever begin
      clk_ref = 1'b1;
      #(TICK_PS / 2);
      clk_ref = 1'b0;
      #(TICK_PS / 2);
    end
  end

  initial begin
    #5us;
    cleaner_lock = 1'b1;
  end

  // Parent schedule, with the origin at slot 0
  // Result frames are O + E (e + 1), the group-1 merged slot follows each
  // by 5 and the group-2 merged slot by 6. A window is the first pair at or
  // after a boundary that holds neither and does not start inside another
  // window. An origin change taken in slot a drops every merged slot from a
  // on and numbers from the first multiple of 64 at least 64 slots later,
  // and the receive side is told origin_notice slots after a.
  longint new_origin = 0;
  logic [39:0] told_origin = '0;

  initial
    if (origin_change_at >= 0)
      new_origin = (origin_change_at + 127) / 64 * 64;

  function automatic bit merged_slot(longint n);
    longint d;
    if (origin_change_at >= 0 && n >= origin_change_at) begin
      d = n - new_origin - 5;
      return d >= epoch_length && d % epoch_length == 0;
    end
    d = n - 5;
    return d > 0 && d % epoch_length == 0;
  endfunction

  function automatic bit merged_group2_slot(longint n);
    return merged_slot(n - 1);
  endfunction

  function automatic bit window_blocked(longint s);
    return merged_slot(s) || merged_slot(s + 1) || merged_group2_slot(s) || merged_group2_slot(s + 1);
  endfunction

  bit window_slot [longint];
  bit window_start [longint];
  longint window_shift = 0;

  function automatic void plan_window(longint boundary);
    longint s = boundary;
    while (window_blocked(s) || window_slot.exists(s)) s++;
    s += window_shift;
    window_slot[s] = 1;
    window_slot[s + 1] = 1;
    window_start[s] = 1;
  endfunction

  bit training = 1'b1;
  bit sync_due = 1'b0;
  bit ping_due = 1'b0;
  int down_slots = 0;
  int up_slots = 0;

  // With +restart_every=N the parent's port toward us restarts its own
  // training every N slots while we are down. Each restart sends a
  // return-delay frame (R = 0) and the configuration frames for keys 0x02
  // (1) and 0x03 (0) in the next free slots, and the merged frames keep
  // their slots unless +training_merged_off leaves them out. The align
  // request is set on every frame outside the result slots. Once we are up
  // the parent sends align frames only.
  int restart_every = 0;
  int restart_owed = 0;
  int restart_frames = 0;

  initial void'($value$plusargs("restart_every=%d", restart_every));

  function automatic void training_frame(longint n, ref frame_t f);
    f.kind = HT_ALIGN;
    f.align_request = !merged_slot(n + 5) && !merged_slot(n + 4);
    if (rx_up)
      return;
    if (n % restart_every == 0)
      restart_owed = 3;
    if ((merged_slot(n) || merged_group2_slot(n)) && !$test$plusargs("training_merged_off")) begin
      f.kind = merged_slot(n) ? HT_MERGED : HT_MERGED_GROUP2;
      f.timestamp = {8'hFF, 40'(n)};
      f.payload = {$urandom, 16'($urandom)};
      restart_frames++;
    end else if (restart_owed == 3) begin
      f.kind = HT_RETURN_DELAY;
      f.timestamp = 48'(n + 2);
      restart_owed--;
      restart_frames++;
    end else if (restart_owed != 0) begin
      f.kind = HT_CONFIG;
      f.timestamp = restart_owed == 2 ? 48'h02 : 48'h03;
      f.payload = restart_owed == 2 ? 48'h1 : 48'h0;
      restart_owed--;
      restart_frames++;
    end
  endfunction

  function automatic frame_t parent_frame(longint n);
    frame_t f;
    f.align_request = 1'b0;
    f.timestamp = '0;
    f.payload = '0;
    if (origin_change_at >= 0 && n == origin_change_at + origin_notice)
      told_origin = 40'(new_origin);
    if (n % align_period == 0)
      plan_window(n);
    // Sync and ping frames are due at slots 3 and 19 of every 32 and take
    // the first slot from there that no window or merged slot holds
    if (n % 32 == 3) sync_due = 1'b1;
    if (n % 32 == 19) ping_due = 1'b1;
    if (training && restart_every > 0) begin
      training_frame(n, f);
    end else if (training) begin
      f.kind = (n % 97 == 0 && !$test$plusargs("quiet_training")) ? HT_CONFIG : HT_ALIGN;
      if (f.kind == HT_CONFIG) begin
        f.timestamp = 48'h02;
        f.payload = 48'h1;
      end
    end else if (window_slot.exists(n)) begin
      f.kind = HT_ALIGN;
    end else if (merged_slot(n) || merged_group2_slot(n)) begin
      f.kind = merged_slot(n) ? HT_MERGED : HT_MERGED_GROUP2;
      f.timestamp = {8'hFF, 40'(n)};
      f.payload = {$urandom, 16'($urandom)};
    end else if (sync_due) begin
      sync_due = 1'b0;
      f.kind = HT_SYNC;
      f.timestamp = 48'(n * 160);
      f.payload = 48'(n);
    end else if (ping_due) begin
      ping_due = 1'b0;
      f.kind = HT_PING;
      f.timestamp = 48'(n);
      f.payload = 48'(n / 32);
    end else begin
      f.kind = HT_IDLE;
    end
    if (f.kind == HT_ALIGN) begin
      f.timestamp = ALIGN_FIELD;
      f.payload = ALIGN_FIELD;
    end
    // A parent whose request pair falls on its align window
    if ($test$plusargs("window_request") && !training && window_slot.exists(n))
      f.align_request = 1'b1;
    return f;
  endfunction

  function automatic logic [159:0] frame_bits(frame_t f, ref logic disparity);
    logic [15:0] crc;
    logic [127:0] bytes;
    logic [10:0] coded;
    logic [159:0] bits;
    crc = frame_crc(f);
    bytes = {f, crc, 8'h00};
    coded = encode(K28_5, 1'b1, disparity);
    bits[9:0] = coded[9:0];
    disparity = coded[10];
    for (int i = 1; i < 16; i++) begin
      coded = encode(bytes[127 - 8 * (i - 1) -: 8], 1'b0, disparity);
      bits[10 * i +: 10] = coded[9:0];
      disparity = coded[10];
    end
    return bits;
  endfunction

  // Frame kinds by slot, for the checks
  logic [6:0] sent_kind [longint];
  realtime    sent_time [longint];
  realtime    data_start;
  longint     bit_index = 0;
  longint     drift_from = -1;

  // Spoiled type symbols
  // A probe walks the tap through most of the first frame of its window,
  // and a sample taken on the walk can miss the eye. We send an invalid
  // code group in place of the type symbol of every second window frame
  // whose type symbol is sampled on a walk. The tracker ignores those
  // words, because they are tagged as moving. The tag must already say
  // moving at the symbol's first bit, with more than eight ticks of the
  // walk to go. +spoil_type=N also spoils the type symbol of the idle
  // frames in every Nth slot outside windows while the receive side is up.
  localparam logic [9:0] SPOILED_CODE = 10'b0100001111;
  int spoil_every = 0;
  int walk_frames = 0;
  bit spoiled_frame [longint];
  int spoiled_windows = 0;
  int spoiled_outside = 0;

  initial void'($value$plusargs("spoil_type=%d", spoil_every));

  // +bad_pairing=N puts the other form of .7 after the 6b half of D.0.0 in
  // symbol 5 of the idle frames in every Nth slot outside windows, a pairing
  // that the code never makes. Each must be rejected as a code error.
  localparam logic [9:0] D0_0_NEGATIVE = {reverse4(4'b0100), reverse6(6'b100111)};
  localparam logic [9:0] D0_0_POSITIVE = {reverse4(4'b1011), reverse6(6'b011000)};
  localparam logic [9:0] PAIRED_NEGATIVE = {reverse4(4'b1000), reverse6(6'b100111)};
  localparam logic [9:0] PAIRED_POSITIVE = {reverse4(4'b0111), reverse6(6'b011000)};
  int pairing_every = 0;
  bit paired_frame [longint];
  int pairings_sent [2];
  int pairings_rejected = 0;
  int pairings_misclassed = 0;

  initial void'($value$plusargs("bad_pairing=%d", pairing_every));

  // Data, bit k leaving at pin_start + skew + 2 ns k, plus the drift
  initial begin
    logic disparity = 1'b0;
    longint n = 0;
    bit spoiled;
    logic [9:0] paired_code;
    #(clock_phase_ps);
    #(data_skew_ps);
    data_start = $realtime;
    forever begin
      frame_t f;
      logic [159:0] bits;
      spoiled = 1'b0;
      f = parent_frame(n);
      bits = frame_bits(f, disparity);
      paired_code = '0;
      if (pairing_every > 0 && n % pairing_every == 0 && f.kind == HT_IDLE && !training && rx_up &&
          up_since >= 0 && now - up_since > 400 && parent_running && !window_slot.exists(n)) begin
        if (bits[59:50] == D0_0_NEGATIVE) begin
          paired_code = PAIRED_NEGATIVE;
          pairings_sent[0]++;
        end else if (bits[59:50] == D0_0_POSITIVE) begin
          paired_code = PAIRED_POSITIVE;
          pairings_sent[1]++;
        end
        if (paired_code != '0) begin
          bits[59:50] = paired_code;
          spoiled_frame[n] = 1'b1;
          paired_frame[n] = 1'b1;
        end
      end
      sent_kind[n] = f.kind;
      sent_time[n] = $realtime;
      check_window_use(n);
      for (int b = 0; b < 160; b++) begin
        realtime next_edge;
        if (b == 10) begin
          spoiled = parent_running && spoil_type_symbol(n, f.kind);
          if (spoiled)
            spoiled_frame[n] = 1'b1;
        end
        if (plant == "errors" && !training && f.kind == HT_IDLE && b == 77 && n % 5 == 0)
          up_prxd = ~bits[b];
        else if (spoiled && b >= 10 && b < 20)
          up_prxd = SPOILED_CODE[b - 10];
        else
          up_prxd = parent_running ? bits[b] : 1'b0;
        bit_index++;
        if (rx_up && drift_from < 0) drift_from = bit_index;
        next_edge = data_start + realtime'(BIT_PS) * bit_index;
        if (drift_from >= 0)
          next_edge += realtime'($rtoi(drift_ps_per_tick * real'(bit_index - drift_from) / 4.0));
        #(next_edge - $realtime);
      end
      n++;
    end
  end

  // Main PLL and divider, as clock_reset builds them
  logic main_clkop, clk_link;
  logic main_lock;
  logic main_divider_reset = 1'b1;
  logic [1:0] main_select;
  logic main_direction, main_step, null_active;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0] main_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(2), .CLKOS_DIV(8), .CLKOS2_DIV(8), .CLKOS3_DIV(8),
    .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"),
    .CLKOS3_ENABLE("ENABLED"), .CLKOP_CPHASE(1), .CLKOS_CPHASE(7), .CLKOS2_CPHASE(8),
    .CLKOS3_CPHASE(10), .FEEDBK_PATH("CLKOP"), .DPHASE_SOURCE("ENABLED")
  ) main_pll (
    .CLKI(clk_ref), .CLKFB(main_clkop), .PHASESEL1(null_active & main_select[1]),
    .PHASESEL0(null_active & main_select[0]), .PHASEDIR(main_direction),
    .PHASESTEP(null_active & main_step), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .RST(1'b0), .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(main_clkop), .CLKOS(main_unused[0]), .CLKOS2(main_unused[1]), .CLKOS3(main_unused[2]),
    .LOCK(main_lock), .INTLOCK(main_unused[3]), .REFCLK(main_unused[4]), .CLKINTFB(main_unused[5])
  );

  CLKDIVF #(.DIV("2.0")) main_divider (
    .CLKI(main_clkop), .RST(main_divider_reset), .ALIGNWD(1'b0), .CDIVX(clk_link)
  );

  // Hub time. Tick t is named in the cycle that its clk_link edge opens.
  longint now = 0;
  logic [45:0] time_tick = '0;
  logic [5:0] slot_tick = '0;
  realtime edge_time [longint];

  always @(posedge clk_link) begin
    edge_time[now] = $realtime;
    time_tick <= 46'(now);
    slot_tick <= 6'(now % 40);
    now <= now + 1;
  end

  // Parent clocks, gearbox, FIFO and receiver
  logic start_hold = 1'b1;
  logic rst_link = 1'b1;
  logic null_request = 1'b0;
  logic null_done;
  logic eclk_parent, clk_parent, rst_parent, parent_gear_reset;
  logic parent_pll_locked, parent_present, parent_lost, phase_stable, fifo_starting, phase_checking;
  logic [4:0] coincidence;
  logic residual_valid, nulled;
  logic [15:0] residual_ps;

  parent_clocks #(
    .MEASURE_INTERVAL_TICKS(MEASURE_INTERVAL), .STABLE_MEASUREMENTS(STABLE_MEASUREMENTS)
  ) clocks (
    .up_pclk, .clk_link, .rst_link, .start_hold, .cleaner_lock,
    .null_request, .null_permit(1'b1), .null_done, .null_active, .main_phase_select(main_select),
    .main_phase_direction(main_direction), .main_phase_step(main_step),
    .eclk_parent, .clk_parent, .rst_parent, .parent_gear_reset,
    .parent_pll_locked, .parent_present, .parent_lost, .phase_stable, .fifo_starting, .phase_checking,
    .coincidence, .residual_valid, .nulled, .residual_ps
  );

  logic delay_loadn, delay_move, delay_direction, prxd_delayed;
  logic [3:0] gear_word, fifo_word;
  logic fifo_running;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(TAP_STATIC)) rx_delay (
    .A(up_prxd), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
    .Z(prxd_delayed), .CFLAG()
  );

  IDDRX2F rx_gearbox (
    .D(prxd_delayed), .SCLK(clk_parent), .ECLK(eclk_parent), .RST(parent_gear_reset), .ALIGNWD(1'b0),
    .Q0(gear_word[0]), .Q1(gear_word[1]), .Q2(gear_word[2]), .Q3(gear_word[3])
  );

  upstream_fifo fifo (
    .clk_parent, .rst_parent, .write_word(gear_word),
    .clk_link, .rst_link, .read_word(fifo_word), .read_running(fifo_running)
  );

  logic rx_frame_valid, rx_frame_error, rx_up, rx_slot_known, rx_align_window;
  frame_t rx_frame;
  logic [47:0] rx_frame_time;
  logic rx_type_valid, rx_type_lost, rx_type_align;
  logic [23:0] rx_type_time;
  logic parent_slot_valid = 1'b0;
  logic [39:0] parent_slot = '0;
  logic [3:0] state_code;
  logic [5:0] slip;
  logic [15:0] latency_bits;
  logic [6:0] centre_tap;
  logic [7:0] taps_per_bit, eye_width;
  logic [15:0] frame_errors, frames_accepted, eye_changes, eye_closures, retrains, fifo_starts,
               windows_used;
  link_event_t events;
  logic retrain = 1'b0;

  upstream_receiver receiver (
    .clk_link, .rst_link, .time_tick, .slot_tick,
    .fifo_word, .fifo_running,
    .delay_loadn, .delay_move, .delay_direction,
    .enable(1'b1), .retrain, .clear_counters(1'b0),
    .rx_frame_valid, .rx_frame, .rx_frame_time, .rx_frame_error, .rx_up, .rx_slot_known,
    .rx_type_valid, .rx_type_lost, .rx_type_align, .rx_type_time,
    .rx_align_window, .parent_slot_valid, .parent_slot,
    .parent_align_period(16'(align_period)), .parent_epoch_length(16'(epoch_length)),
    .parent_epoch_origin(told_origin), .parent_epoch_known, .parent_epoch_loaded,
    .state_code, .slip, .latency_bits, .centre_tap, .taps_per_bit, .eye_width,
    .frame_errors, .frames_accepted, .eye_changes, .eye_closures, .retrains, .fifo_starts,
    .windows_used, .events
  );

  // Crate side stand-in: slot numbers from sync and ping frames. The
  // schedule counts as told by key 0x01 from the first sync frame after the
  // receive side comes up, and again when the new origin is told.
  logic parent_epoch_known = 1'b0;
  logic parent_epoch_loaded = 1'b0;
  logic [39:0] origin_seen = '0;

  always @(posedge clk_link) begin
    parent_epoch_loaded <= 1'b0;
    origin_seen <= told_origin;
    if (!rx_up)
      parent_epoch_known <= 1'b0;
    else if ((rx_frame_valid && rx_frame.kind == HT_SYNC && !parent_epoch_known) || origin_seen != told_origin) begin
      parent_epoch_known <= 1'b1;
      parent_epoch_loaded <= 1'b1;
    end
  end

  // The slot goes back three ticks after delivery, as from the crate side,
  // so a renumbering lands in the tick of the next frame's type symbol
  logic [1:0]  slot_ahead_valid = '0;
  logic [39:0] slot_ahead [2];

  always @(posedge clk_link) begin
    slot_ahead_valid <= {slot_ahead_valid[0], 1'b0};
    slot_ahead[1] <= slot_ahead[0];
    parent_slot_valid <= slot_ahead_valid[1];
    if (slot_ahead_valid[1])
      parent_slot <= slot_ahead[1];
    if (rx_frame_valid && rx_frame.kind == HT_SYNC) begin
      slot_ahead_valid[0] <= 1'b1;
      slot_ahead[0] <= rx_frame.payload[39:0];
    end else if (rx_frame_valid && rx_frame.kind == HT_PING) begin
      slot_ahead_valid[0] <= 1'b1;
      slot_ahead[0] <= rx_frame.timestamp[39:0];
    end
  end

  // The parent returns to tap scan when our link has been quiet for 8
  // slots, and leaves it 20 slots after we are up
  always @(posedge clk_link) begin
    if (slot_tick == 0) begin
      if (rx_up) begin
        down_slots = 0;
        up_slots++;
        if (up_slots == 20) training = 1'b0;
      end else begin
        up_slots = 0;
        down_slots++;
        if (down_slots == 8) training = 1'b1;
      end
    end
  end

  // Checks
  // Taps per bit of every scan. The models' bit is 2000 ps and their tap
  // 25 ps, so 80 taps, and neither a clean tap inside a transition nor a
  // configuration frame in the scan may change that.
  int scans = 0;
  int scans_off = 0;

  always @(posedge clk_link)
    if (receiver.tracker.scan_done) begin
      scans++;
      if (receiver.tracker.taps_per_bit < 8'd72 || receiver.tracker.taps_per_bit > 8'd88) begin
        scans_off++;
        $display("FAIL scan at tick %0d measured %0d taps per bit (eye %0d, centre %0d), a bit is 80 taps",
                 now, receiver.tracker.taps_per_bit, receiver.tracker.eye_width, receiver.tracker.centre);
      end
    end

  // Arrival time: the pin time of a frame's first bit in hub bits, from the
  // clk_link edges around it
  real error_bits, error_low = 99.0, error_high = -99.0;
  real accept_bits = 0.0;
  int frames_checked = 0;
  int bad_windows = 0;
  int checked_windows = 0;
  int live_errors = 0;
  int spoiled_rejected = 0;
  logic spoiled_rejection = 1'b0;
  logic paired_rejection = 1'b0;
  longint up_since = -1;
  longint window_queue [$];
  longint window_queue_tick [$];


  // Registered compares against the direct ones, wherever they are read
  // The schedule and search plants expect wrong values and must fail.
  int lagged_mismatches = 0;
  int lagged_reads = 0;
  logic in_search, in_measure;
  logic [2:0] read_code;

  // Search states and the read steps in their declared order
  assign in_search = clocks.state == 4'd2;
  assign in_measure = clocks.state == 4'd5;
  assign read_code = clocks.read_state;

  always @(posedge clk_link) begin
    logic direct, lagged;
    if (receiver.command_tick && receiver.rx_up) begin
      direct = receiver.window_ok ^ (plant == "schedule");
      lagged = receiver.window_ready;
      lagged_reads++;
      if (direct != lagged) begin
        if (lagged_mismatches < 5)
          $display("FAIL window schedule %0d, registered copy %0d at tick %0d", direct, lagged, now);
        lagged_mismatches++;
      end
    end
    // The parent search's registered compares, and its timer below 16
    // wherever only the low bits are compared
    lagged_reads++;
    if (clocks.clock_seen != ((clocks.lock_sync[1] && clocks.silence < 8'(64)) ^ (plant == "search"))) begin
      if (lagged_mismatches < 5)
        $display("FAIL parent clock-seen flag lags at tick %0d", now);
      lagged_mismatches++;
    end
    if ((in_search || in_measure) &&
        (read_code == 3'd2 || read_code == 3'd3) &&
        clocks.timer > (plant == "search" ? 17'd7 : 17'd15)) begin
      if (lagged_mismatches < 5)
        $display("FAIL parent search timer at %0d in a read at tick %0d", clocks.timer, now);
      lagged_mismatches++;
    end
    if ((in_search || in_measure) &&
        read_code == 3'd4 &&
        clocks.position_near != ((clocks.position_difference == 5'd0 || clocks.position_difference == 5'd1 ||
                                 clocks.position_difference == 5'd31) ^ (plant == "search"))) begin
      if (lagged_mismatches < 5)
        $display("FAIL parent position compare lags at tick %0d", now);
      lagged_mismatches++;
    end
    if (receiver.frame_done && receiver.window_set) begin
      lagged_reads++;
      if (receiver.first_marked != (receiver.candidate[15:0] == receiver.window_first) ||
          receiver.second_marked != (receiver.candidate[15:0] == receiver.window_second)) begin
        if (lagged_mismatches < 5)
          $display("FAIL window mark compare lags the candidate at tick %0d", now);
        lagged_mismatches++;
      end
    end
    if (receiver.type_done && rx_up) begin
      lagged_reads++;
      if (receiver.type_first_marked != (receiver.candidate[15:0] + 16'd1 == receiver.window_first) ||
          receiver.type_second_marked != (receiver.candidate[15:0] == receiver.window_first)) begin
        if (lagged_mismatches < 5)
          $display("FAIL type symbol's window marks lag the candidate at tick %0d", now);
        lagged_mismatches++;
      end
    end
  end

  // Arrival time per training. Each training must put T_pin on the grid
  // edge nearest the arrival, within half a bit and the 150 ps of L_up,
  // and every training of the same cable on the same edge.
  localparam real EDGE_LIMIT_BITS = 0.5 + 150.0 / real'(BIT_PS);
  real training_low [int];
  real training_high [int];
  int  training_timed [int];

  function automatic void note_training_error(real error);
    if (plant == "edge" && up_count == 2)
      error += 1.0;
    if (!training_timed.exists(up_count)) begin
      training_timed[up_count] = 0;
      training_low[up_count] = error;
      training_high[up_count] = error;
    end
    training_timed[up_count]++;
    if (error < training_low[up_count]) training_low[up_count] = error;
    if (error > training_high[up_count]) training_high[up_count] = error;
  endfunction

  function automatic real pin_bits_of(realtime t);
    longint k;
    k = now - 1;
    while (k > 0 && edge_time.exists(k) && edge_time[k] > t) k--;
    return 4.0 * real'(k) + (t - edge_time[k]) / real'(BIT_PS);
  endfunction

  always @(posedge clk_link) begin
    if (rx_up && up_since < 0 && parent_running) up_since = now;
    if (!rx_up) up_since = -1;

    if (rx_frame_valid && rx_up && up_since >= 0 && now - up_since > 200) begin
      longint slot;
      real truth;
      // Frames carry their slot in sync and ping only, so those are timed
      if (rx_frame.kind == HT_SYNC) begin
        slot = longint'(rx_frame.payload[39:0]);
        truth = pin_bits_of(sent_time[slot]);
        error_bits = real'(rx_frame_time) - truth;
        if (plant == "latency") error_bits += 1.0;
        accept_bits = ($realtime - sent_time[slot]) / real'(BIT_PS) - 160.0;
        if (type_seen_at.exists(now - TYPE_AHEAD_TICKS))
          note_type_lag(int'(slip), (type_seen_at[now - TYPE_AHEAD_TICKS] - sent_time[slot]) / real'(BIT_PS) - 20.0);
        if (error_bits > error_high) error_high = error_bits;
        if (error_bits < error_low) error_low = error_bits;
        note_training_error(error_bits);
        if ($test$plusargs("verbose"))
          $display("sync slot %0d time %0d truth %0.2f now %0d known %0d frame %0d", slot, rx_frame_time, truth, now,
                   rx_slot_known, receiver.candidate - 2);
        frames_checked++;
      end
    end

    // Every used window must be a pair of parent align frames, checked
    // once both have been sent
    if ((receiver.probe_start || receiver.change_start) && $test$plusargs("verbose"))
      $display("tick %0d window %0d %s centre %0d slip %0d tap %0d", now, receiver.candidate - 1,
               receiver.change_start ? "change" : "probe", centre_tap, slip, receiver.tap);
    if (receiver.probe_start || receiver.change_start) begin
      window_used[longint'(receiver.candidate) - 1] = 1'b1;
      window_queue.push_back(longint'(receiver.candidate) - 1);
      window_queue_tick.push_back(now);
    end
    if (window_queue.size() != 0 && now - window_queue_tick[0] > 120) begin
      longint s;
      s = window_queue.pop_front();
      void'(window_queue_tick.pop_front());
      checked_windows++;
      if (!(sent_kind.exists(s) && sent_kind[s] == HT_ALIGN && sent_kind.exists(s + 1) &&
            sent_kind[s + 1] == HT_ALIGN)) begin
        if (bad_windows < 5)
          $display("FAIL window at parent slot %0d holds %0h, %0h", s, sent_kind[s], sent_kind[s + 1]);
        bad_windows++;
      end
    end

    if (rx_up && up_since >= 0 && now - up_since > 200 && events.rejected && spoiled_rejection) begin
      spoiled_rejected++;
      if (paired_rejection) begin
        pairings_rejected++;
        if (!events.code_error) begin
          pairings_misclassed++;
          if (pairings_misclassed < 5)
            $display("FAIL frame with a wrong .7 pairing in symbol 5 rejected at tick %0d as code %0b, disparity %0b, CRC %0b error, expected a code error",
                     now, events.code_error, events.disparity_error, events.crc_error);
        end
      end
    end
    else if (rx_up && up_since >= 0 && now - up_since > 200 && events.rejected) begin
      live_errors++;
      if (live_errors < 5)
        $display("FAIL frame rejected at tick %0d, up since %0d, parent frame %0d", now, up_since,
                 receiver.candidate - 3);
    end
  end

  // Type byte hand-over
  // Every accepted frame's type byte must have gone over exactly 36 ticks
  // ahead of it, with the same align request and the low 24 bits of its
  // start time. The lag from the type symbol's last bit (frame bit 19) at
  // the pin is kept per slip, because each bit of slip adds a bit.
  localparam int TYPE_AHEAD_TICKS = 36;
  logic        type_seen_align [longint];
  logic [23:0] type_seen_time [longint];
  realtime     type_seen_at [longint];
  int type_checked = 0;
  int type_requests = 0;
  int type_faults = 0;
  real type_low [int];
  real type_high [int];
  int type_timed [int];

  function automatic void note_type_lag(int slip_bits, real lag);
    if (!type_timed.exists(slip_bits)) begin
      type_timed[slip_bits] = 0;
      type_low[slip_bits] = lag;
      type_high[slip_bits] = lag;
    end
    type_timed[slip_bits]++;
    if (lag < type_low[slip_bits]) type_low[slip_bits] = lag;
    if (lag > type_high[slip_bits]) type_high[slip_bits] = lag;
  endfunction

  always @(posedge clk_link) begin
    longint typed;
    typed = now - TYPE_AHEAD_TICKS;
    if (rx_type_valid) begin
      type_seen_align[now] = rx_type_align;
      type_seen_time[now] = rx_type_time;
      type_seen_at[now] = $realtime;
    end
    if (rx_frame_valid) begin
      type_checked++;
      if (rx_frame.align_request) type_requests++;
      if (!type_seen_at.exists(typed)) begin
        type_faults++;
        if (type_faults < 5)
          $display("FAIL type hand-over missing 36 ticks before the frame accepted at tick %0d (kind %02h)",
                   now, rx_frame.kind);
      end else if (type_seen_align[typed] !== rx_frame.align_request || type_seen_time[typed] !== rx_frame_time[23:0]) begin
        type_faults++;
        if (type_faults < 5)
          $display("FAIL type hand-over at tick %0d: align %0d time %0d, frame accepted at tick %0d: align %0d time %0d",
                   typed, type_seen_align[typed], type_seen_time[typed], now, rx_frame.align_request,
                   rx_frame_time[23:0]);
      end
    end
    type_seen_align.delete(typed - 4);
    type_seen_time.delete(typed - 4);
    type_seen_at.delete(typed - 4);
  end

  // Type symbols lost in windows
  // rx_type_lost must come in the tick in which rx_type_valid would have,
  // 36 ticks ahead of a frame that is then rejected in a window, never with
  // rx_type_valid, and for every window frame rejected without a type
  // hand-over. Its lead from the type symbol's last bit at the pin must lie
  // within that of rx_type_valid at the same slip in this run, and its time
  // must name the frame's first bit at the pin as closely as rx_frame_time
  // does. The parent's frame is the aligner's count less three, which the
  // sync frames confirm.
  realtime     lost_at [longint];
  logic [23:0] lost_time [longint];
  int          lost_slip [longint];
  int lost_pulses = 0;
  int lost_faults = 0;
  int window_rejections = 0;
  int window_intact = 0;
  int count_faults = 0;
  real lost_lead [$];
  int  lost_lead_slip [$];
  real valid_low [int];
  real valid_high [int];

  function automatic void lost_fault(string message);
    lost_faults++;
    if (lost_faults < 5)
      $display("FAIL %s", message);
  endfunction

  always @(posedge clk_link) begin
    longint typed;
    longint frame_number;
    bit counted;
    typed = now - TYPE_AHEAD_TICKS;
    frame_number = longint'(receiver.candidate) - 3;
    counted = rx_slot_known && rx_up && up_since >= 0 && now - up_since > 200;
    spoiled_rejection <= rx_frame_error && spoiled_frame.exists(frame_number);
    paired_rejection <= rx_frame_error && paired_frame.exists(frame_number);

    if (rx_type_lost) begin
      lost_pulses++;
      lost_at[now] = $realtime;
      lost_time[now] = rx_type_time;
      lost_slip[now] = int'(slip);
      if (rx_type_valid)
        lost_fault($sformatf("type loss at tick %0d together with rx_type_valid", now));
    end

    if (lost_at.exists(typed)) begin
      if (!(rx_frame_error && rx_align_window))
        lost_fault($sformatf("type loss at tick %0d for a frame not rejected in a window (valid %0d, error %0d, window %0d at tick %0d)",
                             typed, rx_frame_valid, rx_frame_error, rx_align_window, now));
      if (counted && sent_time.exists(frame_number)) begin
        real truth;
        real time_error;
        truth = pin_bits_of(sent_time[frame_number]);
        time_error = real'(lost_time[typed]) - truth + (plant == "lost_time" ? 1.0 : 0.0);
        if (time_error > 8388608.0)
          time_error -= 16777216.0;
        if (time_error < -(drift_ps_per_tick != 0.0 ? 1.0 : 0.75) || time_error > (drift_ps_per_tick != 0.0 ? 1.0 : 0.75))
          lost_fault($sformatf("type loss at tick %0d: time %0d, %0.2f bits off the frame's first bit at the pin (frame time %0d)",
                               typed, lost_time[typed], time_error, rx_frame_time[23:0]));
        lost_lead.push_back((lost_at[typed] - sent_time[frame_number]) / real'(BIT_PS) - 20.0 +
                            (plant == "lost_lead" ? 1.0 : 0.0));
        lost_lead_slip.push_back(lost_slip[typed]);
      end
    end

    // The crate side takes window rejections only while up
    if (rx_frame_error && rx_align_window && rx_up) begin
      window_rejections++;
      if (type_seen_at.exists(typed))
        window_intact++;
      else if (!lost_at.exists(typed))
        lost_fault($sformatf("window frame rejected at tick %0d without rx_type_lost for its spoiled type symbol (parent frame %0d, spoiled here %0d)",
                             now, frame_number, spoiled_frame.exists(frame_number)));
    end

    // Valid leads of every accepted frame, and the count behind them
    if (rx_frame_valid && counted && type_seen_at.exists(typed) && sent_time.exists(frame_number)) begin
      real lead;
      lead = (type_seen_at[typed] - sent_time[frame_number]) / real'(BIT_PS) - 20.0;
      if (!valid_low.exists(int'(slip)) || lead < valid_low[int'(slip)]) valid_low[int'(slip)] = lead;
      if (!valid_high.exists(int'(slip)) || lead > valid_high[int'(slip)]) valid_high[int'(slip)] = lead;
    end
    if (rx_frame_valid && counted && rx_frame.kind == HT_SYNC &&
        longint'(rx_frame.payload[39:0]) != frame_number + (plant == "count" ? 1 : 0)) begin
      count_faults++;
      if (count_faults < 5)
        $display("FAIL aligner count names parent frame %0d for the sync frame of slot %0d at tick %0d",
                 frame_number, rx_frame.payload[39:0], now);
    end

    lost_at.delete(typed - 4);
    lost_time.delete(typed - 4);
    lost_slip.delete(typed - 4);
  end

  // Type losses against the decoder's own flag
  // A frame whose type symbol failed and which is then rejected in a window
  // while up must have had rx_type_lost exactly 36 ticks before, and every
  // rx_type_lost must be followed by such a frame, unless the receive side
  // went down in between
  bit type_lost_at [longint];
  bit type_spoiled_at [longint];
  int type_losses = 0;
  int first_losses = 0;
  int window_rejects = 0;
  int window_spoiled = 0;
  int loss_faults = 0;

  always @(posedge clk_link) begin
    longint typed;
    bit window_reject;
    typed = now - TYPE_AHEAD_TICKS;
    window_reject = receiver.frame_done && rx_frame_error && rx_align_window && rx_up;
    if (rx_type_lost) begin
      type_lost_at[now] = 1'b1;
      type_losses++;
      if (receiver.type_first_marked) first_losses++;
      if (rx_type_valid || !rx_up) begin
        loss_faults++;
        $display("FAIL type loss at tick %0d with rx_type_valid %0d, up %0d", now, rx_type_valid, rx_up);
      end
    end
    if (receiver.type_done && receiver.locked && !receiver.type_ok && rx_up)
      type_spoiled_at[now] = 1'b1;
    if (window_reject) begin
      window_rejects++;
      if (type_spoiled_at.exists(typed)) window_spoiled++;
    end
    if (rx_up && (type_lost_at.exists(typed) != (window_reject && type_spoiled_at.exists(typed)))) begin
      loss_faults++;
      if (loss_faults < 5)
        $display("FAIL type loss %0d at tick %0d, frame done %0d at tick %0d: error %0d window %0d",
                 type_lost_at.exists(typed), typed, receiver.frame_done, now, rx_frame_error, rx_align_window);
    end
    type_lost_at.delete(typed);
    type_spoiled_at.delete(typed);
  end

  // Every parent window must be used while the receive side is up
  // A window owes a probe or an eye change when the receive side has been
  // up, with slot numbers and the parent in traffic, from four slots before
  // it until it ends. It is judged as the parent sends the slot after it.
  bit window_used [longint];
  longint last_unready = 0;
  int windows_owed = 0;
  int windows_missed = 0;

  function automatic void check_window_use(longint n);
    longint s = n - 3;
    if (!rx_up || !rx_slot_known || training || !parent_running || up_since < 0 || now - up_since <= 200)
      last_unready = n;
    if (s >= 0 && window_start.exists(s) && last_unready < s - 4) begin
      windows_owed++;
      if (!window_used.exists(s)) begin
        windows_missed++;
        if (windows_missed < 5)
          $display("FAIL parent window at slot %0d not used (boundary %0d)", s, s - s % align_period);
      end
    end
  endfunction

  // Type symbol spoiled on a walk of the tap, or outside windows
  function automatic bit spoil_type_symbol(longint n, logic [6:0] kind);
    int count;
    count = int'(receiver.tracker.window_count);
    if (int'(receiver.tracker.tag) == 3 && receiver.tracker.window_active && count >= 1 &&
        (receiver.tracker.window_change || count + 8 < 2 * int'(receiver.tracker.probe_offset))) begin
      walk_frames++;
      if (walk_frames % 2 == 0)
        return 1'b0;
      spoiled_windows++;
      return 1'b1;
    end
    if (spoil_every > 0 && n % spoil_every == 0 && kind == HT_IDLE && !training && rx_up && up_since >= 0 &&
        now - up_since > 400) begin
      spoiled_outside++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Tap behind every checked word
  // A shadow of the receive path carries the DELAYF tap of each bit through
  // the gearbox, the FIFO, the slip stage and the aligner. Every word that
  // the tracker takes as sampled at a settled tap must have been sampled at
  // the tap that its tag names. A move reaches the aligner 15 or 16 ticks
  // after it and can land inside a word, with the sampling phase, so each
  // bit may carry the tap named one tick either side.
  localparam int TAP_LINE = 40;
  int tap_now = TAP_STATIC;
  int tap_before = TAP_STATIC;
  realtime tap_changed = -1.0e9;
  int shadow_samples [4];
  int shadow_boundary [4];
  int shadow_gear [4];
  int shadow_entries [8][4];
  int shadow_read [4];
  int shadow_history [64];
  int shadow_raw0 [4];
  int shadow_raw1 [4];
  int shadow_aligned [4];
  int shadow_word [4];
  int tap_line [TAP_LINE];
  int tag_mismatches = 0;
  int tag_checks = 0;

  initial begin
    foreach (shadow_samples[i]) shadow_samples[i] = -1;
    shadow_boundary = shadow_samples;
    shadow_gear = shadow_samples;
    shadow_read = shadow_samples;
    shadow_raw0 = shadow_samples;
    shadow_raw1 = shadow_samples;
    shadow_aligned = shadow_samples;
    shadow_word = shadow_samples;
    foreach (shadow_entries[k]) shadow_entries[k] = shadow_samples;
    foreach (shadow_history[i]) shadow_history[i] = -1;
    foreach (tap_line[i]) tap_line[i] = -1;
  end

  function automatic bit word_near(int early, int named, int late);
    for (int i = 0; i < 4; i++)
      if (shadow_word[i] != early && shadow_word[i] != named && shadow_word[i] != late) return 0;
    return 1;
  endfunction

  always @(rx_delay.tap) begin
    tap_before = tap_now;
    tap_now = rx_delay.tap;
    tap_changed = $realtime;
  end

  // A bit sampled at an ECLK edge entered the delay line one delay earlier
  always @(eclk_parent) begin
    int bit_tap;
    if (eclk_parent === 1'b1 && clk_parent === 1'b0)
      shadow_boundary = shadow_samples;
    if (eclk_parent === 1'b1 || eclk_parent === 1'b0) begin
      bit_tap = ($realtime - tap_changed < realtime'(rx_delay.INSERTION_PS + rx_delay.TAP_PS * tap_now))
                ? tap_before : tap_now;
      shadow_samples = '{shadow_samples[1], shadow_samples[2], shadow_samples[3], bit_tap};
    end
  end

  always @(posedge clk_parent) begin
    shadow_entries[fifo.write_pointer] = shadow_gear;
    shadow_gear = shadow_boundary;
  end

  always @(posedge clk_link) begin
    int window_taps [68];
    int pair_taps [8];
    int believed;

    // The tracker compares word and sample_tag at this edge. Tag 3 is a
    // moving tap, whose words are never taken as settled.
    believed = tap_line[receiver.tracker.SAMPLE_LAG];
    if (fifo_running && rx_up && receiver.tracker.sample_tag != 3'd3 && believed >= 0 &&
        shadow_word[0] >= 0 && shadow_word[3] >= 0) begin
      tag_checks++;
      if (!word_near(tap_line[receiver.tracker.SAMPLE_LAG + 1], believed,
                     tap_line[receiver.tracker.SAMPLE_LAG - 1])) begin
        if (tag_mismatches < 5)
          $display("FAIL tick %0d: word tagged %0d at tap %0d was sampled at taps %0d %0d %0d %0d, slip %0d", now,
                   receiver.tracker.sample_tag, believed, shadow_word[0], shadow_word[1], shadow_word[2],
                   shadow_word[3], slip);
        tag_mismatches++;
      end
    end

    // Shadow stages, each from the one before it as the edge found them
    for (int i = TAP_LINE - 1; i > 0; i--) tap_line[i] <= tap_line[i - 1];
    tap_line[0] <= int'(receiver.tap);
    shadow_word = shadow_aligned;
    for (int i = 0; i < 4; i++) begin
      pair_taps[i] = shadow_raw1[i];
      pair_taps[4 + i] = shadow_raw0[i];
    end
    for (int i = 0; i < 4; i++) shadow_aligned[i] = pair_taps[4 - int'(receiver.bit_delay) + i];
    for (int i = 0; i < 64; i++) window_taps[i] = shadow_history[i];
    for (int i = 0; i < 4; i++) window_taps[64 + i] = shadow_read[i];
    shadow_raw1 = shadow_raw0;
    for (int i = 0; i < 4; i++) shadow_raw0[i] = window_taps[64 + i - int'(receiver.slip_bits)];
    for (int i = 0; i < 64; i++) shadow_history[i] = window_taps[i + 4];
    shadow_read = shadow_entries[fifo.read_pointer];
  end

  // After a loss the FIFO restarts only after the stability wait
  longint return_tick = -1, restart_tick = -1;
  longint wait_needed = longint'(STABLE_MEASUREMENTS) * MEASURE_INTERVAL;
  bit present_previous = 0;

  initial if ($test$plusargs("plant=stable")) wait_needed = wait_needed * 4;

  always @(posedge clk_link) begin
    present_previous <= parent_present;
    if (loss_at >= 0 && now > loss_at && parent_present && !present_previous) return_tick = now;
    if (return_tick >= 0 && restart_tick < 0 && fifo_running) restart_tick = now;
  end

  // Sequencer stand-in and the scenario
  int reset_parent_at = -1, reset_link_at = -1, loss_at = -1, loss_ticks = 0, retrain_at = -1;
  int retrain_after = 0;
  int trainings = 0;
  int retrains_requested = 0;
  int up_count = 0;
  longint up_at = 0;
  bit was_up = 0;

  always @(posedge clk_link) begin
    if (rx_up && !was_up) begin
      up_count++;
      up_at = now;
      if (trainings > 0)
        $display("training %0d up at tick %0d: centre %0d, taps per bit %0d, eye %0d, slip %0d, latency %0d, %0d parent frames other than align frames so far",
                 up_count, now, receiver.tracker.centre, receiver.tracker.taps_per_bit,
                 receiver.tracker.eye_width, slip, latency_bits, restart_frames);
    end
    was_up <= rx_up;
  end

  initial begin
    void'($value$plusargs("reset_parent_at=%d", reset_parent_at));
    void'($value$plusargs("reset_link_at=%d", reset_link_at));
    void'($value$plusargs("loss_at=%d", loss_at));
    void'($value$plusargs("loss_ticks=%d", loss_ticks));
    void'($value$plusargs("retrain_at=%d", retrain_at));
    void'($value$plusargs("retrain_after=%d", retrain_after));
    void'($value$plusargs("trainings=%d", trainings));
    if (plant == "window") window_shift = 1;

    wait (main_lock === 1'b1);
    #1us;
    main_divider_reset = 1'b0;
    #200ns;
    start_hold = 1'b0;
    #10us;
    null_request = 1'b1;
    fork
      wait (null_done === 1'b1);
      #40us;
    join_any
    disable fork;
    null_request = 1'b0;
    $display("null done %0d, nulled %0d, residual %0d ps (valid %0d), coincidence %0d",
             null_done, nulled, $signed(residual_ps), residual_valid, coincidence);
    repeat (3) @(posedge clk_link);
    rst_link = 1'b0;

    while (now < run_ticks) begin
      @(posedge clk_link);
      if (now == reset_parent_at) begin
        $display("tick %0d: rst_parent alone", now);
        force rst_parent = 1'b1;
        repeat (20) @(posedge clk_link);
        release rst_parent;
      end
      if (now == reset_link_at) begin
        $display("tick %0d: rst_link alone", now);
        rst_link = 1'b1;
        repeat (20) @(posedge clk_link);
        rst_link = 1'b0;
      end
      // The request changes a nanosecond after the edge. Changed at the
      // edge itself, it raced the receiver's flops, which saw half of it,
      // and the receive side never went down.
      if (now == retrain_at || (up_count < trainings && rx_up && now - up_at == retrain_after)) begin
        retrains_requested++;
        #1ns retrain = 1'b1;
        @(posedge clk_link);
        #1ns retrain = 1'b0;
      end
      if (now == loss_at) begin
        $display("tick %0d: parent clock lost for %0d ticks", now, loss_ticks);
        parent_running = 1'b0;
        up_since = -1;
        repeat (loss_ticks) @(posedge clk_link);
        parent_running = 1'b1;
        if (parent_lost == (plant == "loss")) begin
          $display("FAIL parent clock loss not flagged");
          errors++;
        end
      end
    end

    // Results
    $display("up %0d times, state %0d, centre %0d, taps per bit %0d, eye %0d, slip %0d, latency %0d",
             up_count, state_code, centre_tap, taps_per_bit, eye_width, slip, latency_bits);
    $display("frames accepted %0d, frame errors %0d, eye changes %0d, closures %0d, retrains %0d",
             frames_accepted, frame_errors, eye_changes, eye_closures, retrains);
    $display("FIFO starts %0d, windows used %0d of %0d checked, coincidence %0d",
             fifo_starts, windows_used, checked_windows, coincidence);
    $display("parent windows owed %0d, missed %0d", windows_owed, windows_missed);
    $display("last bit at the pin to rx_frame_valid: %0.1f bits", accept_bits);
    foreach (type_timed[slip_bits])
      $display("type symbol's last bit at the pin to rx_type_valid: %0.1f to %0.1f bits at slip %0d over %0d frames",
               type_low[slip_bits], type_high[slip_bits], slip_bits, type_timed[slip_bits]);
    $display("type hand-overs checked against %0d accepted frames, %0d with the align request, %0d wrong",
             type_checked, type_requests, type_faults);
    $display("type losses %0d (%0d in first frames), window rejects %0d, %0d of them with the type symbol spoiled, %0d wrong",
             type_losses, first_losses, window_rejects, window_spoiled, loss_faults);
    $display("arrival time less truth: %0.2f to %0.2f bits over %0d frames", error_low, error_high,
             frames_checked);
    begin
      real low [int];
      real high [int];
      int timed [int];
      foreach (lost_lead[i]) begin
        int s;
        s = lost_lead_slip[i];
        if (!timed.exists(s)) begin
          timed[s] = 0;
          low[s] = lost_lead[i];
          high[s] = lost_lead[i];
        end
        timed[s]++;
        if (lost_lead[i] < low[s]) low[s] = lost_lead[i];
        if (lost_lead[i] > high[s]) high[s] = lost_lead[i];
        // Drift moves the pin by a few ps between neighbouring frames
        if (!valid_low.exists(s) || lost_lead[i] < valid_low[s] - 0.05 || lost_lead[i] > valid_high[s] + 0.05)
          lost_fault($sformatf("type loss lead %0.2f bits at slip %0d, outside rx_type_valid's %0.2f to %0.2f",
                               lost_lead[i], s, valid_low.exists(s) ? valid_low[s] : 0.0,
                               valid_high.exists(s) ? valid_high[s] : 0.0));
      end
      foreach (timed[s])
        $display("lost type symbol's last bit at the pin to rx_type_lost: %0.1f to %0.1f bits at slip %0d over %0d frames (rx_type_valid %0.1f to %0.1f)",
                 low[s], high[s], s, timed[s], valid_low.exists(s) ? valid_low[s] : 0.0,
                 valid_high.exists(s) ? valid_high[s] : 0.0);
    end
    $display("lost type symbols %0d, window frames rejected %0d (%0d with the type symbol intact), type symbols spoiled %0d in windows and %0d outside (%0d rejected)",
             lost_pulses, window_rejections, window_intact, spoiled_windows, spoiled_outside, spoiled_rejected);
    $display("words checked against their sample tag: %0d, sampled elsewhere: %0d", tag_checks, tag_mismatches);

    if (scans == 0 || scans_off != 0) begin
      $display("FAIL taps per bit off in %0d of %0d scans", scans_off, scans); errors++;
    end
    if (pairing_every > 0) begin
      $display("wrong .7 pairings in symbol 5: %0d at RD-, %0d at RD+, %0d rejected, %0d not as code errors",
               pairings_sent[0], pairings_sent[1], pairings_rejected, pairings_misclassed);
      if (pairings_sent[0] == 0 || pairings_sent[1] == 0 || pairings_rejected + 2 < pairings_sent[0] + pairings_sent[1] ||
          pairings_misclassed != 0) begin
        $display("FAIL wrong .7 pairings not all counted as code errors"); errors++;
      end
    end
    if (!rx_up) begin
      $display("FAIL receive side not up at the end"); errors++;
    end
    if (frames_checked < 5) begin
      $display("FAIL only %0d frames timed", frames_checked); errors++;
    end
    // Rounding allows half a bit, and the tap estimate from the measured
    // taps per bit a quarter more. Under drift the centre trails the eye by
    // up to a quarter bit as well.
    if (error_low < -(drift_ps_per_tick != 0.0 ? 1.0 : 0.75) ||
        error_high > (drift_ps_per_tick != 0.0 ? 1.0 : 0.75)) begin
      $display("FAIL arrival time off the pin time by %0.2f to %0.2f bits", error_low, error_high);
      errors++;
    end
    if (trainings > 0) begin
      real all_low = 99.0, all_high = -99.0;
      if (up_count != trainings) begin
        $display("FAIL up %0d times, expected %0d trainings", up_count, trainings);
        errors++;
      end
      for (int t = 1; t <= up_count; t++) begin
        if (!training_timed.exists(t) || training_timed[t] < 3) begin
          $display("FAIL training %0d timed %0d frames, expected at least 3", t,
                   training_timed.exists(t) ? training_timed[t] : 0);
          errors++;
          continue;
        end
        $display("training %0d: arrival time less truth %0.2f to %0.2f bits over %0d frames", t,
                 training_low[t], training_high[t], training_timed[t]);
        if (training_low[t] < -EDGE_LIMIT_BITS || training_high[t] > EDGE_LIMIT_BITS) begin
          $display("FAIL training %0d: arrival time off the pin time by %0.2f to %0.2f bits, beyond %0.3f", t,
                   training_low[t], training_high[t], EDGE_LIMIT_BITS);
          errors++;
        end
        if (training_low[t] < all_low) all_low = training_low[t];
        if (training_high[t] > all_high) all_high = training_high[t];
      end
      if (all_high - all_low > 0.25) begin
        $display("FAIL trainings put T_pin on different grid edges: %0.2f to %0.2f bits off the arrival", all_low,
                 all_high);
        errors++;
      end
    end
    if (retrains_requested != 0 && (up_count != retrains_requested + 1 || retrains != 16'(retrains_requested))) begin
      $display("FAIL up %0d times with %0d retrains counted for %0d retrain requests", up_count, retrains,
               retrains_requested);
      errors++;
    end
    if (windows_used == 0 || bad_windows != 0) begin
      $display("FAIL %0d windows used, %0d of them not align frames", windows_used, bad_windows);
      errors++;
    end
    if (windows_owed == 0 || windows_missed != 0) begin
      $display("FAIL parent windows not used: %0d of %0d", windows_missed, windows_owed);
      errors++;
    end
    if (live_errors != 0 || (frame_errors != 16'(spoiled_rejected) && loss_at < 0)) begin
      $display("FAIL %0d frames rejected while up", live_errors); errors++;
    end
    if (!residual_valid || !nulled ||
        (plant == "residual" ? $signed(residual_ps) < 250 : $signed(residual_ps) > 250 || $signed(residual_ps) < -250)) begin
      $display("FAIL sub-bit residual %0d ps (valid %0d, nulled %0d)", $signed(residual_ps),
               residual_valid, nulled);
      errors++;
    end
    if (loss_at >= 0 && (return_tick < 0 || restart_tick - return_tick < wait_needed)) begin
      $display("FAIL FIFO restarted %0d ticks after the parent returned, before a stable phase",
               restart_tick - return_tick);
      errors++;
    end
    if (lagged_mismatches != 0 || lagged_reads == 0) begin
      $display("FAIL %0d of %0d registered schedule reads differ from the direct compare",
               lagged_mismatches, lagged_reads);
      errors++;
    end
    if (type_faults != 0 || type_checked == 0) begin
      $display("FAIL type hand-over wrong for %0d of %0d accepted frames", type_faults, type_checked);
      errors++;
    end
    if (loss_faults != 0) begin
      $display("FAIL type loss wrong for %0d frames", loss_faults); errors++;
    end
    if (lost_faults != 0) begin
      $display("FAIL rx_type_lost wrong %0d times", lost_faults);
      errors++;
    end
    if (window_used.size() != 0 && lost_pulses == 0) begin
      $display("FAIL no rx_type_lost in a run with %0d windows used", window_used.size());
      errors++;
    end
    if (count_faults != 0) begin
      $display("FAIL aligner count wrong for %0d sync frames", count_faults);
      errors++;
    end
    if (tag_mismatches != 0 || tag_checks == 0) begin
      $display("FAIL %0d of %0d words sampled elsewhere than their tag says", tag_mismatches, tag_checks);
      errors++;
    end
    if (drift_ps_per_tick != 0.0 && eye_changes == 0) begin
      $display("FAIL no eye change under drift"); errors++;
    end
    if (eye_changes < min_eye_changes) begin
      $display("FAIL %0d eye changes, expected at least %0d", eye_changes, min_eye_changes); errors++;
    end
    if (errors == 0) $display("PASS upstream receive");
    else $display("FAIL with %0d errors", errors);
    $finish;
  end

endmodule
