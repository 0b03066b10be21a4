// Copy of a reset flop with asynchronous set, kept from merging
`default_nettype none
(* keep_hierarchy *)
module replica_reset (
  input  logic clk,
  input  logic set,
  input  logic d,
  (* keep *) output logic q
);

  initial q = 1'b1;

  always_ff @(posedge clk or posedge set)
    if (set)
      q <= 1'b1;
    else
      q <= d;

endmodule

`default_nettype wire
