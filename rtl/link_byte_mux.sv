// 16-to-1 byte multiplexer of the transmit encoder, built from slice cells
//
// Yosys maps a 16-to-1 multiplexer to about ten LUTs a bit when wide
// functions are off. Here each bit takes eight LUT4 as 2-to-1 multiplexers,
// four PFUMX, two L6MUX21 and one more LUT4, nine LUTs in all.
`default_nettype none
module link_byte_mux (
  input  logic [127:0] data,
  input  logic [3:0]   select,
  output logic [7:0]   out
);

  // LUT4 as a 2-to-1 multiplexer: Z = C ? B : A
  localparam logic [15:0] MUX2 = 16'hCACA;

  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic [7:0] pair;
    logic [3:0] quad;
    logic [1:0] octet;

    for (genvar i = 0; i < 8; i++) begin : g_pair
      LUT4 #(.INIT(MUX2)) lut (
        .A(data[8 * (2 * i) + b]), .B(data[8 * (2 * i + 1) + b]), .C(select[0]), .D(1'b0), .Z(pair[i])
      );
    end

    for (genvar i = 0; i < 4; i++) begin : g_quad
      PFUMX mux (.ALUT(pair[2 * i + 1]), .BLUT(pair[2 * i]), .C0(select[1]), .Z(quad[i]));
    end

    for (genvar i = 0; i < 2; i++) begin : g_octet
      L6MUX21 mux (.D0(quad[2 * i]), .D1(quad[2 * i + 1]), .SD(select[2]), .Z(octet[i]));
    end

    LUT4 #(.INIT(MUX2)) top_lut (.A(octet[0]), .B(octet[1]), .C(select[3]), .D(1'b0), .Z(out[b]));
  end

endmodule

`default_nettype wire
