// Saturating event counter for the merge registers
`default_nettype none
module merge_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk_sys,
  input  logic             rst_sys,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  // The carry out of the increment marks saturation, so no separate
  // all-ones compare is needed.
  logic [WIDTH:0] count_next;
  assign count_next = {1'b0, count} + 1'b1;

  always_ff @(posedge clk_sys) begin
    if (rst_sys || clear)
      count <= '0;
    else if (increment && !count_next[WIDTH])
      count <= count_next[WIDTH-1:0];
  end

endmodule

`default_nettype wire
