// Crate side of the upstream port against a scripted parent frame stream
`timescale 1ps/1ps
module tb_upstream_crate_side;
  import hub_pkg::frame_t;
  import hub_pkg::time_info_t;
  import hub_pkg::link_report_t;
  import hub_pkg::link_event_t;

  localparam int ECLK_HALF_PS = 2000;
  localparam int SCLK_SKEW_PS = 100;
  localparam int SLOT_BASE = 1_000_000;
  localparam int FRAMES = 470;
  // The parent's grid jumps by 80 bits at JUMP_FRAME, and the receive side
  // is down for the frames from DOWN_FRAME to UP_FRAME
  localparam int JUMP_FRAME = 380;
  localparam int DOWN_FRAME = 410;
  localparam int UP_FRAME = 416;
  localparam int TYPE_AHEAD_TICKS = 36;
  localparam int SWEEP [29] = '{150, 100, 60, 50, 48, 46, 45, 44, 43, 42, 41, 40, 38, 36, 35, 34, 33, 32, 31,
                                30, 28, 24, 16, 8, 4, 2, 1, 0, 100};

  // A frame is handed over accept_lag bits after its last bit reached our
  // pin (+accept_lag, 40 unless told), and its type byte 36 ticks earlier.
  // A request handed over with the type byte counts from four ticks after
  // it, one tick later than a frame, and is in force at the decision from
  // R = accept_lag - 40 up to 3 bits more, by the arrival phase.
  int accept_lag = 40;
  int known_from_r = 0;

  string plant = "";
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 20)
        $display("FAIL %s", what);
    end
  endtask

  // Clocks: clk_link just after every other edge clock rise, clk_sys
  // rising midway between clk_link edges
  logic eclk = 1'b0;
  logic clk_link = 1'b0;
  logic clk_sys = 1'b0;
  logic rst_link = 1'b1;
  logic rst_sys = 1'b1;
  logic io_reset = 1'b1;

  always #(ECLK_HALF_PS) eclk = ~eclk;
  initial forever begin
    @(posedge eclk) clk_link <= #(SCLK_SKEW_PS) 1'b1;
    @(posedge eclk) clk_link <= #(SCLK_SKEW_PS) 1'b0;
  end
  initial begin
    #(SCLK_SKEW_PS + 4000);
    forever begin
      clk_sys = 1'b1;
      #8000;
      clk_sys = 1'b0;
      #8000;
    end
  end

  // Time base
  time_info_t  time_info;
  logic        offset_valid;
  logic [47:0] offset_delta;
  logic [4:0]  offset_fraction;
  logic [39:0] offset_boundary_slot;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        running, results_enable, release_valid, epoch_restart, trigger_valid;
  logic [39:0] release_epoch;
  logic [47:0] trigger_time, trigger_code;
  /* verilator lint_on UNUSEDSIGNAL */

  time_base timing (
    .clk_link, .rst_link,
    .settings_valid(1'b0), .settings_epoch_write(1'b0), .settings_epoch_length(16'd8),
    .settings_align_period(16'd16), .settings_results_enable(1'b0),
    .trigger_request(1'b0), .trigger_request_time(48'd0), .trigger_request_code(48'd0),
    .offset_valid, .offset_delta, .offset_fraction, .offset_boundary_slot,
    .time_info, .running, .results_enable, .release_valid, .release_epoch, .epoch_restart,
    .trigger_valid, .trigger_time, .trigger_code
  );

  // Tick parity as hub_top gives it, two registers after the time base
  logic [1:0] parity_pipe;
  always @(posedge clk_link) parity_pipe <= {parity_pipe[0], time_info.tick[0]};

  // Device under test
  logic        rx_frame_valid = 1'b0;
  logic        rx_frame_error = 1'b0;
  logic        rx_align_window = 1'b0;
  logic        rx_type_valid = 1'b0;
  logic        rx_type_lost = 1'b0;
  logic        rx_type_align = 1'b0;
  logic [23:0] rx_type_time = '0;
  frame_t      rx_frame = '0;
  logic [47:0] rx_frame_time = '0;
  logic        rx_up = 1'b0;
  logic        reg_select = 1'b0, reg_req = 1'b0, reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack, reg_unmapped;
  logic [31:0] reg_rdata;
  logic        up_ptxd_pad;
  logic [3:0]  line_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        parent_slot_valid, training_mode;
  logic [39:0] parent_slot, parent_epoch_origin;
  logic [47:0] parent_slot_start_time;
  logic [15:0] parent_align_period, parent_epoch_length;
  link_report_t report;
  link_event_t  events;
  /* verilator lint_on UNUSEDSIGNAL */

  upstream_crate_side dut (
    .clk_link, .rst_link,
    .rx_frame_valid, .rx_frame, .rx_frame_time, .rx_frame_error, .rx_up,
    .rx_type_valid, .rx_type_align, .rx_type_time, .rx_type_lost,
    .rx_slot_known(1'b0), .rx_align_window,
    .parent_phase_valid(1'b1), .parent_subbit_residual_ps(16'hFF9C),
    .parent_slot_valid, .parent_slot, .parent_slot_start_time, .parent_align_period,
    .parent_epoch_length, .parent_epoch_origin, .training_mode,
    .time_info, .offset_valid, .offset_delta, .offset_fraction, .offset_boundary_slot,
    .line_word,
    .clk_sys, .rst_sys, .tick_parity({parity_pipe[1], parity_pipe[1]}),
    .reg_select, .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_unmapped,
    .clear_counters(1'b0), .report, .events
  );

  ODDRX2F tx_gearbox (
    .SCLK(clk_link), .ECLK(eclk), .RST(io_reset),
    .D0(line_word[0]), .D1(line_word[1]), .D2(line_word[2]), .D3(line_word[3]), .Q(up_ptxd_pad)
  );

  // Local time at the pins: in a clk_link cycle the pins carry the tick
  // that the time base showed two cycles earlier
  longint pin_tick;
  longint cycles = 0;
  always @(posedge clk_link) begin
    pin_tick <= longint'(time_info.tick) - 1;
    cycles <= cycles + 1;
  end

  // Registers taken a tick ahead of the decision
  // They are exact only because a step, seed or renumbering holds the
  // decision off for three ticks, so at every decision each must equal the
  // value worked out from the state of that tick. +stale_decision uses
  // every one as it stood STALE_TICKS earlier and must fail.
  localparam int STALE_TICKS = 4;
  typedef struct packed {
    logic        head_valid;
    logic        head_align;
    logic        head_lost;
    logic        echo_open;
    logic [11:0] echo_lag;
    logic        status_due;
    logic        align_pair;
    logic        result_due;
  } decision_inputs_t;

  bit stale_decision;
  decision_inputs_t decision_taken;
  decision_inputs_t decision_fresh;
  decision_inputs_t decision_history [STALE_TICKS];
  logic [15:0] echo_lag_fresh;
  int decisions_checked = 0;

  // The end-of-epoch compare lags the position by a tick and is only
  // right at a step. +every_epoch_tick checks it in every tick and must
  // fail in the tick after each end of epoch.
  bit every_epoch_tick;

  initial begin
    stale_decision = $test$plusargs("stale_decision");
    every_epoch_tick = $test$plusargs("every_epoch_tick");
  end

  always_comb begin
    echo_lag_fresh = dut.tx_number - dut.echo_frame;
    decision_taken = '{dut.head_valid, dut.head_align, dut.head_lost, dut.echo_open, dut.echo_lag,
                       dut.status_due, dut.align_pair, dut.result_due};
    decision_fresh = '{dut.ring_valid[dut.tx_seq], dut.ring_align[dut.tx_seq], dut.ring_lost[dut.tx_seq],
                       dut.numbered && !echo_lag_fresh[15], echo_lag_fresh[11:0],
                       dut.numbered && dut.tx_number[3:0] == 4'd0,
                       dut.delay_pending && dut.numbered &&
                         (dut.tx_number == dut.delay_frame || dut.tx_number == dut.delay_frame_before),
                       dut.results_enable && dut.numbered && dut.epoch_ready && dut.epoch_started &&
                         dut.epoch_position == 16'd0};
  end

  always @(posedge clk_link) begin
    if (!rst_link && dut.decide) begin
      decisions_checked++;
      check((stale_decision ? decision_history[STALE_TICKS - 1] : decision_taken) == decision_fresh,
            $sformatf("registers behind the decision at cycle %0d: %h, worked out %h", cycles,
                      stale_decision ? decision_history[STALE_TICKS - 1] : decision_taken, decision_fresh));
    end
    if (!rst_link && dut.epoch_ready && (dut.epoch_step || every_epoch_tick))
      check(dut.position_last == (dut.epoch_position == dut.epoch_last),
            $sformatf("last epoch position at cycle %0d", cycles));
    decision_history[0] <= decision_taken;
    for (int i = 1; i < STALE_TICKS; i++)
      decision_history[i] <= decision_history[i - 1];
  end

  // +link_reset resets clk_link alone at RESET_FRAME. Local time restarts,
  // so the parent's frames arrive SHIFT bits earlier in the new count and
  // the next sync must be adopted at once, however far it lies.
  localparam int RESET_FRAME = 445;
  bit link_reset = 0;
  bit probe_loss = 0;
  bit spoiled_type = 0;
  bit type_loss_only = 0;
  bit type_loss_unreported = 0;
  longint shift_bits = 0;

  // Parent script
  typedef struct {
    bit          align_request;
    logic [6:0]  kind;
    logic [47:0] timestamp;
    logic [47:0] payload;
  } parent_frame_t;

  parent_frame_t script [FRAMES];
  longint arrival [FRAMES];
  longint drift [FRAMES];
  longint accept_tick [FRAMES];
  longint type_tick [FRAMES];
  longint lost_tick [FRAMES];
  longint arrival_base;
  int     return_delay_from [$];
  int     return_delay_value [$];
  longint offset_true [3];

  // Frames lost to a probe of the receive side: one requested pair in
  // three, and two result frames, which must still carry their results
  function automatic bit lost_in_probe(input int k);
    return (probe_loss && k >= 100 && k < 290 && script[k].kind == hub_pkg::HT_IDLE &&
            ((script[k].align_request && slot_of(k) % 48 < 16) || k == 280 || k == 288)) ||
           spoiled_in_sweep(k);
  endfunction

  // +spoiled_type loses the frame after every return-delay step's request
  // with its type symbol spoiled, which takes the sweep of R across the type
  // symbol's deadline, then the first frame of every request pair up to the
  // result frames, and two result frames. Status frames away from the
  // deadline (R = 44 to 35) are left alone, so that enough of them are sent.
  function automatic bit spoiled_in_sweep(input int k);
    return spoiled_type && script[k].kind == hub_pkg::HT_IDLE &&
           ((k >= 68 && k < 184 && k % 4 == 0 && (k % 16 != 0 || (k >= 96 && k <= 128))) ||
            (k >= 184 && k < 256 && k % 16 == 4) || k == 296 || k == 312);
  endfunction

  // A probe spoils the type symbol of the odd frames among them, so only
  // the even ones hand their type byte over
  function automatic bit type_lost(input int k);
    return (lost_in_probe(k) && k % 2 == 1) || spoiled_in_sweep(k);
  endfunction

  function automatic longint slot_of(input int k);
    return longint'(SLOT_BASE + k);
  endfunction

  function automatic int return_delay_for(input int k);
    int value = 0;
    foreach (return_delay_from[i])
      if (k >= return_delay_from[i])
        value = return_delay_value[i];
    return value;
  endfunction

  function automatic void set_frame(input int k, input logic [6:0] kind, input logic [47:0] timestamp,
                                    input logic [47:0] payload);
    script[k].kind = kind;
    script[k].timestamp = timestamp;
    script[k].payload = payload;
  endfunction

  function automatic void command_delay(input int k, input int value);
    set_frame(k, hub_pkg::HT_RETURN_DELAY, 48'(slot_of(k + 3)), 48'(value));
    script[k + 2].align_request = 1;
    script[k + 3].align_request = 1;
    return_delay_from.push_back(k + 3);
    return_delay_value.push_back(value);
  endfunction

  function automatic void sync_at(input int k, input longint offset_sixteenths);
    longint rounded;
    longint rounding;
    rounded = (offset_sixteenths + 8) >>> 4;
    rounding = 16 * rounded - offset_sixteenths;
    set_frame(k, hub_pkg::HT_SYNC, 48'(arrival[k] + rounded), {3'd0, 5'(rounding), 40'(slot_of(k))});
  endfunction

  initial begin
    arrival_base = 300 + ($urandom % 160);
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("accept_lag=%d", accept_lag));
    known_from_r = accept_lag < 37 ? 0 : accept_lag - 37;
    link_reset = $test$plusargs("link_reset");
    probe_loss = $test$plusargs("probe_loss");
    spoiled_type = $test$plusargs("spoiled_type");
    type_loss_only = $test$plusargs("type_loss_only");
    type_loss_unreported = $test$plusargs("type_loss_unreported");
    for (int k = 0; k < FRAMES; k++) begin
      arrival[k] = arrival_base + 160 * k + (k >= JUMP_FRAME ? 80 : 0);
      drift[k] = (k >= 300 && k < 340) ? 2 : (k >= 340 && k < 360) ? -3 : 0;
      script[k].align_request = (slot_of(k) % 16 == 4) || (slot_of(k) % 16 == 5);
      type_tick[k] = -1;
      lost_tick[k] = -1;
      accept_tick[k] = longint'(1) << 40;
      set_frame(k, hub_pkg::HT_IDLE, 48'd0, 48'd0);
    end
    set_frame(5, hub_pkg::HT_CONFIG, 48'h02, 48'd1);
    set_frame(8, hub_pkg::HT_PING, 48'(slot_of(8)), 48'h0000_0000_0011);
    command_delay(20, 200);
    set_frame(40, hub_pkg::HT_PING, 48'(slot_of(40)), 48'h0000_0000_0022);
    set_frame(50, hub_pkg::HT_CONFIG, 48'h02, 48'd0);
    offset_true[0] = 16 * 48'h0123_4567_89AB + 5;
    offset_true[1] = offset_true[0] + 16;
    offset_true[2] = offset_true[1] + 16 * 5 + 3;
    sync_at(60, offset_true[0]);
    sync_at(100, offset_true[1]);
    sync_at(140, offset_true[2]);
    // Return delays well below the frame's own reach, one every four
    // frames. The command frame after each change carries a request, and
    // the frame after it is left to the status and default rules.
    foreach (SWEEP[i]) begin
      command_delay(63 + 4 * i, SWEEP[i]);
      script[67 + 4 * i].align_request = 1;
    end
    command_delay(180, 199);
    command_delay(220, 202);
    set_frame(256, hub_pkg::HT_CONFIG, {40'(SLOT_BASE + 272), 8'h01}, {32'(SLOT_BASE + 272), 16'd8});
    set_frame(258, hub_pkg::HT_CONFIG, 48'h03, 48'd1);
    set_frame(261, hub_pkg::HT_CONFIG, 48'h04, 48'd32);
    set_frame(386, hub_pkg::HT_PING, 48'(slot_of(386)), 48'h0000_0000_0033);
    set_frame(420, hub_pkg::HT_CONFIG, 48'h02, 48'd0);
    set_frame(425, hub_pkg::HT_PING, 48'(slot_of(425)), 48'h0000_0000_0044);
    sync_at(440, offset_true[2]);
    sync_at(450, offset_true[2] + 16);
  end

  // Each parent frame is handed over accept_lag bits after its last bit
  // reached our pin, with the time of its first bit
  int next_frame = 0;
  int delivered_index = 0;
  longint down_tick = 0;
  longint back_tick = 0;
  task automatic reset_link();
    longint count_base;
    count_base = cycles - pin_tick;
    @(negedge clk_link) rst_link = 1'b1;
    repeat (8) @(negedge clk_link);
    rst_link = 1'b0;
    repeat (20) @(posedge clk_link);
    shift_bits = 4 * (cycles - pin_tick - count_base);
    for (int k = RESET_FRAME; k < FRAMES; k++)
      arrival[k] -= shift_bits;
  endtask

  initial begin
    wait (next_frame == RESET_FRAME);
    if (link_reset)
      reset_link();
  end

  always @(posedge clk_link) begin
    rx_frame_valid <= 1'b0;
    rx_frame_error <= 1'b0;
    rx_align_window <= 1'b0;
    if (rx_up && next_frame == DOWN_FRAME) begin
      rx_up <= 1'b0;
      down_tick = pin_tick + 1;
    end
    if (!rx_up && next_frame == UP_FRAME && down_tick > 0) begin
      rx_up <= 1'b1;
      back_tick = pin_tick + 1;
    end
    // +type_loss_only drops the loss report at the end of a frame whose
    // type symbol was spoiled, so its loss is known from the type symbol or
    // not at all
    if (next_frame < FRAMES && 4 * pin_tick >= arrival[next_frame] + 160 + accept_lag) begin
      if (!(type_loss_only && type_lost(next_frame))) begin
        if (lost_in_probe(next_frame)) begin
          rx_frame_error <= 1'b1;
          rx_align_window <= plant != "probe";
        end else
          rx_frame_valid <= 1'b1;
        rx_frame <= '{script[next_frame].align_request, script[next_frame].kind,
                      script[next_frame].timestamp, script[next_frame].payload};
        rx_frame_time <= 48'(arrival[next_frame] + drift[next_frame]);
        accept_tick[next_frame] = pin_tick + 1;
        delivered_index <= next_frame;
      end
      next_frame++;
    end
  end

  // Type bytes 36 ticks ahead of their frames
  // A spoiled type symbol is handed over as lost at the same time, with a
  // request bit opposite to the parent's, which the crate side must not
  // use. The probe plant hides the window, so nothing is handed over, and
  // +type_loss_unreported hands nothing over either, as a receive side
  // without the loss report does.
  int next_type = 0;
  always @(posedge clk_link) begin
    rx_type_valid <= 1'b0;
    rx_type_lost <= 1'b0;
    if (next_type < FRAMES && 4 * pin_tick >= arrival[next_type] + 160 + accept_lag - 4 * TYPE_AHEAD_TICKS) begin
      if (!type_lost(next_type)) begin
        rx_type_valid <= 1'b1;
        rx_type_align <= script[next_type].align_request;
        rx_type_time <= 24'(arrival[next_type] + drift[next_type]);
        type_tick[next_type] = pin_tick + 1;
      end else if (plant != "probe" && !type_loss_unreported) begin
        rx_type_lost <= 1'b1;
        rx_type_align <= !script[next_type].align_request;
        rx_type_time <= 24'(arrival[next_type] + drift[next_type]);
        lost_tick[next_type] = pin_tick + 1;
      end
      next_type++;
    end
  end

  // Numbering handed to the receive side three ticks after each frame
  int slot_reports = 0;
  logic [3:0] delivered;
  int delivered_frame [4];
  always @(posedge clk_link) begin
    delivered <= {delivered[2:0], rx_frame_valid};
    delivered_frame[0] <= delivered_index;
    for (int i = 1; i < 4; i++)
      delivered_frame[i] <= delivered_frame[i - 1];
    if (parent_slot_valid) begin
      slot_reports++;
      check(delivered[2], "parent slot three ticks after the frame");
      if (!link_reset || delivered_frame[2] < RESET_FRAME) begin
        check(parent_slot == 40'(slot_of(delivered_frame[2]) + (plant == "slot" ? 1 : 0)),
              $sformatf("parent slot %0d for frame %0d", parent_slot, delivered_frame[2]));
        check(parent_slot_start_time == 48'(arrival[delivered_frame[2]]),
              $sformatf("parent slot start time for frame %0d", delivered_frame[2]));
      end
    end
  end

  // Pin samples, mid-bit, named by local bit time
  bit pin_bits [longint];

  task automatic sample_tick(input longint tick);
    #(ECLK_HALF_PS / 2 - SCLK_SKEW_PS);
    for (int i = 0; i < 4; i++) begin
      pin_bits[4 * tick + i] = up_ptxd_pad;
      #(ECLK_HALF_PS);
    end
  endtask

  always @(posedge clk_link) begin
    // Samples keep the count from before a clk_link reset
    automatic longint tick = longint'(time_info.tick) - 1 + shift_bits / 4;
    if (!rst_link)
      fork
        sample_tick(tick);
      join_none
  end

  // Offset hand-over to the time base
  longint adopted_delta [$];
  longint adopted_fraction [$];
  longint adopted_boundary [$];
  longint adopted_pin_slot [$];
  always @(posedge clk_link)
    if (offset_valid) begin
      adopted_delta.push_back(longint'(offset_delta));
      adopted_fraction.push_back(longint'($signed(offset_fraction)));
      adopted_boundary.push_back(longint'(offset_boundary_slot));
      adopted_pin_slot.push_back((pin_tick - 1) / 40);
    end

  longint offset_switch_slot [$];
  logic [47:0] last_next_offset = '0;
  always @(posedge clk_link) begin
    if (time_info.next_offset != last_next_offset)
      offset_switch_slot.push_back(longint'(time_info.slot));
    last_next_offset <= time_info.next_offset;
  end

  // Register access on clk_sys
  int slowest_ack = 0;
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] value, output bit unmapped);
    int waited;
    @(negedge clk_sys);
    reg_select = 1'b1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk_sys);
    reg_req = 1'b0;
    reg_select = 1'b0;
    waited = 1;
    while (!reg_ack && waited < 16) begin
      @(negedge clk_sys);
      waited++;
    end
    check(reg_ack, $sformatf("register 0x%04h acknowledged within 16 cycles", address));
    if (waited > slowest_ack)
      slowest_ack = waited;
    value = reg_rdata;
    unmapped = reg_unmapped;
    @(negedge clk_sys);
  endtask

  // Frame decoding from the pin samples
  function automatic bit decode_frame(input longint start, output model_pkg::frame_t frame, output bit comma);
    logic [9:0] code;
    logic [11:0] entry;
    logic [127:0] bytes;
    logic [15:0] crc;
    bit ok;
    ok = 1;
    for (int s = 0; s < 16; s++) begin
      for (int b = 0; b < 10; b++)
        code[9 - b] = pin_bits.exists(start + 10 * s + b) ? pin_bits[start + 10 * s + b] : 1'b0;
      if (s == 0)
        comma = model_pkg::is_comma(code);
      entry = model_pkg::decode_8b10b(code, 1'b0);
      if (entry[11:10] == 2'd0)
        entry = model_pkg::decode_8b10b(code, 1'b1);
      if (entry[11:10] == 2'd0)
        ok = 0;
      bytes[8 * (15 - s) +: 8] = entry[7:0];
    end
    frame = bytes[119:16];
    crc = model_pkg::frame_crc(model_pkg::frame_t'(bytes[119:16]));
    return ok && comma && crc == bytes[15:0];
  endfunction

  // Expected frames
  // The parent's align request and every setting count from three ticks
  // after the frame was handed over, and a frame is decided six ticks
  // before the tick in which it starts.
  function automatic longint start_of(input int k);
    return arrival[k] + 100 + longint'(return_delay_for(k)) + (plant == "turnaround" ? 1 : 0);
  endfunction

  function automatic longint decision_of(input int k);
    return (start_of(k) >>> 2) - 6;
  endfunction

  function automatic bit in_force(input int setting_frame, input int k);
    return accept_tick[setting_frame] + 3 <= decision_of(k);
  endfunction

  // The align request also counts from four ticks after the type byte
  function automatic bit type_in_force(input int k);
    return type_tick[k] >= 0 && type_tick[k] + 4 <= decision_of(k);
  endfunction

  function automatic bit request_known(input int k);
    return in_force(k, k) || type_in_force(k);
  endfunction

  // A loss handed over with the type symbol counts from four ticks after it
  function automatic bit lost_in_force(input int k);
    return lost_tick[k] >= 0 && lost_tick[k] + 4 <= decision_of(k);
  endfunction

  function automatic bit is_pair(input int k);
    foreach (return_delay_from[i])
      if (k == return_delay_from[i] || k == return_delay_from[i] - 1)
        return 1;
    return 0;
  endfunction

  int echoes_seen = 0;
  int statuses_seen = 0;
  int results_seen = 0;
  int aligns_requested = 0;
  int early_honoured = 0;
  int lowest_honoured = -1;
  int highest_missed = -1;
  int spoiled_checked = 0;
  int spoiled_type_only = 0;
  int spoiled_results = 0;
  int spoiled_unknown = 0;
  int lowest_spoiled_answered = -1;
  int highest_spoiled_unknown = -1;

  // Frames are numbered from the first ping, and again after the grid
  // jump and after the receive side comes back
  function automatic bit numbered(input int k);
    if (k < JUMP_FRAME)
      return k >= 8 && in_force(8, k);
    else if (k < DOWN_FRAME)
      return k >= 386 && in_force(386, k);
    else
      return k >= 425 && in_force(425, k);
  endfunction

  // Up to five frames after a numbering change may go without a result
  function automatic bit result_settling(input int k);
    return (k >= 386 && k < 386 + 7) || (k >= 425 && k < 425 + 7);
  endfunction

  function automatic bit skipped(input int k);
    return (k >= JUMP_FRAME - 3 && k < 386) || (k >= DOWN_FRAME - 2 && k < UP_FRAME + 3);
  endfunction

  task automatic check_stream();
    int pings [4];
    int echo_index;
    bit training;
    bit results;
    bit echo_waiting;
    pings = '{8, 40, 386, 425};
    echo_index = 0;
    for (int k = 9; k < (link_reset ? RESET_FRAME - 2 : FRAMES - 4); k++) begin
      model_pkg::frame_t frame;
      bit comma;
      bit good;
      bit known;
      bit is_align;
      logic [6:0] expected;
      logic [6:0] fallback;
      longint start;
      if (skipped(k))
        continue;
      start = start_of(k);
      good = decode_frame(start, frame, comma);
      // Frame F - 1 of a shrink is cut
      if (is_pair(k) && !is_pair(k - 1) && return_delay_for(k + 1) < return_delay_for(k)) begin
        check(comma, $sformatf("frame %0d starts with a comma at bit %0d", k, start));
        continue;
      end
      check(good, $sformatf("frame %0d decodes at bit %0d", k, start));
      if (!good)
        continue;

      // Rules in order
      training = k < DOWN_FRAME ? !in_force(50, k) : !in_force(420, k);
      results = numbered(k) && in_force(256, k) && in_force(258, k) && k - 272 >= 8 && (k - 272) % 8 == 0;
      known = request_known(k);
      is_align = frame.type_byte[6:0] == hub_pkg::CT_ALIGN;
      echo_waiting = echo_index < 4 && k >= pings[echo_index] && in_force(pings[echo_index], k);
      fallback = echo_waiting ? hub_pkg::CT_ECHO :
                 training ? hub_pkg::CT_ALIGN :
                 (numbered(k) && slot_of(k) % 16 == 0) ? hub_pkg::CT_STATUS : hub_pkg::CT_IDLE;

      // A window loss handed over with its spoiled type symbol. The parent's
      // request is unknown, so the frame is an align frame once the loss is
      // known in time, unless it is a result frame, and otherwise goes to
      // the later rules.
      if (lost_tick[k] >= 0) begin
        bit loss_known;
        loss_known = lost_in_force(k) || in_force(k, k);
        expected = is_pair(k) ? hub_pkg::CT_ALIGN :
                   results ? hub_pkg::CT_RESULT :
                   loss_known ? hub_pkg::CT_ALIGN : fallback;
        spoiled_checked++;
        if (loss_known && results)
          spoiled_results++;
        if (loss_known && !in_force(k, k) && !is_pair(k) && !results) begin
          spoiled_type_only++;
          if (lowest_spoiled_answered < 0 || return_delay_for(k) < lowest_spoiled_answered)
            lowest_spoiled_answered = return_delay_for(k);
        end
        if (!loss_known) begin
          spoiled_unknown++;
          if (return_delay_for(k) > highest_spoiled_unknown)
            highest_spoiled_unknown = return_delay_for(k);
        end
        check(frame.type_byte == {1'b0, expected},
              $sformatf("spoiled type symbol of frame %0d lost in a window at R = %0d, handed over in tick %0d, decision in tick %0d: sent 0x%02h, expected 0x%02h",
                        k, return_delay_for(k), lost_tick[k], decision_of(k), frame.type_byte, expected));
      end
      if (return_delay_for(k) >= known_from_r && type_tick[k] >= 0)
        check(known && (is_align || !script[k].align_request),
              $sformatf("align request of frame %0d known in time at R = %0d, sent 0x%02h", k,
                        return_delay_for(k), frame.type_byte));
      if (type_in_force(k) && !in_force(k, k) && !is_pair(k) && !training)
        check(is_align == script[k].align_request,
              $sformatf("early align request %0d of frame %0d at R = %0d, sent 0x%02h, type byte in tick %0d, decision in tick %0d",
                        script[k].align_request, k, return_delay_for(k), frame.type_byte, type_tick[k],
                        decision_of(k)));

      // Requests honoured, by R
      if (script[k].align_request && !is_pair(k) && !training && !lost_in_probe(k)) begin
        if (is_align && (lowest_honoured < 0 || return_delay_for(k) < lowest_honoured))
          lowest_honoured = return_delay_for(k);
        if (!is_align && return_delay_for(k) > highest_missed)
          highest_missed = return_delay_for(k);
        if (is_align && !in_force(k, k))
          early_honoured++;
      end
      if ((known && script[k].align_request) || is_pair(k))
        expected = hub_pkg::CT_ALIGN;
      else if (results)
        expected = hub_pkg::CT_RESULT;
      else
        expected = fallback;
      if (plant == "align" && known && script[k].align_request)
        expected = hub_pkg::CT_IDLE;
      if (known && script[k].align_request)
        aligns_requested++;
      if (results && result_settling(k) && frame.type_byte[6:0] != hub_pkg::CT_RESULT)
        expected = fallback;
      if (lost_tick[k] < 0)
        check(frame.type_byte == {1'b0, expected},
              $sformatf("frame %0d is type 0x%02h, expected 0x%02h", k, frame.type_byte, expected));

      case (frame.type_byte[6:0])
        hub_pkg::CT_ECHO: begin
          int p;
          int crate_choice;
          int taken;
          p = pings[echo_index < 4 ? echo_index : 3];
          echoes_seen++;
          check(frame.timestamp == 48'(slot_of(p)), "echo carries the ping's slot");
          check(frame.payload[15:0] == 16'(17 * (echo_index + 1)), "echo carries the ping's sequence number");
          check(longint'(frame.payload[47:32]) == 16 * (k - p) + (plant == "echo" ? 16 : 0),
                $sformatf("echo wait %0d for ping in frame %0d answered in %0d", frame.payload[47:32], p, k));
          // At most one frame later than a crate's first frame after the
          // ping, not counting frames that rules 2 and 3 took
          crate_choice = p;
          while (start_of(crate_choice) < arrival[p] + 160)
            crate_choice++;
          taken = 0;
          for (int q = crate_choice; q < k; q++)
            taken += int'(is_pair(q) || (request_known(q) && script[q].align_request));
          check(k - crate_choice <= 1 + taken, $sformatf("echo in frame %0d, a crate would use %0d", k, crate_choice));
          echo_index++;
        end
        hub_pkg::CT_STATUS: begin
          statuses_seen++;
          check(frame.payload[8:0] == 9'(return_delay_for(k)), "status carries R");
        end
        hub_pkg::CT_RESULT: begin
          results_seen++;
          check(longint'(frame.timestamp) == (k - 272) / 8 - 1, $sformatf("result epoch of frame %0d", k));
          check(frame.payload == 48'd0, "result payload");
        end
        default: ;
      endcase
    end
  endtask

  // Line held at the last bit across a grown return delay, and nothing
  // on the line before the receive side was up
  task automatic check_gaps();
    foreach (return_delay_from[i]) begin
      int f;
      longint old_end;
      longint new_start;
      f = return_delay_from[i];
      old_end = arrival[f - 1] + 100 + longint'(return_delay_for(f - 1)) + 160;
      new_start = start_of(f);
      if (new_start > old_end)
        for (longint b = old_end; b < new_start; b++)
          check(pin_bits[b] == (plant == "hold" ? !pin_bits[old_end - 1] : pin_bits[old_end - 1]),
                $sformatf("line held at bit %0d of the gap before frame %0d", b - old_end, f));
    end
    for (longint b = 4 * 40; b < arrival[0]; b++)
      check(pin_bits.exists(b) && pin_bits[b] == 1'b0, "line low before the receive side is up");
    for (longint b = 4 * (down_tick + 8); b < 4 * back_tick; b++)
      check(pin_bits.exists(b) && pin_bits[b] == 1'b0, "line low while the receive side is down");
  endtask

  initial begin
    logic [31:0] value;
    bit unmapped;
    longint expected_delta;

    #50000;
    @(negedge clk_link) io_reset = 1'b0;
    repeat (4) @(negedge clk_link);
    rst_link = 1'b0;
    rst_sys = 1'b0;
    wait (pin_tick * 4 >= arrival_base - 200);
    @(posedge clk_link) rx_up <= 1'b1;

    // Held measurement, then the host adopts it
    wait (next_frame > 150);
    check(adopted_delta.size() == 2, $sformatf("%0d adoptions before the host command", adopted_delta.size()));
    register_access(0, 16'h00A0, 32'd0, value, unmapped);
    check(value[6] && value[5], "held measurement and earlier adoption reported");
    register_access(1, 16'h00AC, 32'd1, value, unmapped);
    repeat (400) @(posedge clk_link);
    check(adopted_delta.size() == 3, "host command adopts the held measurement");
    wait (next_frame > 352);
    register_access(0, 16'h00A3, 32'd0, value, unmapped);
    check(value == {16'd3, 16'hFFFD}, $sformatf("UP_ARRIVAL %08h during the drift", value));

    wait (next_frame > 445);
    check(adopted_delta.size() == 3, "the same offset after a retrain is not adopted again");

    wait (next_frame == FRAMES);
    repeat (80 * 10) @(posedge clk_link);

    // Offsets handed to the time base
    check(adopted_delta.size() == 4, $sformatf("%0d adoptions in all", adopted_delta.size()));
    for (int i = 0; i < 4 && i < adopted_delta.size(); i++) begin
      longint truth;
      truth = i < 3 ? offset_true[i] : offset_true[2] + 16 + 16 * shift_bits;
      expected_delta = (truth + 8) >>> 4;
      check(adopted_delta[i] == (expected_delta & 48'hFFFF_FFFF_FFFF) + (plant == "delta" ? 1 : 0),
            $sformatf("adoption %0d delta %0h, expected %0h", i, adopted_delta[i], expected_delta));
      check(adopted_fraction[i] == truth - 16 * expected_delta, $sformatf("adoption %0d fraction", i));
      check(adopted_boundary[i] == adopted_pin_slot[i] + 4 + (plant == "boundary" ? 1 : 0),
            $sformatf("adoption %0d boundary slot %0d, pin slot %0d", i, adopted_boundary[i], adopted_pin_slot[i]));
      if (!(link_reset && i == 3))
        check(i < offset_switch_slot.size() && offset_switch_slot[i] == adopted_boundary[i] - 1,
              $sformatf("time base takes adoption %0d in slot B - 1", i));
    end

    // Registers. After a clk_link reset only the offset adopted since then
    // and the defaults remain.
    begin
      longint truth;
      truth = offset_true[2] + 16 + (link_reset ? 16 * shift_bits : 0);
      expected_delta = (truth + 8) >>> 4;
      register_access(0, 16'h00A4, 32'd0, value, unmapped);
      check(value == 32'(expected_delta), "UP_DELTA_LO");
      register_access(0, 16'h00A5, 32'd0, value, unmapped);
      check(value == {11'd0, 5'(truth - 16 * expected_delta), 16'(expected_delta >> 32)}, "UP_DELTA_HI");
    end
    if (!link_reset) begin
      register_access(0, 16'h00A8, 32'd0, value, unmapped);
      check($signed(value) == 32'sd16, "UP_DELTA_LAST_CHANGE");
    end
    register_access(0, 16'h00AA, 32'd0, value, unmapped);
    check(value == (link_reset ? 32'd1 : 32'd4), $sformatf("UP_DELTA_CHANGES %0d", value));
    register_access(0, 16'h00AB, 32'd0, value, unmapped);
    check(value == (link_reset ? 32'd0 : 32'd1), "UP_DELTA_HELD");
    register_access(0, 16'h00A1, 32'd0, value, unmapped);
    check(value == (link_reset ? 32'd0 : 32'd202), "UP_RETURN_DELAY");
    register_access(0, 16'h00AE, 32'd0, value, unmapped);
    check(value == (link_reset ? 32'd0 : 32'd4) + (plant == "register" ? 1 : 0), $sformatf("UP_ECHOES %0d", value));
    register_access(0, 16'h00B1, 32'd0, value, unmapped);
    check(value == (link_reset ? 32'd0 : 32'd1), $sformatf("UP_RENUMBERS %0d", value));
    register_access(0, 16'h00AF, 32'd0, value, unmapped);
    check(value == (link_reset ? 32'd0 : 32'(return_delay_value.size())), $sformatf("UP_DELAY_CHANGES %0d", value));
    register_access(0, 16'h00AD, 32'd0, value, unmapped);
    check(value == 32'h0001_FF9C, "UP_RESIDUAL");
    register_access(0, 16'h00B2, 32'd0, value, unmapped);
    check(value == (link_reset ? {16'd16, 16'd8} : {16'd32, 16'd8}), "UP_PARENT_CONFIG");
    register_access(0, 16'h00B5, 32'd0, value, unmapped);
    check(unmapped, "0x00B5 unmapped");

    check_stream();
    check_gaps();
    check(slot_reports > 300, $sformatf("%0d parent slot reports", slot_reports));
    check(decisions_checked > 300, $sformatf("%0d decisions checked", decisions_checked));
    check(echoes_seen == 4 && statuses_seen > 10 && results_seen > 10 && aligns_requested > 20,
          $sformatf("coverage: %0d echoes, %0d status, %0d results, %0d align requests", echoes_seen,
                    statuses_seen, results_seen, aligns_requested));
    check(early_honoured > 0, "no align request honoured through the type byte alone");
    // The last spoiled frame of the sweep is at R = 1, which lies below
    // the type symbol's deadline at every arrival phase once the deadline
    // at the latest phase is R = 7 or more
    if (spoiled_type)
      check(spoiled_type_only > 0 && spoiled_results > 0 && (spoiled_unknown > 0 || known_from_r < 7),
            $sformatf("coverage of spoiled type symbols: %0d known through the type symbol alone, %0d on result frames, %0d not known in time",
                      spoiled_type_only, spoiled_results, spoiled_unknown));

    $display("arrival phase %0d bits, %0d checks, %0d echoes, %0d status, %0d results, %0d align requests, acknowledge after %0d cycles at most",
             arrival_base % 160, checks, echoes_seen, statuses_seen, results_seen, aligns_requested, slowest_ack);
    // Hand-over as the receive bench measures it, to the clk_link edge
    // that takes it, which opens the pin tick after the hand-over tick
    $display("hand-over %0d bits after the frame's last bit at the pin, %0d after the type symbol's (accept lag %0d)",
             4 * (accept_tick[201] + 1) - arrival[201] - 160, 4 * (type_tick[201] + 1) - arrival[201] - 20, accept_lag);
    $display("align requests honoured from R = %0d, missed up to R = %0d, %0d honoured through the type byte alone, known from R = %0d at any arrival phase",
             lowest_honoured, highest_missed, early_honoured, known_from_r);
    if (spoiled_checked > 0)
      $display("spoiled type symbols: %0d checked, %0d answered through the type symbol alone from R = %0d, %0d on result frames, %0d not known in time up to R = %0d",
               spoiled_checked, spoiled_type_only, lowest_spoiled_answered, spoiled_results, spoiled_unknown,
               highest_spoiled_unknown);
    if (errors == 0)
      $display("PASS tb_upstream_crate_side");
    else
      $display("FAIL tb_upstream_crate_side: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_upstream_crate_side: time-out");
    $finish;
  end

endmodule
