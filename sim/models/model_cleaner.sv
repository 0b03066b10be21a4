`timescale 1ps/1ps
// Jitter cleaner: 125 MHz output locked to the selected input, with holdover.
// The output always runs. It is pulled toward its lock phase after the input
// by at most slew_ps per cycle, and lock is reported once the input has been
// present for lock_delay_ps and the phase has settled. Losing the input sets
// holdover and keeps the last period until the input returns and relocks.
module model_cleaner (
  input  logic clk_local,
  input  logic clk_parent,
  input  logic select,
  output logic clk_out,
  output logic lock,
  output logic holdover
);
  import model_pkg::*;

  // Computed delays are never negative, and a zero delay is harmless
  /* verilator lint_off ZERODLY */

  // Knobs
  longint phase_ps = 0;
  longint lock_delay_ps = 2_000_000;
  longint loss_timeout_ps = 24_000;
  longint slew_ps = 20;
  longint free_period_ps = 8000;

  // Observations
  longint locks;
  longint losses;
  longint last_input_edge_ps;
  longint phase_error_ps;

  bit present;
  bit seen_input;
  longint acquire_start_ps;
  logic selected;
  logic last_select;

  assign selected = select ? clk_parent : clk_local;

  function automatic void randomize_phase(input int unsigned seed);
    phase_ps = (longint'(next_random(next_random(seed))) >> 8) % TICK_PS;
  endfunction

  initial
    forever begin
      @(posedge selected);
      last_input_edge_ps = $time;
      seen_input = 1;
    end

  // Output clock, lock and holdover
  initial begin
    longint rise;
    longint next_rise;
    longint correction;
    longint period;
    clk_out = 1'b0;
    lock = 1'b0;
    holdover = 1'b0;
    last_select = select;
    period = free_period_ps;

    // Knobs written by a testbench at time 0 are read after this first step
    #1;
    #(phase_ps);
    forever begin
      clk_out = 1'b1;
      rise = $time;
      correction = 0;

      if (select !== last_select) begin
        last_select = select;
        present = 0;
        lock = 1'b0;
      end

      if (seen_input && rise - last_input_edge_ps <= loss_timeout_ps) begin
        if (!present) begin
          present = 1;
          acquire_start_ps = rise;
        end
        phase_error_ps = (last_input_edge_ps + phase_ps - rise) % TICK_PS;
        if (phase_error_ps > TICK_PS / 2)
          phase_error_ps -= TICK_PS;
        else if (phase_error_ps <= -TICK_PS / 2)
          phase_error_ps += TICK_PS;
        correction = phase_error_ps / 4;
        if (correction > slew_ps)
          correction = slew_ps;
        else if (correction < -slew_ps)
          correction = -slew_ps;
        period = TICK_PS;
        if (!lock && rise - acquire_start_ps >= lock_delay_ps &&
            phase_error_ps <= slew_ps && phase_error_ps >= -slew_ps) begin
          lock = 1'b1;
          holdover = 1'b0;
          locks++;
        end
      end else if (present) begin
        present = 0;
        losses++;
        if (lock)
          holdover = 1'b1;
        lock = 1'b0;
      end

      next_rise = rise + period + correction;
      #((next_rise - rise) / 2);
      clk_out = 1'b0;
      #(next_rise - $time);
    end
  end

endmodule
