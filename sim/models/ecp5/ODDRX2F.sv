// Behavioural model of the ECP5 4:1 output gearbox
`timescale 1ps/1ps

// Behavioural code with device attributes it does not use
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off SYNCASYNCNET */

module ODDRX2F (
    input  SCLK,
    input  ECLK,
    input  RST,
    input  D3,
    input  D2,
    input  D1,
    input  D0,
    output Q
);
  parameter GSR = "ENABLED";

  // Latency: D is taken at an SCLK rise and D0 leaves on the ECLK rise that
  // carries the next SCLK rise, followed by D1, D2 and D3 on the next three
  // ECLK edges.

  logic [3:0] held = 4'b0;
  logic [3:0] shifter = 4'b0;
  logic       out = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST === 1'b1)
      held <= 4'b0;
    else
      held <= {D3, D2, D1, D0};

  // Serializer
  // A word starts on an ECLK rise seen while SCLK is still low, that is the
  // rise that the next SCLK rise follows.
  always @(ECLK) begin
    if (RST === 1'b1) begin
      shifter = 4'b0;
      out = 1'b0;
    end else if (ECLK === 1'b1 && SCLK === 1'b0) begin
      out = held[0];
      shifter = {1'b0, held[3:1]};
    end else if (ECLK === 1'b1 || ECLK === 1'b0) begin
      out = shifter[0];
      shifter = {1'b0, shifter[3:1]};
    end
  end

  assign Q = out;

endmodule
