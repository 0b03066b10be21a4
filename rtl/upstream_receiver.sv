// Receive side of the upstream port, in clk_link after the FIFO
//
// The parent's words pass a slip stage of 0 to 63 bits into the word
// aligner, decoder and eye tracker of a crate port, which train on the
// parent's tap-scan align frames. When up, the parent's hub align windows
// are predicted from its slot numbers, align period and epoch schedule,
// including the windows that a merged slot moved past their boundary, and
// probes and eye changes use them. An eye change moves the slip by one bit
// the other way, so the aligner never sees it.
`default_nettype none
module upstream_receiver
  import hub_pkg::*;
#(
  // Ticks from a DELAYF control change to the aligned word that sees it,
  // with the slip stage at zero
  parameter int SAMPLE_LAG = 8,
  // Bits from the up_prxd pin to the aligned output with S and the tap
  // part at zero
  parameter int PIPE_BITS = 31,
  parameter logic DELAYF_DIRECTION_UP = 1'b0
) (
  input  logic         clk_link,
  input  logic         rst_link,
  input  logic [45:0]  time_tick,
  input  logic [5:0]   slot_tick,

  input  logic [3:0]   fifo_word,
  input  logic         fifo_running,

  output logic         delay_loadn,
  output logic         delay_move,
  output logic         delay_direction,

  input  logic         enable,
  input  logic         retrain,
  input  logic         clear_counters,

  // To and from the crate side
  output logic         rx_frame_valid,
  output frame_t       rx_frame,
  output logic [47:0]  rx_frame_time,
  output logic         rx_frame_error,
  output logic         rx_type_valid,
  output logic         rx_type_lost,
  output logic         rx_type_align,
  output logic [23:0]  rx_type_time,
  output logic         rx_up,
  output logic         rx_slot_known,
  output logic         rx_align_window,
  input  logic         parent_slot_valid,
  input  logic [39:0]  parent_slot,
  input  logic [15:0]  parent_align_period,
  input  logic [15:0]  parent_epoch_length,
  input  logic [39:0]  parent_epoch_origin,
  input  logic         parent_epoch_known,
  input  logic         parent_epoch_loaded,

  // Status
  output logic [3:0]   state_code,
  output logic [5:0]   slip,
  output logic [15:0]  latency_bits,
  output logic [6:0]   centre_tap,
  output logic [7:0]   taps_per_bit,
  output logic [7:0]   eye_width,
  output logic [15:0]  frame_errors,
  output logic [15:0]  frames_accepted,
  output logic [15:0]  eye_changes,
  output logic [15:0]  eye_closures,
  output logic [15:0]  retrains,
  output logic [15:0]  fifo_starts,
  output logic [15:0]  windows_used,
  output link_event_t  events
);

  localparam int SLIP_START = 32;
  localparam int DOWN_FRAMES = 8;
  // The slip stage delays every word by S bits, so the tracker's tags and
  // the window command are timed for the slip that training sets. A window
  // command before the schedule is ready (tick 22) would need an earlier
  // divider.
  localparam int TRACKER_LAG = SAMPLE_LAG + SLIP_START / 4;
  localparam int WINDOW_COMMAND_TICK = (2 * SLOT_TICKS - TRACKER_LAG - 2) % SLOT_TICKS;
  localparam int SCHEDULE_READY_TICK = 22;
  localparam int SLIP_CHANGE_TICKS = TRACKER_LAG - 3;
  localparam int MERGED_AFTER_RESULT = MERGE_SLOT_OFFSET;

  initial begin
    if (WINDOW_COMMAND_TICK < SCHEDULE_READY_TICK || SLIP_CHANGE_TICKS < 1 || SLIP_CHANGE_TICKS > 15)
      $error("upstream receive pipeline out of range");
    if (MERGE_SLOT_OFFSET_GROUP2 != MERGE_SLOT_OFFSET + 1)
      $error("window prediction takes the merged slots as adjacent");
  end

  typedef enum logic [3:0] {
    DISABLED, WAIT_FIFO, START, SEARCH, SCAN, CENTRE_SET, ALIGN, UP
  } receive_state_t;

  (* fsm_encoding = "one-hot" *) receive_state_t state;

  // Slip stage
  // The window holds the newest word at the top, so a delay of S bits
  // takes bit i from position 64 + i - S. The mux feeds the aligner's first
  // register directly, which keeps a tick off the parent link's latency.
  logic [5:0]  slip_bits;
  logic [63:0] slip_history;
  logic [67:0] slip_window;
  logic [3:0]  slipped_word;

  logic [63:0] slip_taps [4];

  assign slip_window = {fifo_word, slip_history};

  always_ff @(posedge clk_link)
    slip_history <= slip_window[67:4];

  // Each output bit has its own 64-way mux on S, so that no subtraction
  // sits between slip_bits and the aligner
  always_comb
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < 64; s++)
        slip_taps[i][s] = slip_window[64 + i - s];
      slipped_word[i] = slip_taps[i][slip_bits];
    end

  // Word aligner and decoder
  logic        search;
  logic        locked;
  logic [1:0]  bit_delay;
  logic [3:0]  aligned_word;
  logic        aligned_previous;
  logic [5:0]  frame_tick;
  logic        frame_tick_zero;
  logic        frame_done;
  logic        frame_accepted;
  frame_t      frame;
  logic [23:0] frame_start_tick;
  logic        frame_code_error;
  logic        frame_disparity_error;
  logic        frame_crc_error;
  logic        type_done;
  logic        type_ok;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  type_byte;
  logic [23:0] type_start_tick;
  /* verilator lint_on UNUSEDSIGNAL */

  link_receiver #(.GRID_START_TICK(0), .FROM_HUB(1'b1)) receiver (
    .clk(clk_link), .rst(rst_link),
    .raw_word(slipped_word), .slot_tick, .tick_low(time_tick[23:0]),
    .search, .grid_mode(1'b0), .locked, .bit_delay,
    .aligned_word, .aligned_previous, .frame_tick, .frame_tick_zero,
    .frame_done, .frame_accepted, .frame_code_error, .frame_disparity_error, .frame_crc_error,
    .frame, .frame_start_tick, .type_done, .type_ok, .type_byte, .type_start_tick
  );

  // Eye tracker, on the parent's align frames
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
  logic        change_needed;
  logic        closure;
  logic        centre_fail;

  link_eye_tracker #(
    .SAMPLE_LAG(TRACKER_LAG), .DIRECTION_UP(DELAYF_DIRECTION_UP), .ALIGN_KIND(HT_ALIGN), .EITHER_REQUEST(1'b1),
    .ALIGN_FRAMES_ONLY(1'b1)
  ) tracker (
    .clk(clk_link), .rst(rst_link),
    .delay_loadn, .delay_move, .delay_direction,
    .aligned_word, .aligned_previous, .frame_tick,
    .goto_request, .goto_tap, .scan_request, .probe_start, .change_start, .busy(tracker_active),
    .scan_done, .scan_ok, .tap, .centre, .taps_per_bit, .eye_width, .change_needed,
    .closure, .centre_fail
  );

  always_ff @(posedge clk_link)
    tracker_busy <= tracker_active;

  // Parent frame numbers
  // parent_slot names the frame just delivered, so the aligner is already
  // in the next one. We keep the number of the slot two frames ahead of
  // the aligner, which is the one the window schedule needs.
  logic [39:0] candidate;
  logic [39:0] count_next;
  logic [39:0] renumber_next;
  logic [39:0] renumber_late;
  logic        slot_known;
  logic        frame_start;

  // frame_tick == 0 as a flop of its own, because frame_start enables the
  // divider's 200 registers
  assign frame_start = locked && frame_tick_zero;

  // An adder each for the count and both renumberings, so that the frame
  // start only selects among the sums and stays off the carry chains
  assign count_next = candidate + 40'd1;
  assign renumber_next = parent_slot + 40'd4;
  assign renumber_late = parent_slot + 40'd3;

  always_ff @(posedge clk_link) begin
    if (rst_link || state != UP && state != ALIGN) begin
      slot_known <= 1'b0;
    end else if (parent_slot_valid || frame_start) begin
      slot_known <= slot_known || parent_slot_valid;
      candidate <= !parent_slot_valid ? count_next : frame_start ? renumber_next : renumber_late;
    end
  end

  // Window schedule for slot s = candidate, worked out in the frame before
  // its command tick. Two radix-4 dividers give s mod P and
  // (s - O - 5) mod E, two bits per tick.
  logic [39:0] from_merged;
  logic [39:0] dividend [2];
  logic [15:0] divisor [2];
  logic [17:0] divisor_three [2];
  logic [15:0] epoch_last;
  logic [1:0]  divisor_set;
  logic [15:0] remainder [2];
  logic [17:0] shifted [2];
  logic [18:0] less_one [2];
  logic [18:0] less_two [2];
  logic [18:0] less_three [2];
  logic [15:0] remainder_next [2];
  logic [5:0]  divide_count;
  logic        schedule_valid;
  logic        candidate_ahead;
  logic        window_ok;

  assign from_merged = candidate - parent_epoch_origin - 40'(MERGED_AFTER_RESULT);

  // The three trial subtractions run side by side, which gives the same
  // remainder as two restoring steps with one carry chain per tick. With a
  // divisor of 0 both shift the dividend in, and the result is not used.
  for (genvar d = 0; d < 2; d++) begin : g_divide
    assign shifted[d] = {remainder[d], dividend[d][39:38]};
    assign less_one[d] = {1'b0, shifted[d]} - {3'b000, divisor[d]};
    assign less_two[d] = {1'b0, shifted[d]} - {2'b00, divisor[d], 1'b0};
    assign less_three[d] = {1'b0, shifted[d]} - {1'b0, divisor_three[d]};

    always_comb begin
      if (!less_three[d][18])
        remainder_next[d] = less_three[d][15:0];
      else if (!less_two[d][18])
        remainder_next[d] = less_two[d][15:0];
      else if (!less_one[d][18])
        remainder_next[d] = less_one[d][15:0];
      else
        remainder_next[d] = shifted[d][15:0];
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_link || !slot_known) begin
      divide_count <= '0;
      schedule_valid <= 1'b0;
    end else if (frame_start) begin
      dividend[0] <= candidate;
      dividend[1] <= from_merged;
      divisor[0] <= parent_align_period;
      divisor[1] <= parent_epoch_length;
      divisor_three[0] <= {1'b0, parent_align_period, 1'b0} + {2'b00, parent_align_period};
      divisor_three[1] <= {1'b0, parent_epoch_length, 1'b0} + {2'b00, parent_epoch_length};
      // Taken beside the divisors, which keeps these compares off window_ok
      divisor_set <= {parent_epoch_length != 16'd0, parent_align_period != 16'd0};
      epoch_last <= parent_epoch_length - 16'd1;
      candidate_ahead <= !from_merged[39];
      remainder[0] <= '0;
      remainder[1] <= '0;
      divide_count <= 6'd20;
      schedule_valid <= 1'b0;
    end else if (divide_count != 6'd0) begin
      divide_count <= divide_count - 6'd1;
      if (divide_count == 6'd1)
        schedule_valid <= 1'b1;
      for (int d = 0; d < 2; d++) begin
        remainder[d] <= remainder_next[d];
        dividend[d] <= {dividend[d][37:0], 2'b00};
      end
    end
  end

  // Slots O + 5 to O + 7 come before the first merged slot, so they
  // neither hold one nor follow a moved boundary. The dividend has been
  // shifted away by the time of the decision, so these are taken from it
  // in the tick after the start, before its first shift. The schedule is
  // not valid until long after.
  logic zero_check;
  logic from_merged_zero;
  logic from_merged_one;
  logic from_merged_two;

  always_ff @(posedge clk_link) begin
    zero_check <= frame_start;
    if (zero_check) begin
      from_merged_zero <= dividend[1] == 40'd0;
      from_merged_one <= dividend[1] == 40'd1;
      from_merged_two <= dividend[1] == 40'd2;
    end
  end

  // The parent's windows avoid n + 5 and n + 6 whether its second group
  // is on or not, so we need not know its enable. With r = (s - O - 5) mod E,
  // slot s is n + 5 at r = 0 and n + 6 at r = 1, and slot s + 1 is n + 6 at
  // r = 0 and n + 5 at r = E - 1. A boundary pair that holds a merged slot
  // moves to the first clear pair, which is the slot at r = 2, 1 to 3 slots
  // on and always n + 7. A window never reaches the next boundary because
  // the parent keeps ALIGN_PERIOD at 9 or more.
  logic merged_first;
  logic merged_second;
  logic moved_here;

  assign merged_first = candidate_ahead && divisor_set[1] && remainder[1][15:1] == '0 &&
                        (remainder[1][0] ? !from_merged_one : !from_merged_zero);
  assign merged_second = candidate_ahead && divisor_set[1] && remainder[1] == epoch_last;
  assign moved_here = candidate_ahead && divisor_set[1] && remainder[1] == 16'd2 && !from_merged_two;
  assign window_ok = schedule_valid && divisor_set[0] && remainder[0][15:2] == '0 &&
                     (remainder[0][1:0] == 2'd0 ? !merged_first && !merged_second : moved_here);

  // The schedule is taken one tick after the compares, which keeps the
  // divider's registers off the training state's enables. The divider
  // settles at frame tick 21 and is read only at the command tick (22), and
  // a new frame start clears the copy at once, so the delay is never seen.
  logic window_ready;
  logic schedule_current;
  logic schedule_use;

  // A window is used only if key 0x01 had arrived when its division began
  // and no key 0x01 has been loaded since. Before that the defaults can put
  // a probe on a live frame, and the parent sends the results key right
  // after key 0x01, once per training. The flag joins the decision's early
  // terms, because the port's reset copy into window_ready already missed
  // by 0.026 ns on one seed with it there.
  always_ff @(posedge clk_link)
    if (rst_link || parent_epoch_loaded)
      schedule_current <= 1'b0;
    else if (frame_start)
      schedule_current <= parent_epoch_known;

  assign schedule_use = schedule_current;

  always_ff @(posedge clk_link)
    window_ready <= window_ok && !frame_start && !rst_link && slot_known;

  // Training and tracking
  logic [15:0] state_timer;
  logic [1:0]  search_attempt;
  logic        issued;
  logic [3:0]  bad_frames;
  logic        go_down;
  logic        retrain_previous;
  logic        command_tick;
  logic [15:0] window_first;
  logic [15:0] window_second;
  logic        window_set;
  logic        window_frame;
  logic        first_marked;
  logic        second_marked;
  logic        change_up;
  logic        change_pending;
  logic [3:0]  slip_countdown;
  logic        slip_fits;
  logic        centre_high;
  logic        timer_past_2;
  logic        timer_past_3;
  logic        timer_past_10;

  assign rx_up = state == UP;
  assign command_tick = frame_tick == 6'(WINDOW_COMMAND_TICK) && locked;
  // The frame just done is candidate - 3, so a window's two frames are
  // marked by the candidate values that follow them, on the low 16 bits.
  // The mark is dropped after the window's second frame, so that no later
  // frame can alias onto it.
  assign window_frame = window_set && (first_marked || second_marked);
  assign centre_high = centre > 7'(EYE_CHANGE_HIGH);
  assign slip_fits = centre_high ? slip_bits != 6'd63 : slip_bits != 6'd0;
  // Small thresholds are decoded from the bits, which keeps them off the
  // carry chains
  assign timer_past_2 = |state_timer[15:2] || state_timer[1:0] == 2'd3;
  assign timer_past_3 = |state_timer[15:2];
  assign timer_past_10 = |state_timer[15:4] || state_timer[3:0] > 4'd10;

  // Window decisions
  // window_ready comes from the divider, which the placer keeps well away
  // from the training state, so every other term of a decision is formed on
  // its own and the flag meets them only in late_gate's one LUT level. The
  // reset comes in after the gate, because the port's reset copy is also
  // far away.
  logic        take_terms;
  logic        change_terms;
  logic        probe_terms;
  logic        down_terms;
  logic        down_now;
  logic        take_window;
  logic        change_window;
  logic        probe_window;
  logic        down_window;

  assign take_terms = rx_up && command_tick && !tracker_busy && !change_pending && schedule_use;
  assign change_terms = take_terms && change_needed && slip_fits;
  assign probe_terms = take_terms && !change_needed;

  late_gate #(.W(4)) window_gate (
    .late(window_ready),
    .early({take_terms, change_terms, probe_terms, down_terms}),
    .q({take_window, change_window, probe_window, down_window})
  );

  // Window mark compares, registered
  // Both lag the candidate and the marks by one tick. Those change at frame
  // tick 0, at the command tick or on a renumbering just after a frame is
  // delivered, and the next frame is never done in the tick after that.
  always_ff @(posedge clk_link) begin
    first_marked <= candidate[15:0] == window_first;
    second_marked <= candidate[15:0] == window_second;
  end

  // Window marks for the frame of the next type symbol
  // A type symbol is decoded four ticks after the frame before it is done,
  // so its frame is candidate - 2 there and one frame start is still to
  // come. The frame before renumbers the candidate exactly in that tick
  // when the crate side hands its slot back, so both compares are taken
  // from the next value of the candidate, not from the register.
  logic type_first_marked;
  logic type_second_marked;
  logic type_window;

  always_ff @(posedge clk_link) begin
    type_first_marked <= (parent_slot_valid ? renumber_next[15:0] : count_next[15:0]) == window_first;
    type_second_marked <= (parent_slot_valid ? renumber_late[15:0] : candidate[15:0]) == window_first;
  end

  assign type_window = rx_up && window_set && (type_first_marked || type_second_marked);

  assign down_terms = !go_down && take_terms && change_needed && !slip_fits;
  assign down_now = !go_down && rx_up &&
                    ((frame_done && !frame_accepted && !window_frame && bad_frames == 4'(DOWN_FRAMES - 1)) ||
                     centre_fail || (retrain && !retrain_previous) || !fifo_running);

  always_ff @(posedge clk_link)
    go_down <= !rst_link && (down_now || down_window);

  always_ff @(posedge clk_link)
    if (!rst_link && take_window) begin
      window_first <= candidate[15:0] + 16'd2;
      window_second <= candidate[15:0] + 16'd3;
    end

  always_ff @(posedge clk_link)
    if (!rst_link && change_window)
      change_up <= centre_high;

  always_ff @(posedge clk_link) begin
    search <= 1'b0;
    goto_request <= 1'b0;
    scan_request <= 1'b0;
    probe_start <= !rst_link && probe_window;
    change_start <= !rst_link && change_window;
    retrain_previous <= retrain;
    if (rst_link) begin
      state <= DISABLED;
      issued <= 1'b0;
      search_attempt <= '0;
      state_timer <= '0;
      bad_frames <= '0;
      window_set <= 1'b0;
      change_pending <= 1'b0;
      slip_countdown <= '0;
      slip_bits <= 6'(SLIP_START);
    end else begin
      state_timer <= state_timer + 16'd1;

      case (state)
        DISABLED: begin
          if (enable)
            state <= WAIT_FIFO;
        end

        WAIT_FIFO: begin
          issued <= 1'b0;
          search_attempt <= '0;
          if (fifo_running)
            state <= START;
        end

        START: begin
          if (!issued) begin
            issued <= 1'b1;
            goto_request <= 1'b1;
            goto_tap <= 7'(TAP_STATIC);
            slip_bits <= 6'(SLIP_START);
          end else if (!tracker_busy) begin
            issued <= 1'b0;
            state <= SEARCH;
          end
        end

        // Comma search at three taps half a bit apart
        SEARCH: begin
          if (!issued) begin
            issued <= 1'b1;
            state_timer <= '0;
            goto_request <= 1'b1;
            goto_tap <= (search_attempt == 2'd0) ? 7'd64 : (search_attempt == 2'd1) ? 7'd24 : 7'd104;
          end else if (state_timer == 16'd8) begin
            search <= 1'b1;
          end else if (timer_past_10 && locked && !tracker_busy) begin
            issued <= 1'b0;
            state <= SCAN;
          end else if (state_timer == 16'd399) begin
            issued <= 1'b0;
            search_attempt <= (search_attempt == 2'd2) ? 2'd0 : search_attempt + 2'd1;
          end
        end

        SCAN: begin
          if (!issued) begin
            issued <= 1'b1;
            scan_request <= 1'b1;
          end else if (scan_done) begin
            issued <= 1'b0;
            state <= receive_state_t'(scan_ok ? CENTRE_SET : START);
          end
        end

        CENTRE_SET: begin
          if (!issued) begin
            issued <= 1'b1;
            state_timer <= '0;
            goto_request <= 1'b1;
            goto_tap <= centre;
          end else if (timer_past_3 && !tracker_busy) begin
            search <= 1'b1;
            issued <= 1'b0;
            state_timer <= '0;
            state <= ALIGN;
          end
        end

        // Up with the first frame accepted after the comma is found again
        ALIGN: begin
          if (locked && timer_past_2 && frame_done && frame_accepted) begin
            bad_frames <= '0;
            window_set <= 1'b0;
            state <= UP;
          end else if (state_timer == 16'd399) begin
            state <= START;
          end
        end

        UP: begin
          if (frame_done && !window_frame)
            bad_frames <= frame_accepted ? 4'd0 : bad_frames + 4'd1;
          if (frame_done && window_set && second_marked)
            window_set <= 1'b0;

          // Probe or eye change in a usable window
          if (take_window)
            window_set <= 1'b1;
          if (change_window)
            change_pending <= 1'b1;

          if (go_down) begin
            issued <= 1'b0;
            search_attempt <= '0;
            change_pending <= 1'b0;
            state <= START;
          end
        end

        default: state <= START;
      endcase

      // Slip change, timed so that the new slip reaches the aligner with the
      // first word sampled after LOADN
      if (change_pending && !delay_loadn && slip_countdown == 4'd0)
        slip_countdown <= 4'(SLIP_CHANGE_TICKS);
      if (slip_countdown != 4'd0) begin
        slip_countdown <= slip_countdown - 4'd1;
        if (slip_countdown == 4'd1) begin
          slip_bits <= change_up ? slip_bits + 6'd1 : slip_bits - 6'd1;
          change_pending <= 1'b0;
        end
      end

      if (!fifo_running && state != DISABLED)
        state <= WAIT_FIFO;
      if (!enable)
        state <= DISABLED;
    end
  end

  // Arrival time at the pin
  // The tap part is the whole bits of C / taps_per_bit. With PIPE_BITS it
  // rounds the delay from a bit's edge at the pin to the centred sample to
  // the nearest bit on the models. The tap part and the slip are taken
  // together once the tracker is idle, so a frame time never mixes an old
  // tap with a new slip.
  logic [1:0]  tap_bits;

  logic [15:0] latency;
  logic [15:0] frame_lag;
  logic        tick_borrow;

  always_ff @(posedge clk_link) begin
    if (rst_link)
      latency <= 16'(PIPE_BITS + SLIP_START);
    else if (!tracker_busy && !change_pending && slip_countdown == 4'd0) begin
      tap_bits <= 2'({1'b0, centre} >= taps_per_bit) + 2'({2'b00, centre} >= {1'b0, taps_per_bit, 1'b0});
      latency <= 16'(PIPE_BITS) + 16'(slip_bits) + 16'(tap_bits);
    end
  end

  // A frame that started before the low 24 bits of the tick wrapped takes
  // one off the upper bits, folded into the one subtraction below. A frame
  // is delivered well under 2^20 ticks after its start, so the wrap is
  // seen from the top bits alone.
  assign tick_borrow = time_tick[23:20] == 4'd0 && frame_start_tick[23];
  assign frame_lag = latency + {14'd0, bit_delay};

  // Frames to the crate side, straight from the receiver's registers
  assign rx_frame_valid = frame_done && locked && frame_accepted;
  assign rx_frame_error = frame_done && locked && !frame_accepted;
  assign rx_frame = frame;
  assign rx_frame_time = {time_tick[45:24], frame_start_tick, 2'b00} - {21'd0, tick_borrow, 10'd0, frame_lag};
  assign rx_align_window = window_frame;

  // The type symbol goes to the crate side 144 bits ahead of its frame, so
  // that an align request is known in time over a long parent cable. Only
  // the low bits of its start time are needed there. A type symbol that our
  // own probe or eye change spoiled goes over in the same tick as lost,
  // because the parent asks for align frames in exactly those slots.
  assign rx_type_valid = type_done && locked && type_ok;
  assign rx_type_lost = type_done && locked && !type_ok && type_window;
  assign rx_type_align = type_byte[7];
  assign rx_type_time = {type_start_tick[21:0], 2'b00} - {8'd0, frame_lag};

  assign rx_slot_known = slot_known;

  // Counters
  logic fifo_running_previous;

  function automatic logic [15:0] saturate(input logic [15:0] count);
    return (count == 16'hFFFF) ? count : count + 16'd1;
  endfunction

  always_ff @(posedge clk_link) begin
    fifo_running_previous <= fifo_running;
    if (rst_link || clear_counters) begin
      frame_errors <= '0;
      frames_accepted <= '0;
      eye_changes <= '0;
      eye_closures <= '0;
      retrains <= '0;
      fifo_starts <= '0;
      windows_used <= '0;
    end else begin
      if (rx_up && frame_done && !frame_accepted && !window_frame) frame_errors <= saturate(frame_errors);
      if (frame_done && frame_accepted && locked)                 frames_accepted <= saturate(frames_accepted);
      if (change_start)                                           eye_changes <= saturate(eye_changes);
      if (closure && rx_up)                                       eye_closures <= saturate(eye_closures);
      if (go_down)                                                retrains <= saturate(retrains);
      if (fifo_running && !fifo_running_previous)                 fifo_starts <= saturate(fifo_starts);
      if (probe_start || change_start)                            windows_used <= saturate(windows_used);
    end
  end

  // Events for the link monitor, one-tick pulses
  always_ff @(posedge clk_link) begin
    events <= '0;
    if (!rst_link) begin
      events.accepted <= rx_up && frame_done && frame_accepted;
      events.rejected <= rx_up && frame_done && !frame_accepted && !window_frame;
      events.code_error <= rx_up && frame_done && !frame_accepted && !window_frame && frame_code_error;
      events.disparity_error <= rx_up && frame_done && !frame_accepted && !window_frame
                                && frame_disparity_error;
      events.crc_error <= rx_up && frame_done && !frame_accepted && !window_frame && frame_crc_error;
      events.window_error <= rx_up && centre_fail;
      events.down <= go_down;
      events.eye_change <= change_start;
      events.eye_closure <= rx_up && closure;
    end
  end

  // Status
  always_ff @(posedge clk_link) begin
    case (state)
      DISABLED, WAIT_FIFO:               state_code <= LS_DISABLED;
      START, SEARCH, SCAN, CENTRE_SET:   state_code <= LS_TAP_SCAN;
      ALIGN:                             state_code <= LS_WORD_ALIGN;
      default:                           state_code <= LS_UP;
    endcase
    slip <= slip_bits;
    latency_bits <= latency;
    centre_tap <= centre;
  end

endmodule

`default_nettype wire
