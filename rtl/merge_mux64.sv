// 64-to-1 multiplexer of the crossbar's first stage
`default_nettype none
module merge_mux64 (
  input  logic [63:0] data,
  input  logic [5:0]  select,
  output logic        out
);

  assign out = data[select];

endmodule

`default_nettype wire
