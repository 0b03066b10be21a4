// Behavioural model of the ECP5 2:1 output register
`timescale 1ps/1ps

// Behavioural code with device attributes it does not use
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off SYNCASYNCNET */

module ODDRX1F (
    input  SCLK,
    input  RST,
    input  D0,
    input  D1,
    output Q
);
  parameter GSR = "ENABLED";

  // Latency: D0 and D1 are taken at an SCLK rise. D0 leaves at the next
  // SCLK rise and D1 at the fall after it.

  logic [1:0] held = 2'b0;
  logic [1:0] active = 2'b0;

  always @(posedge SCLK or posedge RST)
    if (RST === 1'b1) begin
      held <= 2'b0;
      active <= 2'b0;
    end else begin
      held <= {D1, D0};
      active <= held;
    end

  assign Q = SCLK ? active[0] : active[1];

endmodule
