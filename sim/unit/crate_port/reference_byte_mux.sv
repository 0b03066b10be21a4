// Reference for the slice-cell byte multiplexer proof
module reference_byte_mux (
  input  [127:0] data,
  input  [3:0]   select,
  output [7:0]   out
);

  assign out = data[8 * select +: 8];

endmodule
