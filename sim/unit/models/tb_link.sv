`timescale 1ps/1ps
// Crate model against a small hub stand-in over three cables
module tb_link;
  import model_pkg::*;

  // Computed delays are never negative, and frame records are read in part
  /* verilator lint_off ZERODLY */
  /* verilator lint_off UNUSEDSIGNAL */

  localparam longint START_PS = 80_000;
  localparam longint SLOT_PS = 320_000;
  localparam int INDEX = 3;
  localparam longint RECEIVE_GRID = 380;

  logic hub_fclk;

  initial
    hub_fclk = 1'b1;
  logic hub_txd = 1'b0;
  wire crate_fclk;
  wire crate_rxd;
  wire crate_txd;
  wire hub_rxd;
  wire crate_fire;

  model_cable fclk_cable (.a(hub_fclk), .b(crate_fclk));
  model_cable down_cable (.a(hub_txd), .b(crate_rxd));
  model_cable up_cable (.a(crate_txd), .b(hub_rxd));

  model_crate #(.INDEX(INDEX)) crate (
    .fclk(crate_fclk),
    .rxd(crate_rxd),
    .txd(crate_txd),
    .fire(crate_fire)
  );

  model_line_monitor #(.USE_REF_CLK(0)) hub_receiver (.line(hub_rxd), .ref_clk(1'b0));

  // Checks
  int checks = 0;
  int failures = 0;
  string plant = "";

  function automatic void check(input bit condition, input string name, input string detail);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s: %s", name, detail);
    end
  endfunction

  // Hub stand-in transmitter
  localparam int PLAN_SLOTS = 512;
  frame_t plan [0:PLAN_SLOTS-1];
  bit plan_valid [0:PLAN_SLOTS-1];
  bit plan_align [0:PLAN_SLOTS-1];
  bit plan_bad_crc [0:PLAN_SLOTS-1];
  bit plan_bad_code [0:PLAN_SLOTS-1];
  bit hub_disparity = 0;
  logic [159:0] hub_bits;

  // Rising edges at whole ticks of hub time
  always #4000 hub_fclk = ~hub_fclk;

  // A balanced group that is no code group and makes no comma between two D21.5
  logic [9:0] bad_code;

  function automatic logic [9:0] find_bad_code();
    logic [29:0] line;
    bit comma;
    for (int code = 0; code < 1024; code++) begin
      if ($countones(10'(code)) != 5 || decode_8b10b(10'(code), 0) != 12'h000 ||
          decode_8b10b(10'(code), 1) != 12'h000)
        continue;
      line = {10'b1010101010, 10'(code), 10'b1010101010};
      comma = 0;
      for (int shift = 0; shift <= 20; shift++)
        comma |= is_comma(line[shift +: 10]);
      if (!comma)
        return 10'(code);
    end
    return 10'h000;
  endfunction

  initial
    bad_code = find_bad_code();

  function automatic void build_hub_frame(input longint slot);
    frame_t frame;
    logic [160:0] encoded;
    logic [8:0] entry;
    bit planned;
    entry = 9'(slot);
    planned = slot < longint'(PLAN_SLOTS);
    frame = make_frame({1'b0, HUB_IDLE}, 48'h0, 48'h0);
    if (planned && plan_valid[entry])
      frame = plan[entry];
    if (planned && plan_align[entry])
      frame.type_byte[7] = 1'b1;
    encoded = encode_frame(frame, hub_disparity, planned && plan_bad_crc[entry] ? 16'h8000 : 16'h0000);
    hub_disparity = encoded[160];
    hub_bits = encoded[159:0];
    if (planned && plan_bad_code[entry])
      hub_bits[159 - 80 -: 10] = bad_code;
  endfunction

  initial begin
    #(START_PS);
    for (longint i = 0; ; i++) begin
      if (i % 160 == 0)
        build_hub_frame(i / 160);
      hub_txd = hub_bits[159 - 32'(i % 160)];
      #2000;
    end
  end

  function automatic void plan_frame(input int slot, input logic [6:0] kind,
                                     input logic [47:0] timestamp, input logic [47:0] payload);
    logic [8:0] entry;
    entry = 9'(slot);
    plan[entry] = make_frame({1'b0, kind}, timestamp, payload);
    plan_valid[entry] = 1;
  endfunction

  task automatic wait_slot(input longint slot);
    longint target;
    target = START_PS + SLOT_PS * slot;
    if (target > $time)
      #(target - $time);
  endtask

  // Fire pulse width
  longint fire_width_ps;

  initial
    forever begin
      longint rise_ps;
      @(posedge crate_fire);
      rise_ps = $time;
      @(negedge crate_fire);
      fire_width_ps = $time - rise_ps;
    end

  // Link figures
  longint fclk_delay_ps;
  longint data_delay_ps;
  longint return_delay_ps;
  longint tx_phase_ps;
  longint round_trip_ps;
  longint delay_bits;
  int trained_delay;
  int unsigned random_state;

  function automatic longint crate_start_at_hub(input longint number, input int return_delay);
    return START_PS + BIT_PS * (160 * number + TURNAROUND_BITS + longint'(return_delay)) + round_trip_ps;
  endfunction

  function automatic longint number_at_hub(input longint first_bit_ps, input int return_delay);
    real position;
    position = real'(first_bit_ps - crate_start_at_hub(0, return_delay)) / real'(SLOT_PS);
    return longint'(position);
  endfunction

  function automatic int find_frame(input longint number, input int return_delay);
    longint expected;
    line_frame_t frame;
    expected = crate_start_at_hub(number, return_delay);
    for (int i = 0; i < hub_receiver.frame_count(); i++) begin
      frame = hub_receiver.frame_at(i);
      if (longint'(frame.first_bit_ps) > expected - 1000 && longint'(frame.first_bit_ps) < expected + 1000)
        return i;
    end
    return -1;
  endfunction

  task automatic wait_echo(input logic [31:0] sequence_number, output int found);
    line_frame_t frame;
    found = -1;
    for (int tries = 0; tries < 12 && found < 0; tries++) begin
      #(SLOT_PS);
      for (int i = 0; i < hub_receiver.frame_count(); i++) begin
        frame = hub_receiver.frame_at(i);
        if (frame.flags == 8'h00 && frame.type_byte == {1'b0, CRATE_ECHO} && frame.payload[31:0] == sequence_number)
          found = i;
      end
    end
  endtask

  // Echo timing and round trip as the hub would compute it
  function automatic void check_echo(input int found, input longint ping_slot, input int return_delay,
                                     input int expected_wait, input string name);
    line_frame_t echo;
    longint wait_symbols;
    longint measured_ps;
    longint assumed_ps;
    echo = hub_receiver.frame_at(found);
    wait_symbols = longint'(echo.payload[47:32]);
    check(longint'(echo.timestamp) == ping_slot, name, $sformatf("echo slot %0d, ping slot %0d",
          longint'(echo.timestamp), ping_slot));
    check(wait_symbols == longint'(expected_wait), name, $sformatf("wait %0d symbols, expected %0d",
          wait_symbols, expected_wait));
    measured_ps = longint'(echo.first_bit_ps) - (START_PS + SLOT_PS * ping_slot) -
                  BIT_PS * (TURNAROUND_BITS + longint'(return_delay) + 10 * wait_symbols);
    assumed_ps = plant == "phase" ? round_trip_ps + BIT_PS : round_trip_ps;
    check(measured_ps > assumed_ps - 150 && measured_ps < assumed_ps + 150, name,
          $sformatf("round trip %0d ps, cable model %0d ps", measured_ps, assumed_ps));
  endfunction

  longint result_frames [0:31][0:3];
  bit result_good [0:31][0:3];
  int result_count [0:31];

  initial begin
    int found;
    int index;
    longint number;
    longint epoch;
    longint expected_fire_ps;
    longint drop_start_ps;
    longint drop_end_ps;
    longint fire_time;
    line_frame_t frame;
    crate_merged_t merged;
    longint errors_before;
    longint bad_before;
    logic [4:0] slot_epoch;
    logic [1:0] slot_entry;
    crate_received_t received;

    if ($value$plusargs("plant=%s", plant))
      $display("planted fault: %s", plant);
    if (!$value$plusargs("seed=%d", random_state))
      random_state = 1;

    // Cable set and crate phase from the seed
    fclk_delay_ps = 1000 + (longint'(result_payload(1, longint'(random_state), 32'h7AB1E, 0)) >> 8) % 99_000;
    data_delay_ps = fclk_delay_ps + (longint'(result_payload(2, longint'(random_state), 32'h7AB1E, 0)) >> 8) % 601 - 300;
    return_delay_ps = 1000 + (longint'(result_payload(3, longint'(random_state), 32'h7AB1E, 0)) >> 8) % 99_000;
    tx_phase_ps = (longint'(result_payload(4, longint'(random_state), 32'h7AB1E, 0)) >> 8) % 2000;
    round_trip_ps = fclk_delay_ps + tx_phase_ps + return_delay_ps;
    delay_bits = (fclk_delay_ps + BIT_PS / 2) / BIT_PS;
    $display("cables: fclk %0d ps, data %0d ps, return %0d ps, crate phase %0d ps",
             fclk_delay_ps, data_delay_ps, return_delay_ps, tx_phase_ps);

    fclk_cable.set_delay(fclk_delay_ps);
    fclk_cable.jitter_ps = 20;
    fclk_cable.seed = random_state ^ 32'h1;
    down_cable.set_delay(data_delay_ps);
    down_cable.jitter_ps = 20;
    down_cable.seed = random_state ^ 32'h2;
    up_cable.set_delay(return_delay_ps);
    up_cable.jitter_ps = 20;
    up_cable.seed = random_state ^ 32'h3;
    crate.tx_phase_ps = tx_phase_ps;
    crate.seed = 32'h5eed;
    crate.reset_crate();
    if (plant == "result")
      crate.fault_corrupt_result(0);

    // Training: blind config, ping at R = 0
    plan_frame(2, HUB_CONFIG, 48'(KEY_TRAINING), 48'h1);
    plan_frame(3, HUB_PING, 48'd3, 48'h0000_0111);
    wait_slot(3);
    wait_echo(32'h111, found);
    check(found >= 0, "echo_at_reset_delay", "no echo for the first ping");
    if (found >= 0)
      check_echo(found, 3, 0, 16, "echo_at_reset_delay");

    // Return delay that puts crate frames on the receive grid
    trained_delay = int'(RECEIVE_GRID - TURNAROUND_BITS - (round_trip_ps + BIT_PS - 1) / BIT_PS);
    $display("trained return delay %0d bits", trained_delay);
    plan_frame(8, HUB_RETURN_DELAY, 48'd12, 48'(trained_delay));
    plan_align[11] = 1;
    plan_align[12] = 1;
    plan_frame(14, HUB_PING, 48'd14, 48'h0000_0222);
    wait_slot(14);
    wait_echo(32'h222, found);
    check(found >= 0, "echo_after_delay", "no echo for the second ping");
    if (found >= 0)
      check_echo(found, 14, trained_delay, 0, "echo_after_delay");
    check(crate.current_return_delay() == trained_delay, "return_delay",
          $sformatf("crate R %0d, commanded %0d", crate.current_return_delay(), trained_delay));

    // Early F is refused, then a cut and a stretch by three bits
    plan_frame(19, HUB_RETURN_DELAY, 48'd20, 48'(trained_delay + 50));
    plan_frame(21, HUB_RETURN_DELAY, 48'd25, 48'(trained_delay - 3));
    plan_align[24] = plant != "window";
    plan_align[25] = 1;
    plan_frame(27, HUB_RETURN_DELAY, 48'd31, 48'(trained_delay));
    plan_align[30] = 1;
    plan_align[31] = 1;

    // Time, end of training, triggers
    plan_frame(33, HUB_SYNC, 48'(160 * 33 + delay_bits), 48'd33);
    plan_frame(34, HUB_CONFIG, 48'(KEY_TRAINING), 48'h0);
    fire_time = 160 * 48 + 7;
    plan_frame(35, HUB_TRIGGER, 48'(fire_time), 48'h00C0_DE01);
    plan_frame(36, HUB_TRIGGER, 48'(160 * 36 + 3), 48'h00C0_DE02);
    if (plant == "crc")
      plan_bad_crc[35] = 1;

    // Epochs of 8 slots from slot 128, then results
    plan_frame(37, HUB_CONFIG, {40'd128, KEY_EPOCH_LENGTH}, {32'd128, 16'd8});
    plan_frame(38, HUB_CONFIG, 48'(KEY_RESULTS), 48'h1);
    crate.fault_corrupt_result(2);
    crate.fault_drop_result(3);
    crate.fault_duplicate_result(4);
    crate.fault_late_result(5);
    crate.fault_far_ahead_result(6, 12);
    plan_align[162] = 1;
    plan_align[163] = 1;
    plan_frame(170, HUB_MERGED, {8'hA5, 40'd3}, 48'h1234_5678_9ABC);

    // Frames the crate must refuse
    plan_frame(186, HUB_SYNC, 48'd0, 48'd186);
    plan_bad_crc[186] = 1;
    plan_frame(188, HUB_IDLE, 48'h0, ALIGN_PATTERN);
    plan_bad_code[188] = 1;
    plan_frame(190, 7'h0A, 48'h0, 48'h0);

    // Link drop of about nine slots
    wait_slot(200);
    drop_start_ps = $time;
    crate.link_drop(3_000_000);
    drop_end_ps = drop_start_ps + 3_000_000;
    wait_slot(240);

    // R changes seen at the hub pins
    index = find_frame(24, trained_delay);
    frame = index >= 0 ? hub_receiver.frame_at(index) : '0;
    check(index >= 0 && frame.flags != 8'h00, "return_delay_cut", "frame before a cut must lose its last bits");
    index = find_frame(25, trained_delay - 3);
    frame = index >= 0 ? hub_receiver.frame_at(index) : '0;
    check(index >= 0 && frame.flags == 8'h00 && int'(frame.gap_bits) == -3, "return_delay_cut",
          $sformatf("frame 25 at index %0d, gap %0d, flags %02x", index, int'(frame.gap_bits), frame.flags));
    index = find_frame(31, trained_delay);
    frame = index >= 0 ? hub_receiver.frame_at(index) : '0;
    check(index >= 0 && frame.flags == 8'h00 && int'(frame.gap_bits) == 3, "return_delay_stretch",
          $sformatf("frame 31 at index %0d, gap %0d", index, int'(frame.gap_bits)));
    index = find_frame(12, trained_delay);
    frame = index >= 0 ? hub_receiver.frame_at(index) : '0;
    check(index >= 0 && int'(frame.gap_bits) == trained_delay, "return_delay_first",
          $sformatf("frame 12 at index %0d, gap %0d", index, int'(frame.gap_bits)));
    check(crate.return_delay_rejects == 1, "return_delay_too_soon",
          $sformatf("%0d refused", crate.return_delay_rejects));

    // Every frame after training lands on the grid and is clean, except the planted ones
    for (int i = 0; i < hub_receiver.frame_count(); i++) begin
      frame = hub_receiver.frame_at(i);
      number = number_at_hub(longint'(frame.first_bit_ps), trained_delay);
      if (number < 33 || longint'(frame.end_ps) > drop_start_ps + return_delay_ps)
        continue;
      check(longint'(frame.first_bit_ps) > crate_start_at_hub(number, trained_delay) - 150 &&
            longint'(frame.first_bit_ps) < crate_start_at_hub(number, trained_delay) + 150,
            "receive_grid", $sformatf("frame %0d at %0d ps", number, longint'(frame.first_bit_ps)));
      check(frame.flags == 8'h00 || (number == 152 && frame.flags == 8'h08), "line_clean",
            $sformatf("frame %0d flags %02x", number, frame.flags));
      if (frame.type_byte == {1'b0, CRATE_RESULT}) begin
        epoch = longint'(frame.timestamp);
        slot_epoch = 5'(epoch);
        if (epoch < 32 && result_count[slot_epoch] < 4) begin
          slot_entry = 2'(result_count[slot_epoch]);
          result_frames[slot_epoch][slot_entry] = number;
          result_good[slot_epoch][slot_entry] = frame.flags == 8'h00;
        end
        if (epoch < 32)
          result_count[slot_epoch]++;
        check(frame.payload == result_payload(INDEX, epoch, 32'h5eed, 0), "result_payload",
              $sformatf("epoch %0d payload %012x", epoch, frame.payload));
      end else if (number == 162 || number == 163)
        check(frame.type_byte == {1'b0, CRATE_ALIGN}, "align_request",
              $sformatf("frame %0d type %02x", number, frame.type_byte));
      else if (number > 40 && frame.flags == 8'h00)
        check(frame.type_byte == {1'b0, CRATE_IDLE}, "idle_fill",
              $sformatf("frame %0d type %02x", number, frame.type_byte));
    end

    // Result slots and fault knobs
    for (epoch = 0; epoch <= 7; epoch++) begin
      string seen;
      seen = "";
      slot_epoch = 5'(epoch);
      for (int k = 0; k < result_count[slot_epoch] && k < 4; k++) begin
        slot_entry = 2'(k);
        seen = {seen, $sformatf(" %0d%s", result_frames[slot_epoch][slot_entry],
                                result_good[slot_epoch][slot_entry] ? "" : "(bad CRC)")};
      end
      case (epoch)
        2: check(result_count[slot_epoch] == 1 && result_frames[slot_epoch][0] == 152 && !result_good[slot_epoch][0],
                 "result_corrupt", seen);
        3: check(result_count[slot_epoch] == 0, "result_drop", seen);
        4: check(result_count[slot_epoch] == 2 && result_frames[slot_epoch][0] == 168 && result_frames[slot_epoch][1] == 169,
                 "result_duplicate", seen);
        5: check(result_count[slot_epoch] == 1 && result_frames[slot_epoch][0] == 177, "result_late", seen);
        default: check(result_count[slot_epoch] == 1 &&
                       result_frames[slot_epoch][0] == 128 + 8 * (epoch + 1) && result_good[slot_epoch][0],
                       "result_slot", $sformatf("epoch %0d in frames%s", epoch, seen));
      endcase
    end
    check(result_count[18] == 1 && result_frames[18][0] == 185,
          "result_far_ahead", "epoch 18 must follow epoch 6 in frame 185");

    // Time and triggers
    check(crate.sync_values.size() == 1 && crate.sync_values[0] == 160 * 33 + delay_bits, "sync",
          $sformatf("%0d syncs", crate.sync_values.size()));
    expected_fire_ps = START_PS + BIT_PS * (fire_time - delay_bits) + fclk_delay_ps;
    check(crate.fire_count() == 1 && crate.fire_times_ps[0] > expected_fire_ps - 50 &&
          crate.fire_times_ps[0] < expected_fire_ps + 50, "trigger_fire",
          $sformatf("%0d fires, first at %0d ps, expected %0d ps", crate.fire_count(),
          crate.last_fire_ps(), expected_fire_ps));
    check(crate.fire_local_times.size() == 1 && crate.fire_local_times[0] == fire_time &&
          crate.fire_codes[0] == 48'h00C0_DE01, "trigger_fire", "fire time or code");
    check(fire_width_ps > 1900 && fire_width_ps < 2100, "trigger_pulse",
          $sformatf("pulse %0d ps", fire_width_ps));
    check(crate.late_triggers == 1, "trigger_late", $sformatf("%0d late", crate.late_triggers));

    // Merged frame and refused frames
    merged = crate.merged.size() > 0 ? crate.merged_at(0) : '0;
    check(crate.merged.size() == 1 && merged.number == 170 && merged.epoch == 40'd3 && merged.present == 8'hA5,
          "merged", $sformatf("%0d merged frames", crate.merged.size()));
    check(crate.frame_errors == 3 && crate.errors == 4 && crate.framing_errors == 0 &&
          crate.tick_phase_errors == 0 && crate.unaligned_delay_changes == 0 && crate.align_on_result == 0,
          "crate_errors", $sformatf("frame errors %0d, unaligned R changes %0d, all errors %0d",
          crate.frame_errors, crate.unaligned_delay_changes, crate.errors));
    for (int i = 0; i < crate.received.size(); i++) begin
      received = crate.received_at(i);
      if (received.number == 186)
        check(received.frame.flags[FLAG_CRC], "refuse_crc", "slot 186 not flagged");
      if (received.number == 188)
        check(received.frame.flags[FLAG_CODE], "refuse_code", "slot 188 not flagged");
      if (received.number == 190)
        check(received.frame.flags[FLAG_TYPE], "refuse_type", "slot 190 not flagged");
    end
    check(crate.receiver.sample_hazards == 0, "crate_sampling",
          $sformatf("%0d edges near a sample", crate.receiver.sample_hazards));

    // Link drop: silence, then frames back on the grid
    found = 0;
    for (int i = 0; i < hub_receiver.frame_count(); i++) begin
      frame = hub_receiver.frame_at(i);
      if (longint'(frame.first_bit_ps) > drop_start_ps + return_delay_ps + SLOT_PS &&
          longint'(frame.first_bit_ps) < drop_end_ps + return_delay_ps - SLOT_PS)
        check(0, "link_drop", $sformatf("frame at %0d ps during the drop", longint'(frame.first_bit_ps)));
      if (longint'(frame.first_bit_ps) > drop_end_ps + return_delay_ps + SLOT_PS) begin
        number = number_at_hub(longint'(frame.first_bit_ps), trained_delay);
        found++;
        check(frame.flags == 8'h00 && longint'(frame.first_bit_ps) > crate_start_at_hub(number, trained_delay) - 150 &&
              longint'(frame.first_bit_ps) < crate_start_at_hub(number, trained_delay) + 150,
              "link_drop", $sformatf("frame %0d after the drop", number));
      end
    end
    check(found > 10, "link_drop", $sformatf("%0d frames after the drop", found));

    // Second result group and status frames
    crate.second_group = 1;
    crate.status_interval = 5;
    wait_slot(290);
    found = 0;
    for (int i = 0; i < hub_receiver.frame_count(); i++) begin
      frame = hub_receiver.frame_at(i);
      number = number_at_hub(longint'(frame.first_bit_ps), trained_delay);
      if (number < 245 || number > 285)
        continue;
      check(frame.flags == 8'h00, "modes_clean", $sformatf("frame %0d flags %02x", number, frame.flags));
      if ((number - 128) % 8 == 0)
        check(frame.type_byte == {1'b0, CRATE_RESULT} && longint'(frame.timestamp) == (number - 128) / 8 - 1 &&
              frame.payload == result_payload(INDEX, (number - 128) / 8 - 1, 32'h5eed, 0), "second_group",
              $sformatf("frame %0d must carry group 0", number));
      else if ((number - 129) % 8 == 0)
        check(frame.type_byte == {1'b0, CRATE_RESULT_GROUP2} && longint'(frame.timestamp) == (number - 129) / 8 - 1 &&
              frame.payload == result_payload(INDEX, (number - 129) / 8 - 1, 32'h5eed, 1), "second_group",
              $sformatf("frame %0d must carry group 1", number));
      else if (number % 5 == 0) begin
        check(frame.type_byte == {1'b0, CRATE_STATUS} && frame.payload[47:40] == 8'(INDEX), "status_frame",
              $sformatf("frame %0d type %02x", number, frame.type_byte));
        found++;
      end else
        check(frame.type_byte == {1'b0, CRATE_IDLE}, "idle_fill",
              $sformatf("frame %0d type %02x", number, frame.type_byte));
    end
    check(found >= 5, "status_frame", $sformatf("%0d status frames", found));

    // Crate reset in mid-traffic: back to R = 0 and training, then a fresh ping
    crate.reset_crate();
    plan_frame(300, HUB_PING, 48'd300, 48'h0000_0333);
    wait_slot(300);
    wait_echo(32'h333, found);
    check(found >= 0, "echo_after_reset", "no echo after the crate reset");
    if (found >= 0)
      check_echo(found, 300, 0, 16, "echo_after_reset");
    for (int i = 0; i < hub_receiver.frame_count(); i++) begin
      frame = hub_receiver.frame_at(i);
      number = number_at_hub(longint'(frame.first_bit_ps), 0);
      if (number >= 293 && number <= 299)
        check(frame.flags == 8'h00 && frame.type_byte == {1'b0, CRATE_ALIGN} &&
              longint'(frame.first_bit_ps) > crate_start_at_hub(number, 0) - 150 &&
              longint'(frame.first_bit_ps) < crate_start_at_hub(number, 0) + 150, "reset_grid",
              $sformatf("frame %0d type %02x flags %02x", number, frame.type_byte, frame.flags));
    end
    check(crate.errors == 4 && crate.current_return_delay() == 0, "reset_state",
          $sformatf("errors %0d, R %0d", crate.errors, crate.current_return_delay()));

    // Both cables toward the crate drift 4.5 bits out and back
    errors_before = crate.errors;
    bad_before = hub_receiver.frames_bad;
    fclk_cable.set_drift(1500.0);
    down_cable.set_drift(plant == "drift" ? 0.0 : 1500.0);
    #(6_000_000);
    fclk_cable.set_drift(-1500.0);
    down_cable.set_drift(plant == "drift" ? 0.0 : -1500.0);
    #(6_000_000);
    fclk_cable.set_drift(0.0);
    down_cable.set_drift(0.0);
    #(1_000_000);
    check(crate.errors == errors_before && crate.receiver.sample_hazards == 0, "crate_drift",
          $sformatf("%0d new errors, %0d hazards", crate.errors - errors_before, crate.receiver.sample_hazards));
    check(hub_receiver.frames_bad == bad_before, "crate_drift",
          $sformatf("%0d bad frames at the hub", hub_receiver.frames_bad - bad_before));

    if (checks < 40)
      failures++;
    $display("%0d checks, %0d failed", checks, failures);
    if (failures > 0)
      $fatal(1, "tb_link FAILED");
    $display("tb_link PASSED");
    $finish;
  end

  initial begin
    #(START_PS + 400 * SLOT_PS);
    $fatal(1, "tb_link timed out");
  end

endmodule
