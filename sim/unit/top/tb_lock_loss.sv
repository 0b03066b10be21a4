// Main PLL lock lost at each step of the start-up phase correction
`timescale 1ps/1ps

module tb_lock_loss;
  /* verilator lint_off INITIALDLY */

  // The reference stops low and returns with a whole pulse
  logic clk_ref = 1'b0;
  logic reference_running = 1'b1;
  logic clk_rgmii_rx = 1'b0;

  always begin
    #4000;
    clk_ref = reference_running ? ~clk_ref : 1'b0;
  end

  always #4100 clk_rgmii_rx = ~clk_rgmii_rx;

  logic eclk_left, eclk_right, clk_link, clk_sys;
  logic io_reset, rst_link, rst_sys, rst_rgmii_rx;
  logic [0:0] rst_link_copy;
  logic link_phase, link_phase_valid;
  logic main_locked, parent_locked, phase_corrected, phase_fault, parent_lost;
  logic parent_null_request, main_restart;

  // Parent null stand-in
  // It moves CLKOS, CLKOS2, CLKOS3 and CLKOP by NULL_STEPS each, one output
  // after the other, as parent_clocks moves all four together, then reports
  // done. A loss of lock can cut it anywhere.
  localparam int NULL_STEPS = 2;

  logic       parent_null_done = 1'b0;
  logic       parent_null_active = 1'b0;
  logic [1:0] parent_null_select = 2'b00;
  logic       parent_null_step = 1'b0;
  int         null_pulses = 0;

  clock_reset dut (
      .clk_ref, .clk_rgmii_rx, .eclk_left, .eclk_right, .clk_link, .clk_sys, .io_reset, .rst_link,
      .rst_link_copy, .rst_sys, .rst_rgmii_rx, .link_phase, .link_phase_valid,
      .parent_pll_lock(1'b1), .parent_lost_link(1'b0), .parent_null_request, .parent_null_done,
      .parent_null_active, .parent_null_select, .parent_null_direction(1'b0), .parent_null_step,
      .main_restart, .main_locked, .parent_locked, .phase_corrected, .phase_fault, .parent_lost
  );

  initial forever begin
    wait (parent_null_request === 1'b1);
    null_pulses = 0;
    repeat (4) @(posedge clk_sys);
    parent_null_active <= 1'b1;
    for (int output_index = 0; output_index < 4; output_index++) begin
      parent_null_select <= 2'(output_index);
      for (int k = 0; k < NULL_STEPS; k++) begin
        @(posedge clk_sys);
        if (parent_null_request !== 1'b1) break;
        parent_null_step <= 1'b1;
        @(posedge clk_sys);
        parent_null_step <= 1'b0;
        @(posedge clk_sys);
        null_pulses++;
      end
    end
    if (parent_null_request === 1'b1) parent_null_done <= 1'b1;
    wait (parent_null_request !== 1'b1);
    @(posedge clk_sys);
    parent_null_done <= 1'b0;
    parent_null_active <= 1'b0;
    parent_null_select <= 2'b00;
  end

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  // +plant=phase expects clk_sys one fine step later, +plant=ready never
  // counts the phase check as passed, and each must fail
  string plant;
  initial if (!$value$plusargs("plant=%s", plant)) plant = "";

  // Phases
  // clk_link lags its edge clock edge by the divider model's 100 ps, so the
  // right phase puts clk_sys 3,900 ps after a clk_link rise. The probes
  // follow clk_sys by 3.5 ns and 7.5 ns. A fine step is 250 ps, so half of
  // it tells a step off from the right place.
  localparam longint SYS_AFTER_LINK_PS = 3900;
  localparam longint EARLY_AFTER_SYS_PS = 3500;
  localparam longint LATE_AFTER_SYS_PS = 7500;
  localparam longint TOLERANCE_PS = 125;

  longint last_link_rise = -1;
  longint last_sys_rise = -1;
  longint sys_offset = -1;
  longint early_offset = -1;
  longint late_offset = -1;

  always @(posedge clk_link) last_link_rise = $time;

  always @(posedge clk_sys) begin
    last_sys_rise = $time;
    if (last_link_rise >= 0) sys_offset = $time - last_link_rise;
  end

  always @(posedge dut.clk_probe_early)
    if (last_sys_rise >= 0) early_offset = $time - last_sys_rise;

  always @(posedge dut.clk_probe_late)
    if (last_sys_rise >= 0) late_offset = $time - last_sys_rise;

  function automatic bit near(longint value, longint target);
    return value >= target - TOLERANCE_PS && value <= target + TOLERANCE_PS;
  endfunction

  function automatic bit sys_right();
    return near(sys_offset, SYS_AFTER_LINK_PS + (plant == "phase" ? 250 : 0));
  endfunction

  function automatic bit probes_right();
    return near(early_offset, EARLY_AFTER_SYS_PS) && near(late_offset, LATE_AFTER_SYS_PS);
  endfunction

  // Phase check passes
  // check_passed falls with the PLL lock and rises when the sequencer leaves
  // the phase check with the phase accepted. restarted marks that the
  // sequencer has seen the loss, because rst_sys can only follow from then.
  bit check_passed = 1'b0;
  bit restarted = 1'b1;
  int passes = 0;
  int restarts = 0;
  longint pass_sys_offset[$];
  longint pass_early_offset[$];
  longint pass_late_offset[$];
  logic [3:0] previous_state = '0;

  always @(negedge dut.pll_lock) begin
    check_passed = 1'b0;
    restarted = 1'b0;
  end

  bit first_verdict_taken = 1'b0;

  always @(negedge clk_sys) begin
    if (dut.seq_state == dut.SEQ_LOCK) begin
      restarted = 1'b1;
      first_verdict_taken = 1'b0;
    end
    if (previous_state == 4'(dut.SEQ_CHECK) && dut.seq_state != dut.SEQ_CHECK) begin
      if ((dut.seq_state == dut.SEQ_PARENT || dut.seq_state == dut.SEQ_SYS) && !dut.fault_seq && plant != "ready")
        check_passed = 1'b1;
      // The first verdict of every pass sees the phases that the pass
      // began with, which must be those of the first pass
      if (!first_verdict_taken) begin
        pass_sys_offset.push_back(sys_offset);
        pass_early_offset.push_back(early_offset);
        pass_late_offset.push_back(late_offset);
        passes++;
        first_verdict_taken = 1'b1;
      end
    end
    previous_state = 4'(dut.seq_state);
  end

  // No port ready before the check
  // rst_sys also ends after a start-up fault, so that the host can read it,
  // and the fault check below reports that case
  int ready_early = 0;
  int window_wrong = 0;

  always @(negedge clk_sys)
    if (restarted && !check_passed && rst_sys === 1'b0 && dut.fault_seq !== 1'b1) begin
      if (ready_early < 5) $display("rst_sys low at %0d ns before the phase check passed", $time / 1000);
      ready_early++;
    end

  always @(posedge clk_link) begin
    #1;
    if (rst_link === 1'b0) begin
      if (!check_passed) begin
        if (ready_early < 5) $display("rst_link low at %0d ns before the phase check passed", $time / 1000);
        ready_early++;
      end
      if (!sys_right()) begin
        if (window_wrong < 5)
          $display("clk_sys %0d ps after clk_link at %0d ns with rst_link low", sys_offset, $time / 1000);
        window_wrong++;
      end
    end
  end

  // link_phase must be 1 in exactly the ticks that begin 3.9 ns before a
  // clk_sys rise, from the time it is valid while rst_link is low
  int phase_checked = 0;
  int phase_wrong = 0;

  always @(posedge clk_link) begin
    #1;
    if (rst_link === 1'b0 && link_phase_valid === 1'b1 && last_sys_rise >= 0) begin
      bit odd;
      odd = near($time - 1 - last_sys_rise, 4100);
      phase_checked++;
      if (link_phase !== odd) phase_wrong++;
    end
  end

  // Tick 0 begins 3.9 ns before a clk_sys rise
  longint link_release_to_sys = -1;

  always @(negedge rst_link) begin
    longint release_time;
    release_time = $time;
    @(posedge clk_sys);
    link_release_to_sys = $time - release_time;
  end

  // Lock loss points
  // 0 in the first check, 1 to 48 after that many correction steps, 49 in
  // the settling wait, 50 in the second check, 51 to 58 after that many
  // null steps, 59 with rst_sys released and 60 after rst_link.
  localparam int POINTS = 61;

  function automatic string point_name(int point);
    if (point == 0) return "first check";
    if (point <= 48) return $sformatf("after correction step %0d", point);
    if (point == 49) return "settling";
    if (point == 50) return "second check";
    if (point <= 58) return $sformatf("after null step %0d", point - 50);
    if (point == 59) return "rst_sys released";
    return "running";
  endfunction

  int correction_pulses = 0;

  always @(posedge dut.phase_step) correction_pulses++;
  always @(posedge main_restart) restarts++;

  task automatic wait_point(int point);
    if (point == 0) begin
      wait (dut.seq_state == dut.SEQ_CHECK && dut.second_check == 1'b0);
      repeat (100) @(posedge clk_sys);
    end else if (point <= 48) begin
      wait (dut.seq_state == dut.SEQ_STEP && correction_pulses == point);
      @(negedge dut.phase_step);
      @(posedge clk_sys);
    end else if (point == 49) begin
      wait (dut.seq_state == dut.SEQ_SETTLE);
      repeat (4) @(posedge clk_sys);
    end else if (point == 50) begin
      wait (dut.seq_state == dut.SEQ_CHECK && dut.second_check == 1'b1);
      repeat (100) @(posedge clk_sys);
    end else if (point <= 58) begin
      wait (dut.seq_state == dut.SEQ_PARENT && null_pulses == point - 50);
    end else if (point == 59) begin
      wait (dut.seq_state == dut.SEQ_SYS && rst_sys === 1'b0);
      repeat (2) @(posedge clk_sys);
    end else begin
      wait (rst_link === 1'b0);
      #1us;
    end
  endtask

  // The reference stops for 200 ns, long enough for the PLL to drop lock
  task automatic drop_lock_at(int point);
    bit reached;
    reached = 1'b0;
    fork
      begin
        wait_point(point);
        reached = 1'b1;
      end
      #1ms;
    join_any
    disable fork;
    check(reached, $sformatf("lock loss point %0d (%s) reached", point, point_name(point)));
    if (!reached) return;
    $display("lock lost at %0d ns, %s", $time / 1000, point_name(point));
    @(posedge clk_ref);
    reference_running = 1'b0;
    #200ns;
    reference_running = 1'b1;
    wait (dut.pll_lock === 1'b1);
  endtask

  initial begin
    int phase;
    int point;
    int list[$];
    if (!$value$plusargs("clkdivf_phase=%d", phase)) phase = 0;

    // Every point in turn, or one
    if ($value$plusargs("lock_loss_at=%d", point)) begin
      list.push_back(point);
    end else if (phase == 1) begin
      for (int p = 0; p < POINTS; p++) list.push_back(p);
    end else begin
      // Without a correction only the check, the null and the release are
      // reached
      list.push_back(0);
      for (int p = 51; p < POINTS; p++) list.push_back(p);
    end

    // Each point is taken in the pass that follows the last loss
    foreach (list[k]) begin
      correction_pulses = 0;
      drop_lock_at(list[k]);
      if (errors != 0) break;
      wait (dut.seq_state == dut.SEQ_LOCK);
    end

    fork
      wait (rst_link === 1'b0);
      #2ms;
    join_any
    disable fork;
    #20us;

    $display("clkdivf_phase %0d: %0d lock losses, %0d restarts, %0d passes, corrected %0b, fault %0b",
             phase, list.size(), restarts, passes, phase_corrected, phase_fault);
    $display("clkdivf_phase %0d: clk_sys %0d ps after clk_link, probes %0d and %0d ps after clk_sys",
             phase, sys_offset, early_offset, late_offset);
    $display("clkdivf_phase %0d: %0d ticks checked, %0d wrong, tick 0 begins %0d ps before a clk_sys rise",
             phase, phase_checked, phase_wrong, link_release_to_sys);
    check(rst_link === 1'b0 && rst_sys === 1'b0, "resets released after the last lock loss");
    check(phase_fault === 1'b0, "no start-up fault");
    check(restarts == list.size(), $sformatf("%0d restarts for %0d lock losses", restarts, list.size()));
    check(sys_right(), $sformatf("clk_sys %0d ps after clk_link", sys_offset));
    check(probes_right(), $sformatf("probes %0d and %0d ps after clk_sys", early_offset, late_offset));
    check(phase_checked > 1000 && phase_wrong == 0, "link_phase marks the odd ticks");
    check(near(link_release_to_sys, SYS_AFTER_LINK_PS), "tick 0 phase");
    check(ready_early == 0, $sformatf("%0d clock edges with a domain out of reset before the phase check passed",
                                      ready_early));
    check(window_wrong == 0, $sformatf("%0d clk_link edges out of reset with clk_sys off its phase", window_wrong));
    for (int k = 1; k < passes; k++)
      check(pass_sys_offset[k] == pass_sys_offset[0] && pass_early_offset[k] == pass_early_offset[0] &&
            pass_late_offset[k] == pass_late_offset[0],
            $sformatf("pass %0d begins with clk_sys %0d ps after clk_link and probes %0d, %0d ps, the first with %0d, %0d, %0d",
                      k, pass_sys_offset[k], pass_early_offset[k], pass_late_offset[k], pass_sys_offset[0],
                      pass_early_offset[0], pass_late_offset[0]));
    if (errors == 0) $display("PASS tb_lock_loss");
    else $display("FAIL tb_lock_loss: %0d errors", errors);
    $finish;
  end

  initial begin
    #60ms;
    $display("FAIL tb_lock_loss: time-out");
    $finish;
  end

endmodule
