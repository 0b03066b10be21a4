// Behavioural model of the ECP5 edge clock divider
`timescale 1ps/1ps

// Behavioural code with device attributes it does not use
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off SYNCASYNCNET */

module CLKDIVF (
    input  CLKI,
    input  RST,
    input  ALIGNWD,
    output CDIVX
);
  parameter GSR = "DISABLED";
  parameter DIV = "2.0";

  // Model settings. START_PHASE picks which CLKI rising edge after reset
  // first raises CDIVX: 0 the first, 1 the second. A negative value takes
  // it from +clkdivf_phase=N, or 0 without that plusarg. OUTPUT_DELAY_PS
  // must stay between 0 and half a CLKI period exclusive, because the
  // gearbox models tell word boundaries from the CDIVX level at CLKI rise.
  parameter integer START_PHASE = -1;
  parameter integer OUTPUT_DELAY_PS = 100;

  integer start_phase;
  integer hold_edges;
  logic   divided = 1'b0;
  logic   align_seen = 1'b0;

  initial begin
    if (DIV != "2.0")
      $fatal(1, "CLKDIVF model supports DIV \"2.0\" only");
    start_phase = START_PHASE;
    if (start_phase < 0 && !$value$plusargs("clkdivf_phase=%d", start_phase))
      start_phase = 0;
    if (start_phase != 0 && start_phase != 1)
      $fatal(1, "CLKDIVF start phase must be 0 or 1");
    hold_edges = start_phase;
  end

  // Divider
  // An ALIGNWD rising edge holds the output for one extra CLKI cycle, so
  // the divided clock slips by one input period.
  always @(posedge CLKI or posedge RST) begin
    if (RST === 1'b1) begin
      divided <= 1'b0;
      hold_edges = start_phase;
      align_seen <= 1'b0;
    end else begin
      align_seen <= (ALIGNWD === 1'b1);
      if (ALIGNWD === 1'b1 && !align_seen)
        ;
      else if (hold_edges > 0)
        hold_edges = hold_edges - 1;
      else
        divided <= ~divided;
    end
  end

  assign #(OUTPUT_DELAY_PS) CDIVX = divided;

endmodule
