// Upstream port registers through their crossings, with no parent attached
`timescale 1ps / 1ps
module tb_upstream_registers;
  import hub_pkg::*;

  // clk_sys rises 4 ns after every other clk_link rise
  logic clk_link = 1'b0;
  logic clk_sys = 1'b0;
  always #4000 clk_link = ~clk_link;
  initial begin
    #4000;
    forever begin
      clk_sys = 1'b1;
      #8000;
      clk_sys = 1'b0;
      #8000;
    end
  end

  logic rst_link = 1'b1;
  logic rst_sys = 1'b1;

  // Time base stand-in and tick parity copies
  time_info_t time_info;
  logic [47:0] tick = '0;
  logic [4:0] parity;

  always @(posedge clk_link) begin
    tick <= rst_link ? '0 : tick + 48'd1;
    parity <= {5{tick[0]}};
  end

  always_comb begin
    time_info = '0;
    time_info.tick = tick;
    time_info.slot = 40'(tick / 40);
    time_info.slot_tick = 6'(tick % 40);
  end

  logic        reg_select = 1'b0, reg_req = 1'b0, reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack, reg_unmapped;
  logic [31:0] reg_rdata;
  logic        ptxd;
  logic        offset_valid, up;
  logic [47:0] offset_delta;
  logic [4:0]  offset_fraction;
  logic [39:0] offset_boundary_slot;
  link_report_t report;
  link_event_t events;

  upstream_port dut (
    .clk_link, .rst_link, .rst_link_crate_side(rst_link), .eclk(1'b0), .io_reset(1'b1), .clk_sys, .rst_sys, .tick_parity(parity),
    .clear_counters_link(1'b0),
    .eclk_parent(1'b0), .clk_parent(1'b0), .rst_parent(1'b1), .parent_gear_reset(1'b1),
    .phase_checking(1'b0), .fifo_starting(1'b0), .phase_stable(1'b0), .coincidence(5'd19),
    .residual_valid(1'b1), .nulled(1'b1), .residual_ps(16'hFF06),
    .prxd_pad(1'b0), .ptxd_pad(ptxd), .time_info,
    .offset_valid, .offset_delta, .offset_fraction, .offset_boundary_slot, .up,
    .reg_select, .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_unmapped,
    .report, .events
  );

  int errors = 0;
  string plant = "";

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

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected,
                             input logic expected_unmapped, input string what);
    logic [31:0] value;
    logic unmapped;
    access(1'b0, address, 0, value, unmapped);
    if (plant == "state" && address == 16'h0080) expected ^= 32'h1;
    if (value !== expected || unmapped !== expected_unmapped) begin
      $display("FAIL %s: 0x%04h reads %08h unmapped %0d, expected %08h unmapped %0d", what, address,
               value, unmapped, expected, expected_unmapped);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] value;
    logic unmapped;
    void'($value$plusargs("plant=%s", plant));
    repeat (4) @(posedge clk_sys);
    rst_sys = 1'b0;
    @(posedge clk_link);
    rst_link = 1'b0;
    repeat (80) @(posedge clk_link);

    // No parent clock: state 8, FIFO stopped, nothing sent upward
    expect_read(16'h0080, 32'h0000_0008, 1'b0, "state without a parent");
    expect_read(16'h0081, 32'h0000_0001, 1'b0, "enabled by default");
    expect_read(16'h0083, 32'h0000_0020, 1'b0, "slip at its start value");
    expect_read(16'h0085, 32'hFF06_0313, 1'b0, "parent phase");
    expect_read(16'h008D, 32'h0000_0000, 1'b1, "unlisted receive-side address");
    if (ptxd !== 1'b0) begin
      $display("FAIL up_ptxd not idle without a parent"); errors++;
    end

    // Disabled through the register and its crossing
    access(1'b1, 16'h0081, 32'h0, value, unmapped);
    repeat (80) @(posedge clk_link);
    expect_read(16'h0081, 32'h0000_0000, 1'b0, "disable written");
    expect_read(16'h0080, 32'h0000_0000, 1'b0, "state disabled");

    // A clk_link reset alone takes the register's value again at once
    rst_link = 1'b1;
    repeat (4) @(posedge clk_link);
    rst_link = 1'b0;
    repeat (80) @(posedge clk_link);
    expect_read(16'h0080, 32'h0000_0000, 1'b0, "still disabled after a clk_link reset");

    // The crate side answers through clk_link, so an access to it during a
    // clk_link reset is never answered. +plant=answer_in_reset expects an
    // answer and must fail.
    rst_link = 1'b1;
    repeat (4) @(posedge clk_link);
    @(negedge clk_sys);
    reg_select = 1'b1;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 16'h00A1;
    @(negedge clk_sys);
    reg_select = 1'b0;
    reg_req = 1'b0;
    begin
      bit answered = 1'b0;
      for (int i = 0; i < 64; i++) begin
        answered |= reg_ack;
        @(negedge clk_sys);
      end
      if (answered != (plant == "answer_in_reset")) begin
        $display("FAIL crate-side access during a clk_link reset %s", answered ? "answered" : "not answered");
        errors++;
      end
    end
    rst_link = 1'b0;
    repeat (80) @(posedge clk_link);
    access(1'b0, 16'h00A1, 0, value, unmapped);

    // rst_sys alone restores the default
    rst_sys = 1'b1;
    repeat (4) @(posedge clk_sys);
    rst_sys = 1'b0;
    expect_read(16'h0081, 32'h0000_0001, 1'b0, "enabled after rst_sys, first access");
    repeat (80) @(posedge clk_link);
    expect_read(16'h0080, 32'h0000_0008, 1'b0, "state enabled again");

    // The crate side answers its own half
    access(1'b0, 16'h00A0, 0, value, unmapped);

    if (errors == 0) $display("PASS upstream registers");
    else $display("FAIL with %0d errors", errors);
    $finish;
  end

endmodule
