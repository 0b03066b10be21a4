`timescale 1ps/1ps
// Parent hub end of an upstream link, for a hub that sits below it.
// The parent sends one frame in every 320 ns slot of its own time with the
// forwarded clock beside it, trains its child as a hub trains a crate (tap
// scan, ping, return delay, grid check, sync, configuration) and then keeps
// the child's frames on its receive grid at D_RX by one-bit return-delay
// changes. Its receiver is a line monitor that recovers the child's bit grid.
module model_parent (
  output logic pclk,
  output logic txd,
  input  logic rxd
);
  import model_pkg::*;

  // Computed delays are never negative, and a zero delay is harmless
  /* verilator lint_off ZERODLY */

  // Observations below are read by testbenches through the hierarchy
  /* verilator lint_off UNUSEDSIGNAL */

  localparam longint RECEIVE_GRID_BITS = 380;
  localparam longint SLOT_PS = BITS_PER_FRAME * BIT_PS;

  // Knobs
  longint start_ps = 1_000_000;
  longint align_period = 16;
  longint epoch_length = 8;
  longint epoch_origin = 0;
  bit results_enable = 0;
  bit group2_enable = 0;
  bit send_merged = 0;
  bit result_checks = 0;
  longint result_check_shift = 0;
  int asymmetry = 0;
  longint scan_slots = 64;
  longint sync_interval = 64;
  longint ping_interval = 0;
  int align_period_key = -1;
  bit send_rounding = 1;
  bit clock_enable = 1;
  longint landing_tolerance_ps = 2000;
  longint track_threshold_ps = 1500;
  int keep_limit = 0;
  // Slots between restarts of the training while the child sends nothing,
  // as a crate port of our hub restarts it (return delay 0, training on,
  // results off), with merged frames then sent in every state. Zero keeps
  // the one long tap scan.
  longint restart_slots = 0;

  // Link states
  localparam int STATE_SCAN = 0;
  localparam int STATE_NUMBER = 1;
  localparam int STATE_ZERO = 2;
  localparam int STATE_MEASURE = 3;
  localparam int STATE_SET = 4;
  localparam int STATE_CHECK = 5;
  localparam int STATE_SYNC = 6;
  localparam int STATE_UP = 7;

  int state;
  bit up;

  // Logs, as raw vectors because Icarus has no queues of structs
  logic [$bits(crate_sent_t)-1:0] sent[$];
  longint round_trip_log[$];
  longint landing_log[$];
  longint delay_log[$];

  // Counters
  longint errors;
  longint trainings;
  longint downs;
  longint frames_received;
  longint frame_errors;
  longint cut_frames;
  longint landing_errors;
  longint align_misses;
  longint align_answers;
  longint echo_errors;
  longint echo_timeouts;
  longint delay_out_of_range;
  longint delay_changes;
  longint syncs_sent;
  longint align_frames_sent;
  longint align_requests_sent;
  longint merged_sent;
  longint group2_merged_sent;
  longint results_received;
  longint group2_results_received;
  longint result_errors;
  longint measured_round_trip_ps;
  longint live_round_trip_ps;
  longint last_landing_ps;

  /* verilator lint_on UNUSEDSIGNAL */

  // Transmitter
  logic [159:0] tx_bits;
  bit tx_disparity;
  longint current_slot;

  // Training state
  longint state_slot;
  int good_run;
  longint last_good_ps;
  longint ping_slot;
  logic [31:0] ping_sequence;
  bit echo_seen;
  longint echo_round_trip_ps;

  // Return delay history: the value in force from frame delay_from on
  int return_delay;
  int return_delay_before;
  longint delay_from;
  bit delay_known;
  int delay_command_value;
  longint delay_command_frame;
  bit delay_command_pending;
  longint resync_slot;

  // Triggers waiting for a free slot
  longint trigger_times[$];
  logic [47:0] trigger_codes[$];
  longint trigger_slots[$];

  // Landing average for tracking, in ps
  longint landing_sum;
  longint landing_count;

  model_line_monitor receiver (
    .line(rxd),
    .ref_clk(1'b0)
  );

  function automatic void flag_error(input string message);
    errors++;
    if (errors <= 20)
      $display("%0t ERROR parent: %s", $time, message);
  endfunction

  // Parent time of a bit at the parent's pins
  function automatic longint bit_time_ps(input longint bit_number);
    return start_ps + BIT_PS * bit_number;
  endfunction

  function automatic longint slot_time_ps(input longint slot);
    return start_ps + SLOT_PS * slot;
  endfunction

  function automatic longint now_bits();
    return ($time - start_ps) / BIT_PS;
  endfunction

  // Schedule
  function automatic bit schedule_slot(input longint slot, input longint offset_in_epoch);
    longint offset;
    offset = slot - offset_in_epoch - epoch_origin;
    return offset >= epoch_length && offset % epoch_length == 0;
  endfunction

  function automatic longint schedule_epoch(input longint slot, input longint offset_in_epoch);
    return (slot - offset_in_epoch - epoch_origin) / epoch_length - 1;
  endfunction

  function automatic bit is_merged_slot(input longint slot);
    return send_merged && (up || restart_slots > 0) && schedule_slot(slot, 5);
  endfunction

  function automatic bit is_group2_merged_slot(input longint slot);
    return send_merged && (up || restart_slots > 0) && results_enable && group2_enable && schedule_slot(slot, 6);
  endfunction

  // Both merged slots of every epoch, sent or not
  function automatic bit reserved_slot(input longint slot);
    return schedule_slot(slot, 5) || schedule_slot(slot, 6);
  endfunction

  // Both result frames, whether group 2 is enabled or not
  function automatic bit is_result_frame(input longint slot);
    if (!results_enable)
      return 0;
    return schedule_slot(slot, 0) || schedule_slot(slot, 1);
  endfunction

  // First pair at or after each period boundary that avoids the given slots
  function automatic bit in_window(input longint slot, input bit for_requests);
    longint boundary;
    longint first;
    boundary = slot - slot % align_period;
    for (int back = 0; back < 2; back++) begin
      first = boundary;
      while ((for_requests ? (is_result_frame(first) || is_result_frame(first + 1))
                           : (reserved_slot(first) || reserved_slot(first + 1))))
        first++;
      if (slot == first || slot == first + 1)
        return 1;
      boundary -= align_period;
      if (boundary < 0)
        break;
    end
    return 0;
  endfunction

  function automatic bit align_window_slot(input longint slot);
    return in_window(slot, 0);
  endfunction

  function automatic bit align_request_slot(input longint slot);
    return in_window(slot, 1);
  endfunction

  // Second frame of the first request pair that starts at or after a slot
  function automatic longint request_pair_after(input longint slot);
    for (longint s = slot; s < slot + 4 * longint'(align_period); s++)
      if (align_request_slot(s) && align_request_slot(s + 1))
        return s + 1;
    return -1;
  endfunction

  // Return delay in force for child frame n, as the parent commanded it
  function automatic int delay_for(input longint frame);
    return frame >= delay_from ? return_delay : return_delay_before;
  endfunction

  // Training and tracking, once per slot
  function automatic void enter(input int next);
    state = next;
    state_slot = current_slot;
  endfunction

  function automatic void go_down();
    if (up)
      downs++;
    up = 0;
    delay_known = 0;
    delay_command_pending = 0;
    good_run = 0;
    to_send.delete();
    enter(STATE_SCAN);
    if (restart_slots > 0)
      restart();
  endfunction

  // Control frames wait in a queue for a slot that carries nothing else
  localparam int SEND_PING = 0;
  localparam int SEND_SYNC = 1;
  localparam int SEND_DELAY = 2;
  localparam int SEND_TRAINING_ON = 3;
  localparam int SEND_TRAINING_OFF = 4;
  localparam int SEND_EPOCH = 5;
  localparam int SEND_RESULTS = 6;
  localparam int SEND_ALIGN_PERIOD = 7;
  localparam int SEND_TRIGGER = 8;
  localparam int SEND_RESULTS_OFF = 9;
  int to_send[$];

  function automatic void command_delay(input int value);
    delay_command_value = value;
    delay_command_pending = 1;
    to_send.push_back(SEND_DELAY);
  endfunction

  // Start of a crate port's training: return delay 0, training on, results off
  function automatic void restart();
    to_send.delete();
    command_delay(0);
    to_send.push_back(SEND_TRAINING_ON);
    to_send.push_back(SEND_RESULTS_OFF);
  endfunction

  // One-way delay in 1/16 bit, and its rounding to a whole bit
  function automatic longint down_delay_sixteenths();
    return ((live_round_trip_ps * 16) / BIT_PS + longint'(asymmetry)) / 2;
  endfunction

  function automatic longint down_delay_bits();
    return (down_delay_sixteenths() + 8) / 16;
  endfunction

  function automatic bit delay_settled(input longint slot);
    return !delay_command_pending && slot > delay_from + 1;
  endfunction

  function automatic void advance(input longint slot);
    longint elapsed;
    longint target;
    elapsed = slot - state_slot;
    case (state)
      STATE_SCAN: begin
        // Training mode is asked for rarely, because every frame that is not
        // an align frame spoils a few taps of a child's scan
        if (restart_slots > 0) begin
          if (elapsed % restart_slots == 0 && good_run == 0)
            restart();
        end else if (elapsed % 256 == 0 && to_send.size() == 0)
          to_send.push_back(SEND_TRAINING_ON);
        if (elapsed >= scan_slots && good_run >= 16) begin
          trainings++;
          to_send.delete();
          delay_command_pending = 0;
          echo_seen = 0;
          to_send.push_back(SEND_PING);
          enter(STATE_NUMBER);
        end
      end
      STATE_NUMBER, STATE_MEASURE: begin
        // A ping that arrives before the child has numbered its frames may
        // go unanswered, so the ping is repeated
        if (!echo_seen && elapsed % 16 == 15 && to_send.size() == 0)
          to_send.push_back(SEND_PING);
        if (echo_seen) begin
          echo_seen = 0;
          if (state == STATE_NUMBER) begin
            command_delay(0);
            enter(STATE_ZERO);
          end else begin
            measured_round_trip_ps = echo_round_trip_ps;
            live_round_trip_ps = echo_round_trip_ps;
            round_trip_log.push_back(echo_round_trip_ps);
            target = RECEIVE_GRID_BITS - TURNAROUND_BITS - (measured_round_trip_ps + BIT_PS / 2) / BIT_PS;
            if (target < 0 || target > 511) begin
              delay_out_of_range++;
              flag_error($sformatf("return delay %0d outside 0 to 511", target));
              go_down();
            end else begin
              command_delay(int'(target));
              enter(STATE_SET);
            end
          end
        end else if (elapsed > 64) begin
          echo_timeouts++;
          go_down();
        end
      end
      STATE_ZERO: begin
        if (delay_settled(slot)) begin
          delay_known = 1;
          to_send.push_back(SEND_PING);
          enter(STATE_MEASURE);
        end
      end
      STATE_SET: begin
        if (delay_settled(slot)) begin
          landing_sum = 0;
          landing_count = 0;
          enter(STATE_CHECK);
        end
      end
      STATE_CHECK: begin
        if (elapsed >= 8) begin
          if (landing_count < 4 || landing_sum / landing_count > landing_tolerance_ps ||
              landing_sum / landing_count < -landing_tolerance_ps) begin
            landing_errors++;
            flag_error($sformatf("child frames miss the receive grid after training, %0d frames, mean %0d ps",
                                 landing_count, landing_count > 0 ? landing_sum / landing_count : 0));
            go_down();
          end else begin
            to_send.push_back(SEND_SYNC);
            to_send.push_back(SEND_EPOCH);
            to_send.push_back(SEND_RESULTS);
            if (align_period_key >= 0)
              to_send.push_back(SEND_ALIGN_PERIOD);
            to_send.push_back(SEND_TRAINING_OFF);
            enter(STATE_SYNC);
          end
        end
      end
      STATE_SYNC: begin
        if (to_send.size() == 0) begin
          up = 1;
          landing_sum = 0;
          landing_count = 0;
          enter(STATE_UP);
        end
      end
      default: begin
        if ($time - last_good_ps > 8 * SLOT_PS) begin
          go_down();
          return;
        end
        if (resync_slot >= 0 && slot >= resync_slot) begin
          resync_slot = -1;
          to_send.push_back(SEND_SYNC);
        end
        if (sync_interval > 0 && elapsed % sync_interval == 0)
          to_send.push_back(SEND_SYNC);
        if (ping_interval > 0 && elapsed % ping_interval == ping_interval / 2)
          to_send.push_back(SEND_PING);
        if (trigger_times.size() > trigger_slots.size() + pending_triggers())
          to_send.push_back(SEND_TRIGGER);
        if (echo_seen) begin
          echo_seen = 0;
          measured_round_trip_ps = echo_round_trip_ps;
          round_trip_log.push_back(echo_round_trip_ps);
        end
        // Follow a drifting cable one bit at a time, as a crate port does
        if (landing_count >= 8 && delay_settled(slot) && slot > delay_from + 4) begin
          if (landing_sum / landing_count > track_threshold_ps && return_delay > 0)
            command_delay(return_delay - 1);
          else if (landing_sum / landing_count < -track_threshold_ps && return_delay < 511)
            command_delay(return_delay + 1);
          landing_sum = 0;
          landing_count = 0;
        end
      end
    endcase
  endfunction

  function automatic int pending_triggers();
    int count;
    count = 0;
    foreach (to_send[i])
      if (to_send[i] == SEND_TRIGGER)
        count++;
    return count;
  endfunction

  function automatic frame_t control_frame(input int kind, input longint slot);
    case (kind)
      SEND_PING: begin
        ping_slot = slot;
        ping_sequence++;
        echo_seen = 0;
        return make_frame({1'b0, HUB_PING}, 48'(slot), 48'(ping_sequence));
      end
      SEND_SYNC:
        return sync_frame(slot);
      SEND_DELAY: begin
        delay_command_pending = 0;
        delay_command_frame = request_pair_after(slot + 2);
        return_delay_before = delay_for(slot);
        return_delay = delay_command_value;
        delay_from = delay_command_frame;
        delay_log.push_back(longint'(return_delay));
        if (up) begin
          delay_changes++;
          resync_slot = delay_from + 4;
        end
        return make_frame({1'b0, HUB_RETURN_DELAY}, 48'(delay_command_frame), 48'(return_delay));
      end
      SEND_TRAINING_ON:
        return make_frame({1'b0, HUB_CONFIG}, 48'(KEY_TRAINING), 48'h1);
      SEND_TRAINING_OFF:
        return make_frame({1'b0, HUB_CONFIG}, 48'(KEY_TRAINING), 48'h0);
      SEND_EPOCH:
        return make_frame({1'b0, HUB_CONFIG}, {40'(epoch_origin), KEY_EPOCH_LENGTH},
                          {32'(epoch_origin), 16'(epoch_length)});
      SEND_RESULTS:
        return make_frame({1'b0, HUB_CONFIG}, 48'(KEY_RESULTS), 48'({group2_enable, results_enable}));
      SEND_RESULTS_OFF:
        return make_frame({1'b0, HUB_CONFIG}, 48'(KEY_RESULTS), 48'h0);
      SEND_ALIGN_PERIOD:
        return make_frame({1'b0, HUB_CONFIG}, 48'(align_period_key), 48'(align_period));
      default: begin
        trigger_slots.push_back(slot);
        return make_frame({1'b0, HUB_TRIGGER}, 48'(trigger_times[trigger_slots.size() - 1]),
                          trigger_codes[trigger_slots.size() - 1]);
      end
    endcase
  endfunction

  // Payload bits 44 to 40 carry the rounding, rounded less exact, in 1/16 bit
  function automatic frame_t sync_frame(input longint slot);
    logic [4:0] rounding;
    syncs_sent++;
    rounding = send_rounding ? 5'(16 * down_delay_bits() - down_delay_sixteenths()) : 5'd0;
    return make_frame({1'b0, HUB_SYNC}, 48'(slot * BITS_PER_FRAME + down_delay_bits()),
                      {3'b000, rounding, 40'(slot)});
  endfunction

  function automatic void start_slot(input longint slot);
    frame_t frame;
    logic [160:0] encoded;
    crate_sent_t record;
    bit request;

    current_slot = slot;
    advance(slot);
    request = align_request_slot(slot);

    if (is_merged_slot(slot)) begin
      frame = make_frame({1'b0, HUB_MERGED}, {8'h00, 40'(schedule_epoch(slot, 5))}, 48'h0);
      merged_sent++;
    end else if (is_group2_merged_slot(slot)) begin
      frame = make_frame({1'b0, HUB_MERGED_GROUP2}, {8'h00, 40'(schedule_epoch(slot, 6))}, 48'h0);
      group2_merged_sent++;
    end else if (align_window_slot(slot)) begin
      frame = make_frame({1'b0, HUB_ALIGN}, ALIGN_PATTERN, ALIGN_PATTERN);
      align_frames_sent++;
    end else if (to_send.size() > 0)
      frame = control_frame(to_send.pop_front(), slot);
    else if (state == STATE_SCAN) begin
      frame = make_frame({1'b0, HUB_ALIGN}, ALIGN_PATTERN, ALIGN_PATTERN);
      align_frames_sent++;
    end else
      frame = make_frame({1'b0, HUB_IDLE}, 48'h0, 48'h0);
    if (request) begin
      frame.type_byte[7] = 1'b1;
      align_requests_sent++;
    end

    encoded = encode_frame(frame, tx_disparity, 16'h0000);
    tx_disparity = encoded[160];
    tx_bits = encoded[159:0];

    record.number = slot;
    record.start_ps = $time;
    record.start_index = slot * BITS_PER_FRAME;
    record.receive_index = 0;
    record.return_delay = 16'(delay_for(slot));
    record.type_byte = frame.type_byte;
    record.timestamp = frame.timestamp;
    record.payload = frame.payload;
    record.crc_flip = 16'h0000;
    sent.push_back(record);
    if (keep_limit > 0 && sent.size() > keep_limit)
      void'(sent.pop_front());
  endfunction

  // Receive side
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic void frame_received();
    line_frame_t frame;
    longint arrival;
    longint number;
    longint landing;
    longint wait_symbols;
    longint echo_frame;

    frame = receiver.last_frame;
    arrival = longint'(frame.first_bit_ps);
    frames_received++;
    number = (arrival - start_ps - BIT_PS * RECEIVE_GRID_BITS + SLOT_PS / 2) / SLOT_PS;
    if (frame.flags != 8'h00) begin
      // An R change may cut or bend the last bits of the align frame before F
      if (delay_known && number == delay_from - 1 && return_delay != return_delay_before)
        cut_frames++;
      else begin
        good_run = 0;
        if (up)
          frame_errors++;
      end
      return;
    end
    good_run++;
    last_good_ps = $time;

    if (frame.type_byte[6:0] == CRATE_ECHO && frame.payload[31:0] == ping_sequence &&
        longint'(frame.timestamp) == ping_slot) begin
      wait_symbols = longint'(frame.payload[47:32]);
      echo_frame = ping_slot + wait_symbols / 16;
      if (wait_symbols % 16 != 0 || wait_symbols < 0) begin
        echo_errors++;
        flag_error($sformatf("echo wait %0d symbols is not a whole frame", wait_symbols));
      end
      echo_round_trip_ps = arrival - slot_time_ps(ping_slot) - BIT_PS * (TURNAROUND_BITS + longint'(delay_for(echo_frame)))
                           - 10 * BIT_PS * wait_symbols;
      if (delay_known || state == STATE_NUMBER)
        echo_seen = 1;
    end

    if (!delay_known || state < STATE_CHECK)
      return;
    if (up && result_checks)
      check_result(number, frame);
    landing = arrival - bit_time_ps(number * BITS_PER_FRAME + RECEIVE_GRID_BITS);
    last_landing_ps = landing;
    landing_sum += landing;
    landing_count++;
    live_round_trip_ps = arrival - slot_time_ps(number) - BIT_PS * (TURNAROUND_BITS + longint'(delay_for(number)));
    if (up) begin
      landing_log.push_back(landing);
      if (keep_limit > 0 && landing_log.size() > keep_limit)
        void'(landing_log.pop_front());
      if (landing > landing_tolerance_ps || landing < -landing_tolerance_ps) begin
        landing_errors++;
        flag_error($sformatf("child frame %0d lands %0d ps from the receive grid", number, landing));
      end
      if (align_request_slot(number) && frame.type_byte[6:0] == CRATE_ALIGN)
        align_answers++;
      else if (align_request_slot(number)) begin
        align_misses++;
        flag_error($sformatf("child frame %0d is type %02h where an align frame was requested", number,
                             frame.type_byte));
      end
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // A child returns a result with payload 0 in frame n of every epoch, and
  // with group 2 enabled a group-2 result in frame n + 1. The schedule
  // epoch of a frame is the one whose result it is.
  function automatic void result_error(input string message);
    result_errors++;
    flag_error(message);
  endfunction

  function automatic void check_result(input longint number, input line_frame_t frame);
    logic [6:0] kind;
    bit first;
    bit second;
    kind = frame.type_byte[6:0];
    first = results_enable && schedule_slot(number - result_check_shift, 0);
    second = results_enable && group2_enable && schedule_slot(number - result_check_shift, 1);
    if (kind == CRATE_RESULT) results_received++;
    if (kind == CRATE_RESULT_GROUP2) group2_results_received++;
    if (first && kind != CRATE_RESULT)
      result_error($sformatf("child frame %0d is type %02h, not the result of epoch %0d", number, kind,
                             schedule_epoch(number, 0)));
    else if (second && kind != CRATE_RESULT_GROUP2)
      result_error($sformatf("child frame %0d is type %02h, not the group-2 result of epoch %0d", number, kind,
                             schedule_epoch(number, 1)));
    else if (!first && kind == CRATE_RESULT)
      result_error($sformatf("child frame %0d carries a result outside a result frame", number));
    else if (!second && kind == CRATE_RESULT_GROUP2)
      result_error($sformatf("child frame %0d carries a group-2 result outside a group-2 result frame", number));
    else if (first && (longint'(frame.timestamp) != schedule_epoch(number, 0) || frame.payload != 0))
      result_error($sformatf("child result in frame %0d names epoch %0d with payload %012h, expected epoch %0d",
                             number, frame.timestamp, frame.payload, schedule_epoch(number, 0)));
    else if (second && (longint'(frame.timestamp) != schedule_epoch(number, 1) || frame.payload != 0))
      result_error($sformatf("child group-2 result in frame %0d names epoch %0d with payload %012h, expected %0d",
                             number, frame.timestamp, frame.payload, schedule_epoch(number, 1)));
  endfunction

  initial
    forever begin
      @(receiver.frame_event);
      frame_received();
    end

  // Control calls
  function automatic void retrain();
    go_down();
  endfunction

  function automatic void send_trigger(input longint fire_bit, input logic [47:0] code);
    trigger_times.push_back(fire_bit);
    trigger_codes.push_back(code);
  endfunction

  function automatic void clear_logs();
    sent.delete();
    round_trip_log.delete();
    landing_log.delete();
    delay_log.delete();
    errors = 0;
    frame_errors = 0;
    landing_errors = 0;
    align_misses = 0;
    align_answers = 0;
    echo_errors = 0;
    echo_timeouts = 0;
    delay_out_of_range = 0;
    result_errors = 0;
    results_received = 0;
    group2_results_received = 0;
  endfunction

  function automatic crate_sent_t sent_at(input int index);
    return crate_sent_t'(sent[index]);
  endfunction

  // Bit clock: pclk is 1100 in every tick, so its rising edge opens a tick
  initial begin
    longint bit_number;
    longint target;
    pclk = 1'b0;
    txd = 1'b0;
    tx_disparity = 0;
    tx_bits = '0;
    state = STATE_SCAN;
    state_slot = 0;
    up = 0;
    resync_slot = -1;
    delay_from = 0;
    return_delay = 0;
    return_delay_before = 0;
    ping_sequence = 32'h0000_0100;
    ping_slot = -1;
    clear_logs();
    receiver.expect_types = EXPECT_CRATE_TO_HUB;
    #1;
    bit_number = 0;
    forever begin
      target = bit_time_ps(bit_number);
      if (target > $time)
        #(target - $time);
      if (bit_number % BITS_PER_FRAME == 0)
        start_slot(bit_number / BITS_PER_FRAME);
      pclk = clock_enable && (bit_number % 4) < 2;
      txd = clock_enable && tx_bits[8'(159 - bit_number % BITS_PER_FRAME)];
      bit_number++;
    end
  end

endmodule
