// Behavioural model of the ECP5 input delay line
`timescale 1ps/1ps

// Behavioural code with device attributes it does not use
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off SYNCASYNCNET */

module DELAYF (
    input  A,
    input  LOADN,
    input  MOVE,
    input  DIRECTION,
    output Z,
    output CFLAG
);
  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;

  // Model settings, not device attributes. The 25 ps step is the figure
  // assumed in the I/O budget.
  parameter integer TAP_PS = 25;
  parameter integer INSERTION_PS = 100;

  localparam integer TAP_MAX = 127;
  localparam integer TAP_START = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  integer tap = TAP_START;
  logic   delayed = 1'b0;

  // Tap control
  // DIRECTION low adds one tap of delay per MOVE rising edge, high removes
  // one. LOADN low holds the line at its static value and MOVE is ignored.
  always @(posedge MOVE or negedge LOADN) begin
    if (LOADN !== 1'b1)
      tap = TAP_START;
    else if (DIRECTION === 1'b0 && tap < TAP_MAX)
      tap = tap + 1;
    else if (DIRECTION === 1'b1 && tap > 0)
      tap = tap - 1;
  end

  // Transport delay so that narrow pulses survive
  // Every edge gets its own delayed process. A plain intra-assignment delay
  // drops a pending edge in Verilator once the delay exceeds the bit time.
`ifdef VERILATOR
  always @(A) begin
    automatic logic value = A;
    automatic integer delay_ps = INSERTION_PS + tap * TAP_PS;
    fork
      begin
        #(delay_ps) delayed = value;
      end
    join_none
  end
`else
  // Icarus keeps every pending edge of a transport delay
  always @(A)
    delayed <= #(INSERTION_PS + tap * TAP_PS) A;
`endif

  assign Z = delayed;
  assign CFLAG = (DIRECTION === 1'b1) ? (tap == 0) : (tap == TAP_MAX);

endmodule
