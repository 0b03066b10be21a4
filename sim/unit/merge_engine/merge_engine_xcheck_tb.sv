// Four-state check: no unknown control output once reset has been applied
`timescale 1ns / 1ps

module merge_engine_xcheck_tb;

  localparam int CRATES = 8;

  logic        clk_sys = 1'b0;
  logic        rst_sys = 1'b1;
  logic        result_valid   [CRATES];
  logic        result_group   [CRATES];
  logic [47:0] result_epoch   [CRATES];
  logic [47:0] result_payload [CRATES];
  logic        release_valid;
  logic        release_group;
  logic        release_live;
  logic [39:0] release_epoch;
  logic        merged_valid;
  logic        merged_group;
  logic        merged_send  [CRATES];
  logic [95:0] merged_frame [CRATES];
  logic [39:0] released_epoch;
  logic        epoch_restart = 1'b0;
  logic        clear_counters = 1'b0;
  logic        reg_select = 1'b0, reg_req = 1'b0, reg_write = 1'b0;
  logic [15:0] reg_addr = 16'h0;
  logic [31:0] reg_wdata = 32'h0;
  logic        reg_ack, reg_unmapped;
  logic [31:0] reg_rdata;
  int          errors = 0, frames = 0, cycle = 0;

  merge_engine dut (.*);

  always #8 clk_sys = ~clk_sys;

  // Inputs stay unknown until the second reset cycle
  initial begin
    release_valid = 1'bx;
    release_group = 1'bx;
    release_live = 1'bx;
    release_epoch = 'x;
    for (int c = 0; c < CRATES; c++) begin
      result_valid[c] = 1'bx;
      result_group[c] = 1'bx;
      result_epoch[c] = 'x;
      result_payload[c] = 'x;
    end
    @(negedge clk_sys);
    @(negedge clk_sys);
    release_valid = 1'b0;
    release_group = 1'b0;
    release_live = 1'b1;
    release_epoch = '0;
    for (int c = 0; c < CRATES; c++) begin
      result_valid[c] = 1'b0;
      result_group[c] = 1'b0;
      result_epoch[c] = '0;
      result_payload[c] = '0;
    end
    repeat (3) @(negedge clk_sys);
    rst_sys = 1'b0;

    // Two epochs: one with results from even crates, one with none
    for (int epoch = 0; epoch < 2; epoch++) begin
      repeat (4) @(negedge clk_sys);
      for (int c = 0; c < CRATES; c++) begin
        result_valid[c] = epoch == 0 && c % 2 == 0;
        result_epoch[c] = 48'(epoch);
        result_payload[c] = {24'(c), 24'hA5A5A5};
      end
      @(negedge clk_sys);
      for (int c = 0; c < CRATES; c++) result_valid[c] = 1'b0;
      repeat (3) @(negedge clk_sys);
      release_valid = 1'b1;
      release_epoch = 40'(epoch);
      @(negedge clk_sys);
      release_valid = 1'b0;
      repeat (20) @(negedge clk_sys);
    end

    reg_select = 1'b1;
    reg_req = 1'b1;
    reg_addr = 16'h0018;
    @(negedge clk_sys);
    reg_select = 1'b0;
    reg_req = 1'b0;
    repeat (6) @(negedge clk_sys);

    if (frames != 2) begin
      errors++;
      $display("ERROR: %0d merged frames, expected 2", frames);
    end
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  always @(negedge clk_sys) begin
    cycle <= cycle + 1;
    if (cycle >= 2) begin
      if ((^{merged_valid, merged_group, reg_ack, reg_unmapped, released_epoch}) === 1'bx) begin
        errors++;
        $display("ERROR: cycle %0d: unknown control output", cycle);
      end
      if (reg_ack && (^reg_rdata) === 1'bx) begin
        errors++;
        $display("ERROR: cycle %0d: unknown read data", cycle);
      end
      for (int c = 0; c < CRATES; c++)
        if (merged_send[c] === 1'bx) begin
          errors++;
          $display("ERROR: cycle %0d: unknown send bit of crate %0d", cycle, c);
        end
      if (merged_valid) begin
        frames++;
        for (int c = 0; c < CRATES; c++)
          if ((^merged_frame[c]) === 1'bx) begin
            errors++;
            $display("ERROR: cycle %0d: unknown bits in the frame of crate %0d", cycle, c);
          end
      end
    end
  end

endmodule
