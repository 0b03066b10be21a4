// Behavioural model of the ECP5 1:4 input gearbox
`timescale 1ps/1ps

// Behavioural code with device attributes it does not use
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off SYNCASYNCNET */

module IDDRX2F (
    input  D,
    input  SCLK,
    input  ECLK,
    input  RST,
    input  ALIGNWD,
    output Q3,
    output Q2,
    output Q1,
    output Q0
);
  parameter GSR = "ENABLED";

  // Model settings. A D transition closer than SETUP_PS before or HOLD_PS
  // after a sampling edge gives a random bit.
  parameter integer SETUP_PS = 150;
  parameter integer HOLD_PS = 150;

  // Latency: the word of ECLK edges rise(k-2), fall(k-2), rise(k-1),
  // fall(k-1) (Q0 first) appears on Q just after the SCLK rise at rise(k).

  logic [3:0] samples = 4'b0;
  logic [3:0] boundary_word = 4'b0;
  logic [3:0] word = 4'b0;
  realtime    last_change = -1.0e9;
  realtime    last_edge = -1.0e9;

  // Sampling on both ECLK edges
  // A word boundary is an ECLK rise seen while SCLK is still low, which
  // follows from SCLK being CDIVX of the same ECLK with a small delay. The
  // four bits taken before that rise form one SCLK word.
  always @(ECLK) begin
    logic sample;
    if (ECLK === 1'b1 && SCLK === 1'b0)
      boundary_word = samples;
    if (ECLK === 1'b1 || ECLK === 1'b0) begin
      sample = D;
      if ($realtime - last_change < SETUP_PS)
        sample = 1'($urandom_range(1, 0));
      samples = {sample, samples[3:1]};
      last_edge = $realtime;
    end
  end

  // Hold check: a late transition spoils the bit just taken
  always @(D) begin
    if ($realtime - last_edge < HOLD_PS)
      samples[3] = 1'($urandom_range(1, 0));
    last_change = $realtime;
  end

  always @(posedge SCLK or posedge RST)
    if (RST === 1'b1)
      word <= 4'b0;
    else
      word <= boundary_word;

  assign {Q3, Q2, Q1, Q0} = word;

endmodule
