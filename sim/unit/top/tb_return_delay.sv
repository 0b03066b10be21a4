// Return-delay frames around an epoch-length accept, from the time base to the transmitter's line
`timescale 1ps/1ps

module tb_return_delay;
  import hub_pkg::*;

  logic clk_link = 1'b0;
  logic rst_link = 1'b1;
  always #4000 clk_link = ~clk_link;

  // Time base with results off throughout
  logic        settings_valid = 1'b0;
  logic        settings_epoch_write = 1'b0;
  logic [15:0] settings_epoch_length = 16'd8;
  time_info_t  time_info;
  port_time_t  port_time;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        running, results_enable, release_valid, release_group, epoch_restart;
  logic [39:0] release_epoch;
  logic        trigger_valid;
  logic [47:0] trigger_time, trigger_code;
  logic        fetch_valid, fetch_started;
  logic [15:0] fetch_position;
  logic [39:0] fetch_epoch;
  logic [47:0] fetch_time;
  logic        summary_table_sent, summary_register_sent;
  logic [4:0]  summary_table_missed, summary_register_missed;
  logic [47:0] summary_missed_time;
  /* verilator lint_on UNUSEDSIGNAL */

  time_base timing (
    .clk_link, .rst_link,
    .settings_valid, .settings_epoch_write, .settings_epoch_length,
    .settings_align_period(16'd16), .settings_results_enable(1'b0), .settings_group2_enable(1'b0),
    .trigger_request(1'b0), .trigger_request_time(48'd0), .trigger_request_code(48'd0),
    .offset_valid(1'b0), .offset_delta(48'd0), .offset_fraction(5'd0), .offset_boundary_slot(40'd0),
    .time_info, .port_time, .running, .results_enable, .release_valid, .release_group, .release_epoch,
    .epoch_restart, .trigger_valid, .trigger_time, .trigger_code,
    .table_valid(1'b0), .table_time(48'd0), .table_code(48'd0),
    .fetch_valid, .fetch_started, .fetch_position, .fetch_epoch, .fetch_time,
    .summary_table_sent, .summary_register_sent, .summary_table_missed, .summary_register_missed,
    .summary_missed_time
  );

  // Transmitter of one crate port, with only return-delay frames asked for.
  // TX_LEAD covers the crate port's fabric stage and its ODDR.
  localparam int TX_LEAD = 3;

  logic       delay_request = 1'b0;
  logic       delay_sent;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] delay_distance;
  logic       sync_sent, ping_sent, decided, decided_align;
  logic [2:0] config_sent;
  logic [39:0] ping_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] tx_word;

  link_transmitter #(.TX_LEAD(TX_LEAD)) transmitter (
    .clk(clk_link), .rst(rst_link), .port_time,
    .merged_valid(1'b0), .merged_group(1'b0), .merged_frame(96'd0),
    .trigger_enable(1'b0), .trigger_valid(1'b0), .trigger_time(48'd0), .trigger_code(48'd0),
    .align_all(1'b0), .align_fill(1'b0), .group2_enable(1'b0),
    .delay_request, .delay_value(9'd200), .delay_sent, .delay_distance,
    .sync_request(1'b0), .sync_offset(16'd0), .sync_rounding(5'd0), .sync_sent,
    .config_request(3'd0), .config_training(1'b0), .config_results(2'd0), .config_sent,
    .ping_request(1'b0), .ping_sequence(32'd0), .ping_sent, .ping_slot,
    .decided, .decided_align, .tx_word
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("FAIL %s", message);
  endfunction

  // Line bits by hub time, bit a of each code group first
  localparam int SLOTS = 4096;
  bit line_bits [SLOTS * 160];

  always @(posedge clk_link) begin
    #1;
    if (!rst_link) begin
      longint first;
      // The word after an edge holds the bits of the tick before it
      first = 4 * (longint'(time_info.tick) + TX_LEAD - 1);
      for (int i = 0; i < 4; i++)
        if (first + i < SLOTS * 160)
          line_bits[int'(first) + i] = tx_word[i];
    end
  end

  // Epoch length and origin at the decision for each slot (tick 33 of the
  // slot before), and the slots in which a length was accepted
  longint origin_at [SLOTS];
  longint length_at [SLOTS];
  bit     accepted_in [SLOTS];
  logic [39:0] origin_seen = '0;

  always @(posedge clk_link) begin
    #1;
    if (!rst_link && time_info.slot < 40'(SLOTS - 1)) begin
      if (time_info.slot_tick == 6'd33) begin
        origin_at[int'(time_info.slot) + 1] = longint'(time_info.epoch_origin);
        length_at[int'(time_info.slot) + 1] = longint'(time_info.epoch_length);
      end
      if (time_info.epoch_origin != origin_seen)
        accepted_in[int'(time_info.slot)] = 1'b1;
      origin_seen = time_info.epoch_origin;
    end
  end

  // Frame decoding
  function automatic bit frame_at(input longint n, output frame_t frame);
    logic [9:0]  code;
    logic [11:0] entry;
    bit          disparity;
    logic [127:0] bytes;
    bytes = '0;
    disparity = 1'b0;
    for (int s = 0; s < 16; s++) begin
      for (int b = 0; b < 10; b++) code[9 - b] = line_bits[int'(160 * n) + 10 * s + b];
      if (s == 0) begin
        if (!model_pkg::is_comma(code)) return 1'b0;
        disparity = code == 10'b1100000101;
      end
      entry = model_pkg::decode_8b10b(code, disparity);
      if (entry[11:10] != 2'd1 || entry[9] != (s == 0)) return 1'b0;
      disparity = entry[8];
      bytes = {bytes[119:0], entry[7:0]};
    end
    frame = bytes[119:16];
    return frame_crc(frame) == bytes[15:0];
  endfunction

  function automatic longint position(input longint n, input longint origin, input longint length);
    longint offset;
    offset = (n - origin) % length;
    return offset < 0 ? offset + length : offset;
  endfunction

  // First F from s + 3 whose position is not 0, 1 or 2. +plant=f_rule
  // lets F stand at position 2, and must fail.
  bit plant_f_rule;
  initial plant_f_rule = $test$plusargs("plant=f_rule");

  function automatic longint expected_f(input longint s, input longint origin, input longint length);
    longint f;
    f = s + 3;
    while (position(f, origin, length) < (plant_f_rule ? 2 : 3))
      f++;
    return f;
  endfunction

  // Every return-delay frame from the first to the last slot, against the
  // length and origin in force at its decision. A frame decided in the slot
  // of an accept may still follow the old numbering, so the frame after an
  // accept is left out.
  int frames_checked = 0;
  int frames_after_accept = 0;

  task automatic check_frames(input longint first, input longint last);
    frame_t frame;
    longint f;
    for (longint s = first; s <= last; s++) begin
      if (!frame_at(s, frame)) begin
        fail($sformatf("frame in slot %0d does not decode", s));
        continue;
      end
      if (frame.kind != HT_RETURN_DELAY || accepted_in[int'(s - 1)])
        continue;
      f = expected_f(s, origin_at[int'(s)], length_at[int'(s)]);
      frames_checked++;
      if (accepted_in[int'(s - 2)] || accepted_in[int'(s - 3)] || accepted_in[int'(s - 4)]
          || accepted_in[int'(s - 5)])
        frames_after_accept++;
      if (longint'(frame.timestamp) != f)
        fail($sformatf("return-delay frame in slot %0d names F = %0d, expected %0d (E = %0d, O = %0d)", s,
                       frame.timestamp, f, length_at[int'(s)], origin_at[int'(s)]));
    end
  endtask

  task automatic wait_slot(input longint slot, input int slot_tick);
    while (longint'(time_info.slot) < slot || (longint'(time_info.slot) == slot && int'(time_info.slot_tick) < slot_tick))
      @(negedge clk_link);
  endtask

  // The time base takes the write a tick after it arrives
  task automatic accept_length(input longint slot, input int slot_tick, input int length);
    wait_slot(slot, slot_tick);
    settings_valid = 1'b1;
    settings_epoch_write = 1'b1;
    settings_epoch_length = 16'(length);
    @(negedge clk_link);
    settings_valid = 1'b0;
    settings_epoch_write = 1'b0;
    repeat (2) @(negedge clk_link);
    if (time_info.epoch_length != 16'(length))
      fail($sformatf("epoch length %0d not accepted in slot %0d", length, slot));
  endtask

  initial begin
    frame_t frame;
    longint slot;
    longint accept_slot;
    int lengths[6] = '{5, 7, 8, 9, 4, 6};
    int first_accept_slot;
    int first_accept_tick;

    repeat (4) @(negedge clk_link);
    rst_link = 1'b0;

    // E from 8 to 6 accepted at tick 15 of slot 155, so the new origin is
    // 256, and one return-delay frame in slot 158. Slots 161 and 162 are
    // positions 1 and 2 under either numbering, so F is 163.
    if (!$value$plusargs("first_accept_slot=%d", first_accept_slot)) first_accept_slot = 155;
    if (!$value$plusargs("first_accept_tick=%d", first_accept_tick)) first_accept_tick = 15;
    accept_length(first_accept_slot, first_accept_tick, 6);
    if (time_info.epoch_origin != 40'd256)
      fail($sformatf("origin %0d after the accept in slot %0d, expected 256", time_info.epoch_origin,
                     first_accept_slot));
    wait_slot(157, 0);
    delay_request = 1'b1;
    @(posedge delay_sent);
    delay_request = 1'b0;
    wait_slot(170, 0);
    if (!frame_at(158, frame) || frame.kind != HT_RETURN_DELAY) begin
      fail("no return-delay frame in slot 158");
    end else begin
      $display("return-delay frame in slot 158 names F = %0d", frame.timestamp);
      if (frame.timestamp != 48'd163)
        fail($sformatf("return-delay frame in slot 158 after the accept in slot %0d names F = %0d, expected 163",
                       first_accept_slot, frame.timestamp));
      for (longint n = 162; n <= 163; n++)
        if (!frame_at(n, frame) || !frame.align_request)
          fail($sformatf("no align request on frame %0d of the return-delay change", n));
    end

    // Accepts at several ticks and distances to the next multiple of 64,
    // each with return-delay frames in every free slot from two before it
    // to eight after it
    slot = 200;
    for (int k = 0; k < 24; k++) begin
      int slot_tick;
      slot_tick = (k * 13) % 40;
      accept_slot = slot + (k * 21) % 64;
      wait_slot(accept_slot - 2, 0);
      delay_request = 1'b1;
      accept_length(accept_slot, slot_tick, lengths[k % 6]);
      wait_slot(accept_slot + 8, 0);
      delay_request = 1'b0;
      slot = accept_slot + 80;
    end
    wait_slot(slot, 0);
    check_frames(150, slot - 20);

    $display("%0d return-delay frames checked, %0d of them within five slots after an accept", frames_checked,
             frames_after_accept);
    if (frames_after_accept < 24 * 3)
      fail("too few return-delay frames after an accept");
    if (errors == 0)
      $display("PASS tb_return_delay");
    else
      $display("FAIL tb_return_delay: %0d errors", errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL tb_return_delay: time-out");
    $finish;
  end

endmodule
