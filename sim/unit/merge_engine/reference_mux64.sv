// Reference for the slice-cell multiplexer proof
module reference_mux64 (
  input  [63:0] data,
  input  [5:0]  select,
  output        out
);

  assign out = data[select];

endmodule
