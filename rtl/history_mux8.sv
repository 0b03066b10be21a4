// 8-to-1 multiplexer of the history's holders, built from slice cells
//
// Each bit takes four LUT4 as 2-to-1 multiplexers, two PFUMX and one
// L6MUX21, four LUTs where Yosys makes about seven with wide functions off.
// The PFUMX and L6MUX21 inputs stay inside their slices, which takes wires
// out of the crowded middle of the die.
`default_nettype none
module history_mux8 #(
  parameter int W = 1
) (
  input  logic [8*W-1:0] data,
  input  logic [2:0]     select,
  output logic [W-1:0]   out
);

  // LUT4 as a 2-to-1 multiplexer: Z = C ? B : A
  localparam logic [15:0] MUX2 = 16'hCACA;

  for (genvar b = 0; b < W; b++) begin : g_bit
    logic [3:0] pair;
    logic [1:0] quad;

    for (genvar i = 0; i < 4; i++) begin : g_pair
      LUT4 #(.INIT(MUX2)) lut (
        .A(data[W * (2 * i) + b]), .B(data[W * (2 * i + 1) + b]), .C(select[0]), .D(1'b0), .Z(pair[i])
      );
    end

    for (genvar i = 0; i < 2; i++) begin : g_quad
      PFUMX mux (.ALUT(pair[2 * i + 1]), .BLUT(pair[2 * i]), .C0(select[1]), .Z(quad[i]));
    end

    L6MUX21 top_mux (.D0(quad[0]), .D1(quad[1]), .SD(select[2]), .Z(out[b]));
  end

endmodule

`default_nettype wire
