// Behavioural model of the ECP5 edge clock synchronizer
`timescale 1ps/1ps

// Behavioural code with device attributes it does not use
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off SYNCASYNCNET */

module ECLKSYNCB (
    input  ECLKI,
    input  STOP,
    output ECLKO
);
  // STOP is taken while the clock is low, so the output never glitches
  logic stopped = 1'b0;

  always @(negedge ECLKI)
    stopped <= (STOP === 1'b1);

  assign ECLKO = ECLKI & ~stopped;

endmodule
