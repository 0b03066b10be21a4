// Behavioural model of the ECP5 dual-port block RAM
`timescale 1ps/1ps

// Behavioural code with device attributes it does not use
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off MULTIDRIVEN */

// The array is 1024 words of 18 bits and every port width is a view of it.
// The layout is the one Yosys assumes when it maps memories to this cell
// (Yosys manual, "The memory_libmap pass", sections "RAM dimensions" and
// "init property", with the DP16KD rules of its Lattice library): a 9-bit
// byte is two 4-bit words with one extra bit on top, an 18-bit word is two
// bytes, and a 36-bit word is two 18-bit words, low word first. At width 9,
// byte 1 of a word is bits 17:9, and widths 1, 2 and 4 never reach bits 8
// and 17. INITVAL_nn holds words 16 nn to 16 nn + 15 in 20 bits each, word
// k of the block at bits 20 k + 17 to 20 k, with the top two bits unused.
// The layout has not been checked against Lattice's "ECP5 and ECP5-5G
// Memory Usage Guide" or on a device.
//
// Width  Address   Byte enables  Data
// 36     AD13:5    AD3:0         DIB:DIA, DOB:DOA
// 18     AD13:4    AD1:0         DI17:0, DO17:0
// 9      AD13:3                  DI8:0, DO8:0
// 4/2/1  AD13:2/1/0              DI and DO from bit 0
//
// A 36-bit port A only writes, with its upper half on DIB, and a 36-bit
// port B only reads, with its lower half on DOA. This is how Yosys reaches
// the pseudo dual-port mode through DP16KD. RST clears the output latch and
// register, never the array. A port whose CS pins differ from CSDECODE
// neither reads nor writes. A read on one port in the cycle that the other
// port writes the same word returns the old word, where the device leaves
// it undefined.
module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter [319:0] INITVAL_00 = 320'h0;
  parameter [319:0] INITVAL_01 = 320'h0;
  parameter [319:0] INITVAL_02 = 320'h0;
  parameter [319:0] INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0;
  parameter [319:0] INITVAL_05 = 320'h0;
  parameter [319:0] INITVAL_06 = 320'h0;
  parameter [319:0] INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0;
  parameter [319:0] INITVAL_09 = 320'h0;
  parameter [319:0] INITVAL_0A = 320'h0;
  parameter [319:0] INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0;
  parameter [319:0] INITVAL_0D = 320'h0;
  parameter [319:0] INITVAL_0E = 320'h0;
  parameter [319:0] INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0;
  parameter [319:0] INITVAL_11 = 320'h0;
  parameter [319:0] INITVAL_12 = 320'h0;
  parameter [319:0] INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0;
  parameter [319:0] INITVAL_15 = 320'h0;
  parameter [319:0] INITVAL_16 = 320'h0;
  parameter [319:0] INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0;
  parameter [319:0] INITVAL_19 = 320'h0;
  parameter [319:0] INITVAL_1A = 320'h0;
  parameter [319:0] INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0;
  parameter [319:0] INITVAL_1D = 320'h0;
  parameter [319:0] INITVAL_1E = 320'h0;
  parameter [319:0] INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0;
  parameter [319:0] INITVAL_21 = 320'h0;
  parameter [319:0] INITVAL_22 = 320'h0;
  parameter [319:0] INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0;
  parameter [319:0] INITVAL_25 = 320'h0;
  parameter [319:0] INITVAL_26 = 320'h0;
  parameter [319:0] INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0;
  parameter [319:0] INITVAL_29 = 320'h0;
  parameter [319:0] INITVAL_2A = 320'h0;
  parameter [319:0] INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0;
  parameter [319:0] INITVAL_2D = 320'h0;
  parameter [319:0] INITVAL_2E = 320'h0;
  parameter [319:0] INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0;
  parameter [319:0] INITVAL_31 = 320'h0;
  parameter [319:0] INITVAL_32 = 320'h0;
  parameter [319:0] INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0;
  parameter [319:0] INITVAL_35 = 320'h0;
  parameter [319:0] INITVAL_36 = 320'h0;
  parameter [319:0] INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0;
  parameter [319:0] INITVAL_39 = 320'h0;
  parameter [319:0] INITVAL_3A = 320'h0;
  parameter [319:0] INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0;
  parameter [319:0] INITVAL_3D = 320'h0;
  parameter [319:0] INITVAL_3E = 320'h0;
  parameter [319:0] INITVAL_3F = 320'h0;

  localparam [20479:0] INITVAL = {
      INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
      INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
      INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
      INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
      INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
      INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
      INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
      INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  // Settings
  function automatic bit valid_width(input int width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  // CSDECODE is a string "0bXYZ", X for CS2
  function automatic bit valid_decode(input logic [39:0] text);
    if (text[39:24] != "0b")
      return 1'b0;
    for (int i = 0; i < 3; i++)
      if (text[8 * i +: 8] != "0" && text[8 * i +: 8] != "1")
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [2:0] decode_of(input logic [39:0] text);
    return {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
  endfunction

  initial begin
    if (!valid_width(DATA_WIDTH_A) || !valid_width(DATA_WIDTH_B))
      $fatal(1, "DP16KD model: data widths %0d and %0d", DATA_WIDTH_A, DATA_WIDTH_B);
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      $fatal(1, "DP16KD model: REGMODE must be NOREG or OUTREG");
    if ((WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE") ||
        (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE"))
      $fatal(1, "DP16KD model: WRITEMODE must be NORMAL, WRITETHROUGH or READBEFOREWRITE");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD model: RESETMODE must be SYNC or ASYNC");
    if ((CLKAMUX != "CLKA" && CLKAMUX != "INV") || (CLKBMUX != "CLKB" && CLKBMUX != "INV"))
      $fatal(1, "DP16KD model: clock muxes support the plain and inverted clock only");
    if (!valid_decode(CSDECODE_A) || !valid_decode(CSDECODE_B))
      $fatal(1, "DP16KD model: CSDECODE must read 0b followed by three bits");
  end

  // Pins
  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;
  wire async_reset_a = (RESETMODE == "ASYNC") && RSTA === 1'b1;
  wire async_reset_b = (RESETMODE == "ASYNC") && RSTB === 1'b1;

  wire selected_a = {CSA2, CSA1, CSA0} === decode_of(CSDECODE_A);
  wire selected_b = {CSB2, CSB1, CSB0} === decode_of(CSDECODE_B);
  wire enable_a = CEA === 1'b1 && selected_a;
  wire enable_b = CEB === 1'b1 && selected_b;
  wire write_a = enable_a && WEA === 1'b1;
  wire write_b = enable_b && WEB === 1'b1 && DATA_WIDTH_A != 36 && DATA_WIDTH_B != 36;

  // A 36-bit port A writes its upper half from DIB
  wire [35:0] data_a = (DATA_WIDTH_A == 36) ? {dib, dia} : {18'd0, dia};
  wire [35:0] data_b = {18'd0, dib};

  // Access geometry
  function automatic int unsigned word_of(input int width, input logic [13:0] address);
    return (width == 36) ? {address[13:5], 1'b0} : address[13:4];
  endfunction

  function automatic int unsigned offset_of(input int width, input logic [13:0] address);
    case (width)
      9: return 9 * address[3];
      4: return 9 * address[3] + 4 * address[2];
      2: return 9 * address[3] + 4 * address[2] + 2 * address[1];
      1: return 9 * address[3] + 4 * address[2] + 2 * address[1] + address[0];
      default: return 0;
    endcase
  endfunction

  // Bits of the word pair that a write changes
  function automatic logic [35:0] write_mask(input int width, input logic [13:0] address);
    case (width)
      36: return {{9{address[3]}}, {9{address[2]}}, {9{address[1]}}, {9{address[0]}}};
      18: return {18'd0, {9{address[1]}}, {9{address[0]}}};
      default: return ((36'd1 << width) - 36'd1) << offset_of(width, address);
    endcase
  endfunction

  function automatic logic [35:0] read_lanes(input int width, input logic [13:0] address,
                                             input logic [35:0] pair);
    case (width)
      36: return pair;
      18: return {18'd0, pair[17:0]};
      default: return (pair >> offset_of(width, address)) & ((36'd1 << width) - 36'd1);
    endcase
  endfunction

  function automatic logic [35:0] merge(input int width, input logic [13:0] address,
                                        input logic [35:0] pair, input logic [35:0] data);
    logic [35:0] mask;
    mask = write_mask(width, address);
    return (pair & ~mask) | ((width >= 18 ? data : data << offset_of(width, address)) & mask);
  endfunction

  // Array
  logic [17:0] memory [1024];

  initial
    for (int k = 0; k < 1024; k++)
      memory[k] = INITVAL[20 * k +: 18];

  wire [9:0]  word_a = 10'(word_of(DATA_WIDTH_A, ada));
  wire [9:0]  word_b = 10'(word_of(DATA_WIDTH_B, adb));
  wire [35:0] pair_a = {memory[word_a | 10'd1], memory[word_a]};
  wire [35:0] pair_b = {memory[word_b | 10'd1], memory[word_b]};
  wire [35:0] merged_a = merge(DATA_WIDTH_A, ada, pair_a, data_a);
  wire [35:0] merged_b = merge(DATA_WIDTH_B, adb, pair_b, data_b);

  // Writes
  always @(posedge clock_a)
    if (write_a) begin
      memory[word_a] <= merged_a[17:0];
      if (DATA_WIDTH_A == 36)
        memory[word_a | 10'd1] <= merged_a[35:18];
    end

  always @(posedge clock_b)
    if (write_b)
      memory[word_b] <= merged_b[17:0];

  // Output latches and registers
  // Both power up at zero, as Yosys assumes for this cell.
  logic [35:0] latch_a = '0;
  logic [35:0] latch_b = '0;
  logic [35:0] register_a = '0;
  logic [35:0] register_b = '0;

  always @(posedge clock_a or posedge async_reset_a)
    if (async_reset_a || RSTA === 1'b1) begin
      latch_a <= '0;
      register_a <= '0;
    end else begin
      if (enable_a && !(write_a && WRITEMODE_A == "NORMAL"))
        latch_a <= read_lanes(DATA_WIDTH_A, ada, (write_a && WRITEMODE_A == "WRITETHROUGH") ? merged_a : pair_a);
      if (OCEA === 1'b1)
        register_a <= latch_a;
    end

  always @(posedge clock_b or posedge async_reset_b)
    if (async_reset_b || RSTB === 1'b1) begin
      latch_b <= '0;
      register_b <= '0;
    end else begin
      if (enable_b && !(write_b && WRITEMODE_B == "NORMAL"))
        latch_b <= read_lanes(DATA_WIDTH_B, adb, (write_b && WRITEMODE_B == "WRITETHROUGH") ? merged_b : pair_b);
      if (OCEB === 1'b1)
        register_b <= latch_b;
    end

  wire [35:0] out_a = (REGMODE_A == "OUTREG") ? register_a : latch_a;
  wire [35:0] out_b = (REGMODE_B == "OUTREG") ? register_b : latch_b;

  // A 36-bit port B puts its lower half on DOA
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = (DATA_WIDTH_B == 36) ? out_b[17:0] : out_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = (DATA_WIDTH_B == 36) ? out_b[35:18] : out_b[17:0];

endmodule
