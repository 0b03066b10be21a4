// Clock and loss registers, 0x0060 to 0x007F
`default_nettype none
module clock_registers (
    input  logic        clk_sys,
    input  logic        rst_sys,

    input  logic        reg_select,
    input  logic        reg_req,
    input  logic        reg_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        reg_unmapped,
    input  logic        clear_counters,

    // clk_sys
    input  logic        main_locked,
    input  logic        parent_locked,
    input  logic        parent_lost,
    input  logic        phase_corrected,
    input  logic        phase_fault,
    input  logic        main_restart,

    // Pins and clk_link levels, synchronized here
    input  logic        cleaner_lock,
    input  logic        cleaner_holdover,
    input  logic        parent_present,
    input  logic        cleaner_select,
    input  logic        nulled,
    input  logic        phase_stable
);

  localparam logic [4:0] R_STATUS = 5'h00;
  localparam logic [4:0] R_PARENT_LOSSES = 5'h01;
  localparam logic [4:0] R_MAIN_LOCK_LOSSES = 5'h02;
  localparam logic [4:0] R_CLEANER_LOCK_LOSSES = 5'h03;
  localparam logic [4:0] R_HOLDOVER_ENTRIES = 5'h04;
  localparam logic [4:0] R_CONTROL = 5'h05;

  // Status synchronizers
  logic [5:0] level_meta;
  logic [5:0] level_sync;
  logic       lock_sync;
  logic       holdover_sync;
  logic       present_sync;

  always_ff @(posedge clk_sys) begin
    level_meta <= {phase_stable, nulled, cleaner_select, parent_present, cleaner_holdover, cleaner_lock};
    level_sync <= level_meta;
  end

  assign lock_sync = level_sync[0];
  assign holdover_sync = level_sync[1];
  assign present_sync = level_sync[2];

  // Counters
  // They are kept through every reset, the full one included, so only the
  // power-up value and a clear set them to zero.
  /* verilator lint_off PROCASSINIT */
  logic [15:0] parent_losses = '0;
  logic [15:0] main_lock_losses = '0;
  logic [15:0] cleaner_lock_losses = '0;
  logic [15:0] holdover_entries = '0;
  logic        lock_previous = 1'b0;
  logic        holdover_previous = 1'b0;
  logic        present_previous = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        clear;

  function automatic logic [15:0] saturate(input logic [15:0] count);
    return (count == 16'hFFFF) ? count : count + 16'd1;
  endfunction

  assign clear = clear_counters ||
                 (reg_select && reg_req && reg_write && reg_addr[4:0] == R_CONTROL && reg_wdata[0]);

  always_ff @(posedge clk_sys) begin
    lock_previous <= lock_sync;
    holdover_previous <= holdover_sync;
    present_previous <= present_sync;
    if (clear) begin
      parent_losses <= '0;
      main_lock_losses <= '0;
      cleaner_lock_losses <= '0;
      holdover_entries <= '0;
    end else begin
      if (present_previous && !present_sync) parent_losses <= saturate(parent_losses);
      if (main_restart)                      main_lock_losses <= saturate(main_lock_losses);
      if (lock_previous && !lock_sync)       cleaner_lock_losses <= saturate(cleaner_lock_losses);
      if (holdover_sync && !holdover_previous) holdover_entries <= saturate(holdover_entries);
    end
  end

  // Answers, one cycle after the request
  logic [31:0] status_word;

  assign status_word = {21'd0, level_sync[5], level_sync[4], phase_fault, phase_corrected,
                        level_sync[3], holdover_sync, lock_sync, parent_lost, present_sync,
                        parent_locked, main_locked};

  always_ff @(posedge clk_sys) begin
    reg_ack <= 1'b0;
    if (rst_sys) begin
      reg_rdata <= '0;
      reg_unmapped <= 1'b0;
    end else if (reg_select && reg_req) begin
      reg_ack <= 1'b1;
      reg_unmapped <= 1'b0;
      case (reg_addr[4:0])
        R_STATUS:              reg_rdata <= status_word;
        R_PARENT_LOSSES:       reg_rdata <= {16'd0, parent_losses};
        R_MAIN_LOCK_LOSSES:    reg_rdata <= {16'd0, main_lock_losses};
        R_CLEANER_LOCK_LOSSES: reg_rdata <= {16'd0, cleaner_lock_losses};
        R_HOLDOVER_ENTRIES:    reg_rdata <= {16'd0, holdover_entries};
        R_CONTROL:             reg_rdata <= '0;
        default: begin
          reg_rdata <= '0;
          reg_unmapped <= 1'b1;
        end
      endcase
    end
  end

endmodule

`default_nettype wire
