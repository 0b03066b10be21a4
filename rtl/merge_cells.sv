// Port declarations of the ECP5 slice cells that merge_mux64 places by hand.
// read_slang needs them to elaborate, and synth_ecp5 then binds the
// instances to its own cell library.
`ifdef SYNTHESIS
(* blackbox *)
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A, B, C, D,
  output logic Z
);
endmodule

(* blackbox *)
module PFUMX (
  input  logic ALUT, BLUT, C0,
  output logic Z
);
endmodule

(* blackbox *)
module L6MUX21 (
  input  logic D0, D1, SD,
  output logic Z
);
endmodule
`endif
