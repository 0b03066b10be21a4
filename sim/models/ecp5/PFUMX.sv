// Behavioural model of the ECP5 slice multiplexer (ALUT when C0 is high)
`timescale 1ps/1ps

module PFUMX (
    input  ALUT,
    input  BLUT,
    input  C0,
    output Z
);

  assign Z = C0 ? ALUT : BLUT;

endmodule
