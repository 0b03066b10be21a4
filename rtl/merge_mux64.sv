// 64-to-1 multiplexer built from ECP5 slice muxes
module merge_mux64 (
  input  logic [63:0] data,
  input  logic [5:0]  select,
  output logic        out
);

`ifdef SYNTHESIS
  // Synthesis maps a plain 64-to-1 multiplexer at about 0.9 LUT4 per input.
  // Placing the 2-to-1 LUT4s under the PFUMX and L6MUX21 slice muxes halves
  // that, and the crossbar holds 32 of these per scan step.
  logic [31:0] level1;
  logic [15:0] level2;
  logic [7:0]  level3;
  logic [3:0]  level4;
  logic [1:0]  level5;

  for (genvar i = 0; i < 32; i++) begin : g_level1
    LUT4 #(.INIT(16'hCACA)) mux (
      .A(data[2*i]), .B(data[2*i+1]), .C(select[0]), .D(1'b0), .Z(level1[i])
    );
  end

  for (genvar i = 0; i < 16; i++) begin : g_level2
    PFUMX mux (.ALUT(level1[2*i+1]), .BLUT(level1[2*i]), .C0(select[1]), .Z(level2[i]));
  end

  for (genvar i = 0; i < 8; i++) begin : g_level3
    L6MUX21 mux (.D0(level2[2*i]), .D1(level2[2*i+1]), .SD(select[2]), .Z(level3[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : g_level4
    L6MUX21 mux (.D0(level3[2*i]), .D1(level3[2*i+1]), .SD(select[3]), .Z(level4[i]));
  end

  for (genvar i = 0; i < 2; i++) begin : g_level5
    LUT4 #(.INIT(16'hCACA)) mux (
      .A(level4[2*i]), .B(level4[2*i+1]), .C(select[4]), .D(1'b0), .Z(level5[i])
    );
  end

  PFUMX top_mux (.ALUT(level5[1]), .BLUT(level5[0]), .C0(select[5]), .Z(out));
`else
  assign out = data[select];
`endif

endmodule
