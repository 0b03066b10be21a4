// Register copy that synthesis must not merge with its twins
// A flop with the same input as another is normally merged into it. Kept as
// its own hierarchy, each copy stays, so a signal with many loads across the
// die can be given one register per group of loads.
`default_nettype none
(* keep_hierarchy *)
module replica_register #(
  parameter int W = 1,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic         clk,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  initial q = INIT;

  always_ff @(posedge clk)
    q <= d;

endmodule

`default_nettype wire
