// Logic of one crate link port, without the I/O primitives
//
// The port trains its link alone: a tap scan on align frames finds the eye,
// a comma search the frame, and a ping the round trip, from which the crate's
// return delay is set so that its frames land on the common receive grid.
// When up it delivers result frames, keeps the sample centred with edge
// probes in align windows and follows drift by whole bits with eye changes.
// Offsets that depend on the I/O primitives come in as parameters.
`default_nettype none
module link_port_core
  import hub_pkg::*;
#(
  parameter int IDDR_LATENCY_TICKS  = 1,
  parameter int ODDR_LATENCY_TICKS  = 1,
  parameter int DELAYF_EFFECT_TICKS = 1,
  parameter logic DELAYF_DIRECTION_UP = 1'b0
) (
  input  logic         clk_link,
  input  logic         rst_link_ahead,
  input  logic         rst_link_set,

  input  port_time_t   port_time,
  input  logic         trigger_valid,
  input  logic [47:0]  trigger_time,
  input  logic [47:0]  trigger_code,

  input  logic         merged_valid,
  input  logic         merged_group,
  input  logic [95:0]  merged_frame,

  output logic         result_valid,
  output logic         result_group,
  output logic [47:0]  result_epoch,
  output logic [47:0]  result_payload,

  /* verilator lint_off UNUSEDSIGNAL */
  input  link_config_t link_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         clear_counters,
  output link_status_t status,
  output link_event_t  events,

  input  logic [3:0]   rx_word,
  output logic [3:0]   tx_word,
  output logic         delay_loadn,
  output logic         delay_move,
  output logic         delay_direction
);

  // Release flops, one per block
  // Each is set with rst_link and loads its value a tick ahead, so it falls
  // on the same edge as rst_link. A copy of its own keeps every block's
  // reset net short.
  logic rst_link;
  logic receiver_reset;
  logic tracker_reset;
  logic transmitter_reset;

  replica_reset state_release (.clk(clk_link), .set(rst_link_set), .d(rst_link_ahead), .q(rst_link));
  replica_reset receiver_release (.clk(clk_link), .set(rst_link_set), .d(rst_link_ahead), .q(receiver_reset));
  replica_reset tracker_release (.clk(clk_link), .set(rst_link_set), .d(rst_link_ahead), .q(tracker_reset));
  replica_reset transmitter_release (.clk(clk_link), .set(rst_link_set), .d(rst_link_ahead), .q(transmitter_reset));

  // Pipeline offsets in ticks. RX_PIPE runs from the sampling plane to the
  // aligned receive word, TX_LEAD from the transmit tick count to the pins.
  localparam int RX_FABRIC_STAGES = 2;
  localparam int RX_PIPE = IDDR_LATENCY_TICKS + RX_FABRIC_STAGES;
  localparam int TX_FABRIC_STAGES = 1;
  localparam int TX_LEAD = TX_FABRIC_STAGES + ODDR_LATENCY_TICKS;
  localparam int SAMPLE_LAG = DELAYF_EFFECT_TICKS + RX_PIPE;

  // Crate frame n starts at the sampling plane at tick 15 of slot n + 2
  localparam int GRID_TICK = (D_RX_BITS / 4) % SLOT_TICKS;
  localparam int GRID_START_TICK = (GRID_TICK + RX_PIPE) % SLOT_TICKS;
  // A window is commanded three ticks before its first move, and that move
  // must reach the sample at the second tick of the window
  localparam int WINDOW_COMMAND_TICK = (GRID_TICK + SLOT_TICKS - 2 - DELAYF_EFFECT_TICKS) % SLOT_TICKS;
  localparam int RESULT_TICK = 25;
  localparam int RESULT_LOAD_TICK = RESULT_TICK - 1;

  // A centred sample is taken half a bit after the leading edge of its bit,
  // and the round trip is counted to that edge
  localparam int SAMPLE_CENTRE_SIXTEENTHS = 8;

  localparam int DOWN_FRAMES = 8;
  localparam int GRID_FRAMES = 4;
  localparam int PING_INTERVAL_SLOTS = 256;
  localparam int PING_TRIES = 4;

  initial begin
    // A frame is done four ticks after its last word is aligned
    if (GRID_TICK + RX_PIPE + 4 >= RESULT_LOAD_TICK)
      $error("receive pipeline too long for the result tick");
  end

  typedef enum logic [3:0] {
    DISABLED, START, SEARCH, SCAN, CENTRE_SET, ALIGN, PING, ECHO_WAIT, COMPUTE,
    SET_DELAY, DELAY_WAIT, GRID_CHECK, SYNC, UP
  } link_state_t;

  // Binary, not one-hot. Yosys's FSM extraction folds the reset into the
  // next-state logic, where it reached the state flops through seven LUT
  // levels. Left alone, the reset goes to their LSR pins.
  (* fsm_encoding = "none" *) link_state_t state;

  // Receiver
  logic        search;
  logic        grid_mode;
  logic        locked;
  logic [1:0]  bit_delay;
  logic [3:0]  aligned_word;
  logic        aligned_previous;
  logic [5:0]  frame_tick;
  logic        frame_done;
  logic        frame_accepted;
  logic        frame_code_error;
  logic        frame_disparity_error;
  logic        frame_crc_error;
  // Received type bit 7 is checked in the receiver, and only the low tick
  // bits of the frame start take part in the round trip
  /* verilator lint_off UNUSEDSIGNAL */
  frame_t      frame;
  logic [23:0] frame_start_tick;
  /* verilator lint_on UNUSEDSIGNAL */

  link_receiver #(.GRID_START_TICK(GRID_START_TICK), .START_AT_DECODE(1'b1)) receiver (
    .clk(clk_link), .rst(receiver_reset),
    .raw_word(rx_word), .slot_tick(port_time.slot_tick), .tick_low({2'b00, port_time.tick_low}),
    .search, .grid_mode, .locked, .bit_delay,
    .aligned_word, .aligned_previous, .frame_tick,
    /* verilator lint_off PINCONNECTEMPTY */
    .frame_tick_zero(),
    /* verilator lint_on PINCONNECTEMPTY */
    .frame_done, .frame_accepted, .frame_code_error, .frame_disparity_error, .frame_crc_error,
    .frame, .frame_start_tick,
    /* verilator lint_off PINCONNECTEMPTY */
    .type_done(), .type_ok(), .type_byte(), .type_start_tick()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Eye tracker
  logic        goto_request;
  logic [6:0]  goto_tap;
  logic        scan_request;
  logic        probe_start;
  logic        change_start;
  logic        tracker_active;
  logic        tracker_busy;
  logic        scan_done;
  logic        scan_ok;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]  tap;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  centre;
  logic [7:0]  taps_per_bit;
  logic [7:0]  eye_width;
  logic        change_needed;
  logic        closure;
  logic        centre_fail;

  link_eye_tracker #(.SAMPLE_LAG(SAMPLE_LAG), .DIRECTION_UP(DELAYF_DIRECTION_UP)) tracker (
    .clk(clk_link), .rst(tracker_reset),
    .delay_loadn, .delay_move, .delay_direction,
    .aligned_word, .aligned_previous, .frame_tick,
    .goto_request, .goto_tap, .scan_request, .probe_start, .change_start, .busy(tracker_active),
    .scan_done, .scan_ok, .tap, .centre, .taps_per_bit, .eye_width, .change_needed,
    .closure, .centre_fail
  );

  // Transmitter
  logic        up;
  logic        align_all;
  logic        align_fill;
  logic        delay_request;
  logic [8:0]  delay_value;
  logic        delay_sent;
  logic [2:0]  delay_distance;
  logic        sync_request;
  logic [15:0] sync_offset;
  logic [4:0]  sync_rounding;
  logic [23:0] one_way_parent;
  logic        sync_sent;
  logic [2:0]  config_request;
  logic        config_training;
  logic [1:0]  config_results;
  logic [2:0]  config_sent;
  logic        ping_request;
  logic [31:0] ping_sequence;
  logic [31:0] next_sequence;
  logic        ping_sent;
  logic [39:0] ping_slot;
  logic        decided;
  logic        decided_align;

  link_transmitter #(.TX_LEAD(TX_LEAD)) transmitter (
    .clk(clk_link), .rst(transmitter_reset), .port_time,
    .merged_valid, .merged_group, .merged_frame,
    .trigger_enable(up), .trigger_valid, .trigger_time, .trigger_code,
    .align_all, .align_fill(align_fill), .group2_enable(link_config.group2_enable),
    .delay_request, .delay_value, .delay_sent, .delay_distance,
    .sync_request, .sync_offset, .sync_rounding, .sync_sent,
    .config_request, .config_training, .config_results, .config_sent,
    .ping_request, .ping_sequence, .ping_sent, .ping_slot,
    .decided, .decided_align, .tx_word
  );

  // Registered so that the tracker state stays out of the training logic depth
  always_ff @(posedge clk_link)
    tracker_busy <= tracker_active;

  // Align and result histories: bit k describes the frame decided k slots
  // before the last. On the grid, the frame done in a slot is the one
  // decided three before the last, so bit 3 goes with it.
  logic [3:0] align_history;
  logic [3:0] result_history;
  logic [3:0] group2_history;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      align_history <= 4'd0;
      result_history <= 4'd0;
      group2_history <= 4'd0;
    end else if (decided) begin
      align_history <= {align_history[2:0], decided_align};
      result_history <= {result_history[2:0], port_time.next_result_slot};
      group2_history <= {group2_history[2:0], port_time.next_group2_result_slot};
    end
  end

  // Slot and tick events
  logic window_tick;
  logic result_tick;
  logic slot_start;

  assign window_tick = port_time.slot_tick == 6'(WINDOW_COMMAND_TICK);
  assign result_tick = port_time.slot_tick == 6'(RESULT_LOAD_TICK);
  assign slot_start  = port_time.slot_tick == 6'd0;

  // Align windows
  logic        window_started;
  logic        at_change_slot;
  logic        change_pending;
  logic [2:0]  change_holdoff;
  logic [3:0]  delay_age;
  logic        window_pair;
  logic        change_window;

  // At the window tick of slot s, bits 1 and 2 of the history are crate
  // frames s - 1 and s - 2
  assign window_pair   = align_history[2] && align_history[1];
  assign change_window = change_pending && window_pair && at_change_slot;

  // Round trip arithmetic
  logic [4:0]  compute_step;
  logic [15:0] echo_wait;
  logic [1:0]  echo_delay;
  logic [23:0] raw_round_trip;
  logic [11:0] divide_remainder;
  logic [11:0] divide_quotient;
  logic [11:0] divide_dividend;
  logic [12:0] divide_trial;
  logic [23:0] round_trip;
  logic [23:0] one_way;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] one_way_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  new_delay;
  logic        measured;
  logic        compute_done;
  logic        delay_in_range;
  logic        computing;

  // Training control
  // Every state that reads the timer flags restarts the timer on entry and
  // leaves within 16 slots, so ten bits are enough
  logic [9:0]  state_timer;
  logic        time_at_8, time_over_2, time_over_3, time_over_10, time_at_400, time_under_slot;
  logic        time_at_8_slots, time_at_16_slots;
  logic        at_start_slot;
  logic        at_grid_slot;
  logic [1:0]  search_attempt;
  logic [2:0]  ping_attempt;
  logic [2:0]  good_frames;
  logic [3:0]  bad_frames;
  logic [7:0]  ping_timer;
  logic        ping_due;
  logic        ping_outstanding;
  logic        issued;
  logic        retrain_previous;
  logic        retrain_edge;
  logic        go_down;
  logic        echo_match;
  logic        epoch_changed;
  logic        frame_counted;
  logic [8:0]  return_delay;
  logic [15:0] sent_epoch_length;
  logic [39:0] sent_epoch_origin;
  logic [1:0]  sent_results;
  logic [15:0] synced_offset;
  logic [6:0]  search_tap;

  assign retrain_edge = link_config.retrain && !retrain_previous;
  // Value of configuration key 0x03: bit 0 results, bit 1 group 2
  logic [1:0] results_setting;
  assign results_setting = {link_config.group2_enable, link_config.results_enable};
  assign next_sequence = ping_sequence + 32'd1;
  // The timer flags are registered from the count, so they are cleared
  // together with it when a state or an attempt starts
  task automatic restart_timer();
    state_timer <= 10'd0;
    time_at_8 <= 1'b0;
    time_over_2 <= 1'b0;
    time_over_3 <= 1'b0;
    time_over_10 <= 1'b0;
    time_at_400 <= 1'b0;
    time_under_slot <= 1'b1;
    time_at_8_slots <= 1'b0;
    time_at_16_slots <= 1'b0;
  endtask
  assign up = state == UP;
  assign align_fill = state == START || state == SEARCH || state == SCAN || state == CENTRE_SET;
  // Echo check a tick after the frame, whose fields hold for a whole slot
  always_ff @(posedge clk_link)
    if (rst_link)
      echo_match <= 1'b0;
    else
      echo_match <= frame_done && frame_accepted && frame.kind == CT_ECHO &&
                    frame.timestamp[39:0] == ping_slot && frame.payload[31:0] == ping_sequence;
  // A result is taken only in its own frame, 0x42 in a group-1 result frame
  // and 0x45 in a group-2 result frame while group 2 is enabled. Any other
  // is refused as a frame of a type not expected there.
  logic frame_ok;
  logic result_kind;
  logic result_placed;

  assign result_kind = frame.kind == CT_RESULT || frame.kind == CT_RESULT_GROUP2;
  assign result_placed = (frame.kind == CT_RESULT && result_history[3]) ||
                         (frame.kind == CT_RESULT_GROUP2 && group2_history[3] && link_config.group2_enable);
  assign frame_ok = frame_accepted && (!result_kind || result_placed);

  // Frame counts a tick after the frame, which keeps the type compares out
  // of the counter enables. Align-requested frames are skipped in the error
  // counts because probes sample them away from the centre.
  logic frame_checked;
  logic frame_good;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      frame_checked <= 1'b0;
      frame_counted <= 1'b0;
    end else begin
      frame_checked <= frame_done;
      frame_counted <= frame_done && !align_history[3];
    end
    frame_good <= frame_ok;
  end
  // Registered, so the link goes down a tick after its cause. The second
  // term keeps a cause in the following tick from counting twice.
  always_ff @(posedge clk_link)
    if (rst_link)
      go_down <= 1'b0;
    else
      go_down <= !go_down && up &&
                 ((frame_counted && !frame_good && bad_frames == 4'(DOWN_FRAMES - 1)) ||
                  centre_fail || retrain_edge);
  assign search_tap = (search_attempt == 2'd0) ? 7'd64 : (search_attempt == 2'd1) ? 7'd24 : 7'd104;
  always_ff @(posedge clk_link) begin
    epoch_changed <= port_time.epoch_length != sent_epoch_length || port_time.epoch_origin != sent_epoch_origin;
    sync_offset <= 16'((one_way_parent + 24'd8) >> 4) | ({16{one_way_parent[23]}} & 16'hF000);
    sync_rounding <= 5'd8 - {1'b0, 4'(one_way_parent + 24'd8)};
    at_start_slot <= !delay_sent && !delay_age[3] && delay_age >= 4'd5;
    at_grid_slot <= delay_age == 4'd4;
    at_change_slot <= delay_age == 4'd2;
  end
  // Age of the last return-delay frame, next_slot less the F it names, from
  // the tick after it was sent. F is 3 to 6 slots past next_slot, so the age
  // starts at minus that distance and steps with next_slot, which makes each
  // check above a compare with a constant instead of a sum and a slot
  // compare. It stops at 7, so the start state can wait any number of slots
  // past F + 5 for its configuration frames without the age wrapping.
  always_ff @(posedge clk_link)
    if (rst_link)
      delay_age <= 4'd7;
    else if (delay_sent)
      delay_age <= 4'd0 - {1'b0, delay_distance};
    else if (port_time.slot_tick == 6'(SLOT_TICKS - 1) && delay_age != 4'd7)
      delay_age <= delay_age + 4'd1;

  // The parent's fraction joins the one-way delay before the one rounding
  always_ff @(posedge clk_link)
    one_way_parent <= one_way + {{19{port_time.next_offset_fraction[4]}}, port_time.next_offset_fraction};

  assign divide_trial = {divide_remainder, divide_dividend[11]} - {5'd0, taps_per_bit};

  always_ff @(posedge clk_link) begin
    search <= 1'b0;
    goto_request <= 1'b0;
    scan_request <= 1'b0;
    probe_start <= 1'b0;
    change_start <= 1'b0;
    retrain_previous <= link_config.retrain;
    if (rst_link) begin
      state <= DISABLED;
      grid_mode <= 1'b0;
      align_all <= 1'b0;
      delay_request <= 1'b0;
      delay_value <= 9'd0;
      sync_request <= 1'b0;
      config_request <= 3'd0;
      config_training <= 1'b0;
      config_results <= 2'b00;
      ping_request <= 1'b0;
      ping_sequence <= 32'd0;
      ping_outstanding <= 1'b0;
      return_delay <= 9'd0;
      change_pending <= 1'b0;
      window_started <= 1'b0;
      issued <= 1'b0;
      search_attempt <= 2'd0;
      ping_attempt <= 3'd0;
      restart_timer();
      bad_frames <= 4'd0;
      good_frames <= 3'd0;
      ping_timer <= 8'd0;
      ping_due <= 1'b0;
      change_holdoff <= 3'd0;
    end else begin
      state_timer <= state_timer + 10'd1;
      time_at_8 <= state_timer == 10'd7;
      time_over_2 <= time_over_2 || state_timer == 10'd2;
      time_over_3 <= time_over_3 || state_timer == 10'd3;
      time_over_10 <= time_over_10 || state_timer == 10'd10;
      time_at_400 <= state_timer == 10'd399;
      time_under_slot <= time_under_slot && state_timer != 10'(SLOT_TICKS - 1);
      time_at_8_slots <= state_timer == 10'(8 * SLOT_TICKS - 1);
      time_at_16_slots <= state_timer == 10'(16 * SLOT_TICKS - 1);
      if (change_start || probe_start)
        change_holdoff <= 3'd7;
      else if (change_holdoff != 3'd0)
        change_holdoff <= change_holdoff - 3'd1;

      // Sent frames clear their requests
      if (delay_sent) delay_request <= 1'b0;
      if (sync_sent)  sync_request <= 1'b0;
      config_request <= config_request & ~config_sent;
      if (ping_sent) begin
        ping_request <= 1'b0;
        ping_outstanding <= 1'b1;
      end

      // Windows, one per align-requested pair of crate frames
      if (window_tick) begin
        window_started <= 1'b0;
        if (up && change_window) begin
          change_start <= 1'b1;
          window_started <= 1'b1;
        end else if (up && window_pair && !window_started && !change_pending && !delay_request) begin
          probe_start <= 1'b1;
          window_started <= 1'b1;
        end
      end

      case (state)
        DISABLED: begin
          grid_mode <= 1'b0;
          if (link_config.enable) begin
            state <= START;
            issued <= 1'b0;
            search_attempt <= 2'd0;
          end
        end

        // Results off, training on, return delay 0, delay line at its static tap
        START: begin
          grid_mode <= 1'b0;
          align_all <= 1'b1;
          if (!issued) begin
            issued <= 1'b1;
            goto_request <= 1'b1;
            goto_tap <= 7'(TAP_STATIC);
            config_training <= 1'b1;
            config_results <= 2'b00;
            config_request <= 3'b110;
            delay_value <= 9'd0;
            delay_request <= 1'b1;
          end else if (delay_sent) begin
            return_delay <= 9'd0;
          end else if (!delay_request && config_request == 3'd0 && !tracker_busy &&
                       at_start_slot) begin
            state <= SEARCH;
            issued <= 1'b0;
          end
        end

        // Comma search at three taps half a bit apart
        SEARCH: begin
          if (!issued) begin
            issued <= 1'b1;
            restart_timer();
            goto_request <= 1'b1;
            goto_tap <= search_tap;
          end else if (time_at_8) begin
            search <= 1'b1;
          end else if (time_over_10 && locked && !tracker_busy) begin
            state <= SCAN;
            issued <= 1'b0;
          end else if (time_at_400) begin
            issued <= 1'b0;
            if (search_attempt == 2'd2) begin
              search_attempt <= 2'd0;
              state <= START;
            end else begin
              search_attempt <= search_attempt + 2'd1;
            end
          end
        end

        SCAN: begin
          if (!issued) begin
            issued <= 1'b1;
            scan_request <= 1'b1;
          end else if (scan_done) begin
            issued <= 1'b0;
            state <= link_state_t'(scan_ok ? CENTRE_SET : START);
          end
        end

        CENTRE_SET: begin
          if (!issued) begin
            issued <= 1'b1;
            restart_timer();
            goto_request <= 1'b1;
            goto_tap <= centre;
          end else if (time_over_3 && !tracker_busy) begin
            search <= 1'b1;
            issued <= 1'b0;
            state <= ALIGN;
            restart_timer();
          end
        end

        ALIGN: begin
          align_all <= 1'b1;
          if (locked && time_over_2) begin
            align_all <= 1'b0;
            ping_attempt <= 3'd0;
            state <= PING;
          end else if (time_at_400) begin
            state <= START;
          end
        end

        PING: begin
          if (!ping_request && !ping_outstanding) begin
            ping_request <= 1'b1;
            ping_sequence <= next_sequence;
          end else if (ping_sent) begin
            state <= ECHO_WAIT;
            restart_timer();
          end
        end

        ECHO_WAIT: begin
          if (echo_match) begin
            ping_outstanding <= 1'b0;
            state <= COMPUTE;
          end else if (time_at_16_slots) begin
            ping_outstanding <= 1'b0;
            ping_attempt <= ping_attempt + 3'd1;
            state <= link_state_t'((ping_attempt == 3'(PING_TRIES - 1)) ? START : PING);
          end
        end

        COMPUTE: begin
          if (compute_done) begin
            if (!delay_in_range) begin
              state <= START;
            end else begin
              issued <= 1'b0;
              state <= SET_DELAY;
            end
          end
        end

        SET_DELAY: begin
          if (!issued) begin
            issued <= 1'b1;
            delay_value <= new_delay[8:0];
            delay_request <= 1'b1;
          end else if (delay_sent) begin
            state <= DELAY_WAIT;
          end
        end

        // Frame F reaches the sampling plane in slot F + 2, so the receiver
        // moves to the grid at the start of slot F + 3
        DELAY_WAIT: begin
          if (port_time.slot_tick == 6'd1 && at_grid_slot) begin
            return_delay <= delay_value;
            grid_mode <= 1'b1;
            good_frames <= 3'd0;
            state <= GRID_CHECK;
            restart_timer();
          end
        end

        // The first frame done after the switch began under the old alignment
        GRID_CHECK: begin
          if (frame_done && time_under_slot) begin
          end else if (frame_done && !frame_accepted) begin
            state <= START;
            issued <= 1'b0;
          end else if (frame_done && good_frames == 3'(GRID_FRAMES - 1)) begin
            issued <= 1'b0;
            state <= SYNC;
          end else if (frame_done) begin
            good_frames <= good_frames + 3'd1;
          end
          if (time_at_8_slots)
            state <= START;
        end

        SYNC: begin
          if (!issued) begin
            issued <= 1'b1;
            sync_request <= 1'b1;
            synced_offset <= sync_offset;
            config_training <= 1'b0;
            config_results <= results_setting;
            config_request <= 3'b111;
            sent_epoch_length <= port_time.epoch_length;
            sent_epoch_origin <= port_time.epoch_origin;
            sent_results <= results_setting;
          end else if (!sync_request && config_request == 3'd0) begin
            bad_frames <= 4'd0;
            ping_timer <= 8'd0;
            ping_due <= 1'b0;
            state <= UP;
          end
        end

        UP: begin
          // Consecutive frames lost
          if (frame_counted)
            bad_frames <= frame_good ? 4'd0 : bad_frames + 4'd1;

          // Settings the crate must hear about
          if (epoch_changed || link_config.config_update) begin
            sent_epoch_length <= port_time.epoch_length;
            sent_epoch_origin <= port_time.epoch_origin;
            config_request[0] <= 1'b1;
          end
          if (results_setting != sent_results || link_config.config_update) begin
            sent_results <= results_setting;
            config_results <= results_setting;
            config_request[2] <= 1'b1;
          end

          // Eye change: one bit of tap one way, one bit of return delay the other
          // The hold-off covers the ticks before the registered busy rises
          if (change_needed && !change_pending && !delay_request && !ping_request && !ping_outstanding &&
              !tracker_busy && change_holdoff == 3'd0) begin
            delay_value <= (centre > 7'(EYE_CHANGE_HIGH)) ? return_delay + 9'd1 : return_delay - 9'd1;
            delay_request <= 1'b1;
          end
          if (delay_sent)
            change_pending <= 1'b1;
          if (change_start) begin
            change_pending <= 1'b0;
            return_delay <= delay_value;
            sync_request <= 1'b1;
          end

          // New offset to the parent
          if (port_time.offset_changed)
            sync_request <= 1'b1;

          // A new one-way delay in whole bits, from an asymmetry write or a
          // periodic ping, is passed on to the crate's time at once
          if (sync_offset != synced_offset) begin
            synced_offset <= sync_offset;
            sync_request <= 1'b1;
          end

          // Periodic round trip, 256 slots after the last ping. A ping that
          // falls due during an eye change waits for its end.
          if (slot_start)
            ping_timer <= ping_timer + 8'd1;
          if (ping_sent)
            ping_timer <= 8'd0;
          if (slot_start && ping_timer == 8'(PING_INTERVAL_SLOTS - 1))
            ping_due <= 1'b1;
          if (ping_due && !change_pending && !delay_request && !ping_outstanding && !ping_request) begin
            ping_request <= 1'b1;
            ping_due <= 1'b0;
            ping_sequence <= next_sequence;
          end
          if (echo_match && ping_outstanding)
            ping_outstanding <= 1'b0;
          if (ping_outstanding && slot_start && ping_timer == 8'd32)
            ping_outstanding <= 1'b0;

          if (go_down) begin
            grid_mode <= 1'b0;
            change_pending <= 1'b0;
            delay_request <= 1'b0;
            ping_request <= 1'b0;
            ping_outstanding <= 1'b0;
            ping_due <= 1'b0;
            issued <= 1'b0;
            search_attempt <= 2'd0;
            state <= START;
          end
        end

        default: state <= START;
      endcase

      if (!link_config.enable) begin
        state <= DISABLED;
        grid_mode <= 1'b0;
        align_all <= 1'b0;
        delay_request <= 1'b0;
        change_pending <= 1'b0;
        sync_request <= 1'b0;
        ping_request <= 1'b0;
        ping_outstanding <= 1'b0;
        config_request <= 3'd0;
      end
    end
  end

  // The one-way delay follows every asymmetry write without a new ping
  assign one_way_sum = {round_trip[23], round_trip} + {{9{link_config.asymmetry[15]}}, link_config.asymmetry};

  // Held at 0 until the first round trip is written, as the registers show
  // it, so that no gate is needed on the way to the report
  always_ff @(posedge clk_link)
    one_way <= (rst_link || !(measured || (computing && compute_step == 5'd17))) ? 24'd0 : one_way_sum[24:1];

  // Round trip from an echo: RTT = t_e - t_p - T_TA - R - 10 W in bits,
  // then in 1/16 bit less the tap delay 16 C / taps_per_bit
  // The terms are taken off one per tick on a single adder, because an echo
  // comes at most once a slot. Each term is registered a tick before its
  // turn, so the adder starts from flops. The tap delay division runs
  // beside it.
  logic [23:0] accumulator;
  logic [23:0] term;
  logic        shift_step;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] step_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  localparam logic [23:0] ECHO_CONSTANT = 24'(4 * (RX_PIPE + RX_DECODE_TICKS) + T_TA_BITS);

  // Every step subtracts: the inverted term is added with a carry in. At
  // step 7 the sum so far is the raw round trip in bits, and it is taken
  // on in sixteenths.
  assign step_sum = {shift_step ? {accumulator[19:0], 4'd0} : accumulator, 1'b1} + {term, 1'b1};

  always_ff @(posedge clk_link) begin
    compute_done <= 1'b0;
    if (rst_link) begin
      computing <= 1'b0;
      compute_step <= 5'd0;
      round_trip <= 24'd0;
      measured <= 1'b0;
    end else if (echo_match && ping_outstanding && !computing) begin
      computing <= 1'b1;
      compute_step <= 5'd0;
      echo_delay <= bit_delay;
      echo_wait <= frame.payload[47:32];
      accumulator <= {frame_start_tick[21:0], 2'b00};
      term <= ~ECHO_CONSTANT;
      shift_step <= 1'b0;
    end else if (computing) begin
      compute_step <= compute_step + 5'd1;
      if (compute_step <= 5'd7)
        accumulator <= step_sum[24:1];
      shift_step <= compute_step == 5'd6;
      // With a long return delay the echo can go out in a frame numbered
      // before the ping, so the wait is taken as signed
      case (compute_step)
        5'd0: term <= ~{ping_slot[16:0], 7'd0};
        5'd1: term <= ~{ping_slot[18:0], 5'd0};
        5'd2: term <= ~{{5{echo_wait[15]}}, echo_wait, 3'd0};
        5'd3: term <= ~{{7{echo_wait[15]}}, echo_wait, 1'b0};
        5'd4: term <= ~{15'd0, return_delay};
        5'd5: term <= ~{22'd0, echo_delay};
        default: term <= ~24'(SAMPLE_CENTRE_SIXTEENTHS);
      endcase
      case (compute_step)
        5'd0: begin
          divide_dividend <= {1'b0, centre, 4'd0} + {5'd0, taps_per_bit[7:1]};
          divide_remainder <= 12'd0;
          divide_quotient <= 12'd0;
        end
        5'd6: raw_round_trip <= step_sum[24:1];
        5'd16: begin
          round_trip <= accumulator - {12'd0, divide_quotient};
          new_delay <= 10'(D_RX_BITS - T_TA_BITS) - raw_round_trip[9:0];
        end
        5'd17: begin
          delay_in_range <= raw_round_trip[23:9] == 15'd0 && raw_round_trip[8:0] <= 9'(D_RX_BITS - T_TA_BITS) &&
                            !new_delay[9];
          measured <= 1'b1;
          computing <= 1'b0;
          compute_done <= 1'b1;
        end
        default: ;
      endcase
      // Restoring division, one quotient bit per tick
      if (compute_step >= 5'd4 && compute_step < 5'd16) begin
        if (!divide_trial[12])
          divide_remainder <= divide_trial[11:0];
        else
          divide_remainder <= {divide_remainder[10:0], divide_dividend[11]};
        divide_quotient <= {divide_quotient[10:0], !divide_trial[12]};
        divide_dividend <= {divide_dividend[10:0], 1'b0};
      end
    end
  end

  // Results, at tick 25 of slot n + 3 for crate frame n, so a group-2
  // result (frame n + 1) comes a slot after its group-1 result
  // On the grid a frame is done before tick 24 and the receiver holds it
  // for a whole slot, so the result fields are taken straight from the
  // receiver. The port's boundary register samples them with the strobe.
  // Type bit 2 is set for 0x45 and clear for 0x42.
  logic result_held;

  assign result_epoch = frame.timestamp;
  assign result_payload = frame.payload;
  assign result_group = frame.kind[2];

  always_ff @(posedge clk_link) begin
    result_valid <= 1'b0;
    if (rst_link) begin
      result_held <= 1'b0;
    end else begin
      if (up && frame_done && frame_ok && result_kind)
        result_held <= 1'b1;
      if (result_tick) begin
        result_held <= 1'b0;
        result_valid <= result_held && up;
      end
    end
  end

  // Last good delays and counters
  logic [23:0] last_round_trip;
  logic [23:0] last_one_way;
  logic [15:0] frame_errors;
  logic [15:0] eye_changes;
  logic [15:0] retrains;
  logic [15:0] eye_closures;
  logic [15:0] frames_accepted;

  // The carry out of the increment holds a full count, so no separate
  // compare with all ones is needed
  function automatic logic [15:0] saturate(input logic [15:0] count);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'd1;
    return sum[16] ? count : sum[15:0];
  endfunction

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      last_round_trip <= 24'd0;
      last_one_way <= 24'd0;
    end else if (go_down) begin
      last_round_trip <= round_trip;
      last_one_way <= one_way;
    end
    if (rst_link || clear_counters) begin
      frame_errors <= 16'd0;
      eye_changes <= 16'd0;
      retrains <= 16'd0;
      eye_closures <= 16'd0;
      frames_accepted <= 16'd0;
    end else begin
      if (frame_counted && up && !frame_good)     frame_errors <= saturate(frame_errors);
      if (change_start)                             eye_changes <= saturate(eye_changes);
      if (go_down)                                  retrains <= saturate(retrains);
      if (closure && up)                            eye_closures <= saturate(eye_closures);
      if (frame_checked && frame_good)              frames_accepted <= saturate(frames_accepted);
    end
  end

  // Status, straight from the state and counters. The report picks one
  // word from it and registers that, so no full copy is kept.
  // The state code is an OR of state compares, not a case. Yosys makes a
  // ROM of a case with constant outputs and then pulls the state register
  // into its read port, which put the whole next-state logic in front of
  // the report's flops.
  always_comb begin
    status.state = ({4{state == DISABLED}} & LS_DISABLED) |
                   ({4{(state == START || state == SEARCH || state == SCAN || state == CENTRE_SET)}} & LS_TAP_SCAN) |
                   ({4{state == ALIGN}} & LS_WORD_ALIGN) |
                   ({4{(state == PING || state == ECHO_WAIT || state == COMPUTE)}} & LS_PING) |
                   ({4{(state == SET_DELAY || state == DELAY_WAIT)}} & LS_SET_DELAY) |
                   ({4{state == GRID_CHECK}} & LS_GRID_CHECK) |
                   ({4{state == SYNC}} & LS_SYNC) |
                   ({4{state >= UP}} & LS_UP);
    status.up = up;
    status.round_trip = measured ? round_trip : 24'd0;
    status.one_way = one_way;
    status.last_round_trip = last_round_trip;
    status.last_one_way = last_one_way;
    status.return_delay = return_delay;
    status.centre_tap = centre;
    status.taps_per_bit = taps_per_bit;
    status.eye_width = eye_width;
    status.frame_errors = frame_errors;
    status.eye_changes = eye_changes;
    status.retrains = retrains;
    status.eye_closures = eye_closures;
    status.frames_accepted = frames_accepted;
  end

  // Events for the link monitor
  // Frames in align windows are left out of the rejected count, as they are
  // of the error counter, because probes sample them away from the centre.
  logic frame_rejected;

  assign frame_rejected = up && frame_counted && !frame_good;

  always_comb begin
    events.accepted = up && frame_checked && frame_good;
    events.rejected = frame_rejected;
    events.code_error = frame_rejected && frame_code_error;
    events.disparity_error = frame_rejected && frame_disparity_error;
    events.crc_error = frame_rejected && frame_crc_error;
    events.window_error = up && centre_fail;
    events.down = go_down;
    events.eye_change = change_start;
    events.eye_closure = up && closure;
  end

endmodule

`default_nettype wire
