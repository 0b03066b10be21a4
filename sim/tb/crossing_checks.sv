// Two-cycle path checks, bound to every link_to_sys and sys_to_link

// The stage must never change on the clk_link edge 4 ns before the clk_sys
// edge that takes it, only on the edge 12 ns before. An edge at which
// rst_link clears the stage is exempt, because the transfer in flight is
// lost to the reset.
//
// The comparison is skipped when the last clk_link edge is 12 ns or more
// old, which happens only when both clocks have stopped. They stop with the
// reference, so the first clk_sys edge after a full reset can take a stage
// loaded just before the stop, which has then been stable for
// microseconds. Edges 4 ns apart (the right phase) and 0 or 8 ns apart (a
// wrong divider phase) are always compared.
module link_to_sys_check #(
    parameter int W = 1
) (
    input logic         clk_link,
    input logic         rst_link,
    input logic         clk_sys,
    input logic         stage_valid,
    input logic [W-1:0] stage_data
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam longint STOPPED_PS = 12000;

  logic [W:0] before_edge;
  logic       reset_edge;
  longint     edge_time = -STOPPED_PS;
  int         failures = 0;

  always @(posedge clk_link) begin
    before_edge <= {stage_valid, stage_data};
    reset_edge <= rst_link;
    edge_time <= longint'($time);
  end

  always @(posedge clk_sys)
    if ({stage_valid, stage_data} !== before_edge && !$isunknown(before_edge) && reset_edge !== 1'b1
        && longint'($time) - edge_time < STOPPED_PS) begin
      failures++;
      if (failures <= 4)
        $display("%0t ERROR crossing %m: link_to_sys stage changed on the clk_link edge just before clk_sys",
                 $time);
    end

endmodule

// The clk_sys data must not have changed since the clk_link edge before
// the capturing one, so the capture is 12 ns after the clk_sys edge
module sys_to_link_check #(
    parameter int W = 1
) (
    input logic         clk_link,
    input logic         rst_link,
    input logic         tick_parity,
    input logic         valid_sys,
    input logic [W-1:0] data_sys
);

  timeunit 1ps;
  timeprecision 1ps;

  logic [W:0] previous_edge;
  int         failures = 0;

  always @(posedge clk_link) begin
    if (tick_parity === 1'b1 && rst_link === 1'b0 && !$isunknown(previous_edge)
        && {valid_sys, data_sys} !== previous_edge) begin
      failures++;
      if (failures <= 4)
        $display("%0t ERROR crossing %m: sys_to_link captured data that changed 4 ns before",
                 $time);
    end
    previous_edge <= {valid_sys, data_sys};
  end

endmodule
