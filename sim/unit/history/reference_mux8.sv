// Reference for the history multiplexer proof
module reference_mux8 #(
  parameter int W = 3
) (
  input  [8*W-1:0] data,
  input  [2:0]     select,
  output [W-1:0]   out
);

  assign out = data[W*select +: W];

endmodule
