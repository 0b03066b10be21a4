// Fixed-latency crossing of a pulse and its data from clk_link to clk_sys.
//
// A pulse waits in clk_link until the next odd tick and is then held in
// the stage register for exactly two ticks, the odd one and the even one
// after it. The stage loads on the clk_link edge 12 ns before a clk_sys
// edge, which takes it exactly once. tick_parity is 1 in odd ticks.
`default_nettype none
module link_to_sys #(
    parameter int W = 1
) (
    input  logic         clk_link,
    input  logic         rst_link,
    input  logic         tick_parity,
    input  logic         valid_link,
    input  logic [W-1:0] data_link,

    input  logic         clk_sys,
    input  logic         rst_sys,
    output logic         valid_sys,
    output logic [W-1:0] data_sys
);

  logic         held_valid;
  logic [W-1:0] held_data;
  logic         stage_valid;
  logic [W-1:0] stage_data;

  // Hold, then load the stage at the edge that starts an odd tick. Only the
  // valid flags take the reset, so that rst_link stays off the enables of
  // the wide data registers, whose content counts only with its flag.
  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      held_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      if (valid_link)
        held_valid <= 1'b1;
      if (!tick_parity) begin
        stage_valid <= held_valid || valid_link;
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (valid_link)
      held_data <= data_link;
    if (!tick_parity)
      stage_data <= valid_link ? data_link : held_data;
  end

  // Crossing: stage to clk_sys register, 12 ns after the stage loads
  always_ff @(posedge clk_sys) begin
    if (rst_sys)
      valid_sys <= 1'b0;
    else
      valid_sys <= stage_valid;
    data_sys <= stage_data;
  end

endmodule

`default_nettype wire
