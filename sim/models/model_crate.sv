`timescale 1ps/1ps
// Behavioural crate end of one hub link.
// The crate samples the hub's data on a bit grid taken from the forwarded
// clock, numbers hub frames from the slot numbers in sync and ping frames and
// starts its own frame n exactly T_TA + R bits after hub frame n reached its
// pins, plus tx_phase_ps. Echoes, results, align frames, local time and
// triggers follow the link protocol, and the fault knobs bend the result
// stream on request.
module model_crate #(
  parameter int INDEX = 0
) (
  input  logic fclk,
  input  logic rxd,
  output logic txd,
  output logic fire
);
  import model_pkg::*;

  // Computed delays are never negative, and a zero delay is harmless
  /* verilator lint_off ZERODLY */

  // Observations below are read by testbenches through the hierarchy
  /* verilator lint_off UNUSEDSIGNAL */

  // Knobs
  longint tx_phase_ps = 0;
  int initial_return_delay = 0;
  int unsigned seed = 1;
  bit training_after_reset = 1;
  // Sends group-2 results without configuration key 0x03 bit 1
  bit second_group = 0;
  // Faulty group-1 results go in result frames too, never in a frame after
  bit faults_in_result_frames = 0;
  int status_interval = 0;
  int keep_limit = 0;
  bit tx_mute = 0;
  bit origin_low_only = 0;

  // Logs, as raw vectors because Icarus has no queues of structs
  logic [$bits(crate_received_t)-1:0] received[$];
  logic [$bits(crate_sent_t)-1:0] sent[$];
  logic [$bits(crate_merged_t)-1:0] merged[$];
  logic [$bits(crate_merged_t)-1:0] merged_group2[$];
  longint fire_times_ps[$];
  longint fire_local_times[$];
  logic [47:0] fire_codes[$];
  longint sync_values[$];
  longint sync_times_ps[$];

  // Counters
  longint errors;
  longint frames_accepted;
  longint frame_errors;
  longint framing_errors;
  longint tick_phase_errors;
  longint return_delay_rejects;
  longint config_errors;
  longint late_triggers;
  longint unsynced_triggers;
  longint triggers_fired;
  longint echoes_sent;
  longint echoes_abandoned;
  longint results_sent;
  longint group2_results_sent;
  longint last_result_epoch[2];
  longint renumbers;
  longint tx_frames_dropped;
  longint unaligned_delay_changes;
  longint align_on_result;
  longint align_on_group2_result;

  /* verilator lint_on UNUSEDSIGNAL */

  // Link state
  bit numbered;
  longint last_number;
  bit grid_valid;
  longint expected_receive_start;
  longint current_receive_start;
  int return_delay;
  int return_delay_in_force;
  bit delay_pending;
  longint delay_pending_frame;
  int delay_pending_value;
  longint epoch_length;
  longint epoch_origin;
  bit training;
  bit results_enabled;
  bit group2_enabled;
  bit time_valid;
  longint time_offset;
  longint current_index;
  longint mute_until;
  longint delay_change_index;
  bit previous_align_request;

  logic [$bits(crate_schedule_t)-1:0] schedule[$];
  longint echo_slot[$];
  longint echo_frame[$];
  logic [31:0] echo_sequence[$];
  longint echo_ready[$];
  longint trigger_times[$];
  logic [47:0] trigger_codes[$];
  longint extra_epoch[$];
  int extra_group[$];
  longint extra_after[$];

  // A hub of release 2 takes a result only in a result frame of its group,
  // so a fault there puts another epoch's result into that frame instead
  // Pairs of 2 x epoch + group and the epoch to send, in queues, because
  // Icarus takes no associative array with a longint key
  longint substitute_key[$];
  longint substitute_epoch[$];
  longint drop_frame;
  longint drop_duration_ps;

  // Fault requests, by epoch
  localparam int FAULT_CORRUPT = 0;
  localparam int FAULT_DROP = 1;
  localparam int FAULT_DUPLICATE = 2;
  localparam int FAULT_LATE = 3;
  localparam int FAULT_AHEAD = 4;
  int fault_kind[$];
  longint fault_epoch[$];
  longint fault_ahead[$];
  int fault_group[$];

  // Transmitter
  logic [159:0] tx_bits;
  int tx_position;
  bit tx_disparity;
  logic tx_level;

  model_line_monitor #(.USE_REF_CLK(1)) receiver (
    .line(rxd),
    .ref_clk(fclk)
  );

  // Reset and fault controls
  function automatic void reset_crate();
    numbered = 0;
    last_number = 0;
    grid_valid = 0;
    expected_receive_start = 0;
    current_receive_start = -1;
    return_delay = initial_return_delay;
    return_delay_in_force = initial_return_delay;
    delay_pending = 0;
    delay_change_index = -1;
    previous_align_request = 0;
    epoch_length = 8;
    epoch_origin = 0;
    training = training_after_reset;
    results_enabled = 0;
    group2_enabled = 0;
    time_valid = 0;
    time_offset = 0;
    schedule.delete();
    echo_slot.delete();
    echo_frame.delete();
    echo_sequence.delete();
    echo_ready.delete();
    trigger_times.delete();
    trigger_codes.delete();
    extra_epoch.delete();
    extra_group.delete();
    extra_after.delete();
    substitute_key.delete();
    substitute_epoch.delete();
    drop_frame = -1;
    tx_position = 160;
    tx_disparity = 0;
  endfunction

  function automatic void clear_logs();
    received.delete();
    sent.delete();
    merged.delete();
    merged_group2.delete();
    fire_times_ps.delete();
    fire_local_times.delete();
    fire_codes.delete();
    sync_values.delete();
    sync_times_ps.delete();
    errors = 0;
    frames_accepted = 0;
    frame_errors = 0;
    framing_errors = 0;
    tick_phase_errors = 0;
    return_delay_rejects = 0;
    config_errors = 0;
    late_triggers = 0;
    unsynced_triggers = 0;
    triggers_fired = 0;
    echoes_sent = 0;
    echoes_abandoned = 0;
    results_sent = 0;
    group2_results_sent = 0;
    last_result_epoch = '{-1, -1};
    renumbers = 0;
    tx_frames_dropped = 0;
    unaligned_delay_changes = 0;
    align_on_result = 0;
    align_on_group2_result = 0;
  endfunction

  function automatic void add_fault(input int kind, input longint epoch, input longint ahead, input int group = 0);
    fault_kind.push_back(kind);
    fault_epoch.push_back(epoch);
    fault_ahead.push_back(ahead);
    fault_group.push_back(group);
  endfunction

  // Group-2 faults, kept in group-2 result frames (see result_fault)
  function automatic void fault_group2(input int kind, input longint epoch, input longint ahead);
    add_fault(kind, epoch, ahead, 1);
  endfunction

  // The transmitter goes quiet from the start of the given frame
  function automatic void link_drop_at_frame(input longint number, input longint duration_ps);
    drop_frame = number;
    drop_duration_ps = duration_ps;
  endfunction

  function automatic void fault_corrupt_result(input longint epoch);
    add_fault(FAULT_CORRUPT, epoch, 0);
  endfunction

  function automatic void fault_drop_result(input longint epoch);
    add_fault(FAULT_DROP, epoch, 0);
  endfunction

  function automatic void fault_duplicate_result(input longint epoch);
    add_fault(FAULT_DUPLICATE, epoch, 0);
  endfunction

  function automatic void fault_late_result(input longint epoch);
    add_fault(FAULT_LATE, epoch, 0);
  endfunction

  function automatic void fault_far_ahead_result(input longint epoch, input longint ahead);
    add_fault(FAULT_AHEAD, epoch, ahead);
  endfunction

  function automatic void link_drop(input longint duration_ps);
    mute_until = $time + duration_ps;
  endfunction

  // Accessors
  function automatic longint local_time();
    return time_valid ? current_index + time_offset : -1;
  endfunction

  function automatic int current_return_delay();
    return return_delay_in_force;
  endfunction

  function automatic longint error_count();
    return errors;
  endfunction

  function automatic longint fire_count();
    return longint'(fire_times_ps.size());
  endfunction

  function automatic longint last_fire_ps();
    return fire_times_ps.size() > 0 ? fire_times_ps[fire_times_ps.size() - 1] : -1;
  endfunction

  function automatic crate_received_t received_at(input int index);
    return crate_received_t'(received[index]);
  endfunction

  function automatic crate_sent_t sent_at(input int index);
    return crate_sent_t'(sent[index]);
  endfunction

  function automatic crate_merged_t merged_at(input int index);
    return crate_merged_t'(merged[index]);
  endfunction

  function automatic crate_schedule_t scheduled(input int position);
    return crate_schedule_t'(schedule[position]);
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic longint scheduled_start(input int position);
    crate_schedule_t entry;
    entry = crate_schedule_t'(schedule[position]);
    return longint'(entry.start_index);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Find and remove one fault request
  function automatic bit take(input int kind, input longint epoch, input int group = 0);
    for (int i = 0; i < fault_epoch.size(); i++)
      if (fault_kind[i] == kind && fault_epoch[i] == epoch && fault_group[i] == group) begin
        fault_kind.delete(i);
        fault_epoch.delete(i);
        fault_ahead.delete(i);
        fault_group.delete(i);
        return 1;
      end
    return 0;
  endfunction

  function automatic longint take_ahead(input longint epoch, input int group);
    longint ahead;
    for (int i = 0; i < fault_epoch.size(); i++)
      if (fault_kind[i] == FAULT_AHEAD && fault_epoch[i] == epoch && fault_group[i] == group) begin
        ahead = fault_ahead[i];
        fault_kind.delete(i);
        fault_epoch.delete(i);
        fault_ahead.delete(i);
        fault_group.delete(i);
        return ahead;
      end
    return -1;
  endfunction

  // Slot numbers are 40 bits wide and compare by their difference
  localparam longint SLOT_MASK = (longint'(1) << 40) - 1;

  function automatic longint slot_wrap(input longint slot);
    return slot & SLOT_MASK;
  endfunction

  function automatic longint slot_difference(input longint later, input longint earlier);
    longint difference;
    difference = (later - earlier) & SLOT_MASK;
    return difference >= (longint'(1) << 39) ? difference - (longint'(1) << 40) : difference;
  endfunction

  // Receive side
  function automatic void flag_error();
    errors++;
  endfunction

  function automatic void frame_started();
    crate_schedule_t entry;
    longint index;
    longint number;

    index = receiver.current_start_index;
    if (index % 4 != 0) begin
      tick_phase_errors++;
      flag_error();
    end
    if (grid_valid && index != expected_receive_start) begin
      framing_errors++;
      flag_error();
      numbered = 0;
    end
    grid_valid = 1;
    expected_receive_start = index + BITS_PER_FRAME;
    current_receive_start = index;

    number = numbered ? slot_wrap(last_number + 1) : -1;
    if (numbered)
      last_number = number;
    if (delay_pending && numbered && slot_difference(number, delay_pending_frame) >= 0) begin
      return_delay = delay_pending_value;
      delay_pending = 0;
      delay_change_index = index;
    end

    entry.number = number;
    entry.numbered = numbered;
    entry.receive_index = index;
    entry.start_index = index + TURNAROUND_BITS + longint'(return_delay);
    entry.return_delay = 16'(return_delay);
    entry.align_request = 0;

    // A large cut in R can overtake frames already queued
    while (schedule.size() > 0 && scheduled_start(schedule.size() - 1) >= longint'(entry.start_index)) begin
      void'(schedule.pop_back());
      tx_frames_dropped++;
    end
    schedule.push_back(entry);
  endfunction

  function automatic void type_seen();
    crate_schedule_t entry;
    if (schedule.size() == 0)
      return;
    entry = scheduled(schedule.size() - 1);
    if (entry.receive_index != receiver.current_start_index)
      return;
    entry.align_request = receiver.early_type_ok && receiver.early_type[7];
    schedule[schedule.size() - 1] = entry;

    // The hub must request align frames on both frames around an R change
    if (longint'(entry.receive_index) == delay_change_index && !(entry.align_request && previous_align_request)) begin
      unaligned_delay_changes++;
      flag_error();
    end
    previous_align_request = entry.align_request;
  endfunction

  function automatic void set_number(input longint slot);
    crate_schedule_t entry;
    if (numbered && last_number != slot)
      renumbers++;
    numbered = 1;
    last_number = slot;
    if (schedule.size() > 0)
      entry = scheduled(schedule.size() - 1);
    if (schedule.size() > 0 && entry.receive_index == current_receive_start) begin
      entry.number = slot;
      entry.numbered = 1;
      schedule[schedule.size() - 1] = entry;
    end
  endfunction

  // Nearest 40-bit slot with the given low 32 bits
  function automatic longint origin_near(input longint low, input longint here);
    longint origin;
    origin = (here & ~longint'(64'hFFFF_FFFF)) | low;
    if (origin > here + (longint'(1) << 31))
      origin -= longint'(1) << 32;
    else if (origin < here - (longint'(1) << 31))
      origin += longint'(1) << 32;
    return origin;
  endfunction

  function automatic void frame_received();
    line_frame_t frame;
    crate_received_t record;
    crate_merged_t result;
    longint start;
    longint end_index;
    longint fire_index;

    frame = receiver.last_frame;
    start = longint'(frame.start_index);
    end_index = start + BITS_PER_FRAME;

    if (frame.flags != 8'h00) begin
      frame_errors++;
      flag_error();
    end else begin
      frames_accepted++;
      case (frame.type_byte[6:0])
        HUB_SYNC: begin
          set_number(longint'(frame.payload[39:0]));
          time_offset = longint'(frame.timestamp) - start;
          time_valid = 1;
          sync_values.push_back(longint'(frame.timestamp));
          sync_times_ps.push_back(longint'(frame.first_bit_ps));
        end
        HUB_TRIGGER: begin
          if (!time_valid)
            unsynced_triggers++;
          else begin
            fire_index = longint'(frame.timestamp) - time_offset;
            if (fire_index < end_index)
              late_triggers++;
            else begin
              trigger_times.push_back(longint'(frame.timestamp));
              trigger_codes.push_back(frame.payload);
            end
          end
        end
        HUB_MERGED, HUB_MERGED_GROUP2: begin
          result.number = numbered && start == current_receive_start ? last_number : -1;
          result.first_bit_ps = frame.first_bit_ps;
          result.present = frame.timestamp[47:40];
          result.epoch = frame.timestamp[39:0];
          result.payload = frame.payload;
          if (frame.type_byte[6:0] == HUB_MERGED)
            merged.push_back(result);
          else
            merged_group2.push_back(result);
        end
        HUB_PING: begin
          set_number(longint'(frame.timestamp));
          echo_slot.push_back(longint'(frame.timestamp));
          echo_frame.push_back(last_number);
          echo_sequence.push_back(frame.payload[31:0]);
          echo_ready.push_back(end_index);
        end
        HUB_RETURN_DELAY: begin
          if (!numbered || slot_difference(longint'(frame.timestamp[39:0]), last_number) < 2) begin
            return_delay_rejects++;
            flag_error();
          end else begin
            delay_pending = 1;
            delay_pending_frame = longint'(frame.timestamp);
            delay_pending_value = int'(frame.payload[8:0]);
          end
        end
        HUB_CONFIG: begin
          case (frame.timestamp[7:0])
            KEY_EPOCH_LENGTH: begin
              if (frame.payload[15:0] < 16'd4) begin
                config_errors++;
                flag_error();
              end else if (frame.payload[47:16] != frame.timestamp[39:8]) begin
                // The two copies of the origin differ, so the frame is ignored
                config_errors++;
                flag_error();
              end else begin
                epoch_length = longint'(frame.payload[15:0]);
                if (origin_low_only)
                  epoch_origin = numbered ? origin_near(longint'(frame.payload[47:16]), last_number)
                                          : longint'(frame.payload[47:16]);
                else
                  epoch_origin = longint'(frame.timestamp[47:8]);
              end
            end
            KEY_TRAINING: training = frame.payload[0];
            KEY_RESULTS: begin
              results_enabled = frame.payload[RESULTS_BIT];
              group2_enabled = frame.payload[GROUP2_BIT];
            end
            default: begin
              config_errors++;
              flag_error();
            end
          endcase
        end
        default: ;
      endcase
    end

    record.number = numbered && start == current_receive_start ? last_number : -1;
    record.frame = frame;
    received.push_back(record);
    if (keep_limit > 0 && received.size() > keep_limit)
      void'(received.pop_front());
  endfunction

  initial
    forever begin
      @(receiver.frame_start_event);
      frame_started();
    end

  initial
    forever begin
      @(receiver.type_event);
      type_seen();
    end

  initial
    forever begin
      @(receiver.frame_event);
      frame_received();
    end

  // Transmit side
  function automatic longint result_epoch(input longint number, input int group);
    longint offset;
    offset = slot_difference(number - longint'(group), epoch_origin);
    if (offset < epoch_length || offset % epoch_length != 0)
      return -1;
    return offset / epoch_length - 1;
  endfunction

  function automatic bit group2_on();
    return results_enabled && (group2_enabled || second_group);
  endfunction

  function automatic void set_substitute(input longint key, input longint epoch);
    for (int i = 0; i < substitute_key.size(); i++)
      if (substitute_key[i] == key) begin
        substitute_epoch[i] = epoch;
        return;
      end
    substitute_key.push_back(key);
    substitute_epoch.push_back(epoch);
  endfunction

  // A fault in the result frame of the given group and epoch. Missing: no
  // result. Late: the epoch's result goes in the next epoch's result frame,
  // whose own result is lost. Duplicate: the next epoch's result goes in
  // this frame as well as in its own. Early: a result ahead by the given
  // number of epochs goes in this frame. Corrupt: a broken CRC.
  // Returns {found, CRC flip, epoch to send}
  function automatic logic [64:0] result_fault(input longint epoch, input int group);
    longint ahead;
    logic [15:0] crc_flip;
    crc_flip = 16'h0000;
    if (take(FAULT_DROP, epoch, group))
      return '0;
    if (take(FAULT_LATE, epoch, group)) begin
      set_substitute(2 * (epoch + 1) + longint'(group), epoch);
      return '0;
    end
    if (take(FAULT_CORRUPT, epoch, group))
      crc_flip = 16'h0001;
    if (take(FAULT_DUPLICATE, epoch, group))
      set_substitute(2 * epoch + longint'(group), epoch + 1);
    ahead = take_ahead(epoch, group);
    if (ahead >= 0)
      set_substitute(2 * epoch + longint'(group), epoch + ahead);
    for (int i = 0; i < substitute_key.size(); i++)
      if (substitute_key[i] == 2 * epoch + longint'(group)) begin
        ahead = substitute_epoch[i];
        substitute_key.delete(i);
        substitute_epoch.delete(i);
        epoch = ahead;
        break;
      end
    return {1'b1, crc_flip, 48'(epoch)};
  endfunction

  // Returns {found, CRC flip, frame}
  function automatic logic [120:0] choose_result(input longint number);
    longint epoch;
    longint ahead;
    logic [15:0] crc_flip;
    logic [64:0] choice;
    crc_flip = 16'h0000;
    epoch = result_epoch(number, 0);
    if (epoch >= 0 && faults_in_result_frames) begin
      choice = result_fault(epoch, 0);
      if (!choice[64])
        return '0;
      epoch = longint'(choice[47:0]);
      return {1'b1, choice[63:48], make_frame({1'b0, CRATE_RESULT}, 48'(epoch), result_payload(INDEX, epoch, seed, 0))};
    end
    if (epoch >= 0) begin
      if (take(FAULT_DROP, epoch))
        return '0;
      if (take(FAULT_LATE, epoch)) begin
        queue_extra(epoch, 0, number);
        return '0;
      end
      if (take(FAULT_CORRUPT, epoch))
        crc_flip = 16'h0001;
      if (take(FAULT_DUPLICATE, epoch))
        queue_extra(epoch, 0, number);
      ahead = take_ahead(epoch, 0);
      if (ahead >= 0)
        queue_extra(epoch + ahead, 0, number);
      return {1'b1, crc_flip, make_frame({1'b0, CRATE_RESULT}, 48'(epoch), result_payload(INDEX, epoch, seed, 0))};
    end

    epoch = result_epoch(number, 1);
    if (epoch < 0 || !group2_on())
      return '0;
    choice = result_fault(epoch, 1);
    if (!choice[64])
      return '0;
    epoch = longint'(choice[47:0]);
    return {1'b1, choice[63:48], make_frame({1'b0, CRATE_RESULT_GROUP2}, 48'(epoch),
                                            result_payload(INDEX, epoch, seed, 1))};
  endfunction

  function automatic void queue_extra(input longint epoch, input int group, input longint number);
    extra_epoch.push_back(epoch);
    extra_group.push_back(group);
    extra_after.push_back(number);
  endfunction

  function automatic void start_frame(input longint index);
    crate_schedule_t entry;
    frame_t frame;
    logic [15:0] crc_flip;
    logic [160:0] encoded;
    crate_sent_t record;
    longint number;
    longint epoch;
    logic [120:0] result_choice;

    entry = schedule.pop_front();
    if (longint'(entry.start_index) != index)
      tx_frames_dropped++;
    number = longint'(entry.number);
    crc_flip = 16'h0000;
    result_choice = '0;
    if (entry.numbered && drop_frame >= 0 && number == drop_frame) begin
      mute_until = $time + drop_duration_ps;
      drop_frame = -1;
    end
    if (!entry.align_request && entry.numbered && results_enabled)
      result_choice = choose_result(number);
    if (entry.align_request && entry.numbered && results_enabled && result_epoch(number, 0) >= 0) begin
      align_on_result++;
      flag_error();
    end
    // Align requests keep off the group-2 result frame whether group 2 is
    // enabled or not
    if (entry.align_request && entry.numbered && results_enabled && result_epoch(number, 1) >= 0) begin
      align_on_group2_result++;
      flag_error();
    end

    if (entry.align_request)
      frame = make_frame({1'b0, CRATE_ALIGN}, ALIGN_PATTERN, ALIGN_PATTERN);
    else if (result_choice[120]) begin
      frame = result_choice[103:0];
      crc_flip = result_choice[119:104];
      results_sent++;
      if (frame.type_byte[6:0] == CRATE_RESULT_GROUP2)
        group2_results_sent++;
      if (!tx_mute && $time >= mute_until)
        last_result_epoch[frame.type_byte[6:0] == CRATE_RESULT_GROUP2 ? 1 : 0] = longint'(frame.timestamp);
    end else begin
      while (echo_ready.size() > 0 && !entry.numbered) begin
        void'(echo_slot.pop_front());
        void'(echo_frame.pop_front());
        void'(echo_sequence.pop_front());
        void'(echo_ready.pop_front());
        echoes_abandoned++;
      end
      // The echo never goes ahead of its ping's own frame, so the wait is never negative
      if (echo_ready.size() > 0 && echo_ready[0] <= index && slot_difference(number, echo_frame[0]) >= 0) begin
        frame = make_frame({1'b0, CRATE_ECHO}, 48'(echo_slot[0]),
                           {16'(16 * slot_difference(number, echo_frame[0])), echo_sequence[0]});
        void'(echo_slot.pop_front());
        void'(echo_frame.pop_front());
        void'(echo_sequence.pop_front());
        void'(echo_ready.pop_front());
        echoes_sent++;
      end else if (extra_epoch.size() > 0 && (!entry.numbered || slot_difference(number, extra_after[0]) > 0)) begin
        epoch = extra_epoch.pop_front();
        void'(extra_after.pop_front());
        frame = make_frame({1'b0, CRATE_RESULT}, 48'(epoch),
                           result_payload(INDEX, epoch, seed, extra_group.pop_front()));
        results_sent++;
      end else if (training)
        frame = make_frame({1'b0, CRATE_ALIGN}, ALIGN_PATTERN, ALIGN_PATTERN);
      else if (status_interval > 0 && entry.numbered && number % longint'(status_interval) == 0)
        frame = make_frame({1'b0, CRATE_STATUS}, 48'(local_time()),
                           {8'(INDEX), 8'(errors), 32'(frames_accepted)});
      else
        frame = make_frame({1'b0, CRATE_IDLE}, 48'h0, 48'h0);
    end

    encoded = encode_frame(frame, tx_disparity, crc_flip);
    tx_disparity = encoded[160];
    tx_bits = encoded[159:0];
    tx_position = 0;
    return_delay_in_force = int'(entry.return_delay);

    record.number = entry.numbered ? entry.number : -1;
    record.start_ps = $time;
    record.start_index = index;
    record.receive_index = entry.receive_index;
    record.return_delay = entry.return_delay;
    record.type_byte = frame.type_byte;
    record.timestamp = frame.timestamp;
    record.payload = frame.payload;
    record.crc_flip = crc_flip;
    sent.push_back(record);
    if (keep_limit > 0 && sent.size() > keep_limit)
      void'(sent.pop_front());
  endfunction

  function automatic void transmit_bit(input longint index);
    while (schedule.size() > 0 && scheduled_start(0) < index) begin
      void'(schedule.pop_front());
      tx_frames_dropped++;
    end
    if (schedule.size() > 0 && scheduled_start(0) == index)
      start_frame(index);

    // Past the end of a frame the line holds its last level
    if (tx_position < 160) begin
      tx_level = tx_bits[159 - tx_position];
      tx_position++;
    end
    txd = (tx_mute || $time < mute_until) ? 1'b0 : tx_level;
  endfunction

  // Triggers
  function automatic void fire_bit(input longint index);
    bit firing;
    longint now;
    current_index = index;
    firing = 0;
    if (time_valid) begin
      now = index + time_offset;
      for (int i = trigger_times.size() - 1; i >= 0; i--) begin
        if (trigger_times[i] == now) begin
          firing = 1;
          triggers_fired++;
          fire_times_ps.push_back($time);
          fire_local_times.push_back(now);
          fire_codes.push_back(trigger_codes[i]);
          trigger_times.delete(i);
          trigger_codes.delete(i);
        end else if (trigger_times[i] < now) begin
          late_triggers++;
          trigger_times.delete(i);
          trigger_codes.delete(i);
        end
      end
    end
    fire = firing;
  endfunction

  // Bit grid from the forwarded clock, four bits per rising edge
  longint edge_times [0:63];
  longint edge_count;

  function automatic logic [5:0] edge_slot(input longint number);
    return 6'(number & 63);
  endfunction

  initial begin
    txd = 1'b0;
    fire = 1'b0;
    tx_level = 1'b0;
    clear_logs();
    reset_crate();
  end

  initial
    forever begin
      @(posedge fclk);
      edge_times[edge_slot(edge_count)] = $time;
      edge_count++;
    end

  initial begin
    longint edge_number;
    longint target;
    edge_number = 0;
    forever begin
      wait (edge_count > edge_number);
      for (longint k = 0; k < 4; k++) begin
        target = edge_times[edge_slot(edge_number)] + BIT_PS * k + tx_phase_ps;
        if (target > $time)
          #(target - $time);
        transmit_bit(edge_number * 4 + k);
      end
      edge_number++;
    end
  end

  initial begin
    longint edge_number;
    longint target;
    edge_number = 0;
    forever begin
      wait (edge_count > edge_number);
      for (longint k = 0; k < 4; k++) begin
        target = edge_times[edge_slot(edge_number)] + BIT_PS * k;
        if (target > $time)
          #(target - $time);
        fire_bit(edge_number * 4 + k);
      end
      edge_number++;
    end
  end

  initial
    receiver.expect_types = EXPECT_HUB_TO_CRATE;

endmodule
