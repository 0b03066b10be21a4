// 64-to-1 multiplexer of the crossbar's first stage
//
// Built from slice primitives, because Yosys maps a wide multiplexer to about
// 55 LUTs when wide functions are off. Each 8-to-1 section takes four LUTs,
// two PFUMX and one L6MUX21 of two neighbouring slices, so the whole
// multiplexer takes 36 LUTs.
`default_nettype none
module merge_mux64 (
  input  logic [63:0] data,
  input  logic [5:0]  select,
  output logic        out
);

  // LUT4 as a 2-to-1 multiplexer: Z = C ? B : A
  localparam logic [15:0] MUX2 = 16'hCACA;

  logic [31:0] pair;
  logic [15:0] quad;
  logic [7:0]  octet;
  logic [3:0]  upper_pair;
  logic [1:0]  upper_quad;

  // First six select bits in four levels
  for (genvar i = 0; i < 32; i++) begin : g_pair
    LUT4 #(.INIT(MUX2)) lut (
      .A(data[2*i]), .B(data[2*i+1]), .C(select[0]), .D(1'b0), .Z(pair[i])
    );
  end

  for (genvar i = 0; i < 16; i++) begin : g_quad
    PFUMX mux (.ALUT(pair[2*i+1]), .BLUT(pair[2*i]), .C0(select[1]), .Z(quad[i]));
  end

  for (genvar i = 0; i < 8; i++) begin : g_octet
    L6MUX21 mux (.D0(quad[2*i]), .D1(quad[2*i+1]), .SD(select[2]), .Z(octet[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : g_upper_pair
    LUT4 #(.INIT(MUX2)) lut (
      .A(octet[2*i]), .B(octet[2*i+1]), .C(select[3]), .D(1'b0), .Z(upper_pair[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_upper_quad
    PFUMX mux (.ALUT(upper_pair[2*i+1]), .BLUT(upper_pair[2*i]), .C0(select[4]), .Z(upper_quad[i]));
  end

  L6MUX21 top_mux (.D0(upper_quad[0]), .D1(upper_quad[1]), .SD(select[5]), .Z(out));

endmodule

`default_nettype wire
