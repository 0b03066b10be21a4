// Register map and forwarding of hub_regs
`timescale 1ps/1ps

module tb_hub_regs;
  import hub_pkg::*;

  logic clk_sys = 1'b0;
  logic rst_sys = 1'b1;
  always #8000 clk_sys = ~clk_sys;

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_unmapped;
  logic         reg_timeout;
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
  logic         settings_valid, settings_epoch_write, settings_results_enable, settings_group2_enable;
  logic [15:0]  settings_epoch_length, settings_align_period;
  logic         trigger_request;
  logic [47:0]  trigger_request_time, trigger_request_code;
  logic         clear_counters;
  logic [15:0]  host_malformed_count = 16'd5;
  logic [15:0]  host_fcs_error_count = 16'd6;
  logic [15:0]  host_overflow_count = 16'd7;
  logic [MONITOR_LINKS-1:0] links_up = '0;

  hub_regs dut (
      .main_locked(1'b1), .parent_locked(1'b0), .phase_corrected(1'b1), .phase_fault(1'b0),
      .parent_lost(1'b1), .parity_lost_link(1'b0), .link_running(1'b1), .cleaner_lock(1'b1), .cleaner_holdover(1'b0),
      .released_epoch(32'd77), .*);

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

  // A planted wrong expectation of the CONTROL bit 2 rule
  bit plant_group2;
  initial plant_group2 = $test$plusargs("plant_group2");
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

    // No answer while in reset
    #100000;
    access(1'b0, 16'h0000, '0, rdata, unmapped, cycles);
    check(cycles < 0, "no acknowledge during reset");
    @(posedge clk_sys) rst_sys <= 1'b0;

    // First cycle after reset
    read_expect(16'h0000, 32'h5054_4844, "ID in the first access after reset");
    read_expect(16'h0002, 32'h0000_0035, "STATUS");
    read_expect(16'h0004, 32'd8, "EPOCH_LENGTH default");
    read_expect(16'h0005, 32'd16, "ALIGN_PERIOD default");

    // ALIGN_PERIOD below 9 ignored
    write(16'h0005, 32'd8);
    read_expect(16'h0005, 32'd16, "ALIGN_PERIOD of 8 ignored");
    write(16'h0005, 32'd9);
    read_expect(16'h0005, 32'd9, "ALIGN_PERIOD of 9 taken");
    write(16'h0005, 32'd16);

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
    read_expect(16'h0100, {8'(TARGET_MONITOR), 8'h00, 16'h0100}, "crate link range");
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

    // Group-2 enable, changed only by a write that finds results disabled
    write(16'h0003, 32'h6);
    read_expect(16'h0003, 32'h2, "CONTROL bit 2 kept in a write that finds results enabled");
    write(16'h0003, 32'h4);
    read_expect(16'h0003, 32'h0, "CONTROL bit 2 kept in a write that disables results");
    check(!settings_group2_enable, "group-2 enable sent while CONTROL bit 2 is clear");
    write(16'h0003, 32'h4);
    read_expect(16'h0003, 32'h4, "CONTROL bit 2 set while results are disabled");
    check(settings_group2_enable && !settings_results_enable, "group 2 alone sent");
    write(16'h0003, 32'h2);
    read_expect(16'h0003, 32'h2, "CONTROL bit 2 cleared in a write that enables results");
    write(16'h0003, 32'h0);
    fork
      write(16'h0003, 32'h6);
      begin
        // The settings pulse of the write before may still be up
        wait (!settings_valid);
        wait (settings_valid);
        check(settings_results_enable && settings_group2_enable,
              "both enables sent in one settings word by a write from disabled");
      end
    join
    read_expect(16'h0003, 32'h6, "CONTROL both bits set at once from disabled");
    fork
      write(16'h0003, 32'h102);
      begin
        wait (clear_counters);
        check(settings_valid && settings_results_enable && settings_group2_enable,
              "counter clear with the enables in force");
      end
    join
    read_expect(16'h0003, plant_group2 ? 32'h2 : 32'h6, "CONTROL bit 2 kept beside a counter clear");
    check(settings_group2_enable, "group-2 enable kept beside a counter clear");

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

    // Link up bits from the monitor
    links_up = 9'h120;
    read_expect(16'h0002, 32'h0001_2035, "STATUS with crate 5 and the parent link up");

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
