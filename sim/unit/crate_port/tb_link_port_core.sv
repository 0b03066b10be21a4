// Unit test of the crate port logic against a bit-level crate stand-in
`timescale 1ns / 1ps
module tb_link_port_core;
  import hub_pkg::*;
  import link_code_pkg::*;

  // Stub primitive latencies, matching the core's parameters
  localparam int IDDR_LATENCY = 1;
  localparam int ODDR_LATENCY = 2;
  localparam int DELAYF_EFFECT = 1;

  // Channel
  localparam int TPB = 76;
  localparam int JITTER = 8;
  localparam int D_DOWN = 23;
  localparam int D_UP_START = 20 * TPB + 8;
  localparam int DRIFT_SLOTS = 48;
  localparam int BUFFER = 1 << 15;

  localparam int ALIGN_PERIOD = 16;
  localparam int SLOTS_KEPT = 1 << 13;

  int epoch = 8;

  int run_ticks = 80000;
  int drift_from_tick = 12000;
  bit ignore_return_delay = 0;
  int drift_step = 1;
  longint break_at = 0;
  int break_ticks = 3000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_ahead = 1'b1;
  always #4 clk = ~clk;

  // DUT
  time_info_t   time_info;
  port_time_t   port_time;
  link_config_t link_config;
  link_status_t status;
  link_event_t  events;
  logic         result_valid, result_group;
  logic [47:0]  result_epoch, result_payload;
  logic [3:0]   rx_word, tx_word;
  logic         delay_loadn, delay_move, delay_direction;
  logic         merged_valid = 1'b0;
  logic         merged_group = 1'b0;
  logic [95:0]  merged_frame = '0;
  logic         trigger_valid = 1'b0;
  logic [47:0]  trigger_time = 48'h1234_5678;
  logic [47:0]  trigger_code = 48'hAB;

  link_port_core #(
    .IDDR_LATENCY_TICKS(IDDR_LATENCY), .ODDR_LATENCY_TICKS(ODDR_LATENCY),
    .DELAYF_EFFECT_TICKS(DELAYF_EFFECT)
  ) dut (
    .clk_link(clk), .rst_link_ahead(rst_ahead), .rst_link_set(1'b0),
    .port_time, .trigger_valid, .trigger_time, .trigger_code,
    .merged_valid, .merged_group, .merged_frame,
    .result_valid, .result_group, .result_epoch, .result_payload,
    .link_config, .clear_counters(1'b0), .status, .events,
    .rx_word, .tx_word, .delay_loadn, .delay_move, .delay_direction
  );

`ifdef REFERENCE
  // The port of an earlier commit on the same inputs, with its report
  link_status_t reference_status;
  logic         reference_result_valid;
  logic [47:0]  reference_result_epoch, reference_result_payload;
  logic [3:0]   reference_tx_word;
  logic         reference_loadn, reference_move, reference_direction;
  link_report_t report, reference_report;
  longint       compared, mismatches;

  link_port_core_reference #(
    .IDDR_LATENCY_TICKS(IDDR_LATENCY), .ODDR_LATENCY_TICKS(ODDR_LATENCY),
    .DELAYF_EFFECT_TICKS(DELAYF_EFFECT)
  ) reference (
    .clk_link(clk), .rst_link(rst),
    .port_time, .trigger_valid, .trigger_time, .trigger_code,
    .merged_valid, .merged_frame,
    .result_valid(reference_result_valid), .result_epoch(reference_result_epoch),
    .result_payload(reference_result_payload),
    .link_config, .clear_counters(1'b0), .status(reference_status),
    .rx_word, .tx_word(reference_tx_word), .delay_loadn(reference_loadn), .delay_move(reference_move),
    .delay_direction(reference_direction)
  );

  link_report reporter (.clk_link(clk), .rst_link(rst), .status, .report);
  link_report_reference reference_reporter (.clk_link(clk), .rst_link(rst), .status(reference_status),
                                            .report(reference_report));

  task automatic compare(string what, logic [63:0] value, logic [63:0] expected);
    if (value !== expected) begin
      mismatches++;
      if (mismatches <= 10)
        $display("MISMATCH tick %0d %s: %h, reference %h", now, what, value, expected);
    end
  endtask

  // Everything the port shows at its pins and registers, every tick. Result
  // fields count only with their strobe, as the merge engine reads them.
  always @(negedge clk) begin
    if (!rst) begin
      compared++;
      compare("tx_word", 64'(tx_word), 64'(reference_tx_word));
      compare("delay line", 64'({delay_loadn, delay_move, delay_direction}),
              64'({reference_loadn, reference_move, reference_direction}));
      compare("result_valid", 64'(result_valid), 64'(reference_result_valid));
      if (result_valid) begin
        compare("result_epoch", 64'(result_epoch), 64'(reference_result_epoch));
        compare("result_payload", 64'(result_payload), 64'(reference_result_payload));
      end
      compare("report", 64'(report), 64'(reference_report));
    end
  end
`endif

  // Hub pins and crate output, indexed by hub time in bits
  bit hub_bits [BUFFER];
  bit crate_bits [BUFFER];
  int tap_at [BUFFER];

  longint now;
  int     tap;
  bit     move_previous;
  int     d_up_taps;
  int     errors;

  // Crate state
  bit      crate_training, crate_results;
  int      crate_r, crate_r_next;
  longint  crate_r_frame;
  bit      crate_r_pending;
  bit      echo_pending;
  longint  echo_slot, echo_ready;
  longint  echo_sequence;
  longint  next_rx_frame, next_tx_frame;
  longint  last_end;
  bit      crate_disparity;
  int      syncs_seen, sync_errors;
  int      commas_missing;

  // Checks
  longint  up_tick;
  int      results_expected, results_seen, results_bad;
  bit      extra_results;
  int      eye_changes_seen;
  int      traced_state = -1;
  int      merged_sent, merged_seen, merged_bad;
  int      triggers_seen;
  longint  first_round_trip;
  int      transitions_at_training;
  longint  first_result_frame;

  // Second result group, stray results, triggers in every free slot
  bit      group2;
  bit      crate_group2, crate_group2_forced;
  bit      stray_results;
  bit      every_trigger;
  string   plant;
  int      results2_expected, results2_seen;
  int      config_results_seen, config_results_bad;
  int      merged2_sent, merged2_seen, idle_slots_checked, reserved_bad;
  int      triggers_offered, trigger_slot_bad;
  int      delays_checked, delays_bad;
  int      strays_expected, strays_rejected, rejects_unexplained;
  longint  last_slot_checked;
  bit      stray_frame [SLOTS_KEPT];
  bit      rejected_frame [SLOTS_KEPT];
  bit      merged2_presented [SLOTS_KEPT];
  bit      offered_slot [SLOTS_KEPT];
  int      triggers_lost, management_offers_lost;

  // Idle frames whose symbol 5 (D.0.0) carries the other form of .7, a
  // pairing that the code never makes
  localparam logic [9:0] D0_0_NEGATIVE = {reverse4(4'b0100), reverse6(6'b100111)};
  localparam logic [9:0] D0_0_POSITIVE = {reverse4(4'b1011), reverse6(6'b011000)};
  localparam logic [9:0] PAIRED_NEGATIVE = {reverse4(4'b1000), reverse6(6'b100111)};
  localparam logic [9:0] PAIRED_POSITIVE = {reverse4(4'b0111), reverse6(6'b011000)};
  bit      bad_pairing;
  bit      paired_frame [SLOTS_KEPT];
  bit      paired_code_error [SLOTS_KEPT];
  int      pairings_sent [2];
  int      pairings_expected, pairings_missed, pairings_reported;

  // Idle frames whose symbol 5 joins the 6b half of D.0 to the 4b half of
  // D.0.0 from the other disparity, two known halves that pair at neither
  localparam logic [9:0] CROSSED_NEGATIVE = {reverse4(4'b1011), reverse6(6'b100111)};
  localparam logic [9:0] CROSSED_POSITIVE = {reverse4(4'b0100), reverse6(6'b011000)};
  bit      crossed_frame [SLOTS_KEPT];
  bit      crossed_code_error [SLOTS_KEPT];
  int      crossings_sent [2];
  int      crossings_expected, crossings_missed;
  longint  align_needed [$];

  // Epoch schedule of the time base stand-in, origin 0
  function automatic int position(longint slot_number);
    return int'(slot_number % epoch);
  endfunction

  function automatic bit is_merged(longint slot_number);
    return position(slot_number) == 5 % epoch || position(slot_number) == 6 % epoch;
  endfunction

  // Crate windows avoid result frames n and n + 1, hub windows the merged
  // slots n + 5 and n + 6, each the first clear pair from its boundary
  function automatic longint crate_window_start(longint slot_number);
    longint start;
    start = slot_number - slot_number % ALIGN_PERIOD;
    while (position(start) < 2 || position(start + 1) < 2)
      start++;
    return start;
  endfunction

  function automatic longint hub_window_start(longint slot_number);
    longint start;
    start = slot_number - slot_number % ALIGN_PERIOD;
    while (is_merged(start) || is_merged(start + 1))
      start++;
    return start;
  endfunction

  function automatic bit in_hub_window(longint slot_number);
    longint start;
    start = hub_window_start(slot_number);
    return slot_number == start || slot_number == start + 1;
  endfunction

  // First slot after the hub window that is neither merged nor in a
  // window. With a period of 16 it always falls in its window's period.
  function automatic bit is_management(longint slot_number);
    longint candidate;
    candidate = hub_window_start(slot_number) + 2;
    while (is_merged(candidate) || in_hub_window(candidate))
      candidate++;
    return slot_number == candidate;
  endfunction

  // Slots that get a trigger offered with +triggers: the free ones, as the
  // time base offers them. With +management_offers the management slots
  // too, which tests the port's own guard. That breaks the time base's
  // promise of one trigger per slot at most, so triggers may then be lost.
  bit management_offers;

  function automatic bit trigger_offered(longint slot_number);
    return !is_merged(slot_number) && !in_hub_window(slot_number)
           && (management_offers || plant == "hide_management" || !is_management(slot_number));
  endfunction

  // First frame F at least three after s whose position is not 0, 1 or 2
  function automatic longint expected_f(longint s);
    longint f;
    f = s + 3;
    while (position(f) < (plant == "f_rule" ? 2 : 3))
      f++;
    return f;
  endfunction

  function automatic bit bit_at_pins(longint t);
    return hub_bits[int'(t % BUFFER)];
  endfunction

  function automatic logic [7:0] reverse_byte(logic [7:0] value);
    for (int i = 0; i < 8; i++) reverse_byte[i] = value[7 - i];
  endfunction

  // Decode hub frame n from the pins, 0 if it fails any check
  function automatic bit hub_frame(longint n, output frame_t frame);
    logic [9:0]  code;
    logic [10:0] result;
    logic        disparity;
    logic [127:0] bytes;
    bit          ok;
    ok = 1;
    disparity = 1'b0;
    bytes = '0;
    for (int s = 0; s < 16; s++) begin
      for (int b = 0; b < 10; b++) code[b] = bit_at_pins(160 * n + 10 * s + b);
      result = decode(code, disparity);
      disparity = result[8];
      if (!result[10] || (result[9] != (s == 0))) ok = 0;
      bytes = {bytes[119:0], result[7:0]};
    end
    frame = bytes[119:16];
    if (frame_crc(frame) != bytes[15:0]) ok = 0;
    return ok;
  endfunction

  // Crate frame n content by the crate rules
  task automatic crate_frame(longint n, output frame_t frame);
    frame_t hub;
    bit     align_request;
    logic [9:0] code;
    logic [10:0] result;
    for (int b = 0; b < 10; b++) code[b] = bit_at_pins(160 * n + 10 + b);
    result = decode(code, 1'b0);
    align_request = result[7];
    if (!result[10]) begin
      result = decode(code, 1'b1);
      align_request = result[7];
    end
    if (align_request)
      frame = '{1'b0, CT_ALIGN, ALIGN_FIELD, ALIGN_FIELD};
    else if (crate_results && n > 0 && n % epoch == 0)
      frame = '{1'b0, CT_RESULT, 48'(n / epoch - 1), {16'hC0DE, 32'(n * 7)}};
    else if (crate_results && (crate_group2 || crate_group2_forced) && n > epoch && position(n) == 1
             && !(stray_results && (n / epoch) % 2 == 1)) begin
      // Group-2 result in frame n + 1, a stray when the port has group 2 off
      frame = '{1'b0, CT_RESULT_GROUP2, 48'(n / epoch - 1), {16'h6202, 32'(n)}};
      if (!group2)
        stray_frame[int'(n % SLOTS_KEPT)] = 1'b1;
      else if (up_tick != 0 && n >= first_result_frame)
        results2_expected++;
    end else if (stray_results && crate_results && n > epoch && position(n) == 1) begin
      // Group-1 type in the group-2 result frame
      frame = '{1'b0, CT_RESULT, 48'(n / epoch - 1), {16'hBAD1, 32'(n)}};
      stray_frame[int'(n % SLOTS_KEPT)] = 1'b1;
    end else if (echo_pending && 160 * n + D_DOWN + 100 + crate_r >= echo_ready) begin
      frame = '{1'b0, CT_ECHO, 48'(echo_slot), {16'(16 * (n - echo_slot)), 32'(echo_sequence)}};
      echo_pending = 0;
    end else if (extra_results && crate_results && n % epoch == 2) begin
      // A result outside the result slot, as a faulty crate would send it
      frame = '{1'b0, CT_RESULT, 48'(n), {16'hBEEF, 32'(n)}};
      stray_frame[int'(n % SLOTS_KEPT)] = 1'b1;
    end else if (stray_results && crate_results && position(n) == 3) begin
      // Group-2 type outside the group-2 result frame
      frame = '{1'b0, CT_RESULT_GROUP2, 48'(n / epoch), {16'hBAD3, 32'(n)}};
      stray_frame[int'(n % SLOTS_KEPT)] = 1'b1;
    end else if (crate_training)
      frame = '{1'b0, CT_ALIGN, ALIGN_FIELD, ALIGN_FIELD};
    else
      frame = '{1'b0, CT_IDLE, 48'd0, 48'd0};
    hub = frame;
  endtask

  task automatic crate_receive(longint n);
    frame_t frame;
    if (!hub_frame(n, frame)) begin
      if (n > 4) commas_missing++;
      return;
    end

    // Align requests on F - 1 and F of every return-delay frame
    foreach (align_needed[i])
      if (align_needed[i] == n && !frame.align_request) begin
        $display("FAIL align request missing on frame %0d of a return-delay change", n);
        delays_bad++;
      end
    while (align_needed.size() > 0 && align_needed[0] <= n)
      void'(align_needed.pop_front());

    // The group-2 merged slot carries an idle frame when no merged frame
    // of group 2 was presented for it
    if (group2 && up_tick != 0 && 160 * n > 4 * up_tick + 320 && position(n) == 6 % epoch
        && !merged2_presented[int'(n % SLOTS_KEPT)]) begin
      idle_slots_checked++;
      if (frame.kind != HT_IDLE) begin
        $display("FAIL frame type %h in the group-2 merged slot %0d without a merged frame", frame.kind, n);
        reserved_bad++;
      end
    end
    case (frame.kind)
      HT_PING: begin
        echo_pending = 1;
        echo_slot = n;
        echo_sequence = frame.payload[31:0];
        echo_ready = 160 * (n + 1) + D_DOWN;
        if (frame.timestamp != 48'(n)) begin
          $display("FAIL ping in slot %0d carries slot %0d", n, frame.timestamp);
          errors++;
        end
      end
      HT_RETURN_DELAY: begin
        delays_checked++;
        if (longint'(frame.timestamp) != expected_f(n)) begin
          delays_bad++;
          $display("FAIL return-delay F %0d in frame %0d at E = %0d, expected %0d", frame.timestamp, n, epoch,
                   expected_f(n));
        end
        align_needed.push_back(longint'(frame.timestamp) - 1);
        align_needed.push_back(longint'(frame.timestamp));
        if (frame.timestamp >= 48'(n + 2) && !ignore_return_delay) begin
          crate_r_pending = 1;
          crate_r_frame = longint'(frame.timestamp);
          crate_r_next = int'(frame.payload[8:0]);
        end
      end
      HT_CONFIG: begin
        if (frame.timestamp[7:0] == CFG_TRAINING) crate_training = frame.payload[0];
        if (frame.timestamp[7:0] == CFG_RESULTS) begin
          crate_results = frame.payload[0];
          crate_group2 = frame.payload[1];
          config_results_seen++;
          // Training starts with results off, so 0 is allowed before the link is up
          if (frame.payload != 48'({link_config.group2_enable ^ (plant == "key03"), link_config.results_enable})
              && (frame.payload != 48'd0 || status.up)) begin
            $display("FAIL key 0x03 value %h in frame %0d", frame.payload, n);
            config_results_bad++;
          end
        end
      end
      HT_MERGED: begin
        merged_seen++;
        if (position(n) != 5 % epoch || frame.timestamp != 48'(n) || frame.payload != 48'hFACE_0000_0000 + 48'(n)) begin
          $display("FAIL merged frame of group 1 in slot %0d", n);
          merged_bad++;
        end
      end
      HT_MERGED_GROUP2: begin
        merged2_seen++;
        if (position(n) != 6 % epoch || !merged2_presented[int'(n % SLOTS_KEPT)] || frame.timestamp != 48'(n)
            || frame.payload != 48'h9A9A_0000_0000 + 48'(n)) begin
          $display("FAIL merged frame of group 2 in slot %0d", n);
          merged_bad++;
        end
      end
      HT_TRIGGER: begin
        triggers_seen++;
        if (every_trigger) begin
          if (is_management(n)) begin
            $display("FAIL trigger in management slot %0d", n);
            trigger_slot_bad++;
          end else if (is_merged(n) || in_hub_window(n) || frame.payload > 48'(n) || frame.payload + 48'd16 < 48'(n)
                       || !offered_slot[int'(frame.payload % SLOTS_KEPT)]) begin
            $display("FAIL trigger in slot %0d, reserved or offered for slot %0d", n, frame.payload);
            trigger_slot_bad++;
          end
          offered_slot[int'(frame.payload % SLOTS_KEPT)] = 1'b0;
        end else if (frame.timestamp != 48'h1234_5678 || frame.payload != 48'hAB) begin
          $display("FAIL trigger frame content"); errors++;
        end
      end
      HT_SYNC: begin
        syncs_seen++;
        if (frame.timestamp > 48'(160 * n + D_DOWN + 1) || frame.timestamp + 48'd1 < 48'(160 * n + D_DOWN)) begin
          $display("FAIL sync in slot %0d says %0d, crate sees it at %0d", n, frame.timestamp, 160 * n + D_DOWN);
          sync_errors++;
        end
      end
      default: ;
    endcase
  endtask

  task automatic crate_transmit(longint n);
    frame_t      frame;
    logic [127:0] bytes;
    logic [10:0] coded;
    longint      start;
    if (crate_r_pending && n >= crate_r_frame) begin
      crate_r = crate_r_next;
      crate_r_pending = 0;
    end
    crate_frame(n, frame);
    start = 160 * n + D_DOWN + 100 + crate_r;
    for (longint u = last_end; u < start; u++)
      crate_bits[int'(u % BUFFER)] = crate_bits[int'((last_end - 1) % BUFFER)];
    bytes = {K28_5, frame, frame_crc(frame)};
    for (int s = 0; s < 16; s++) begin
      coded = encode(bytes[127 - 8 * s -: 8], s == 0, crate_disparity);
      if (bad_pairing && s == 5 && up_tick != 0 && frame.kind == CT_IDLE && n % 4 == 1) begin
        paired_frame[int'(n % SLOTS_KEPT)] = 1'b1;
        stray_frame[int'(n % SLOTS_KEPT)] = 1'b1;
        pairings_sent[crate_disparity]++;
        coded[9:0] = crate_disparity ? PAIRED_POSITIVE : PAIRED_NEGATIVE;
      end
      if (bad_pairing && s == 5 && up_tick != 0 && frame.kind == CT_IDLE && n % 4 == 3) begin
        crossed_frame[int'(n % SLOTS_KEPT)] = 1'b1;
        stray_frame[int'(n % SLOTS_KEPT)] = 1'b1;
        crossings_sent[crate_disparity]++;
        coded[9:0] = crate_disparity ? CROSSED_POSITIVE : CROSSED_NEGATIVE;
      end
      crate_disparity = coded[10];
      for (int b = 0; b < 10; b++) crate_bits[int'((start + 10 * s + b) % BUFFER)] = coded[b];
    end
    last_end = start + 160;
  endtask

  function automatic bit sample(longint k, int tap_now);
    longint position, u, fraction;
    position = k * TPB - d_up_taps - tap_now;
    if (position < 0) return 1'b0;
    if (break_at != 0 && now >= break_at && now < break_at + break_ticks) return 1'b0;
    u = position / TPB;
    fraction = position % TPB;
    if (fraction < JITTER || fraction >= TPB - JITTER) return 1'($urandom);
    return crate_bits[int'(u % BUFFER)];
  endfunction

  // Events, counted against the status counters at the end
  int event_count [9];
  int centre_hazards;
  logic [6:0] centre_previous;

  always @(negedge clk) begin
    if (!rst) begin
      for (int k = 0; k < 9; k++)
        if (events[k]) event_count[k]++;
      if ((events.code_error || events.disparity_error || events.crc_error) && !events.rejected) begin
        $display("FAIL error class without a rejected frame at tick %0d", now);
        errors++;
      end
      if (int'(events.code_error) + int'(events.disparity_error) + int'(events.crc_error) > 1) begin
        $display("FAIL two error classes for one frame at tick %0d", now);
        errors++;
      end
      // The tracker's registered centre steps need the centre to stand still
      // in the tick before a probe result
      if (dut.tracker.probe_result && dut.tracker.centre != centre_previous)
        centre_hazards++;
    end
    centre_previous = dut.tracker.centre;
  end

  // One tick, driven at the falling edge so that nothing races the DUT
  always @(negedge clk) begin
    longint slot;
    frame_t frame;
    slot = now / 40;

    // Time base stand-in
    time_info.tick = 48'(now);
    time_info.slot = 40'(slot);
    time_info.slot_tick = 6'(now % 40);
    time_info.epoch_length = 16'(epoch);
    time_info.epoch_origin = 40'd0;
    time_info.next_result_slot = (slot + 1) % epoch == 0;
    time_info.next_group2_result_slot = slot >= epoch && (slot + 1) % epoch == 1;
    time_info.next_management = is_management(slot + 1) && plant != "hide_management";
    time_info.next_position = 16'(position(slot + 1));
    time_info.next_align_request = crate_window_start(slot + 1) == slot + 1 || crate_window_start(slot + 1) == slot;
    time_info.next_hub_align = in_hub_window(slot + 1);
    port_time.tick_low = time_info.tick[21:0];
    port_time.slot_tick = time_info.slot_tick;
    port_time.next_slot = time_info.slot + 40'd1;
    port_time.next_slot_time = 48'(160 * (slot + 1)) + time_info.next_offset;
    port_time.epoch_length = time_info.epoch_length;
    port_time.epoch_origin = time_info.epoch_origin;
    port_time.next_result_slot = time_info.next_result_slot;
    port_time.next_group2_result_slot = time_info.next_group2_result_slot;
    port_time.next_management = time_info.next_management;
    port_time.next_position = time_info.next_position;
    port_time.next_align_request = time_info.next_align_request;
    port_time.next_hub_align = time_info.next_hub_align;
    port_time.next_offset_fraction = time_info.next_offset_fraction;
    port_time.offset_changed = time_info.offset_changed;

    // Output serializer stub and delay line stub
    for (int i = 0; i < 4; i++) hub_bits[int'((4 * (now + ODDR_LATENCY) + i) % BUFFER)] = tx_word[i];
    if (!delay_loadn)
      tap = TAP_STATIC;
    else if (delay_move && !move_previous)
      tap = (delay_direction == 1'b0) ? (tap < 127 ? tap + 1 : tap) : (tap > 0 ? tap - 1 : tap);
    move_previous = delay_move;
    tap_at[int'((now + DELAYF_EFFECT) % BUFFER)] = tap;

    // Crate
    while (4 * now >= 160 * (next_rx_frame + 1) + D_DOWN) begin
      crate_receive(next_rx_frame);
      next_rx_frame++;
    end
    while (4 * now + 3 >= 160 * next_tx_frame + D_DOWN + 100 +
           ((crate_r_pending && next_tx_frame >= crate_r_frame) ? crate_r_next : crate_r)) begin
      crate_transmit(next_tx_frame);
      next_tx_frame++;
    end

    // Input gearbox stub
    for (int i = 0; i < 4; i++)
      rx_word[i] = sample(4 * (now - IDDR_LATENCY) + i, tap_at[int'((now - IDDR_LATENCY + BUFFER) % BUFFER)]);

    // Hub commas on the slot grid
    if (now % 40 == 20 && slot > 2 && !rst) begin
      logic [9:0] code;
      for (int b = 0; b < 10; b++) code[b] = bit_at_pins(160 * slot + b);
      if (code != 10'b0101111100 && code != 10'b1010000011) begin
        $display("FAIL slot %0d does not start with K28.5 at the pins", slot);
        errors++;
      end
    end

    // Results at tick 25 of slot n + 3, group-2 results of frame n + 1 at
    // tick 25 of slot n + 4, and strays never
    if (result_valid && result_payload[47:32] != 16'hC0DE && result_payload[47:32] != 16'h6202) begin
      $display("FAIL stray result of frame %0d delivered at slot %0d tick %0d", result_payload[31:0], slot, now % 40);
      results_bad++;
    end else if (result_valid && result_payload[47:32] == 16'h6202) begin
      longint n;
      n = epoch * (longint'(result_epoch) + 1);
      results2_seen++;
      if (!group2 || plant == "group2_delivered") begin
        $display("FAIL group-2 result delivered while group 2 is off, frame %0d", result_payload[31:0]);
        results_bad++;
      end else if (!result_group || slot != n + 4 || now % 40 != 25 || result_payload[31:0] != 32'(n + 1)) begin
        $display("FAIL group-2 result for epoch %0d (frame %0d) at slot %0d tick %0d, group %0b", result_epoch,
                 n + 1, slot, now % 40, result_group);
        results_bad++;
      end
    end else if (result_valid && result_group) begin
      $display("FAIL group-1 result delivered as group 2 at slot %0d", slot);
      results_bad++;
    end else if (result_valid) begin
      longint n;
      n = epoch * (longint'(result_epoch) + 1);
      results_seen++;
      if (slot != n + 3 || now % 40 != 25 || result_payload != {16'hC0DE, 32'(n * 7)}) begin
        $display("FAIL result for epoch %0d (frame %0d) at slot %0d tick %0d", result_epoch, n, slot, now % 40);
        results_bad++;
      end
    end
    // Rejected frames while up: each must be a stray from the crate, whose
    // frame is decoded three or four slots on
    if (events.rejected && break_at == 0) begin
      longint n;
      n = -1;
      if (slot >= 4 && stray_frame[int'((slot - 3) % SLOTS_KEPT)] && !rejected_frame[int'((slot - 3) % SLOTS_KEPT)])
        n = slot - 3;
      else if (slot >= 4 && stray_frame[int'((slot - 4) % SLOTS_KEPT)] && !rejected_frame[int'((slot - 4) % SLOTS_KEPT)])
        n = slot - 4;
      if (n >= 0) begin
        rejected_frame[int'(n % SLOTS_KEPT)] = 1'b1;
        if (paired_frame[int'(n % SLOTS_KEPT)] && events.code_error)
          paired_code_error[int'(n % SLOTS_KEPT)] = 1'b1;
        else if (crossed_frame[int'(n % SLOTS_KEPT)] && events.code_error)
          crossed_code_error[int'(n % SLOTS_KEPT)] = 1'b1;
        else if (paired_frame[int'(n % SLOTS_KEPT)] || crossed_frame[int'(n % SLOTS_KEPT)]) begin
          if (pairings_reported < 5)
            $display("FAIL frame %0d with %s in symbol 5 rejected as code %0b, disparity %0b, CRC %0b error, expected a code error",
                     n, paired_frame[int'(n % SLOTS_KEPT)] ? "a wrong .7 pairing" : "crossed D.0 halves",
                     events.code_error, events.disparity_error, events.crc_error);
          pairings_reported++;
        end
      end else begin
        rejects_unexplained++;
        $display("FAIL rejected frame at slot %0d tick %0d is no stray", slot, now % 40);
      end
    end

    if (status.up && up_tick == 0) begin
      up_tick = now;
      first_result_frame = ((slot + 8) / epoch + 1) * epoch;
      $display("link up at tick %0d: centre %0d, taps per bit %0d, eye %0d, R %0d, RTT %0d/16, one way %0d/16",
               now, status.centre_tap, status.taps_per_bit, status.eye_width, status.return_delay,
               status.round_trip, status.one_way);
    end
    if (up_tick != 0 && (slot - 3) % epoch == 0 && now % 40 == 26 && slot - 3 >= first_result_frame)
      results_expected++;
    if (status.eye_changes != 16'(eye_changes_seen)) begin
      eye_changes_seen = status.eye_changes;
      $display("eye change %0d at tick %0d: centre %0d, R %0d, d_up %0d taps",
               eye_changes_seen, now, status.centre_tap, status.return_delay, d_up_taps);
    end

    if ($test$plusargs("trace") && dut.state != traced_state) begin
      traced_state = dut.state;
      $display("tick %0d state %s tap %0d centre %0d R %0d crate R %0d", now, dut.state.name(), dut.tracker.tap,
               dut.tracker.centre, dut.return_delay, crate_r);
    end

    // Merged frames presented at tick 32 for the next slot: group 1 in every
    // epoch for slot n + 5, group 2 in even epochs for slot n + 6 and none
    // in odd ones. One trigger after the link is up, or with +triggers one
    // at tick 29 for every slot but the merged slots and hub windows.
    merged_valid = 1'b0;
    trigger_valid = 1'b0;
    if (now % 40 == 32 && slot > epoch + 4 && now + 200 < run_ticks && !rst) begin
      if (position(slot + 1) == 5 % epoch) begin
        merged_valid = 1'b1;
        merged_group = plant == "merged_type";
        merged_frame = {48'(slot + 1), 48'hFACE_0000_0000 + 48'(slot + 1)};
        merged_sent++;
      end else if (group2 && position(slot + 1) == 6 % epoch && ((slot + 1 - 6) / epoch) % 2 == 0) begin
        merged_valid = 1'b1;
        merged_group = plant != "merged_type";
        merged_frame = {48'(slot + 1), 48'h9A9A_0000_0000 + 48'(slot + 1)};
        merged2_presented[int'((slot + 1) % SLOTS_KEPT)] = 1'b1;
        merged2_sent++;
      end
    end
    if (now % 40 == 0)
      merged2_presented[int'((slot + 2) % SLOTS_KEPT)] = 1'b0;
    if (every_trigger) begin
      if (status.up && now % 40 == 29 && now + 200 < run_ticks && trigger_offered(slot + 1)) begin
        trigger_valid = 1'b1;
        trigger_time = 48'(160 * (slot + 40));
        trigger_code = 48'(slot + 1);
        offered_slot[int'((slot + 1) % SLOTS_KEPT)] = 1'b1;
        triggers_offered++;
      end
    end else if (up_tick != 0 && now == up_tick + 1000)
      trigger_valid = 1'b1;
    if (up_tick != 0 && first_round_trip == 0)
      first_round_trip = status.round_trip;

    // Bit transitions inside the tap range while the scan runs
    if (dut.state.name() == "SCAN") begin
      transitions_at_training = 0;
      for (int t = 0; t < 128; t++)
        if ((t + d_up_taps) % TPB == 0) transitions_at_training++;
    end

    if ($test$plusargs("trace") && dut.compute_done)
      $display("tick %0d round trip: echo decoded at %0d, ping slot %0d, wait %0d, raw %0d, R %0d, C %0d", now,
               dut.frame_start_tick, dut.ping_slot, dut.echo_wait, $signed(dut.raw_round_trip), dut.return_delay,
               dut.centre);

    // Drift the return cable by one tap every DRIFT_SLOTS slots
    if (now > drift_from_tick && now % (40 * DRIFT_SLOTS) == 0)
      d_up_taps += drift_step;

    now++;
  end

  initial begin
    void'($value$plusargs("ticks=%d", run_ticks));
    if ($test$plusargs("ignore_return_delay")) ignore_return_delay = 1;
    void'($value$plusargs("break_at=%d", break_at));
    if ($test$plusargs("drift_down")) drift_step = -1;
    if ($test$plusargs("extra_results")) extra_results = 1;
    void'($value$plusargs("epoch=%d", epoch));
    if ($test$plusargs("group2")) group2 = 1;
    if ($test$plusargs("crate_group2")) crate_group2_forced = 1;
    if ($test$plusargs("stray_results")) stray_results = 1;
    if ($test$plusargs("triggers")) every_trigger = 1;
    if ($test$plusargs("management_offers")) management_offers = 1;
    if ($test$plusargs("bad_pairing")) bad_pairing = 1;
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    link_config = '{enable: 1'b1, retrain: 1'b0, results_enable: 1'b1,
                    group2_enable: group2 ^ (plant == "group2_delivered"), config_update: 1'b0,
                    asymmetry: 16'(16 * D_DOWN - 16 * D_UP_START / TPB)};
    now = 0;
    tap = TAP_STATIC;
    d_up_taps = D_UP_START;
    next_rx_frame = 0;
    next_tx_frame = 0;
    last_end = 0;
    crate_r = 0;
    for (int i = 0; i < BUFFER; i++) tap_at[i] = TAP_STATIC;
    repeat (19) @(negedge clk);
    rst_ahead = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    repeat (run_ticks) @(negedge clk);

    // Summary
    begin
      real expected_rtt, measured_rtt;
      expected_rtt = D_DOWN + real'(d_up_taps) / TPB;
      measured_rtt = real'($signed(status.round_trip)) / 16.0;
      $display("RTT %0.3f bits (cable %0.3f), one way %0.3f bits (cable %0d), last good RTT %0.3f",
               measured_rtt, expected_rtt, real'($signed(status.one_way)) / 16.0, D_DOWN,
               real'($signed(status.last_round_trip)) / 16.0);
      $display("centre %0d, taps per bit %0d, eye %0d, R %0d (crate %0d)", status.centre_tap,
               status.taps_per_bit, status.eye_width, status.return_delay, crate_r);
      $display("frames accepted %0d, frame errors %0d, retrains %0d, eye changes %0d, closures %0d",
               status.frames_accepted, status.frame_errors, status.retrains, status.eye_changes,
               status.eye_closures);
      $display("results %0d seen, %0d expected, %0d bad; syncs %0d, sync errors %0d, hub frames undecodable %0d",
               results_seen, results_expected, results_bad, syncs_seen, sync_errors, commas_missing);
      $display("merged %0d sent, %0d seen by the crate, %0d bad; triggers %0d", merged_sent, merged_seen,
               merged_bad, triggers_seen);
      last_slot_checked = now / 40 - 6;
      for (longint n = first_result_frame; n < last_slot_checked; n++)
        if (up_tick != 0 && stray_frame[int'(n % SLOTS_KEPT)]) begin
          strays_expected++;
          if (rejected_frame[int'(n % SLOTS_KEPT)])
            strays_rejected++;
          else
            $display("FAIL stray result in frame %0d not rejected", n);
        end
      for (longint n = first_result_frame; n < last_slot_checked; n++)
        if (up_tick != 0 && paired_frame[int'(n % SLOTS_KEPT)]) begin
          pairings_expected++;
          if (!paired_code_error[int'(n % SLOTS_KEPT)])
            pairings_missed++;
        end
      for (longint n = first_result_frame; n < last_slot_checked; n++)
        if (up_tick != 0 && crossed_frame[int'(n % SLOTS_KEPT)]) begin
          crossings_expected++;
          if (!crossed_code_error[int'(n % SLOTS_KEPT)])
            crossings_missed++;
        end
      if (bad_pairing) begin
        $display("wrong .7 pairings in symbol 5: %0d at RD-, %0d at RD+, %0d checked, %0d not counted as code errors",
                 pairings_sent[0], pairings_sent[1], pairings_expected, pairings_missed);
        $display("wrong D.0 halves in symbol 5 (100111 1011, 011000 0100): %0d at RD-, %0d at RD+, %0d checked, %0d not counted as code errors",
                 crossings_sent[0], crossings_sent[1], crossings_expected, crossings_missed);
      end
      $display("E = %0d, group 2 %0b: group-2 results %0d seen, %0d expected; strays %0d rejected of %0d, %0d rejections unexplained",
               epoch, group2, results2_seen, results2_expected, strays_rejected, strays_expected, rejects_unexplained);
      $display("key 0x03 frames %0d, %0d bad; merged group 2 %0d sent, %0d seen; idle group-2 slots %0d, %0d bad",
               config_results_seen, config_results_bad, merged2_sent, merged2_seen, idle_slots_checked, reserved_bad);
      // A trigger offered for a management slot may be sent later or dropped,
      // any other must go out
      for (longint n = 0; n < now / 40 - 4; n++)
        if (offered_slot[int'(n % SLOTS_KEPT)]) begin
          if (is_management(n))
            management_offers_lost++;
          else
            triggers_lost++;
        end
      $display("return-delay frames %0d, %0d bad; triggers %0d offered, %0d seen, %0d in a wrong slot, %0d lost, %0d offered for a management slot and dropped",
               delays_checked, delays_bad, triggers_offered, triggers_seen, trigger_slot_bad, triggers_lost,
               management_offers_lost);
      $display("events: accepted %0d, rejected %0d (code %0d, disparity %0d, CRC %0d), window %0d, down %0d, eye change %0d, closure %0d",
               event_count[8], event_count[7], event_count[6], event_count[5], event_count[4], event_count[3],
               event_count[2], event_count[1], event_count[0]);
      if (event_count[7] != int'(status.frame_errors) || event_count[2] != int'(status.retrains) ||
          event_count[1] != int'(status.eye_changes) || event_count[0] != int'(status.eye_closures) ||
          (up_tick != 0 && event_count[8] == 0) || event_count[8] > int'(status.frames_accepted)) begin
        $display("FAIL events disagree with the counters"); errors++;
      end
      if (break_at != 0 && event_count[6] == 0) begin
        $display("FAIL no code error seen while the cable was broken"); errors++;
      end
      if (centre_hazards != 0) begin
        $display("FAIL %0d probe results in the tick after a centre move", centre_hazards); errors++;
      end
`ifdef REFERENCE
      $display("equivalence: %0d ticks compared, %0d mismatches", compared, mismatches);
      if (compared == 0 || mismatches != 0) begin
        $display("FAIL port differs from the reference"); errors++;
      end
`endif
      if (up_tick == 0 || !status.up) begin $display("FAIL link not up at the end"); errors++; end
      // With a single transition inside the 128 taps the nominal value stands
      if (status.taps_per_bit > 8'(TPB + 2) || status.taps_per_bit < 8'(TPB - 2)) begin
        if (status.taps_per_bit != 8'(TAPS_PER_BIT_NOMINAL) || transitions_at_training > 1) begin
          $display("FAIL taps per bit %0d, channel has %0d with %0d transitions in range", status.taps_per_bit,
                   TPB, transitions_at_training);
          errors++;
        end
      end
      if (measured_rtt > expected_rtt + 1.0 || measured_rtt < expected_rtt - 1.0) begin
        $display("FAIL round trip off by more than one bit"); errors++;
      end
      if (status.return_delay != 9'(crate_r)) begin
        $display("FAIL return delay differs from the crate's"); errors++;
      end
      if (break_at == 0) begin
        if (status.retrains != 0 || rejects_unexplained != 0) begin
          $display("FAIL frame errors or retrains while up"); errors++;
        end
        if (status.eye_changes == 0) begin $display("FAIL no eye change seen"); errors++; end
        if (results_bad != 0 || results_seen < results_expected || results_expected == 0) begin
          $display("FAIL results"); errors++;
        end
      end else begin
        // Down after 8 lost frames, or at once when an align frame in a
        // window fails, which depends on where the break meets the windows
        if (status.retrains != 1 || (status.frame_errors < 8 && event_count[3] == 0)
            || status.last_round_trip != 24'(first_round_trip)) begin
          $display("FAIL link loss was not handled as one retrain keeping the last good delay"); errors++;
        end
      end
      if (sync_errors != 0 || syncs_seen == 0) begin $display("FAIL sync"); errors++; end
      if (commas_missing != 0) begin $display("FAIL hub frames"); errors++; end
      if (merged_bad != 0 || merged_seen != merged_sent || merged_sent == 0 || merged2_seen != merged2_sent
          || (group2 && merged2_sent == 0)) begin
        $display("FAIL merged frames"); errors++;
      end
      if (crate_results != link_config.results_enable || crate_group2 != link_config.group2_enable) begin
        $display("FAIL key 0x03 value at the crate at the end"); errors++;
      end
      if (reserved_bad != 0 || (group2 && idle_slots_checked == 0)) begin
        $display("FAIL group-2 merged slots without a merged frame"); errors++;
      end
      if (every_trigger) begin
        if (trigger_slot_bad != 0 || triggers_offered < 100 || (triggers_lost != 0 && !management_offers)) begin
          $display("FAIL triggers in every free slot"); errors++;
        end
      end else if (triggers_seen != 1) begin
        $display("FAIL trigger"); errors++;
      end
      if ((extra_results || stray_results || (crate_group2_forced && !group2))
          && (strays_expected == 0 || strays_rejected != strays_expected)) begin
        $display("FAIL results outside their frames"); errors++;
      end
      if (bad_pairing && (pairings_sent[0] == 0 || pairings_sent[1] == 0 || pairings_missed != 0)) begin
        $display("FAIL wrong .7 pairings not all counted as code errors"); errors++;
      end
      if (bad_pairing && (crossings_sent[0] == 0 || crossings_sent[1] == 0 || crossings_expected == 0
                          || crossings_missed != 0)) begin
        $display("FAIL crossed D.0 halves not all counted as code errors"); errors++;
      end
      if (group2 && (results2_expected == 0 || results2_seen < results2_expected)) begin
        $display("FAIL group-2 results"); errors++;
      end
      if (config_results_seen == 0 || config_results_bad != 0) begin
        $display("FAIL key 0x03"); errors++;
      end
      if (delays_checked == 0 || delays_bad != 0) begin
        $display("FAIL return-delay frames"); errors++;
      end
      errors += results_bad;
      if (errors == 0) $display("PASS");
      else $display("FAIL with %0d errors", errors);
      $finish;
    end
  end

endmodule
