// Slice cells that the RTL instantiates, declared for Yosys and Verilator
// lint. The installed cells_bb.v leaves them out, because Yosys keeps their
// simulation models in cells_sim.v.

(* blackbox *)
module LUT4 (input A, B, C, D, output Z);
  parameter [15:0] INIT = 16'h0000;
endmodule

(* blackbox *)
module PFUMX (input ALUT, BLUT, C0, output Z);
endmodule

(* blackbox *)
module L6MUX21 (input D0, D1, SD, output Z);
endmodule
