// Slot, epoch, align window, release and trigger timing of time_base
`timescale 1ps/1ps

module tb_time_base;
  import hub_pkg::*;

  logic clk_link = 1'b0;
  logic rst_link = 1'b1;
  always #4000 clk_link = ~clk_link;

  logic        settings_valid = 1'b0;
  logic        settings_epoch_write = 1'b0;
  logic [15:0] settings_epoch_length = 16'd8;
  logic [15:0] settings_align_period = 16'd16;
  logic        settings_results_enable = 1'b0;
  logic        settings_group2_enable = 1'b0;
  logic        trigger_request = 1'b0;
  logic [47:0] trigger_request_time = '0;
  logic [47:0] trigger_request_code = '0;
  logic        offset_valid = 1'b0;
  logic [47:0] offset_delta = '0;
  logic [4:0]  offset_fraction = '0;
  logic [39:0] offset_boundary_slot = '0;

  time_info_t  time_info;
  port_time_t  port_time;
  logic        running;
  logic        results_enable;
  logic        release_valid;
  logic        release_group;
  logic        release_live;
  logic [39:0] release_epoch;
  logic        trigger_valid;
  logic [47:0] trigger_time;
  logic [47:0] trigger_code;
  logic        epoch_restart;
  logic        table_valid = 1'b0;
  logic [47:0] table_time = '0;
  logic [47:0] table_code = '0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        fetch_valid;
  logic        fetch_started;
  logic [15:0] fetch_position;
  logic [39:0] fetch_epoch;
  logic [47:0] fetch_time;
  logic        summary_table_sent;
  logic        summary_register_sent;
  logic [4:0]  summary_table_missed;
  logic [4:0]  summary_register_missed;
  logic [47:0] summary_missed_time;
  /* verilator lint_on UNUSEDSIGNAL */

  time_base dut (.*);

  int errors = 0;
  int releases = 0;
  int group2_releases = 0;
  int management_slots = 0;
  int positions_checked = 0;
  bit group2_setting = 1'b0;

  // Planted wrong expectations, each of which must fail on its own check
  string plant;
  initial if (!$value$plusargs("plant=%s", plant)) plant = "";
  int results = 0;
  int align_pairs = 0;
  int hub_align_pairs = 0;
  int restarts = 0;
  longint trigger_slot;
  longint restart_slot = -1;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 20)
        $display("FAIL %s at tick %0d", what, time_info.tick);
    end
  endtask

  // Registered slot end
  // Every copy must equal slot_tick == 39 on every tick outside reset.
  // +early_slot_end expects tick 38 instead and must fail.
  int slot_end_tick;

  initial slot_end_tick = $test$plusargs("early_slot_end") ? SLOT_TICKS - 2 : SLOT_TICKS - 1;

  always @(posedge clk_link)
    if (!rst_link) begin
      check(dut.slot_end == (time_info.slot_tick == 6'(slot_end_tick)), "registered slot end");
      check(dut.slot_end_ahead == dut.slot_end && dut.slot_end_lead == dut.slot_end,
            "slot end copies");
    end

  // Entering flags
  // Both flags are read only at a slot end, where each must equal its
  // direct form. +stale_result_ahead and +stale_origin_ahead compare them
  // with the direct form of the slot end before and must fail.
  bit stale_result_ahead;
  bit stale_origin_ahead;
  logic entering_result_previous = 1'b0;
  logic entering_origin_previous = 1'b0;
  int flag_reads = 0;

  initial stale_result_ahead = $test$plusargs("stale_result_ahead");
  initial stale_origin_ahead = $test$plusargs("stale_origin_ahead");

  always @(posedge clk_link)
    if (!rst_link && dut.slot_end_ahead) begin
      flag_reads++;
      check(dut.entering_result_ahead == (stale_result_ahead ? entering_result_previous : dut.entering_result),
            "entering result flag");
      check(dut.entering_origin_ahead == (stale_origin_ahead ? entering_origin_previous : dut.entering_origin),
            "entering origin flag");
      entering_result_previous = dut.entering_result;
      entering_origin_previous = dut.entering_origin;
    end

  // Hold-off of the flags' compares
  // The flags are built in the tick before a slot end from origin_match and
  // position_last, which compare the values of the tick before that. Those
  // values must not have changed in between, unless an accept in that tick
  // holds the flags low (accept_recent[0] for the origin, a cleared
  // ahead_started for the epoch end). +early_hold_off checks at slot tick 1,
  // the tick after ahead_slot_plus steps, and must fail.
  bit early_hold_off;
  logic [39:0] ahead_slot_plus_previous = '0;
  logic [39:0] origin_local_previous = '0;
  logic [15:0] ahead_position_previous = '0;
  logic [15:0] epoch_last_previous = '0;
  int hold_off_checks = 0;
  int hold_off_guards = 0;

  initial early_hold_off = $test$plusargs("early_hold_off");

  always @(posedge clk_link) begin
    if (!rst_link && (early_hold_off ? time_info.slot_tick == 6'd1 : dut.slot_end_due)) begin
      hold_off_checks++;
      if (dut.accept_recent[0])
        hold_off_guards++;
      check(dut.ahead_slot_plus == ahead_slot_plus_previous && dut.ahead_position == ahead_position_previous,
            "compare hold-off of the slot counters");
      check(dut.origin_local == origin_local_previous || dut.accept_recent[0], "compare hold-off of the origin");
      check(dut.epoch_last == epoch_last_previous || !dut.ahead_started, "compare hold-off of the epoch length");
    end
    ahead_slot_plus_previous = dut.ahead_slot_plus;
    origin_local_previous = dut.origin_local;
    ahead_position_previous = dut.ahead_position;
    epoch_last_previous = dut.epoch_last;
  end

  // Origin copy
  // The compares' copy of epoch_origin must equal it on every tick outside
  // reset. +stale_origin_copy compares it with the previous tick's origin.
  bit stale_origin_copy;
  logic [39:0] origin_previous = '0;

  initial stale_origin_copy = $test$plusargs("stale_origin_copy");

  always @(posedge clk_link) begin
    if (!rst_link)
      check(dut.origin_local == (stale_origin_copy ? origin_previous : dut.epoch_origin), "origin copy");
    origin_previous = dut.epoch_origin;
  end

  // Restart compare
  // restart_match reads O + 3 from a register, so it lags a new origin by
  // three ticks, and the time base does not read it in the two ticks after
  // an accept. Wherever it is read, it must equal the direct compare with
  // the origin copy. Every accepted epoch must be followed by
  // at least one read, or the check has compared nothing.
  // +stale_restart_slot holds restart_slot at its old value from an accepted
  // epoch until the restart read of the new origin has gone by, and must fail.
  // +missed_restart_read looks for reads at a tick that never comes.
  int restart_reads = 0;
  int restart_mismatches = 0;
  int epoch_accepts = 0;
  int accepts_unread = 0;
  bit restart_read_since_accept = 1'b0;
  int restart_read_tick;

  initial restart_read_tick = $test$plusargs("missed_restart_read") ? SLOT_TICKS : 1;

  always @(posedge clk_link)
    if (!rst_link) begin
      if (dut.epoch_accept) begin
        if (epoch_accepts > 0 && !restart_read_since_accept)
          accepts_unread++;
        epoch_accepts++;
        restart_read_since_accept = 1'b0;
      end else if (dut.restart_pending && dut.slot_tick == 6'(restart_read_tick) && dut.accept_recent == 2'b00) begin
        restart_reads++;
        restart_read_since_accept = 1'b1;
        if (dut.restart_match != (dut.slot == dut.origin_local + 40'd3)) begin
          restart_mismatches++;
          $display("restart match %0b in slot %0d with origin %0d, restart_slot %0d", dut.restart_match,
                   dut.slot, dut.origin_local, dut.restart_slot);
          check(1'b0, "restart match");
        end
      end
    end

  initial
    if ($test$plusargs("stale_restart_slot"))
      forever begin
        logic [39:0] stale;
        do @(posedge clk_link); while (rst_link || !dut.epoch_accept);
        stale = dut.restart_slot;
        force dut.restart_slot = stale;
        do @(posedge clk_link); while (dut.slot != dut.origin_local + 40'd3 || dut.slot_tick != 6'd2);
        release dut.restart_slot;
      end

  // Second accept before the first restart
  // +second_accept_at=SLOT,TICK makes a first epoch accept in slot 0
  // (origin 64) and a second one in the given slot and tick. After the
  // second accept exactly one restart must follow, at tick 2 of its own
  // O + 3, and none at O + 3 of the first. An accept up to tick 1 of slot
  // O + 3 of the first origin replaces its restart, while one from tick 2
  // on leaves the restart already given there standing. +plant=superseded_restart
  // expects the accept at tick 2 to replace it too, and must fail.
  // +restart_read_unguarded forces accept_recent to zero, so restart_match
  // is read in the two ticks after the accept while it still holds the old
  // origin, and must fail.
  bit second_accept_wanted = 1'b0;
  longint second_accept_at_tick;
  longint second_accept_tick = -1;
  longint first_origin;
  longint second_origin;
  int restarts_after_second = 0;
  longint restart_after_second_slot = -1;
  int restart_after_second_tick = -1;
  bit first_origin_restart = 1'b0;
  longint restart_before_second_slot = -1;
  int restart_before_second_tick = -1;

  always @(posedge clk_link)
    if (!rst_link && second_accept_wanted) begin
      if (epoch_restart && (second_accept_tick < 0 || longint'(time_info.tick) == second_accept_tick)) begin
        restart_before_second_slot = longint'(time_info.slot);
        restart_before_second_tick = int'(time_info.slot_tick);
      end
      if (dut.epoch_accept && longint'(time_info.tick) == second_accept_at_tick) begin
        second_accept_tick = longint'(time_info.tick);
        first_origin = longint'(dut.origin_local);
        second_origin = longint'(dut.next_origin);
      end
      if (epoch_restart && second_accept_tick >= 0 && longint'(time_info.tick) > second_accept_tick) begin
        restarts_after_second++;
        restart_after_second_slot = longint'(time_info.slot);
        restart_after_second_tick = int'(time_info.slot_tick);
        if (longint'(time_info.slot) == first_origin + 3)
          first_origin_restart = 1'b1;
        $display("restart in slot %0d tick %0d after the second accept", time_info.slot, time_info.slot_tick);
      end
    end

  // Reference schedule
  function automatic bit is_result(input longint slot_number);
    longint offset;
    offset = slot_number - longint'(time_info.epoch_origin);
    return offset >= longint'(time_info.epoch_length) && offset % time_info.epoch_length == 0;
  endfunction

  function automatic longint epoch_of_result(input longint slot_number);
    return (slot_number - longint'(time_info.epoch_origin)) / time_info.epoch_length - 1;
  endfunction

  function automatic bit is_merged(input longint slot_number);
    return is_result(slot_number - MERGE_SLOT_OFFSET)
           || (plant != "hub_n6" && is_result(slot_number - MERGE_SLOT_OFFSET_GROUP2));
  endfunction

  function automatic longint position_of(input longint slot_number);
    longint offset;
    offset = (slot_number - longint'(time_info.epoch_origin)) % longint'(time_info.epoch_length);
    return offset < 0 ? offset + longint'(time_info.epoch_length) : offset;
  endfunction

  // Flags seen per slot, from the cycle before the slot starts
  localparam int SLOTS_KEPT = 4096;
  bit align_seen [SLOTS_KEPT];
  bit hub_align_seen [SLOTS_KEPT];
  bit management_seen [SLOTS_KEPT];
  longint last_boundary_checked = 0;
  longint align_start_tick = 0;

  always @(posedge clk_link) begin
    if (!rst_link && running) begin
      longint slot_number;
      slot_number = longint'(time_info.slot);

      // Counters agree with the tick
      check(time_info.slot == 40'(time_info.tick / 40), "slot number");
      check(time_info.slot_tick == 6'(time_info.tick % 40), "slot tick");

      // Crate port view
      check(port_time.next_slot == time_info.slot + 40'd1 && port_time.slot_tick == time_info.slot_tick &&
            port_time.tick_low == time_info.tick[21:0], "port time");
      if (time_info.slot_tick >= 6'd2)
        check(port_time.next_slot_time == 48'(160 * (slot_number + 1)) + time_info.next_offset,
              "next slot time");

      if (time_info.slot_tick == 6'd39 && time_info.tick > 200) begin
        check(time_info.next_result_slot == is_result(slot_number + 1), "next_result_slot");
        if (time_info.next_result_slot)
          results++;
        check(slot_number + 1 < SLOTS_KEPT, "slot inside the recorded range");
        check(time_info.next_group2_result_slot == is_result(slot_number + (plant == "group2_slot" ? 1 : 0)),
              "next_group2_result_slot");
        check(port_time.next_group2_result_slot == time_info.next_group2_result_slot
              && port_time.next_management == time_info.next_management
              && port_time.next_position == time_info.next_position, "port view of the new flags");
        // From an accepted length on, the position follows the new
        // length and origin, as the return-delay rule reads it
        positions_checked++;
        check(longint'(time_info.next_position) == (position_of(slot_number + 1) + (plant == "position" ? 1 : 0))
                                                   % longint'(time_info.epoch_length),
              $sformatf("next_position %0d for slot %0d", time_info.next_position, slot_number + 1));
        align_seen[int'(slot_number + 1) % SLOTS_KEPT] = time_info.next_align_request;
        hub_align_seen[int'(slot_number + 1) % SLOTS_KEPT] = time_info.next_hub_align;
        management_seen[int'(slot_number + 1) % SLOTS_KEPT] = time_info.next_management;
        if (time_info.next_management)
          management_slots++;
        if (time_info.next_align_request)
          check(!is_result(slot_number + 1) && !is_result(slot_number), "align request on a result frame");
        if (time_info.next_hub_align)
          check(!is_merged(slot_number + 1), "hub align on a merged slot");
        if (time_info.next_management)
          check(!is_merged(slot_number + 1) && !time_info.next_hub_align, "management slot merged or in a window");
      end

      // The scheduler's free slot: no hub window, management or merged slot
      if (time_info.slot_tick == 6'd27 && time_info.tick > 400)
        check(dut.next_slot_free == (!time_info.next_hub_align && !time_info.next_management
                                     && !is_merged(slot_number + 1)), "free slot for triggers");

      // Numbering restart at tick 2 of slot O + 3
      if (epoch_restart) begin
        restarts++;
        restart_slot = slot_number;
        check(time_info.slot_tick == 6'd2, "restart tick");
        check(slot_number == longint'(time_info.epoch_origin) + 3, "restart slot");
      end

      // Releases at tick 30 of slot n + 3 (group 1) and n + 4 (group 2),
      // sent with results on or off and live only while they are on
      if (release_valid && !release_group) begin
        if (release_live)
          releases++;
        check(time_info.slot_tick == 6'd30, "release tick");
        if (!is_result(slot_number - 3))
          $display("release at slot %0d: enable %0b, length %0d, origin %0d", slot_number,
                   results_enable, time_info.epoch_length, time_info.epoch_origin);
        check(is_result(slot_number - 3), "release after a result slot");
        check(release_live == results_enable, "release live with results enabled");
        check(longint'(release_epoch) == epoch_of_result(slot_number - 3), "release epoch");
      end else if (time_info.slot_tick == 6'd30 && time_info.tick > 400
                   && slot_number - 3 - longint'(time_info.epoch_origin) >= 0)
        check(!is_result(slot_number - 3), "missing release");

      if (release_valid && release_group) begin
        if (release_live)
          group2_releases++;
        check(time_info.slot_tick == 6'd30, "group-2 release tick");
        check(is_result(slot_number - (plant == "group2_release" ? 3 : 4)), "group-2 release after its result slot");
        check(release_live == (results_enable && dut.group2_enable), "group-2 release live with group 2 enabled");
        check(longint'(release_epoch) == epoch_of_result(slot_number - 4), "group-2 release epoch");
      end else if (time_info.slot_tick == 6'd30 && time_info.tick > 400
                   && slot_number - 4 - longint'(time_info.epoch_origin) >= 0)
        check(!is_result(slot_number - 4), "missing group-2 release");
    end
  end

  // Clear pairs: crate windows avoid result frames n and n + 1, hub windows
  // merged slots n + 5 and n + 6
  function automatic bit crate_pair_clear(input longint start);
    return !is_result(start - 1) && !is_result(start) && !is_result(start + 1);
  endfunction

  function automatic bit hub_pair_clear(input longint start);
    return !is_merged(start) && !is_merged(start + 1);
  endfunction

  // Management slots and the longest run closed to triggers
  // A management slot is the first slot after each hub window that is
  // neither merged nor in a hub window. Expects the hub windows seen from
  // first_slot on to be right, which the window checks cover.
  int longest_blocked;

  task automatic check_management(input longint first_slot, input longint last_slot);
    bit due;
    bit started;
    int run_length;
    due = 1'b0;
    started = 1'b0;
    run_length = 0;
    longest_blocked = 0;
    for (longint t = first_slot; t <= last_slot; t++) begin
      bit expected;
      bit window;
      window = hub_align_seen[int'(t) % SLOTS_KEPT];
      expected = due && !window && !is_merged(t);
      if (plant == "management_late")
        expected = due && !window && !is_merged(t) && !(hub_align_seen[int'(t - 1) % SLOTS_KEPT]);
      if (expected)
        due = 1'b0;
      if (window && !hub_align_seen[int'(t + 1) % SLOTS_KEPT])
        due = 1'b1;
      // Checked from the first window in the range on
      started |= window;
      if (started)
        check(management_seen[int'(t) % SLOTS_KEPT] == expected,
              $sformatf("management slot %0d: seen %0b, expected %0b", t, management_seen[int'(t) % SLOTS_KEPT],
                        expected));
      if (window || management_seen[int'(t) % SLOTS_KEPT] || is_merged(t))
        run_length++;
      else
        run_length = 0;
      if (run_length > longest_blocked)
        longest_blocked = run_length;
    end
  endtask

  // Align windows: one pair per period, the first clear pair at or after
  // each boundary
  task automatic check_align_windows(input longint first_slot, input longint last_slot,
                                     input int period);
    for (longint boundary = (first_slot / period + 1) * period; boundary + period <= last_slot;
         boundary += period) begin
      longint start;
      int found_crate;
      int found_hub;
      start = boundary;
      while (!crate_pair_clear(start))
        start++;
      check(align_seen[int'(start)] && align_seen[int'(start) + 1], $sformatf("align pair at slot %0d", start));
      found_crate = 0;
      found_hub = 0;
      for (longint s = boundary; s < boundary + period; s++) begin
        found_crate += int'(align_seen[int'(s)]);
        found_hub += int'(hub_align_seen[int'(s)]);
      end
      check(found_crate == 2, $sformatf("two align slots in period from %0d", boundary));
      check(found_hub == 2, $sformatf("two hub align slots in period from %0d", boundary));
      align_pairs++;
    end
  endtask

  // Period changes: each entry takes effect for the boundaries from its
  // slot on. A boundary makes a window due, and a due window takes the
  // first clear pair that does not start inside another window.
  longint change_slot[$];
  int     change_period[$];
  int     window_mismatches = 0;

  function automatic int period_at(input longint slot_number);
    int period;
    period = change_period[0];
    foreach (change_slot[k])
      if (slot_number >= change_slot[k])
        period = change_period[k];
    return period;
  endfunction

  task automatic check_period_changes(input longint first_slot, input longint last_slot);
    bit crate_due = 1'b0;
    bit hub_due = 1'b0;
    bit crate_window [SLOTS_KEPT];
    bit hub_window [SLOTS_KEPT];
    for (int k = 0; k < SLOTS_KEPT; k++) begin
      crate_window[k] = 1'b0;
      hub_window[k] = 1'b0;
    end
    for (longint t = first_slot; t <= last_slot; t++) begin
      if (t % period_at(t) == 0) begin
        crate_due = 1'b1;
        hub_due = 1'b1;
      end
      if (crate_due && crate_pair_clear(t) && !crate_window[int'(t) % SLOTS_KEPT]) begin
        crate_window[int'(t) % SLOTS_KEPT] = 1'b1;
        crate_window[int'(t + 1) % SLOTS_KEPT] = 1'b1;
        crate_due = 1'b0;
      end
      if (hub_due && hub_pair_clear(t) && !hub_window[int'(t) % SLOTS_KEPT]) begin
        hub_window[int'(t) % SLOTS_KEPT] = 1'b1;
        hub_window[int'(t + 1) % SLOTS_KEPT] = 1'b1;
        hub_due = 1'b0;
      end
      if (align_seen[int'(t) % SLOTS_KEPT] != crate_window[int'(t) % SLOTS_KEPT]
          || hub_align_seen[int'(t) % SLOTS_KEPT] != hub_window[int'(t) % SLOTS_KEPT]) begin
        window_mismatches++;
        check(1'b0, $sformatf("slot %0d: align %0b hub align %0b, expected %0b %0b", t,
                              align_seen[int'(t) % SLOTS_KEPT], hub_align_seen[int'(t) % SLOTS_KEPT],
                              crate_window[int'(t) % SLOTS_KEPT], hub_window[int'(t) % SLOTS_KEPT]));
      end
    end
  endtask

  // Writes ALIGN_PERIOD at the given tick of a slot and returns the slot in
  // which the time base takes it up
  task automatic write_period(input int period, input int at_tick, output longint write_slot);
    while (time_info.slot_tick != 6'(at_tick))
      @(negedge clk_link);
    // Taken a tick after it arrives, so a write at tick 39 is taken in the
    // next slot
    write_slot = longint'(time_info.slot) + (time_info.slot_tick == 6'(SLOT_TICKS - 1) ? 1 : 0);
    settings_valid = 1'b1;
    settings_epoch_write = 1'b0;
    settings_epoch_length = time_info.epoch_length;
    settings_align_period = 16'(period);
    settings_results_enable = results_enable;
    settings_group2_enable = group2_setting;
    @(negedge clk_link);
    settings_valid = 1'b0;
  endtask

  task automatic send_settings(input bit epoch_write, input int length, input int period,
                               input bit enable);
    @(negedge clk_link);
    settings_valid = 1'b1;
    settings_epoch_write = epoch_write;
    settings_epoch_length = 16'(length);
    settings_align_period = 16'(period);
    settings_results_enable = enable;
    settings_group2_enable = group2_setting;
    @(negedge clk_link);
    settings_valid = 1'b0;
    settings_epoch_write = 1'b0;
  endtask

  task automatic finish_run();
    if (epoch_accepts > 0 && !restart_read_since_accept)
      accepts_unread++;
    check(accepts_unread == 0, $sformatf("no restart read after %0d of %0d accepted epochs", accepts_unread,
                                         epoch_accepts));
    $display("restart match read %0d times, %0d mismatches, %0d accepted epochs", restart_reads,
             restart_mismatches, epoch_accepts);
    $display("entering flags read at %0d slot ends, compare hold-off checked %0d times, %0d of them after an accept",
             flag_reads, hold_off_checks, hold_off_guards);

    $display("checked %0d result slots, %0d releases, %0d group-2 releases, %0d align periods, %0d management slots, %0d positions",
             results, releases, group2_releases, align_pairs, management_slots, positions_checked);
    if (errors == 0)
      $display("PASS tb_time_base");
    else
      $display("FAIL tb_time_base: %0d errors", errors);
    $finish;
  endtask

  task automatic check_second_accept();
    string text;
    int fields;
    int accept_slot;
    int accept_tick;
    // Icarus crashes on $sscanf inside a task argument, so it is assigned first
    if (!$value$plusargs("second_accept_at=%s", text))
      text = "";
    fields = $sscanf(text, "%d,%d", accept_slot, accept_tick);
    check(fields == 2, "second_accept_at takes SLOT,TICK");
    second_accept_at_tick = longint'(accept_slot) * SLOT_TICKS + accept_tick;
    second_accept_wanted = 1'b1;
    if ($test$plusargs("restart_read_unguarded"))
      force dut.accept_recent = 2'b00;

    send_settings(1'b1, 5, 16, 1'b0);
    repeat (2) @(negedge clk_link);
    check(time_info.epoch_length == 16'd5 && time_info.epoch_origin == 40'd64, "first epoch accepted");
    check(second_accept_at_tick > longint'(time_info.tick), "second accept after the first");

    // The write is taken a tick after it arrives and accepted in that tick
    while (longint'(time_info.tick) + 1 < second_accept_at_tick)
      @(negedge clk_link);
    settings_valid = 1'b1;
    settings_epoch_write = 1'b1;
    settings_epoch_length = 16'd6;
    settings_results_enable = 1'b0;
    @(negedge clk_link);
    settings_valid = 1'b0;
    settings_epoch_write = 1'b0;

    while (longint'(time_info.slot) < longint'(time_info.epoch_origin) + 8)
      @(negedge clk_link);
    check(second_accept_tick == second_accept_at_tick, "second accept at the given tick");
    $display("second epoch accepted in slot %0d tick %0d: origin %0d, was %0d; %0d restarts after it, last in slot %0d tick %0d; last restart up to it in slot %0d tick %0d",
             accept_slot, accept_tick, second_origin, first_origin, restarts_after_second,
             restart_after_second_slot, restart_after_second_tick, restart_before_second_slot,
             restart_before_second_tick);
    check(second_origin == longint'(time_info.epoch_origin) && second_origin != first_origin, "second origin");
    check(restarts_after_second == 1 && restart_after_second_slot == second_origin + 3
          && restart_after_second_tick == 2, "one restart at O + 3 of the second origin");
    check(!first_origin_restart, "no restart at O + 3 of the first origin");
    check((restart_before_second_slot == first_origin + 3 && restart_before_second_tick == 2)
          == (second_accept_at_tick >= (first_origin + 3) * SLOT_TICKS + (plant == "superseded_restart" ? 3 : 2)),
          "restart at O + 3 of the first origin only when accepted from its tick 2");
    if ($test$plusargs("restart_read_unguarded"))
      release dut.accept_recent;
  endtask

  initial begin
    longint write_slot;
    longint expected_origin;

    #50000;
    @(negedge clk_link) rst_link = 1'b0;

    if ($test$plusargs("second_accept_at")) begin
      check_second_accept();
      finish_run();
    end

    // Defaults: E = 8 from slot 0, results and group 2 on. +wrong_period
    // gives the time base a period the checker does not expect.
    group2_setting = 1'b1;
    send_settings(1'b0, 8, 16, 1'b1);
    if ($test$plusargs("wrong_period"))
      send_settings(1'b0, 8, 17, 1'b1);
    repeat (40 * 200) @(posedge clk_link);
    check_align_windows(8, longint'(time_info.slot) - 2, 16);
    check_management(8, longint'(time_info.slot) - 2);
    $display("E = 8, ALIGN_PERIOD = 16: longest run closed to triggers %0d slots", longest_blocked);
    check(longest_blocked <= 7, "longest blocked run at E = 8");
    check(releases > 20 && group2_releases > 20, "releases of both groups seen with the default epoch");

    // A length write while results are enabled is ignored
    send_settings(1'b1, 5, 16, 1'b1);
    repeat (2) @(posedge clk_link);
    check(time_info.epoch_length == 16'd8 && time_info.epoch_origin == '0, "write ignored while enabled");

    // New length with results off, then on again
    send_settings(1'b0, 8, 16, 1'b0);
    write_slot = longint'(time_info.slot);
    send_settings(1'b1, 5, 12, 1'b0);
    expected_origin = ((write_slot + 64 + 63) / 64) * 64;
    repeat (2) @(posedge clk_link);
    $display("epoch length 5 written in slot %0d: origin %0d, expected %0d", write_slot,
             time_info.epoch_origin, expected_origin);
    check(time_info.epoch_length == 16'd5, "new epoch length");
    check(longint'(time_info.epoch_origin) == expected_origin, "new origin");
    send_settings(1'b0, 5, 12, 1'b1);
    releases = 0;
    repeat (40 * 300) @(posedge clk_link);
    check_align_windows(expected_origin + 8, longint'(time_info.slot) - 2, 12);
    check_management(expected_origin + 8, longint'(time_info.slot) - 2);
    $display("E = 5, ALIGN_PERIOD = 12: longest run closed to triggers %0d slots", longest_blocked);
    check(longest_blocked <= 7, "longest blocked run at E = 5");
    check(releases > 30, "releases seen with the new epoch");
    check(restarts == 2 && restart_slot == expected_origin + 3, "one restart after reset and one at the new origin");

    // ALIGN_PERIOD writes at several ticks of a slot, one of the same
    // value, one cancelled at its load boundary and one just after an old
    // boundary whose window is still owed. The new period governs boundaries from
    // slot s + 6 for a write taken up in slot s. +late_period expects s + 7.
    begin
      longint first_slot;
      longint write_slot;
      int late;
      late = $test$plusargs("late_period") ? 1 : 0;
      first_slot = (longint'(time_info.slot) / 12 + 2) * 12;
      change_slot.push_back(0);
      change_period.push_back(12);
      while (longint'(time_info.slot) < first_slot - 4)
        @(negedge clk_link);

      write_period(9, 39, write_slot);
      change_slot.push_back(write_slot + 6 + late);
      change_period.push_back(9);
      repeat (40 * 45) @(negedge clk_link);

      write_period(10, 0, write_slot);
      change_slot.push_back(write_slot + 6 + late);
      change_period.push_back(10);
      repeat (40 * 7) @(negedge clk_link);
      write_period(10, 17, write_slot);
      repeat (40 * 40) @(negedge clk_link);

      // Slot s + 6 of the cancelled write is a multiple of 11, so a load
      // that went ahead would show there
      while ((longint'(time_info.slot) + 6) % 11 != 0)
        @(negedge clk_link);
      write_period(11, 20, write_slot);
      // Arrives at tick 38 and is taken at tick 39, the load boundary
      repeat (40 * 2) @(negedge clk_link);
      write_period(13, 38, write_slot);
      change_slot.push_back(write_slot + 6 + late);
      change_period.push_back(13);
      repeat (40 * 50) @(negedge clk_link);

      // Old boundary at s + 5 and a new one at s + 6, so a window owed to
      // the old period meets the first one of the new period
      while ((longint'(time_info.slot) + 5) % 13 != 0 || (longint'(time_info.slot) + 6) % 8 != 0)
        @(negedge clk_link);
      write_period(8, 5, write_slot);
      change_slot.push_back(write_slot + 6 + late);
      change_period.push_back(8);
      repeat (40 * 60) @(negedge clk_link);

      check_period_changes(first_slot, longint'(time_info.slot) - 2);
      check_management(first_slot, longint'(time_info.slot) - 2);
      $display("across the period changes: longest run closed to triggers %0d slots", longest_blocked);
      $display("align period changes checked from slot %0d to %0d", first_slot, time_info.slot - 2);
    end

    // A register trigger leaves at tick 29 of a slot at least two slots
    // after it arrives, for a free slot. The sequencer's own testbench
    // covers the scheduling rules.
    @(negedge clk_link);
    trigger_slot = longint'(time_info.slot);
    trigger_request = 1'b1;
    trigger_request_time = 48'(time_info.tick * 4 + 100 * FRAME_BITS);
    trigger_request_code = 48'hDEAD_BEEF_0001;
    @(negedge clk_link);
    trigger_request = 1'b0;
    while (!trigger_valid && longint'(time_info.slot) < trigger_slot + 40)
      @(negedge clk_link);
    check(trigger_valid && trigger_code == 48'hDEAD_BEEF_0001, "register trigger sent");
    check(time_info.slot_tick == 6'd29 && longint'(time_info.slot) >= trigger_slot + 2, "register trigger slot");
    check(!time_info.next_hub_align && !time_info.next_management, "register trigger slot free");
    @(negedge clk_link);
    check(!trigger_valid, "trigger pulse length");

    // Offset to the parent: in force for slot B from the start of slot
    // B - 1, with one changed pulse, and the slot grid untouched.
    // +early_offset expects it one slot too soon.
    begin
      longint boundary;
      longint switch_slot;
      int pulses;
      @(negedge clk_link);
      boundary = longint'(time_info.slot) + 4;
      offset_valid = 1'b1;
      offset_delta = 48'h8000_0000_0003;
      offset_fraction = 5'h1D;
      offset_boundary_slot = 40'(boundary);
      @(negedge clk_link);
      offset_valid = 1'b0;
      switch_slot = -1;
      pulses = 0;
      repeat (40 * 6) begin
        @(posedge clk_link);
        #1;
        if (time_info.offset_changed) begin
          pulses++;
          check(time_info.slot_tick == 6'd0, "offset change at a slot start");
        end
        if (switch_slot < 0 && time_info.next_offset == 48'h8000_0000_0003)
          switch_slot = longint'(time_info.slot);
      end
      $display("offset for slot %0d in force from slot %0d", boundary, switch_slot);
      check(switch_slot == boundary - ($test$plusargs("early_offset") ? 2 : 1), "offset switch slot");
      check(pulses == 1, "one offset change pulse");
      check(time_info.next_offset_fraction == 5'h1D, "offset fraction");
      check(time_info.slot == 40'(time_info.tick / 40), "slot grid after the offset");
    end

    // Shortest epoch with both groups and ALIGN_PERIOD = 8: two hub windows
    // fit only across an epoch boundary, so the blocked run is merged 2,
    // window 2, merged 2 and management 1. Then group 2 off, with no
    // group-2 release.
    begin
      int group2_before;
      send_settings(1'b0, 5, 12, 1'b0);
      write_slot = longint'(time_info.slot);
      send_settings(1'b1, 4, 8, 1'b0);
      expected_origin = ((write_slot + 64 + 63) / 64) * 64;
      send_settings(1'b0, 4, 8, 1'b1);
      while (longint'(time_info.slot) < expected_origin + 8)
        @(negedge clk_link);
      write_slot = longint'(time_info.slot);
      repeat (40 * 200) @(posedge clk_link);
      check_align_windows(write_slot, longint'(time_info.slot) - 2, 8);
      check_management(write_slot, longint'(time_info.slot) - 2);
      $display("E = 4, ALIGN_PERIOD = 8: longest run closed to triggers %0d slots", longest_blocked);
      check(longest_blocked == 7, "longest blocked run at E = 4 with an align period of 8");

      // At E = 5 the management slot takes the one slot of an epoch that
      // a hub window and the merged slots leave, and with ALIGN_PERIOD = 8
      // windows fall in consecutive epochs, so 12 slots in a row are closed
      send_settings(1'b0, 4, 8, 1'b0);
      write_slot = longint'(time_info.slot);
      send_settings(1'b1, 5, 8, 1'b0);
      expected_origin = ((write_slot + 64 + 63) / 64) * 64;
      send_settings(1'b0, 5, 8, 1'b1);
      while (longint'(time_info.slot) < expected_origin + 8)
        @(negedge clk_link);
      write_slot = longint'(time_info.slot);
      repeat (40 * 200) @(posedge clk_link);
      check_align_windows(write_slot, longint'(time_info.slot) - 2, 8);
      check_management(write_slot, longint'(time_info.slot) - 2);
      $display("E = 5, ALIGN_PERIOD = 8: longest run closed to triggers %0d slots", longest_blocked);
      check(longest_blocked == 12, "longest blocked run at E = 5 with an align period of 8");

      send_settings(1'b0, 5, 8, 1'b0);
      group2_setting = 1'b0;
      send_settings(1'b0, 5, 8, 1'b1);
      group2_before = group2_releases;
      repeat (40 * 50) @(posedge clk_link);
      check(group2_releases == group2_before, "no live group-2 release with group 2 off");
    end

    finish_run();
  end

  initial begin
    #20ms;
    $display("FAIL tb_time_base: time-out");
    $finish;
  end

endmodule
