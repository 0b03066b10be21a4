// Fixed latency and two-cycle paths of link_to_sys and sys_to_link
`timescale 1ps/1ps

module tb_crossings;

  localparam int SYS_CYCLES = 16;
  localparam int PULSES = 400;

  // clk_sys rises on a clk_link fall, as after the start-up phase check
  logic clk_link = 1'b0;
  logic clk_sys = 1'b0;

  // +pause stops both clocks for 2 us right after each of the first PAUSES
  // stage loads, as a full reset does. The clocks come back the way the
  // PLL model restarts them, clk_sys first and clk_link 4 ns later, so the
  // even clk_link edge after the load is lost. rst_link is set for the
  // stop and released on the tick parity again.
  localparam int     PAUSES = 8;
  localparam longint PAUSE_PS = 2_000_000;

  bit         pause;
  int         pauses_done = 0;
  logic       stop_reset = 1'b0;
  logic [16:0] stage_before;

  initial begin
    longint step_ps;
    int     step;
    int     skipped_toggles;
    bit     link_rose;
    pause = $test$plusargs("pause");
    step_ps = 4000;
    step = 0;
    skipped_toggles = 0;
    forever begin
      #(step_ps);
      step_ps = 4000;
      step++;
      stage_before = {up.stage_valid, up.stage_data};
      link_rose = 1'b0;
      if (skipped_toggles > 0)
        skipped_toggles--;
      else begin
        clk_link = ~clk_link;
        link_rose = clk_link;
      end
      if (step % 2 == 0)
        clk_sys = ~clk_sys;

      if (pause && link_rose && pauses_done < PAUSES) begin
        #1;
        step_ps = 3999;
        if (up.stage_valid && {up.stage_valid, up.stage_data} != stage_before) begin
          pauses_done++;
          stop_reset = 1'b1;
          #(PAUSE_PS);
          stop_reset = 1'b0;
          skipped_toggles = 2;
        end
      end
    end
  end

  // Tick parity as clock_reset gives it: 1 in the ticks that begin 4 ns
  // after a clk_sys rise. +wrong_phase turns it round.
  longint last_sys_rise = -1;
  logic   tick_parity = 1'b0;
  bit     wrong_phase;

  initial wrong_phase = $test$plusargs("wrong_phase");

  always @(posedge clk_sys) last_sys_rise = $time;

  always @(posedge clk_link)
    tick_parity <= (($time - last_sys_rise == 4000) ^ wrong_phase);

  logic rst_link = 1'b1;
  logic rst_sys = 1'b1;
  logic release_link = 1'b0;

  // Released at the end of an odd tick, so that tick 0 is even
  always_ff @(posedge clk_link or posedge stop_reset)
    if (stop_reset)
      rst_link <= 1'b1;
    else if (release_link && tick_parity)
      rst_link <= 1'b0;
  int   errors = 0;

  logic [15:0] tick;
  logic        valid_link;
  logic [15:0] data_link;
  logic        valid_sys;
  logic [15:0] data_sys;
  logic [SYS_CYCLES-1:0] echo_valid;
  logic [15:0] echo_data [SYS_CYCLES];
  logic        back_valid;
  logic [15:0] back_data;
  longint      launch_time [65536];
  int          round_trip [2];
  int          sys_latency_ps [2];
  int          round_trips_seen;

  // Tick 0 is even, as the release of rst_link makes it
  always_ff @(posedge clk_link)
    tick <= rst_link ? 16'd0 : tick + 16'd1;

  link_to_sys #(.W(16)) up (
      .clk_link(clk_link), .rst_link(rst_link), .tick_parity(tick_parity),
      .valid_link(valid_link), .data_link(data_link),
      .clk_sys(clk_sys), .rst_sys(rst_sys), .valid_sys(valid_sys), .data_sys(data_sys));

  link_to_sys_check #(.W(16)) up_check (
      .clk_link(clk_link), .rst_link(rst_link), .clk_sys(clk_sys), .stage_valid(up.stage_valid),
      .stage_data(up.stage_data));

  // Fixed clk_sys pipeline standing in for the merge engine
  always_ff @(posedge clk_sys) begin
    echo_valid <= rst_sys ? '0 : {echo_valid[SYS_CYCLES-2:0], valid_sys};
    echo_data[0] <= data_sys;
    for (int i = 1; i < SYS_CYCLES; i++)
      echo_data[i] <= echo_data[i-1];
  end

  sys_to_link #(.W(16)) down (
      .valid_sys(echo_valid[SYS_CYCLES-1]), .data_sys(echo_data[SYS_CYCLES-1]),
      .clk_link(clk_link), .rst_link(rst_link), .tick_parity(tick_parity),
      .valid_link(back_valid), .data_link(back_data));

  sys_to_link_check #(.W(16)) down_check (
      .clk_link(clk_link), .rst_link(rst_link), .tick_parity(tick_parity),
      .valid_sys(echo_valid[SYS_CYCLES-1]), .data_sys(echo_data[SYS_CYCLES-1]));

  // Each pulse carries its launch tick. valid_sys is seen here one clk_sys
  // cycle after the edge that took it.
  always @(posedge clk_sys)
    if (valid_sys)
      sys_latency_ps[data_sys[0]] = int'($time - 16000 - launch_time[data_sys]);

  always @(posedge clk_link)
    if (back_valid) begin
      int trip;
      trip = int'(tick - back_data);
      if (round_trip[back_data[0]] < 0)
        round_trip[back_data[0]] = trip;
      else if (round_trip[back_data[0]] != trip && !pause) begin
        errors++;
        $display("FAIL round trip %0d ticks, was %0d", trip, round_trip[back_data[0]]);
      end
      round_trips_seen++;
    end

  // Pulses at random ticks, at least 24 ticks apart so that the round
  // trips never overlap. Valid and data change on the clk_link fall, in
  // the middle of the tick they belong to.
  task automatic launch(input int gap);
    repeat (gap) @(negedge clk_link);
    valid_link <= 1'b1;
    data_link <= tick;
    launch_time[tick] = $time - 4000;
    @(negedge clk_link);
    valid_link <= 1'b0;
  endtask

  initial begin
    round_trips_seen = 0;
    for (int p = 0; p < 2; p++) begin
      round_trip[p] = -1;
      sys_latency_ps[p] = -1;
    end
    valid_link = 1'b0;
    #100000;
    @(posedge clk_sys) rst_sys <= 1'b0;
      release_link = 1'b1;
    wait (rst_link === 1'b0);

    repeat (PULSES)
      launch(24 + $urandom_range(7, 0));
    repeat (80) @(posedge clk_link);

    $display("round trip %0d ticks from an even tick, %0d from an odd tick, clk_sys takes the pulse %0d and %0d ps after its tick begins",
             round_trip[0], round_trip[1], sys_latency_ps[0], sys_latency_ps[1]);

    // A pause loses the pulses in flight and stretches latencies, so that
    // run judges the two checks alone
    if (pause) begin
      $display("%0d pauses after a stage load", pauses_done);
      if (pauses_done != PAUSES) begin
        errors++;
        $display("FAIL %0d of %0d pauses made", pauses_done, PAUSES);
      end
    end else if (round_trips_seen != PULSES) begin
      errors++;
      $display("FAIL %0d of %0d pulses returned", round_trips_seen, PULSES);
    end
    if (!pause)
      for (int p = 0; p < 2; p++)
        if (round_trip[p] != 2 * SYS_CYCLES + 4 + p) begin
          errors++;
          $display("FAIL round trip from parity %0d: %0d ticks, expected %0d", p, round_trip[p],
                   2 * SYS_CYCLES + 4 + p);
        end
    if (!pause && (sys_latency_ps[0] != 20000 || sys_latency_ps[1] != 28000)) begin
      errors++;
      $display("FAIL clk_sys takes pulses %0d and %0d ps after their tick, expected 20000 and 28000",
               sys_latency_ps[0], sys_latency_ps[1]);
    end
    errors += up_check.failures + down_check.failures;

    if (errors == 0)
      $display("PASS tb_crossings");
    else
      $display("FAIL tb_crossings: %0d errors", errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL tb_crossings: time-out");
    $finish;
  end

endmodule
