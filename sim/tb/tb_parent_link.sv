`timescale 1ps/1ps
// Parent model against a crate model, which stands in for a child hub
module tb_parent_link;
  import model_pkg::*;
  /* verilator lint_off ZERODLY */

  localparam longint SLOT_PS = BITS_PER_FRAME * BIT_PS;

  int unsigned seed;
  int unsigned random_state;
  string       plant;
  longint      cable_ps;
  longint      up_cable_ps;
  longint      crate_phase_ps;
  longint      drift_ps;
  longint      drift_rate;
  int          epoch_length;
  int          errors;
  int          checks;

  function automatic longint random_range(longint low, longint high);
    random_state = next_random(random_state);
    return low + longint'(32'(random_state >> 8)) % (high - low + 1);
  endfunction

  function automatic longint plusarg_long(string name, longint fallback);
    longint value;
    if ($value$plusargs({name, "=%d"}, value)) return value;
    return fallback;
  endfunction

  function automatic void check(bit condition, string name, string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s: %s", $time, name, message);
    end
  endfunction

  // Parent, cables and the crate standing in for the child
  wire pclk;
  wire parent_txd;
  wire parent_rxd;
  wire pclk_far;
  wire txd_far;
  wire crate_txd;
  wire fire;

  model_parent parent (.pclk(pclk), .txd(parent_txd), .rxd(parent_rxd));
  model_cable pclk_cable (.a(pclk), .b(pclk_far));
  model_cable down_cable (.a(parent_txd), .b(txd_far));
  model_cable up_cable (.a(crate_txd), .b(parent_rxd));
  model_crate #(.INDEX(0)) crate (.fclk(pclk_far), .rxd(txd_far), .txd(crate_txd), .fire(fire));

  // Parent output as the spec's schedule sees it
  model_line_monitor #(.USE_REF_CLK(0)) parent_out (.line(parent_txd), .ref_clk(1'b0));

  longint fire_log[$];
  always @(posedge fire) fire_log.push_back($time);

  // Align frames from the parent, checked against the window rule
  int align_outside;
  int windows_missed;
  int windows_checked;
  bit check_windows;

  function automatic bit merged_slot(longint slot);
    longint offset;
    if (!parent.send_merged) return 0;
    offset = slot - 5 - parent.epoch_origin;
    return offset >= parent.epoch_length && offset % parent.epoch_length == 0;
  endfunction

  // Windows keep off both merged slots of every epoch, sent or not
  function automatic bit reserved_slot(longint slot);
    longint offset;
    for (int group = 0; group < 2; group++) begin
      offset = slot - 5 - group - parent.epoch_origin;
      if (offset >= parent.epoch_length && offset % parent.epoch_length == 0) return 1;
    end
    return 0;
  endfunction

  function automatic bit window_slot(longint slot);
    longint first;
    first = slot - slot % parent.align_period;
    while (reserved_slot(first) || reserved_slot(first + 1)) first++;
    if (slot == first || slot == first + 1) return 1;
    // A window pushed past the next boundary still belongs to the earlier one
    if (slot >= parent.align_period) begin
      first = slot - slot % parent.align_period - parent.align_period;
      while (reserved_slot(first) || reserved_slot(first + 1)) first++;
      return slot == first || slot == first + 1;
    end
    return 0;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  always @(parent_out.frame_event) begin
    longint slot;
    line_frame_t frame;
    frame = parent_out.last_frame;
    slot = (longint'(frame.first_bit_ps) - parent.start_ps + SLOT_PS / 2) / SLOT_PS;
    if (check_windows && parent.up) begin
      if (frame.type_byte[6:0] == HUB_ALIGN && !window_slot(slot)) align_outside++;
      if (window_slot(slot)) begin
        windows_checked++;
        if (frame.type_byte[6:0] != HUB_ALIGN) windows_missed++;
      end
      if (merged_slot(slot) && frame.type_byte[6:0] != HUB_MERGED) windows_missed++;
    end
  end
  /* verilator lint_on UNUSEDSIGNAL */

  task automatic wait_up(longint timeout_us);
    longint deadline;
    deadline = $time + timeout_us * 1_000_000;
    while (!parent.up && $time < deadline) #(SLOT_PS);
    check(parent.up, "train", $sformatf("parent not up after %0d us, state %0d", timeout_us, parent.state));
  endtask

  task automatic check_round_trip(string name);
    longint expected;
    expected = longint'(pclk_cable.current_delay_ps() + up_cable.current_delay_ps()) + crate_phase_ps +
               (plant == "round_trip" ? 2 * BIT_PS : 0);
    $display("ROUND_TRIP %s measured %0d ps expected %0d ps R %0d", name, parent.measured_round_trip_ps,
             expected, parent.return_delay);
    check(parent.measured_round_trip_ps - expected <= 100 && expected - parent.measured_round_trip_ps <= 100,
          name, $sformatf("round trip %0d ps, cables give %0d ps", parent.measured_round_trip_ps, expected));
  endtask

  // The crate's local time equals parent time at its pins, so it fires on
  // the parent's instant of the bit within one bit time
  task automatic check_trigger(string name);
    longint fire_bit;
    longint instant;
    int fired_before;
    fire_bit = ($time - parent.start_ps) / BIT_PS + 4000;
    instant = parent.bit_time_ps(fire_bit) + (plant == "fire" ? 3 * BIT_PS : 0);
    fired_before = fire_log.size();
    parent.send_trigger(fire_bit, 48'h00C0_FFEE_0001);
    #(instant - $time + 10 * BIT_PS);
    check(fire_log.size() == fired_before + 1, name, $sformatf("%0d fires for one trigger", fire_log.size() - fired_before));
    if (fire_log.size() > fired_before) begin
      $display("FIRE %s at %0d ps, parent instant %0d ps, offset %0d ps", name, fire_log[fired_before], instant,
               fire_log[fired_before] - instant);
      check(fire_log[fired_before] - instant <= BIT_PS && instant - fire_log[fired_before] <= BIT_PS, name,
            $sformatf("fired %0d ps from the parent instant", fire_log[fired_before] - instant));
    end
  endtask

  initial begin
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    seed = 32'(plusarg_long("seed", 1));
    random_state = next_random(seed ^ 32'h0BAD_CAFE);
    cable_ps = plusarg_long("cable_ps", random_range(0, 100_000));
    up_cable_ps = cable_ps + random_range(-400, 400);
    crate_phase_ps = random_range(0, 1999);
    drift_ps = plusarg_long("drift_ps", 6000);
    drift_rate = plusarg_long("drift_rate", 4);
    epoch_length = int'(plusarg_long("epoch_length", 4));
    errors = 0;
    checks = 0;
    check_windows = 0;
    if (up_cable_ps < 0) up_cable_ps = 0;
    $display("CABLE down %0d up %0d crate phase %0d ps", cable_ps, up_cable_ps, crate_phase_ps);

    #1;
    pclk_cable.set_delay(cable_ps);
    down_cable.set_delay(cable_ps + 37);
    up_cable.set_delay(up_cable_ps);
    crate.tx_phase_ps = crate_phase_ps;
    crate.reset_crate();
    parent_out.expect_types = EXPECT_HUB_TO_CRATE;
    parent.epoch_length = longint'(epoch_length);
    parent.send_merged = 1;
    parent.results_enable = 1;
    // Down minus up, with the crate's own phase counted on the way up
    parent.asymmetry = int'(((cable_ps - up_cable_ps - crate_phase_ps) * 16) / BIT_PS);

    // Training
    wait_up(200);
    check_round_trip("train");
    check(crate.return_delay_in_force == parent.return_delay, "train",
          $sformatf("crate R %0d, parent commanded %0d", crate.return_delay_in_force, parent.return_delay));
    #(20 * SLOT_PS);
    check_windows = 1;
    check_trigger("trigger");

    // Cables drift together by several bits, so R follows one bit at a time
    pclk_cable.set_drift(real'(drift_rate));
    down_cable.set_drift(real'(drift_rate));
    up_cable.set_drift(real'(drift_rate));
    #((drift_ps * 1_000_000) / drift_rate);
    pclk_cable.set_drift(0.0);
    down_cable.set_drift(0.0);
    up_cable.set_drift(0.0);
    #(40 * SLOT_PS);
    $display("DRIFT %0d ps, %0d return-delay changes, R %0d", drift_ps, parent.delay_changes, parent.return_delay);
    check(parent.delay_changes >= drift_ps / BIT_PS, "drift",
          $sformatf("%0d return-delay changes for %0d ps of round-trip drift", parent.delay_changes, 2 * drift_ps));
    check_trigger("trigger_after_drift");
    check(parent.frame_errors == 0, "frames", $sformatf("parent counted %0d bad child frames", parent.frame_errors));

    // Link drop and retrain
    crate.link_drop(20 * SLOT_PS);
    #(30 * SLOT_PS);
    check(parent.downs == 1, "drop", $sformatf("parent saw %0d downs", parent.downs));
    parent.clear_logs();
    crate.reset_crate();
    wait_up(200);
    check_round_trip("retrain");
    check_trigger("trigger_after_retrain");

    // Verdict
    check(parent.errors == 0, "parent", $sformatf("%0d parent errors", parent.errors));
    check(crate.errors == 0, "crate", $sformatf("crate counted %0d errors (framing %0d, unaligned R %0d, align on result %0d)",
                                                crate.errors, crate.framing_errors, crate.unaligned_delay_changes,
                                                crate.align_on_result));
    check(align_outside == 0 && windows_missed == 0 && windows_checked > 0, "windows",
          $sformatf("%0d align frames outside windows, %0d windows or merged slots missed, %0d checked",
                    align_outside, windows_missed, windows_checked));
    $display("RESULT trainings=%0d syncs=%0d align_frames=%0d merged=%0d delay_changes=%0d", parent.trainings,
             parent.syncs_sent, parent.align_frames_sent, parent.merged_sent, parent.delay_changes);
    $display("SIMTIME %0d us", $time / 1_000_000);
    if (errors == 0) $display("TEST PASS parent_link (%0d checks)", checks);
    else $display("TEST FAIL parent_link errors=%0d", errors);
    $finish;
  end

  initial begin
    #(longint'(plusarg_long("timeout_us", 3000)) * 1_000_000);
    $display("%0t ERROR simulation time-out", $time);
    $display("TEST FAIL parent_link time-out");
    $finish;
  end

endmodule
