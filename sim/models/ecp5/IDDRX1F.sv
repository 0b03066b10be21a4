// Behavioural model of the ECP5 1:2 input register
`timescale 1ps/1ps

// Behavioural code with device attributes it does not use
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off SYNCASYNCNET */

module IDDRX1F (
    input  D,
    input  SCLK,
    input  RST,
    output Q0,
    output Q1
);
  parameter GSR = "ENABLED";

  // Latency: D at an SCLK rise (Q0) and the following fall (Q1) appear
  // together just after the next SCLK rise.

  logic rise_sample = 1'b0;
  logic fall_sample = 1'b0;
  logic rise_held = 1'b0;
  logic [1:0] word = 2'b0;

  always @(posedge SCLK or posedge RST)
    if (RST === 1'b1) begin
      rise_sample <= 1'b0;
      word <= 2'b0;
    end else begin
      rise_sample <= D;
      word <= {fall_sample, rise_held};
    end

  always @(negedge SCLK or posedge RST)
    if (RST === 1'b1) begin
      fall_sample <= 1'b0;
      rise_held <= 1'b0;
    end else begin
      fall_sample <= D;
      rise_held <= rise_sample;
    end

  assign {Q1, Q0} = word;

endmodule
