// Fixed latency of link_to_sys and sys_to_link for both tick parities
`timescale 1ps/1ps

module tb_crossings;

  localparam int SYS_CYCLES = 16;
  localparam int PULSES = 400;

  // clk_sys rises on a clk_link fall, or with +wrong_phase on a clk_link
  // rise, which is the phase the start-up check rejects. A zero-delay
  // simulation cannot show the timing failure itself, but the edge race
  // makes the latency depend on the tick parity.
  logic clk_link = 1'b0;
  logic clk_sys = 1'b0;
  int   sys_delay_ps;

  initial begin
    sys_delay_ps = $test$plusargs("wrong_phase") ? 4000 : 0;
    fork
      forever #4000 clk_link = ~clk_link;
      begin
        #(sys_delay_ps);
        forever #8000 clk_sys = ~clk_sys;
      end
    join
  end

  logic rst_link = 1'b1;
  logic rst_sys = 1'b1;
  int   errors = 0;

  // Two time bases that differ only in tick parity against clk_sys
  int round_trip [2][2];
  int sys_latency_ps [2][2];
  int round_trips_seen [2];

  for (genvar v = 0; v < 2; v++) begin : g_variant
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

    always_ff @(posedge clk_link)
      tick <= rst_link ? 16'(v) : tick + 16'd1;

    link_to_sys #(.W(16)) up (
        .clk_link(clk_link), .rst_link(rst_link), .tick_parity(tick[0]),
        .valid_link(valid_link), .data_link(data_link),
        .clk_sys(clk_sys), .rst_sys(rst_sys), .valid_sys(valid_sys), .data_sys(data_sys));

    // Fixed clk_sys pipeline standing in for the merge engine
    always_ff @(posedge clk_sys) begin
      echo_valid <= rst_sys ? '0 : {echo_valid[SYS_CYCLES-2:0], valid_sys};
      echo_data[0] <= data_sys;
      for (int i = 1; i < SYS_CYCLES; i++)
        echo_data[i] <= echo_data[i-1];
    end

    sys_to_link #(.W(16)) down (
        .valid_sys(echo_valid[SYS_CYCLES-1]), .data_sys(echo_data[SYS_CYCLES-1]),
        .clk_link(clk_link), .rst_link(rst_link), .tick_parity(tick[0]),
        .valid_link(back_valid), .data_link(back_data));

    // Each pulse carries its launch tick
    always @(posedge clk_sys)
      if (valid_sys)
        sys_latency_ps[v][data_sys[0]] = int'($time - launch_time[data_sys]);

    always @(posedge clk_link)
      if (back_valid) begin
        int trip;
        trip = int'(tick - back_data);
        if (round_trip[v][back_data[0]] < 0)
          round_trip[v][back_data[0]] = trip;
        else if (round_trip[v][back_data[0]] != trip) begin
          errors++;
          $display("FAIL variant %0d: round trip %0d ticks, was %0d", v, trip,
                   round_trip[v][back_data[0]]);
        end
        round_trips_seen[v]++;
      end
  end

  // Pulses at random ticks, at least 24 ticks apart so that the round
  // trips never overlap
  // Valid and data change on the clk_link fall, in the middle of the tick
  // they belong to
  task automatic launch(input int gap);
    repeat (gap) @(negedge clk_link);
    g_variant[0].valid_link <= 1'b1;
    g_variant[0].data_link <= g_variant[0].tick;
    g_variant[1].valid_link <= 1'b1;
    g_variant[1].data_link <= g_variant[1].tick;
    g_variant[0].launch_time[g_variant[0].tick] = $time + 4000;
    g_variant[1].launch_time[g_variant[1].tick] = $time + 4000;
    @(negedge clk_link);
    g_variant[0].valid_link <= 1'b0;
    g_variant[1].valid_link <= 1'b0;
  endtask

  initial begin
    for (int v = 0; v < 2; v++) begin
      round_trips_seen[v] = 0;
      for (int p = 0; p < 2; p++) begin
        round_trip[v][p] = -1;
        sys_latency_ps[v][p] = -1;
      end
    end
    g_variant[0].valid_link = 1'b0;
    g_variant[1].valid_link = 1'b0;
    #100000;
    @(posedge clk_sys) rst_sys <= 1'b0;
    @(posedge clk_link) rst_link <= 1'b0;

    repeat (PULSES)
      launch(24 + $urandom_range(7, 0));
    repeat (80) @(posedge clk_link);

    for (int v = 0; v < 2; v++)
      $display("tick parity %0d: round trip %0d ticks from an even tick, %0d from an odd tick, first clk_sys edge seeing it after %0d and %0d ps",
               v, round_trip[v][0], round_trip[v][1], sys_latency_ps[v][0], sys_latency_ps[v][1]);
    if (round_trips_seen[0] != PULSES || round_trips_seen[1] != PULSES) begin
      errors++;
      $display("FAIL %0d and %0d of %0d pulses returned", round_trips_seen[0], round_trips_seen[1], PULSES);
    end
    for (int p = 0; p < 2; p++)
      if (round_trip[0][p] != round_trip[1][p] || round_trip[0][p] != 2 * SYS_CYCLES + 4 - p) begin
        errors++;
        $display("FAIL round trip from parity %0d: %0d and %0d ticks, expected %0d",
                 p, round_trip[0][p], round_trip[1][p], 2 * SYS_CYCLES + 4 - p);
      end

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
