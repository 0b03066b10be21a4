`timescale 1ps/1ps
// One LVDS pair: transport delay with drift, edge jitter, skew and a cut
module model_cable (
  input  logic a,
  output logic b
);
  import model_pkg::*;

  // Computed delays are never negative, and a zero delay is harmless
  /* verilator lint_off ZERODLY */

  // Knobs
  longint delay_ps = 0;
  longint skew_ps = 0;
  longint jitter_ps = 0;
  int unsigned seed = 1;
  bit cut = 0;
  logic cut_level = 1'b0;

  // Drift is kept as an offset plus a rate so that a new rate never steps the delay
  real drift_rate;
  real drift_offset_ps;
  longint drift_since_ps;

  longint out_times[$];
  logic out_values[$];
  longint last_out_ps;
  int unsigned random_state;
  bit random_started;
  logic carried;
  event pushed;

  assign b = cut ? cut_level : carried;

  function automatic real drift_now();
    return drift_offset_ps + drift_rate * real'($time - drift_since_ps) / 1.0e6;
  endfunction

  function automatic real current_delay_ps();
    real total;
    total = real'(delay_ps + skew_ps) + drift_now();
    return total < 0.0 ? 0.0 : total;
  endfunction

  function automatic void set_delay(input longint value_ps);
    delay_ps = value_ps;
    drift_offset_ps = 0.0;
    drift_since_ps = $time;
  endfunction

  function automatic void set_drift(input real rate_ps_per_us);
    drift_offset_ps = drift_now();
    drift_since_ps = $time;
    drift_rate = rate_ps_per_us;
  endfunction

  function automatic void cut_line(input logic level);
    cut_level = level;
    cut = 1;
  endfunction

  function automatic void reconnect();
    out_times.delete();
    out_values.delete();
    cut = 0;
  endfunction

  function automatic longint jitter_sample();
    if (!random_started) begin
      random_state = seed;
      random_started = 1;
    end
    if (jitter_ps <= 0)
      return 0;
    random_state = next_random(random_state);
    return (longint'(random_state) >> 8) % (2 * jitter_ps + 1) - jitter_ps;
  endfunction

  initial
    forever begin
      @(a);
      if (!cut) begin
        longint arrival;
        arrival = $time + longint'(current_delay_ps()) + jitter_sample();
        // Keep edges in order when jitter or a falling delay would swap them
        if (arrival <= last_out_ps)
          arrival = last_out_ps + 1;
        last_out_ps = arrival;
        out_times.push_back(arrival);
        out_values.push_back(a);
        -> pushed;
      end
    end

  initial begin
    carried = 1'b0;
    forever begin
      if (out_times.size() == 0)
        @(pushed);
      else if (out_times[0] > $time)
        #(out_times[0] - $time);
      else begin
        carried = out_values.pop_front();
        void'(out_times.pop_front());
      end
    end
  end

endmodule
