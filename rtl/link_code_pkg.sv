// 8b/10b coding and align frame patterns for the crate links
`default_nettype none
package link_code_pkg;
  import hub_pkg::*;

  // Code groups are held with bit a in bit 0, so bit 0 is sent first.

  function automatic logic [5:0] reverse6(input logic [5:0] value);
    for (int i = 0; i < 6; i++) reverse6[i] = value[5 - i];
  endfunction

  function automatic logic [3:0] reverse4(input logic [3:0] value);
    for (int i = 0; i < 4; i++) reverse4[i] = value[3 - i];
  endfunction

  // Weight tables for the decoder, indexed by the code bits
  function automatic logic [63:0] weight_table(input int ones, input int width);
    int count;
    for (int value = 0; value < 64; value++) begin
      count = 0;
      for (int b = 0; b < width; b++)
        count += (value >> b) & 1;
      weight_table[value] = value < (1 << width) && count == ones;
    end
  endfunction

  localparam logic [63:0] SIX_WEIGHT_2 = weight_table(2, 6);
  localparam logic [63:0] SIX_WEIGHT_4 = weight_table(4, 6);
  localparam logic [15:0] FOUR_WEIGHT_1 = 16'(weight_table(1, 4));
  localparam logic [15:0] FOUR_WEIGHT_3 = 16'(weight_table(3, 4));

  function automatic logic is_balanced6(input logic [5:0] code);
    return $countones(code) == 3;
  endfunction

  // 5b/6b codes for negative running disparity, written abcdei
  function automatic logic [5:0] code6_negative(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  // 3b/4b codes for negative running disparity, written fghj
  function automatic logic [3:0] code4_negative(input logic [2:0] y, input logic alternate);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  // The alternate form of .7 (A7) is used after these 5b/6b codes only, at
  // the disparity that would otherwise give a run of six
  function automatic logic alternate_when_high(input logic [4:0] x);
    return x == 5'd11 || x == 5'd13 || x == 5'd14;
  endfunction

  function automatic logic alternate_when_low(input logic [4:0] x);
    return x == 5'd17 || x == 5'd18 || x == 5'd20;
  endfunction

  // Encoding in two steps, so that a pipeline can register the part that
  // does not depend on the running disparity. The prepared form holds
  // {control, y, six_flips, six_balanced, alternate_when_high,
  // alternate_when_low, six code for negative disparity}.
  function automatic logic [13:0] encode_prepare(input logic [7:0] data, input logic control);
    logic [5:0] six;
    logic [4:0] x;
    x = data[4:0];
    six = code6_negative(x);
    return {control, data[7:5], !is_balanced6(six) || x == 5'd7, is_balanced6(six),
            alternate_when_high(x), alternate_when_low(x), six};
  endfunction

  // Returns {disparity_out, code}, K28.5 when control is set
  function automatic logic [10:0] encode_finish(input logic [13:0] prepared, input logic positive);
    logic [5:0] six;
    logic [3:0] four;
    logic [2:0] y;
    logic       middle;
    logic       alternate;
    if (prepared[13])
      return positive ? {1'b0, 10'b1010000011} : {1'b1, 10'b0101111100};
    y = prepared[12:10];
    six = (positive && prepared[9]) ? ~prepared[5:0] : prepared[5:0];
    middle = prepared[8] ? positive : ~positive;
    alternate = middle ? prepared[7] : prepared[6];
    four = code4_negative(y, alternate);
    if (middle && ($countones(four) != 2 || y == 3'd3))
      four = ~four;
    return {($countones(four) == 2) ? middle : ~middle, reverse4(four), reverse6(six)};
  endfunction

  // Encode one byte, or K28.5 when control is set. Returns {disparity_out, code}.
  function automatic logic [10:0] encode(input logic [7:0] data, input logic control,
                                         input logic positive);
    return encode_finish(encode_prepare(data, control), positive);
  endfunction

  function automatic logic [7:0] classify_six(input logic [5:0] six);
    logic [4:0] x;
    logic       known;
    logic       six_needs_negative, six_needs_positive;
    known = 1'b1;
    six_needs_negative = 1'b0;
    six_needs_positive = 1'b0;
    x = 5'd0;
    case (six)
      6'b100111, 6'b011000: x = 5'd0;
      6'b011101, 6'b100010: x = 5'd1;
      6'b101101, 6'b010010: x = 5'd2;
      6'b110001:            x = 5'd3;
      6'b110101, 6'b001010: x = 5'd4;
      6'b101001:            x = 5'd5;
      6'b011001:            x = 5'd6;
      6'b111000: begin x = 5'd7; six_needs_negative = 1'b1; end
      6'b000111: begin x = 5'd7; six_needs_positive = 1'b1; end
      6'b111001, 6'b000110: x = 5'd8;
      6'b100101:            x = 5'd9;
      6'b010101:            x = 5'd10;
      6'b110100:            x = 5'd11;
      6'b001101:            x = 5'd12;
      6'b101100:            x = 5'd13;
      6'b011100:            x = 5'd14;
      6'b010111, 6'b101000: x = 5'd15;
      6'b011011, 6'b100100: x = 5'd16;
      6'b100011:            x = 5'd17;
      6'b010011:            x = 5'd18;
      6'b110010:            x = 5'd19;
      6'b001011:            x = 5'd20;
      6'b101010:            x = 5'd21;
      6'b011010:            x = 5'd22;
      6'b111010, 6'b000101: x = 5'd23;
      6'b110011, 6'b001100: x = 5'd24;
      6'b100110:            x = 5'd25;
      6'b010110:            x = 5'd26;
      6'b110110, 6'b001001: x = 5'd27;
      6'b001110:            x = 5'd28;
      6'b101110, 6'b010001: x = 5'd29;
      6'b011110, 6'b100001: x = 5'd30;
      6'b101011, 6'b010100: x = 5'd31;
      default: known = 1'b0;
    endcase
    return {known, six_needs_negative, six_needs_positive, x};
  endfunction

  function automatic logic [6:0] classify_four(input logic [3:0] four);
    logic [2:0] y;
    logic       known;
    logic       alternate;
    logic       four_needs_negative, four_needs_positive;
    known = 1'b1;
    alternate = 1'b0;
    four_needs_negative = 1'b0;
    four_needs_positive = 1'b0;
    y = 3'd0;
    case (four)
      4'b1011, 4'b0100: y = 3'd0;
      4'b1001:          y = 3'd1;
      4'b0101:          y = 3'd2;
      4'b1100: begin y = 3'd3; four_needs_negative = 1'b1; end
      4'b0011: begin y = 3'd3; four_needs_positive = 1'b1; end
      4'b1101, 4'b0010: y = 3'd4;
      4'b1010:          y = 3'd5;
      4'b0110:          y = 3'd6;
      4'b1110, 4'b0001: y = 3'd7;
      4'b0111, 4'b1000: begin y = 3'd7; alternate = 1'b1; end
      default: known = 1'b0;
    endcase
    return {alternate, known, four_needs_negative, four_needs_positive, y};
  endfunction

  // Both halves of a code group are looked up in constant tables, so that
  // synthesis sees two small functions of their own bits. Written as case
  // statements with a default, the halves became sync resets of the class
  // register with a deep reset cone.
  function automatic logic [64*8-1:0] six_table();
    for (int value = 0; value < 64; value++)
      six_table[8 * value +: 8] = classify_six(6'(value));
  endfunction

  function automatic logic [16*7-1:0] four_table();
    for (int value = 0; value < 16; value++)
      four_table[7 * value +: 7] = classify_four(4'(value));
  endfunction

  localparam logic [64*8-1:0] SIX_CLASS = six_table();
  localparam logic [16*7-1:0] FOUR_CLASS = four_table();

  // Decoding is split in two so that the table lookup can be registered
  // ahead of the running disparity check. The class of a code group holds
  // {comma, comma_from_negative, known, six_plus, six_minus, six_needs_negative,
  // six_needs_positive, four_plus, four_minus, four_needs_negative,
  // four_needs_positive, data}. The data field of a comma is whatever the
  // tables give, because the check puts K28.5 in its place.
  function automatic logic [18:0] classify(input logic [9:0] code);
    logic [5:0] six;
    logic [3:0] four;
    logic [7:0] six_class;
    logic [6:0] four_class;
    logic       comma_negative, comma_positive;
    logic       alternate_due;
    logic       paired;
    comma_negative = code == 10'b0101111100;
    comma_positive = code == 10'b1010000011;
    six  = reverse6(code[5:0]);
    four = reverse4(code[9:6]);
    six_class = SIX_CLASS[8 * six +: 8];
    four_class = FOUR_CLASS[7 * four +: 7];

    // A .7 half is a code group only in the form that its 6b half calls
    // for. A weight-3 half follows negative disparity and a weight-1 half
    // positive, so its own weight says which rule applies.
    alternate_due = FOUR_WEIGHT_3[four] ? alternate_when_low(six_class[4:0]) : alternate_when_high(six_class[4:0]);
    paired = four_class[2:0] != 3'd7 || four_class[6] == alternate_due;

    return {comma_negative || comma_positive, comma_negative, six_class[7] && four_class[5] && paired,
            SIX_WEIGHT_4[six], SIX_WEIGHT_2[six], six_class[6], six_class[5],
            FOUR_WEIGHT_3[four], FOUR_WEIGHT_1[four], four_class[4], four_class[3],
            four_class[2:0], six_class[4:0]};
  endfunction

  // A classified group whose halves pair at neither running disparity,
  // such as 100111 1011, is no code group at all. It is taken from the
  // class register rather than the table lookup, to keep the lookup short.
  function automatic logic halves_pair(input logic [7:0] weights, input logic positive);
    logic middle;
    middle = weights[7] ? 1'b1 : weights[6] ? 1'b0 : positive;
    return !((weights[7] || weights[5]) && positive) && !((weights[6] || weights[4]) && !positive)
        && !((weights[3] || weights[1]) && middle) && !((weights[2] || weights[0]) && !middle);
  endfunction

  // Running disparity check of a classified code group. Returns {valid,
  // comma, disparity_out, data}. Only K28.5 is accepted as a control code,
  // and a comma sets the running disparity from its own form, so that the
  // receiver recovers its disparity at every frame start.
  function automatic logic [10:0] check(input logic [18:0] class_bits, input logic positive);
    logic ok;
    logic middle;
    if (class_bits[18])
      return {1'b1, 1'b1, class_bits[17], K28_5};
    ok = class_bits[16];
    if ((class_bits[15] || class_bits[13]) && positive) ok = 1'b0;
    if ((class_bits[14] || class_bits[12]) && !positive) ok = 1'b0;
    middle = class_bits[15] ? 1'b1 : class_bits[14] ? 1'b0 : positive;
    if ((class_bits[11] || class_bits[9]) && middle) ok = 1'b0;
    if ((class_bits[10] || class_bits[8]) && !middle) ok = 1'b0;
    return {ok, 1'b0, class_bits[11] ? 1'b1 : class_bits[10] ? 1'b0 : middle, class_bits[7:0]};
  endfunction

  function automatic logic [10:0] decode(input logic [9:0] code, input logic positive);
    return check(classify(code), positive);
  endfunction

  // Frame tick to {pair, tick within the five-tick group}. A table keeps the
  // divide by five out of the logic depth.
  function automatic logic [5:0] group_of(input logic [5:0] tick);
    case (tick)
      6'd0: return {3'd0, 3'd0};
      6'd1: return {3'd0, 3'd1};
      6'd2: return {3'd0, 3'd2};
      6'd3: return {3'd0, 3'd3};
      6'd4: return {3'd0, 3'd4};
      6'd5: return {3'd1, 3'd0};
      6'd6: return {3'd1, 3'd1};
      6'd7: return {3'd1, 3'd2};
      6'd8: return {3'd1, 3'd3};
      6'd9: return {3'd1, 3'd4};
      6'd10: return {3'd2, 3'd0};
      6'd11: return {3'd2, 3'd1};
      6'd12: return {3'd2, 3'd2};
      6'd13: return {3'd2, 3'd3};
      6'd14: return {3'd2, 3'd4};
      6'd15: return {3'd3, 3'd0};
      6'd16: return {3'd3, 3'd1};
      6'd17: return {3'd3, 3'd2};
      6'd18: return {3'd3, 3'd3};
      6'd19: return {3'd3, 3'd4};
      6'd20: return {3'd4, 3'd0};
      6'd21: return {3'd4, 3'd1};
      6'd22: return {3'd4, 3'd2};
      6'd23: return {3'd4, 3'd3};
      6'd24: return {3'd4, 3'd4};
      6'd25: return {3'd5, 3'd0};
      6'd26: return {3'd5, 3'd1};
      6'd27: return {3'd5, 3'd2};
      6'd28: return {3'd5, 3'd3};
      6'd29: return {3'd5, 3'd4};
      6'd30: return {3'd6, 3'd0};
      6'd31: return {3'd6, 3'd1};
      6'd32: return {3'd6, 3'd2};
      6'd33: return {3'd6, 3'd3};
      6'd34: return {3'd6, 3'd4};
      6'd35: return {3'd7, 3'd0};
      6'd36: return {3'd7, 3'd1};
      6'd37: return {3'd7, 3'd2};
      6'd38: return {3'd7, 3'd3};
      6'd39: return {3'd7, 3'd4};
      default: return 6'd0;
    endcase
  endfunction

  // Encoded align frame, bit 0 first, for either running disparity at the
  // comma and either value of the align request bit
  function automatic logic [159:0] align_frame_bits(input logic positive,
                                                     input logic [6:0] kind,
                                                     input logic request);
    frame_t     frame;
    logic [15:0] crc;
    logic [127:0] bytes;
    logic [10:0] coded;
    logic        disparity;
    frame = '{request, kind, ALIGN_FIELD, ALIGN_FIELD};
    crc = frame_crc(frame);
    bytes = {frame, crc, 8'h00};
    disparity = positive;
    coded = encode(K28_5, 1'b1, disparity);
    align_frame_bits[9:0] = coded[9:0];
    disparity = coded[10];
    for (int i = 1; i < 16; i++) begin
      coded = encode(bytes[127 - 8 * (i - 1) -: 8], 1'b0, disparity);
      align_frame_bits[10 * i +: 10] = coded[9:0];
      disparity = coded[10];
    end
  endfunction

endpackage

`default_nettype wire
