// Loopback smoke test of crate_port on the behavioural primitive models
`timescale 1ps / 1ps
module tb_crate_port_models;
  import hub_pkg::*;

  localparam int ECLK_HALF_PS = 2000;
  localparam int SCLK_SKEW_PS = 100;
  localparam int CABLE_PS = 37300;

  int run_ticks = 12000;
  int errors = 0;
  bit reached_ping = 0;

  logic eclk = 1'b0;
  logic clk_link = 1'b0;
  logic rst_link_ahead = 1'b1;
  logic io_reset = 1'b1;
  logic rxd_pad, txd_pad, fclk_pad;

  port_time_t   port_time;
  link_config_t link_config;
  link_report_t report;
  link_status_t status;

  assign status = dut.core_status;
  logic         result_valid, result_group;
  logic [47:0]  result_epoch, result_payload;

  // Edge clock and its divided clock, which rises just after every other
  // edge clock rise
  always #(ECLK_HALF_PS) eclk = ~eclk;
  initial forever begin
    @(posedge eclk) clk_link <= #(SCLK_SKEW_PS) 1'b1;
    @(posedge eclk) clk_link <= #(SCLK_SKEW_PS) 1'b0;
  end

  // The hub hears itself through the cable. The line keeps its own queue of
  // edges because Verilator drops a delayed assignment that is still
  // pending when the next one is made.
  realtime edge_time [$];
  logic    edge_value [$];
  event    edge_queued;

  initial rxd_pad = 1'b0;
  always @(txd_pad) begin
    edge_time.push_back($realtime + CABLE_PS);
    edge_value.push_back(txd_pad);
    -> edge_queued;
  end
  initial forever begin
    if (edge_time.size() == 0) @(edge_queued);
    #(edge_time[0] - $realtime);
    rxd_pad = edge_value.pop_front();
    void'(edge_time.pop_front());
  end

  crate_port dut (
    .eclk, .clk_link, .rst_link_ahead, .rst_link_set(1'b0), .io_reset,
    .rxd_pad, .txd_pad, .fclk_pad,
    .port_time, .trigger_valid(1'b0), .trigger_time(48'd0), .trigger_code(48'd0),
    .port_index(3'd0), .merged_valid(1'b0), .merged_group(1'b0), .merged_frame(96'd0),
    .result_valid, .result_group, .result_epoch, .result_payload,
    .link_config, .clear_counters(1'b0), .report
  );

  // Time base stand-in, registered on clk_link
  longint now = 0;
  realtime tick_start [longint];

  always @(posedge clk_link) begin
    port_time.tick_low <= 22'(now);
    port_time.next_slot <= 40'(now / 40 + 1);
    port_time.next_slot_time <= 48'(160 * (now / 40 + 1));
    port_time.next_offset_fraction <= 5'd0;
    port_time.offset_changed <= 1'b0;
    port_time.slot_tick <= 6'(now % 40);
    port_time.epoch_length <= 16'd8;
    port_time.epoch_origin <= 40'd0;
    port_time.next_result_slot <= 1'b0;
    port_time.next_group2_result_slot <= 1'b0;
    port_time.next_management <= 1'b0;
    port_time.next_position <= 16'((now / 40 + 1) % 8);
    port_time.next_align_request <= 1'b0;
    port_time.next_hub_align <= 1'b0;
    now <= now + 1;
  end

  // Sample txd and fclk in the middle of each bit of pin time. Tick t is
  // named during the clk_link cycle that starts at the edge clock rise
  // carrying its first bit.
  bit pin_bits [longint];
  int fclk_errors = 0;

  task automatic sample_tick(longint tick);
    #(ECLK_HALF_PS / 2 - SCLK_SKEW_PS);
    for (int i = 0; i < 4; i++) begin
      pin_bits[4 * tick + i] = txd_pad;
      if (tick > 100 && fclk_pad != (i < 2)) fclk_errors++;
      #(ECLK_HALF_PS);
    end
  endtask

  // The port's boundary register puts its pins one tick behind the time base
  always @(posedge clk_link) begin
    automatic longint tick = now - 1;
    fork
      sample_tick(tick);
    join_none
  end

  initial begin
    void'($value$plusargs("ticks=%d", run_ticks));
    link_config = '{enable: 1'b1, retrain: 1'b0, results_enable: 1'b0, group2_enable: 1'b1, config_update: 1'b0,
                    asymmetry: 16'd0};
    repeat (8) @(posedge clk_link);
    io_reset = 1'b0;
    repeat (7) @(posedge clk_link);
    rst_link_ahead = 1'b0;
    @(posedge clk_link);
    repeat (run_ticks) @(posedge clk_link);
    #1;

    // Commas at the start of every slot in pin time
    begin
      int commas = 0;
      for (longint slot = 20; slot < now / 40 - 2; slot++) begin
        logic [9:0] code;
        for (int b = 0; b < 10; b++) code[b] = pin_bits[160 * slot + b];
        if (code == 10'b0101111100 || code == 10'b1010000011) commas++;
        else if (errors < 5) begin
          $display("FAIL slot %0d does not start with K28.5 at the pin (%b)", slot, code);
          errors++;
        end
      end
      $display("%0d slots checked for a comma at the slot start", commas);
      if (commas == 0) errors++;
    end
    if (fclk_errors != 0) begin
      $display("FAIL forwarded clock off its pattern %0d times", fclk_errors);
      errors++;
    end
    $display("state %0d, centre %0d, taps per bit %0d, eye %0d", status.state, status.centre_tap,
             status.taps_per_bit, status.eye_width);
    // Hub frames carry no echo, so training goes no further than the ping
    if (!reached_ping) begin
      $display("FAIL training did not reach the ping"); errors++;
    end
    if (errors == 0) $display("PASS");
    else $display("FAIL with %0d errors", errors);
    $finish;
  end

  int traced = -1;
  always @(posedge clk_link)
    if ($test$plusargs("trace") && int'(dut.core.state) != traced) begin
      traced = int'(dut.core.state);
      $display("tick %0d state %s tap %0d centre %0d locked %0d", now, dut.core.state.name(), dut.core.tracker.tap,
               dut.core.tracker.centre, dut.core.locked);
    end

  // Reached the ping, that is the scan, centring and comma search passed
  always @(posedge clk_link)
    if (status.state == LS_PING && !reached_ping) begin
      reached_ping = 1;
      $display("ping state at tick %0d: centre %0d, taps per bit %0d, eye %0d", now, status.centre_tap,
               status.taps_per_bit, status.eye_width);
    end

endmodule
