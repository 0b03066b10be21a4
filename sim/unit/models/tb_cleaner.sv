`timescale 1ps/1ps
// Jitter cleaner model: lock delay, phase, holdover and relock
module tb_cleaner;
  import model_pkg::*;

  // Computed delays are never negative
  /* verilator lint_off ZERODLY */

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

  logic clk_local = 1'b0;
  logic clk_parent = 1'b0;
  logic select = 1'b1;
  bit parent_on = 1;
  longint parent_offset_ps = 3333;
  wire clk_out;
  wire lock;
  wire holdover;

  model_cleaner cleaner (
    .clk_local(clk_local),
    .clk_parent(clk_parent),
    .select(select),
    .clk_out(clk_out),
    .lock(lock),
    .holdover(holdover)
  );

  initial begin
    #1234;
    forever begin
      clk_local = 1'b1;
      #4000;
      clk_local = 1'b0;
      #4000;
    end
  end

  // Parent clock with rising edges at parent_offset_ps + 8000 k while running
  initial
    forever begin
      longint next_rise;
      next_rise = (($time - parent_offset_ps) / TICK_PS + 1) * TICK_PS + parent_offset_ps;
      #(next_rise - $time);
      if (parent_on) begin
        clk_parent = 1'b1;
        #4000;
        clk_parent = 1'b0;
      end
    end

  longint rises[$];
  longint lock_rise_ps;
  longint lock_fall_ps;
  longint holdover_rise_ps;

  always @(posedge clk_out)
    rises.push_back($time);
  always @(posedge lock)
    lock_rise_ps <= $time;
  always @(negedge lock)
    lock_fall_ps <= $time;
  always @(posedge holdover)
    holdover_rise_ps <= $time;

  // Period and phase against a reference over the last count edges
  task automatic check_output(input int count, input longint reference_ps, input bit phase_check,
                              input string name);
    longint period;
    longint phase;
    longint worst_period;
    longint worst_phase;
    worst_period = 0;
    worst_phase = 0;
    for (int i = rises.size() - count; i < rises.size(); i++) begin
      period = rises[i] - rises[i - 1] - TICK_PS;
      if (period < 0)
        period = -period;
      if (period > worst_period)
        worst_period = period;
      phase = (rises[i] - reference_ps - cleaner.phase_ps) % TICK_PS;
      if (phase > TICK_PS / 2)
        phase -= TICK_PS;
      if (phase < -TICK_PS / 2)
        phase += TICK_PS;
      if (phase < 0)
        phase = -phase;
      if (phase > worst_phase)
        worst_phase = phase;
    end
    check(worst_period <= 20, name, $sformatf("period off by up to %0d ps", worst_period));
    if (phase_check)
      check(worst_phase <= 20, name, $sformatf("phase off by up to %0d ps", worst_phase));
  endtask

  initial begin
    longint expected_lock_ps;
    int unsigned first_phase;
    if ($value$plusargs("plant=%s", plant))
      $display("planted fault: %s", plant);

    cleaner.randomize_phase(32'd7);
    first_phase = 32'(cleaner.phase_ps);
    cleaner.randomize_phase(32'd8);
    check(cleaner.phase_ps >= 0 && cleaner.phase_ps < TICK_PS && longint'(first_phase) != cleaner.phase_ps,
          "power_up_phase", $sformatf("phases %0d and %0d", first_phase, cleaner.phase_ps));
    cleaner.lock_delay_ps = 2_000_000;
    expected_lock_ps = plant == "lock" ? 1_000_000 : 2_000_000;

    // First lock to the parent
    #(1_900_000);
    check(!lock && !holdover, "lock_delay", "locked before the lock delay");
    #(2_100_000);
    check(lock && !holdover, "lock", "not locked 4 us after power-up");
    check(lock_rise_ps >= expected_lock_ps && lock_rise_ps < expected_lock_ps + 1_000_000, "lock_delay",
          $sformatf("lock at %0d ps", lock_rise_ps));
    check_output(100, parent_offset_ps, 1, "locked_output");

    // Parent lost: holdover, output keeps running
    parent_on = 0;
    #(2_000_000);
    check(!lock && holdover, "holdover", "no holdover 2 us after the parent stopped");
    check(lock_fall_ps - $time + 2_000_000 < 40_000 && holdover_rise_ps == lock_fall_ps, "holdover",
          $sformatf("lock fell %0d ps after the loss", lock_fall_ps - ($time - 2_000_000)));
    check(rises[rises.size() - 1] > $time - TICK_PS, "holdover_output", "output stopped");
    check_output(200, parent_offset_ps, 0, "holdover_output");

    // Parent back at another phase: relock after the delay
    parent_offset_ps = 5891;
    parent_on = 1;
    #(1_500_000);
    check(!lock && holdover, "relock_delay", "holdover ended before the lock delay");
    #(2_500_000);
    check(lock && !holdover, "relock", "not relocked 4 us after the parent returned");
    check_output(100, parent_offset_ps, 1, "relocked_output");

    // Switch to the local oscillator
    select = 1'b0;
    #(100_000);
    check(!lock, "select", "lock kept across an input switch");
    #(3_900_000);
    check(lock && !holdover, "select", "not locked to the local oscillator");
    check_output(100, 1234, 1, "local_output");

    if (checks < 15)
      failures++;
    $display("%0d checks, %0d failed", checks, failures);
    if (failures > 0)
      $fatal(1, "tb_cleaner FAILED");
    $display("tb_cleaner PASSED");
    $finish;
  end

endmodule
