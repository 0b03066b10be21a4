// Saturating event counter for the merge registers
`default_nettype none
module merge_counter #(
  parameter int WIDTH = 32,
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk_sys,
  input  logic                  rst_sys,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] increment,
  output logic [WIDTH-1:0]      count
);

  // The carry out of the sum marks saturation, so no separate all-ones
  // compare is needed.
  logic [WIDTH:0] count_next;
  assign count_next = {1'b0, count} + (WIDTH + 1)'(increment);

  if (STEP_WIDTH == 1) begin : g_single
    always_ff @(posedge clk_sys) begin
      if (rst_sys || clear)
        count <= '0;
      else if (increment != 0 && !count_next[WIDTH])
        count <= count_next[WIDTH-1:0];
    end
  end else begin : g_step
    always_ff @(posedge clk_sys) begin
      if (rst_sys || clear)
        count <= '0;
      else if (count_next[WIDTH])
        count <= '1;
      else
        count <= count_next[WIDTH-1:0];
    end
  end

endmodule

`default_nettype wire
