// Clock and loss registers: status bits, counters kept through rst_sys, clear, unmapped
`timescale 1ps / 1ps
module tb_clock_registers;

  logic clk_sys = 1'b0;
  logic rst_sys = 1'b1;
  always #8000 clk_sys = ~clk_sys;

  logic        reg_select = 1'b0, reg_req = 1'b0, reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack, reg_unmapped;
  logic [31:0] reg_rdata;
  logic        clear_counters = 1'b0;
  logic        main_restart = 1'b0;
  logic        cleaner_lock = 1'b1, cleaner_holdover = 1'b0, parent_present = 1'b1;
  logic        cleaner_select = 1'b1, nulled = 1'b1, phase_stable = 1'b0;

  clock_registers dut (
    .clk_sys, .rst_sys, .reg_select, .reg_req, .reg_write, .reg_addr, .reg_wdata,
    .reg_ack, .reg_rdata, .reg_unmapped, .clear_counters,
    .main_locked(1'b1), .parent_locked(1'b1), .parent_lost(1'b0), .phase_corrected(1'b0),
    .phase_fault(1'b0), .main_restart,
    .cleaner_lock, .cleaner_holdover, .parent_present, .cleaner_select, .nulled, .phase_stable
  );

  int errors = 0;
  string plant = "";

  // Requests are driven and answers read on the falling edge
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value, output logic unmapped);
    @(negedge clk_sys);
    reg_select = 1'b1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk_sys);
    reg_select = 1'b0;
    reg_req = 1'b0;
    for (int i = 0; i < 16 && !reg_ack; i++)
      @(negedge clk_sys);
    if (!reg_ack) begin
      $display("FAIL no acknowledge for 0x%04h", address);
      errors++;
    end
    value = reg_rdata;
    unmapped = reg_unmapped;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic unmapped;
    access(1'b0, address, 0, value, unmapped);
    if (plant == "counter" && address == 16'h0061) expected++;
    if (value !== expected || unmapped) begin
      $display("FAIL %s: 0x%04h reads %08h, expected %08h (unmapped %0d)", what, address, value, expected,
               unmapped);
      errors++;
    end
  endtask

  task automatic toggle_present();
    repeat (4) @(posedge clk_sys);
    parent_present = 1'b0;
    repeat (4) @(posedge clk_sys);
    parent_present = 1'b1;
    repeat (4) @(posedge clk_sys);
  endtask

  initial begin
    logic [31:0] value;
    logic unmapped;
    void'($value$plusargs("plant=%s", plant));
    repeat (4) @(posedge clk_sys);
    rst_sys = 1'b0;

    // Status: main and parent PLL locked, parent present, cleaner locked,
    // cleaner select, nulled
    expect_read(16'h0060, 32'h0000_0257, "status");

    // Two parent losses, a main restart, a cleaner lock loss, a holdover entry
    toggle_present();
    toggle_present();
    @(negedge clk_sys) main_restart = 1'b1;
    @(negedge clk_sys) main_restart = 1'b0;
    cleaner_lock = 1'b0;
    cleaner_holdover = 1'b1;
    repeat (4) @(posedge clk_sys);
    expect_read(16'h0061, 32'd2, "parent losses");
    expect_read(16'h0062, 32'd1, "main lock losses");
    expect_read(16'h0063, 32'd1, "cleaner lock losses");
    expect_read(16'h0064, 32'd1, "holdover entries");

    // Kept through rst_sys
    rst_sys = 1'b1;
    repeat (4) @(posedge clk_sys);
    rst_sys = 1'b0;
    expect_read(16'h0061, 32'd2, "parent losses after rst_sys");

    // Cleared by CLOCK_CONTROL and by CONTROL.clear_counters
    access(1'b1, 16'h0065, 32'd1, value, unmapped);
    expect_read(16'h0061, 32'd0, "parent losses after CLOCK_CONTROL");
    toggle_present();
    @(negedge clk_sys) clear_counters = 1'b1;
    @(negedge clk_sys) clear_counters = 1'b0;
    expect_read(16'h0061, 32'd0, "parent losses after clear_counters");

    // Unlisted addresses in the range
    access(1'b0, 16'h0066, 0, value, unmapped);
    if (!unmapped || value != 0) begin
      $display("FAIL 0x0066 reads %08h, unmapped %0d", value, unmapped);
      errors++;
    end

    if (errors == 0) $display("PASS clock registers");
    else $display("FAIL with %0d errors", errors);
    $finish;
  end

endmodule
