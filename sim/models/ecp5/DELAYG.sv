// Behavioural model of the ECP5 fixed input delay
`timescale 1ps/1ps

// Behavioural code with device attributes it does not use
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

module DELAYG (
    input  A,
    output Z
);
  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;

  // Model settings, not device attributes, as in the DELAYF model
  parameter integer TAP_PS = 25;
  parameter integer INSERTION_PS = 100;

  // SCLK_CENTERED presets the line to the insertion of a primary clock from
  // its PCLK pin. The testbench clocks carry no insertion, so the model
  // passes the data undelayed in that mode to keep the same relation.
  localparam bit USER = DEL_MODE == "USER_DEFINED";

  initial
    if (!USER && DEL_MODE != "SCLK_CENTERED")
      $fatal(1, "DELAYG model: DEL_MODE %s is not modelled", DEL_MODE);

  integer tap = USER ? DEL_VALUE : 0;
  logic   delayed = 1'b0;

  // Transport delay, as in the DELAYF model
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
  always @(A)
    delayed <= #(INSERTION_PS + tap * TAP_PS) A;
`endif

  assign Z = USER ? delayed : A;

endmodule
