// AND of one late flag with several early terms, kept as its own hierarchy
// so that synthesis cannot pull the late flag into the front of the terms'
// LUT cones
`default_nettype none
(* keep_hierarchy *)
module late_gate #(
  parameter int W = 1
) (
  input  logic         late,
  input  logic [W-1:0] early,
  output logic [W-1:0] q
);

  assign q = early & {W{late}};

endmodule

`default_nettype wire
