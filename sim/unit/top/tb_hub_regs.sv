// Register map, merge forwarding and link status words of hub_regs
`timescale 1ps/1ps

module tb_hub_regs;
  import hub_pkg::*;

  logic clk_sys = 1'b0;
  logic clk_link = 1'b0;
  logic rst_sys = 1'b1;
  logic rst_link = 1'b1;
  always #8000 clk_sys = ~clk_sys;
  always #4000 clk_link = ~clk_link;

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_unmapped;
  logic         merge_select, merge_req, merge_write;
  logic [15:0]  merge_addr;
  logic [31:0]  merge_wdata;
  logic         merge_ack = 1'b0;
  logic [31:0]  merge_rdata = '0;
  logic         merge_unmapped = 1'b0;
  logic [NUM_TARGETS-1:0] unit_select, unit_ack, unit_unmapped;
  logic         unit_req, unit_write;
  logic [15:0]  unit_addr;
  logic [31:0]  unit_wdata;
  logic [31:0]  unit_rdata [NUM_TARGETS];
  logic [47:0]  time_tick_sys = 48'h0123_4567_89AB;
  logic         settings_valid, settings_epoch_write, settings_results_enable;
  logic [15:0]  settings_epoch_length, settings_align_period;
  logic         trigger_request;
  logic [47:0]  trigger_request_time, trigger_request_code;
  logic         clear_counters;
  logic [15:0]  host_malformed_count = 16'd5;
  logic [15:0]  host_fcs_error_count = 16'd6;
  logic [15:0]  host_overflow_count = 16'd7;
  link_status_t link_status [NUM_CRATES];
  link_report_t link_report [NUM_CRATES];
  link_config_t link_config [NUM_CRATES];

  // Tick parity as the time base gives it once rst_link is released
  logic [1:0] tick = '0;
  always @(posedge clk_link)
    tick <= rst_link ? 2'd0 : tick + 2'd1;

  // Each link's status words, as its port sends them
  for (genvar c = 0; c < NUM_CRATES; c++) begin : g_port
    link_report reporter (.clk_link, .rst_link, .status(link_status[c]), .report(link_report[c]));
  end

  hub_regs dut (
      .main_locked(1'b1), .parent_locked(1'b0), .phase_corrected(1'b1), .phase_fault(1'b0),
      .parent_lost(1'b1), .cleaner_lock(1'b1), .cleaner_holdover(1'b0), .upstream_up(1'b0),
      .released_epoch(32'd77), .link_config_update(1'b0), .tick_parity(tick[0]), .*);

  // Unit stand-ins: answer a cycle later with their index and the address
  logic [15:0] unit_seen;

  always_ff @(posedge clk_sys) begin
    unit_ack <= unit_select & {NUM_TARGETS{unit_req}};
    if (unit_req)
      unit_seen <= unit_addr;
  end

  for (genvar t = 0; t < NUM_TARGETS; t++) begin : g_unit
    assign unit_rdata[t] = {8'(t), 8'h00, unit_seen};
    assign unit_unmapped[t] = 1'b0;
  end

  // Merge engine stand-in: answers three cycles later with the address,
  // or never with +merge_silent
  logic [2:0] merge_pipe = '0;
  logic [15:0] merge_seen;
  bit merge_silent;
  initial merge_silent = $test$plusargs("merge_silent");
  always @(posedge clk_sys) begin
    merge_pipe <= {merge_pipe[1:0], merge_select && merge_req && !merge_silent};
    if (merge_select && merge_req)
      merge_seen <= merge_addr;
    merge_ack <= merge_pipe[2];
    merge_rdata <= {16'hABCD, merge_seen};
  end

  int errors = 0;
  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  // One access; returns the cycles to acknowledge, or -1 without one
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output bit unmapped, output int cycles);
    @(negedge clk_sys);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    @(negedge clk_sys);
    reg_req = 1'b0;
    cycles = -1;
    for (int i = 1; i <= 20; i++) begin
      if (reg_ack) begin
        cycles = i;
        rdata = reg_rdata;
        unmapped = reg_unmapped;
        break;
      end
      @(negedge clk_sys);
    end
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    bit unmapped;
    int cycles;
    access(1'b0, addr, '0, rdata, unmapped, cycles);
    check(cycles > 0 && !unmapped && rdata == expected,
          $sformatf("%s: read 0x%08h after %0d cycles, expected 0x%08h", what, rdata, cycles, expected));
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit unmapped;
    int cycles;
    access(1'b1, addr, data, rdata, unmapped, cycles);
    check(cycles > 0, $sformatf("write to 0x%04h acknowledged", addr));
  endtask

  initial begin
    logic [31:0] rdata;
    bit unmapped;
    int cycles;
    int settings_seen;
    link_status_t status_up;
    link_config_t config_seen;

    for (int c = 0; c < NUM_CRATES; c++)
      link_status[c] = '0;

    // No answer while in reset
    #100000;
    access(1'b0, 16'h0000, '0, rdata, unmapped, cycles);
    check(cycles < 0, "no acknowledge during reset");
    @(posedge clk_sys) rst_sys <= 1'b0;
    @(posedge clk_link) rst_link <= 1'b0;

    // First cycle after reset
    read_expect(16'h0000, 32'h5054_4844, "ID in the first access after reset");
    read_expect(16'h0002, 32'h0000_0035, "STATUS");
    read_expect(16'h0004, 32'd8, "EPOCH_LENGTH default");
    read_expect(16'h0005, 32'd16, "ALIGN_PERIOD default");

    // Unmapped and read-only
    access(1'b0, 16'h0009, '0, rdata, unmapped, cycles);
    check(cycles == 1 && unmapped && rdata == 0, "unmapped global address");
    write(16'h0000, 32'hFFFF_FFFF);
    read_expect(16'h0000, 32'h5054_4844, "ID ignores writes");
    read_expect(16'h0048, 32'd5, "HOST_MALFORMED");
    read_expect(16'h0049, 32'd6, "HOST_FCS_ERRORS");
    read_expect(16'h004A, 32'd7, "HOST_OVERFLOWS");

    // Unit ranges go to their targets
    read_expect(16'h0051, {8'(TARGET_MDIO), 8'h00, 16'h0051}, "MDIO range");
    read_expect(16'h0060, {8'(TARGET_CLOCKS), 8'h00, 16'h0060}, "clock range");
    read_expect(16'h00BF, {8'(TARGET_UPSTREAM), 8'h00, 16'h00BF}, "upstream range");
    read_expect(16'h0200, {8'(TARGET_MONITOR), 8'h00, 16'h0200}, "monitor range");
    read_expect(16'h0400, {8'(TARGET_SEQUENCER), 8'h00, 16'h0400}, "sequencer range");
    read_expect(16'h3FFF, {8'(TARGET_SEQUENCER), 8'h00, 16'h3FFF}, "sequencer table range");
    read_expect(16'h0580, {8'(TARGET_HISTORY), 8'h00, 16'h0580}, "history range");

    // Epoch length rules
    write(16'h0004, 32'd3);
    read_expect(16'h0004, 32'd8, "EPOCH_LENGTH below 4 ignored");
    write(16'h0004, 32'd12);
    read_expect(16'h0004, 32'd12, "EPOCH_LENGTH written");
    write(16'h0003, 32'h2);
    write(16'h0004, 32'd20);
    read_expect(16'h0004, 32'd12, "EPOCH_LENGTH ignored while results enabled");
    read_expect(16'h0003, 32'h2, "CONTROL");

    // Time latch
    read_expect(16'h0006, 32'h4567_89AB, "TIME_LO");
    time_tick_sys = 48'hFFFF_0000_0000;
    read_expect(16'h0007, 32'h0123, "TIME_HI latched by TIME_LO");

    // Trigger registers
    write(16'h0040, 32'h1111_2222);
    write(16'h0041, 32'h3333);
    write(16'h0042, 32'h4444_5555);
    write(16'h0043, 32'h6666);
    fork
      write(16'h0044, 32'h1);
      begin
        wait (trigger_request);
        check(trigger_request_time == 48'h3333_1111_2222 && trigger_request_code == 48'h6666_4444_5555,
              "trigger fields");
      end
    join

    // Merge forwarding
    access(1'b0, 16'h1234, '0, rdata, unmapped, cycles);
    check(cycles > 1 && cycles <= 16 && rdata == 32'hABCD_1234 && !unmapped, "merge forwarding");
    $display("merge read answered after %0d cycles", cycles);

    // Link registers and snapshots
    status_up = '0;
    status_up.state = hub_pkg::LS_UP;
    status_up.up = 1'b1;
    status_up.round_trip = 24'h00_1234;
    status_up.frame_errors = 16'd9;
    link_status[5] = status_up;
    repeat (40) @(posedge clk_sys);
    read_expect(16'h0100 + 16'h20 * 5, 32'h0000_0107, "LINK_STATE of crate 5");
    read_expect(16'h0100 + 16'h20 * 5 + 3, 32'h0000_1234, "ROUND_TRIP of crate 5");
    read_expect(16'h0100 + 16'h20 * 5 + 9, 32'd9, "FRAME_ERRORS of crate 5");
    read_expect(16'h0002, 32'h0000_2035, "STATUS with crate 5 up");
    write(16'h0100 + 16'h20 * 2 + 2, 32'h0000_FFF0);
    read_expect(16'h0100 + 16'h20 * 2 + 2, 32'hFFFF_FFF0, "ASYMMETRY sign");
    repeat (20) @(posedge clk_sys);
    config_seen = link_config[2];
    check(config_seen.asymmetry == 16'hFFF0 && config_seen.results_enable, "link config snapshot");
    write(16'h0100 + 16'h20 * 2 + 1, 32'h3);
    settings_seen = 0;
    repeat (40) @(posedge clk_link) begin
      config_seen = link_config[2];
      settings_seen += int'(config_seen.retrain);
    end
    check(settings_seen == 1, "retrain is a single link pulse");
    access(1'b0, 16'h0100 + 16'h1F, '0, rdata, unmapped, cycles);
    check(cycles == 1 && unmapped, "unmapped link offset");

    if (errors == 0)
      $display("PASS tb_hub_regs");
    else
      $display("FAIL tb_hub_regs: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_hub_regs: time-out");
    $finish;
  end

endmodule
