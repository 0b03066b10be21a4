`timescale 1ps/1ps
// MDIO master against the clause 22 PHY model
module tb_mdio;

  localparam logic [4:0] PHY = 5'd3;
  localparam int FRAME_CYCLES = 2080;

  logic clk_sys = 1'b0;
  logic rst_sys = 1'b1;
  logic clear_counters = 1'b0;

  always #8000 clk_sys = ~clk_sys;

  logic        reg_select = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_unmapped;
  logic        mdc, mdio_out, mdio_oe, mdio_line;

  mdio_master dut (
    .clk_sys, .rst_sys, .clear_counters,
    .reg_select, .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_unmapped,
    .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio_line)
  );

  model_mdio_phy #(.PHY_ADDRESS(PHY)) phy (
    .mdc, .station_out(mdio_out), .station_enable(mdio_oe), .line(mdio_line)
  );

  // Planted wrong expectations, each of which must make the run fail
  string plant;

  initial
    if (!$value$plusargs("plant=%s", plant)) plant = "";

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("%0t ps FAIL %s", $time, message);
    end
  endtask

  // Register access, one at a time as the host port does it
  int ack_wait;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output logic unmapped);
    @(posedge clk_sys);
    reg_select <= 1'b1;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    @(posedge clk_sys);
    reg_req <= 1'b0;
    ack_wait = 1;
    while (!reg_ack) begin
      @(posedge clk_sys);
      ack_wait++;
      if (ack_wait > 16) begin
        errors++;
        $display("%0t ps FAIL no acknowledge for 0x%04h", $time, address);
        break;
      end
    end
    rdata = reg_rdata;
    unmapped = reg_unmapped;
    reg_select <= 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic unmapped;
    access(1'b1, address, data, rdata, unmapped);
    check(!unmapped, $sformatf("write to 0x%04h answered unmapped", address));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic unmapped;
    access(1'b0, address, '0, data, unmapped);
    check(!unmapped, $sformatf("read of 0x%04h answered unmapped", address));
  endtask

  function automatic logic [31:0] request_word(input logic [1:0] op, input logic [4:0] phy_address,
                                               input logic [4:0] register, input logic [15:0] data);
    return {4'd0, op, phy_address, register, data};
  endfunction

  // Wait for busy to clear and give back the cycles it took from the start
  task automatic wait_idle(output int cycles);
    logic [31:0] status;
    cycles = 0;
    do begin
      read_register(16'h0051, status);
      cycles++;
    end while (status[0] && cycles < 4000);
    check(!status[0], "busy never cleared");
  endtask

  // Busy length from the start edge, measured on the engine itself
  int busy_cycles;
  int busy_count;

  always @(posedge clk_sys)
    if (dut.busy)
      busy_count++;
    else if (busy_count != 0) begin
      busy_cycles = busy_count;
      busy_count = 0;
    end

  // MDIO changes only together with the falling edge of MDC, never while MDC
  // is high, and MDC is low whenever the master is idle
  logic mdio_seen;
  logic mdc_seen;
  logic busy_seen;

  always @(posedge clk_sys) begin
    #1000;
    if (!rst_sys && mdio_oe && busy_seen && mdio_out !== mdio_seen && !(mdc_seen && !mdc))
      check(1'b0, "MDIO changed away from a falling edge of MDC");
    if (!rst_sys && !dut.busy && mdc)
      check(1'b0, "MDC high while idle");
    mdio_seen = mdio_out;
    mdc_seen = mdc;
    busy_seen = dut.busy;
  end

  logic [31:0] status;
  logic [31:0] value;
  logic        unmapped;
  int          cycles;
  int          phy_writes;

  initial begin
    busy_count = 0;
    busy_cycles = 0;
    repeat (5) @(posedge clk_sys);
    rst_sys <= 1'b0;
    repeat (3) @(posedge clk_sys);

    // Idle after reset
    check(mdc === 1'b0 && mdio_oe === 1'b0, "MDC low and MDIO released after reset");
    read_register(16'h0051, status);
    check(status === 32'h0, $sformatf("status after reset 0x%08h", status));

    // Write, then read back
    write_register(16'h0050, request_word(2'b01, PHY, 5'd4, 16'h1DE1));
    read_register(16'h0051, status);
    check(status[0] === 1'b1, "busy right after a write request");
    wait_idle(cycles);
    check(phy.writes == 1 && phy.registers[4] == 16'h1DE1,
          $sformatf("PHY register 4 is 0x%04h after %0d writes", phy.registers[4], phy.writes));
    check(busy_cycles == FRAME_CYCLES, $sformatf("write frame busy for %0d cycles", busy_cycles));

    write_register(16'h0050, request_word(2'b10, PHY, 5'd4, 16'h0000));
    wait_idle(cycles);
    read_register(16'h0051, status);
    value = plant == "read_data" ? 32'h1DE2 : 32'h1DE1;
    check(status[31:16] == value[15:0] && status[2:0] == 3'b000,
          $sformatf("read of register 4 gave status 0x%08h", status));
    check(busy_cycles == FRAME_CYCLES, $sformatf("read frame busy for %0d cycles", busy_cycles));
    read_register(16'h0050, value);
    check(value == request_word(2'b10, PHY, 5'd4, 16'h0000), "MDIO_REQUEST reads the last request");

    // Identifier registers
    write_register(16'h0050, request_word(2'b10, PHY, 5'd2, 16'h0000));
    wait_idle(cycles);
    read_register(16'h0051, status);
    check(status[31:16] == 16'h0022, $sformatf("PHY identifier 1 read as 0x%04h", status[31:16]));

    // No PHY at this address: the pull-up answers
    write_register(16'h0050, request_word(2'b10, PHY + 5'd1, 5'd2, 16'h0000));
    wait_idle(cycles);
    read_register(16'h0051, status);
    check(status[2] === 1'b1 && status[31:16] == 16'hFFFF,
          $sformatf("read from an absent PHY gave status 0x%08h", status));

    // A request during a frame is rejected and the frame goes on
    phy_writes = phy.writes;
    write_register(16'h0050, request_word(2'b01, PHY, 5'd9, 16'h0300));
    repeat (100) @(posedge clk_sys);
    write_register(16'h0050, request_word(2'b01, PHY, 5'd9, 16'hBAD0));
    read_register(16'h0051, status);
    check(status[1:0] == 2'b11, $sformatf("status 0x%08h after a request while busy", status));
    read_register(16'h0052, value);
    check(value == 1, $sformatf("MDIO_REJECTS %0d after one rejected request", value));
    read_register(16'h0050, value);
    check(value == request_word(2'b01, PHY, 5'd9, 16'h0300), "MDIO_REQUEST changed by a rejected request");
    wait_idle(cycles);
    check(phy.writes == phy_writes + 1 && phy.registers[9] == 16'h0300,
          $sformatf("PHY register 9 is 0x%04h after a rejected request", phy.registers[9]));

    // Status during a read still shows the previous data
    write_register(16'h0050, request_word(2'b10, PHY, 5'd9, 16'h0000));
    repeat (1800) @(posedge clk_sys);
    read_register(16'h0051, status);
    check(status[0] === 1'b1 && status[31:16] == 16'hFFFF && status[1] === 1'b0,
          $sformatf("status 0x%08h late in a read", status));
    wait_idle(cycles);
    read_register(16'h0051, status);
    check(status[31:16] == 16'h0300 && status[2] === 1'b0, $sformatf("status 0x%08h after the read", status));

    // Counter clear, and an operation that is neither read nor write
    @(posedge clk_sys) clear_counters <= 1'b1;
    @(posedge clk_sys) clear_counters <= 1'b0;
    read_register(16'h0052, value);
    check(value == 0, "MDIO_REJECTS not cleared");
    write_register(16'h0050, request_word(2'b11, PHY, 5'd9, 16'h0000));
    read_register(16'h0051, status);
    check(status[0] === 1'b0, "operation 11 started a frame");

    // Unmapped addresses in the range
    access(1'b0, 16'h0053, '0, value, unmapped);
    check(unmapped === 1'b1, "0x0053 not unmapped");

    // Reset in the middle of a frame
    write_register(16'h0050, request_word(2'b01, PHY, 5'd10, 16'h5555));
    repeat (700) @(posedge clk_sys);
    rst_sys <= 1'b1;
    repeat (2) @(posedge clk_sys);
    check(mdc === 1'b0 && mdio_oe === 1'b0, "MDC low and MDIO released in reset");
    rst_sys <= 1'b0;
    repeat (3) @(posedge clk_sys);
    check(phy.registers[10] == 16'hA50A, "a frame cut by reset wrote the PHY");

    // The PHY finds the next preamble after the cut frame
    write_register(16'h0050, request_word(2'b01, PHY, 5'd11, 16'h7777));
    wait_idle(cycles);
    check(phy.registers[11] == 16'h7777, "write after a reset did not reach the PHY");

    repeat (40) @(posedge clk_sys);
    check(phy.errors == 0, $sformatf("%0d PHY model errors", phy.errors));
    $display("mdio unit test: %0d checks, %0d errors, PHY delay %0d ns, %0d reads and %0d writes seen",
             checks, errors, phy.output_delay_ns, phy.reads, phy.writes);
    if (errors == 0)
      $display("PASS mdio");
    else
      $display("FAIL mdio, %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL mdio test timed out");
    $finish;
  end

endmodule
