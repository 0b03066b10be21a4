// Fixed-latency crossing of a pulse and its data from clk_sys to clk_link.
//
// The clk_sys pulse lasts two ticks, so clk_link sees it at two rising
// edges. Only the edge that starts an even tick, 12 ns after the clk_sys
// edge, takes it, which makes the output a single-cycle pulse on that
// even tick. valid_sys and data_sys must come straight from clk_sys
// registers, because the crossing check bounds only the route.
`default_nettype none
module sys_to_link #(
    parameter int W = 1
) (
    input  logic         valid_sys,
    input  logic [W-1:0] data_sys,

    input  logic         clk_link,
    input  logic         rst_link,
    input  logic         tick_parity,
    output logic         valid_link,
    output logic [W-1:0] data_link
);

  always_ff @(posedge clk_link) begin
    if (rst_link)
      valid_link <= 1'b0;
    else
      valid_link <= valid_sys && tick_parity;
    if (tick_parity)
      data_link <= data_sys;
  end

endmodule

`default_nettype wire
