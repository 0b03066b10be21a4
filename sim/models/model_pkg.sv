// Link coding, CRC and frame helpers shared by the verification models
`timescale 1ps/1ps
package model_pkg;

  // Each testbench uses its own subset of these constants
  /* verilator lint_off UNUSEDPARAM */

  // Line timing in ps
  localparam longint BIT_PS = 2000;
  localparam longint TICK_PS = 8000;
  localparam longint BITS_PER_FRAME = 160;
  localparam longint TURNAROUND_BITS = 100;

  // Hub to crate types
  localparam logic [6:0] HUB_IDLE = 7'h01;
  localparam logic [6:0] HUB_SYNC = 7'h02;
  localparam logic [6:0] HUB_TRIGGER = 7'h03;
  localparam logic [6:0] HUB_MERGED = 7'h04;
  localparam logic [6:0] HUB_PING = 7'h05;
  localparam logic [6:0] HUB_RETURN_DELAY = 7'h06;
  localparam logic [6:0] HUB_CONFIG = 7'h07;
  localparam logic [6:0] HUB_ALIGN = 7'h08;
  localparam logic [6:0] HUB_MERGED_GROUP2 = 7'h09;

  // Crate to hub types
  localparam logic [6:0] CRATE_IDLE = 7'h41;
  localparam logic [6:0] CRATE_RESULT = 7'h42;
  localparam logic [6:0] CRATE_ECHO = 7'h43;
  localparam logic [6:0] CRATE_STATUS = 7'h44;
  localparam logic [6:0] CRATE_RESULT_GROUP2 = 7'h45;
  localparam logic [6:0] CRATE_ALIGN = 7'h48;

  // Configuration keys
  localparam logic [7:0] KEY_EPOCH_LENGTH = 8'h01;
  localparam logic [7:0] KEY_TRAINING = 8'h02;
  localparam logic [7:0] KEY_RESULTS = 8'h03;

  // Value bits of the results key
  localparam int RESULTS_BIT = 0;
  localparam int GROUP2_BIT = 1;

  localparam logic [47:0] ALIGN_PATTERN = 48'hB5B5_B5B5_B5B5;
  localparam logic [7:0] COMMA_BYTE = 8'hBC;

  // Frame check flags
  localparam int FLAG_CODE = 0;
  localparam int FLAG_DISPARITY = 1;
  localparam int FLAG_CONTROL = 2;
  localparam int FLAG_CRC = 3;
  localparam int FLAG_TYPE = 4;
  localparam int FLAG_TRUNCATED = 5;

  // Receiver type expectation
  localparam int EXPECT_ANY = 0;
  localparam int EXPECT_HUB_TO_CRATE = 1;
  localparam int EXPECT_CRATE_TO_HUB = 2;

  typedef struct packed {
    logic [7:0]  type_byte;
    logic [47:0] timestamp;
    logic [47:0] payload;
  } frame_t;

  // One decoded frame as seen on a line
  typedef struct packed {
    logic [63:0] first_bit_ps;
    logic [63:0] end_ps;
    logic [63:0] start_index;
    logic [31:0] gap_bits;
    logic [7:0]  type_byte;
    logic [47:0] timestamp;
    logic [47:0] payload;
    logic [15:0] crc;
    logic [7:0]  flags;
  } line_frame_t;

  // Crate model records
  typedef struct packed {
    logic [63:0] number;
    logic        numbered;
    logic [63:0] receive_index;
    logic [63:0] start_index;
    logic [15:0] return_delay;
    logic        align_request;
  } crate_schedule_t;

  typedef struct packed {
    logic [63:0] number;
    line_frame_t frame;
  } crate_received_t;

  typedef struct packed {
    logic [63:0] number;
    logic [63:0] start_ps;
    logic [63:0] start_index;
    logic [63:0] receive_index;
    logic [15:0] return_delay;
    logic [7:0]  type_byte;
    logic [47:0] timestamp;
    logic [47:0] payload;
    logic [15:0] crc_flip;
  } crate_sent_t;

  typedef struct packed {
    logic [63:0] number;
    logic [63:0] first_bit_ps;
    logic [7:0]  present;
    logic [39:0] epoch;
    logic [47:0] payload;
  } crate_merged_t;

  // CRC-16/CCITT-FALSE
  function automatic logic [15:0] crc16_update(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc;
    for (int i = 7; i >= 0; i--)
      value = (value[15] ^ data[i]) ? {value[14:0], 1'b0} ^ 16'h1021 : {value[14:0], 1'b0};
    return value;
  endfunction

  function automatic logic [15:0] frame_crc(input frame_t frame);
    logic [103:0] bytes;
    logic [15:0] crc;
    bytes = frame;
    crc = 16'hFFFF;
    for (int i = 12; i >= 0; i--)
      crc = crc16_update(crc, bytes[i*8 +: 8]);
    return crc;
  endfunction

  function automatic frame_t make_frame(input logic [7:0] type_byte, input logic [47:0] timestamp,
                                        input logic [47:0] payload);
    frame_t frame;
    frame.type_byte = type_byte;
    frame.timestamp = timestamp;
    frame.payload = payload;
    return frame;
  endfunction

  // 5b/6b sub-block as abcdei, column for negative running disparity
  function automatic logic [5:0] code6_negative(input logic [4:0] value);
    case (value)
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

  // 3b/4b sub-block as fghj, column for negative running disparity
  function automatic logic [3:0] code4_negative(input logic [2:0] value, input bit control, input bit alternate);
    if (control) begin
      case (value)
        3'd0: return 4'b1011;
        3'd1: return 4'b0110;
        3'd2: return 4'b1010;
        3'd3: return 4'b1100;
        3'd4: return 4'b1101;
        3'd5: return 4'b0101;
        3'd6: return 4'b1001;
        default: return 4'b0111;
      endcase
    end
    case (value)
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

  function automatic int ones6(input logic [5:0] code);
    int count;
    count = 0;
    for (int i = 0; i < 6; i++)
      count += int'(code[i]);
    return count;
  endfunction

  function automatic int ones4(input logic [3:0] code);
    int count;
    count = 0;
    for (int i = 0; i < 4; i++)
      count += int'(code[i]);
    return count;
  endfunction

  // Encode one byte. Returns {running disparity after, code group abcdeifghj}
  // with bit 9 (a) sent first. Disparity 1 means positive.
  function automatic logic [10:0] encode_8b10b(input logic [7:0] value, input bit control, input bit disparity);
    logic [5:0] code6;
    logic [3:0] code4;
    bit rd;
    bit alternate;
    int x;

    rd = disparity;
    x = int'(value[4:0]);
    code6 = (control && x == 28) ? 6'b001111 : code6_negative(value[4:0]);
    if (rd && ones6(code6) != 3)
      code6 = ~code6;
    else if (rd && code6 == 6'b111000)
      code6 = 6'b000111;
    if (ones6(code6) > 3)
      rd = 1;
    else if (ones6(code6) < 3)
      rd = 0;

    // A7 keeps the run length at five after these sub-blocks
    alternate = (!rd && (x == 17 || x == 18 || x == 20)) || (rd && (x == 11 || x == 13 || x == 14));
    code4 = code4_negative(value[7:5], control, alternate);
    if (rd && (ones4(code4) != 2 || code4 == 4'b1100))
      code4 = ~code4;
    else if (rd && control && x == 28 && ones4(code4) == 2)
      code4 = ~code4;
    if (ones4(code4) > 2)
      rd = 1;
    else if (ones4(code4) < 2)
      rd = 0;

    return {rd, code6, code4};
  endfunction

  // Decode table: {status[1:0], control, disparity after, byte}. Status 1 is a
  // valid group, 2 a group valid only at the other disparity, 0 not a group.
  logic [11:0] decode_table [0:2047];
  bit decode_table_ready = 0;

  function automatic void build_decode_table();
    logic [10:0] encoded;
    for (int i = 0; i < 2048; i++)
      decode_table[i] = 12'h000;
    for (int disparity = 0; disparity < 2; disparity++) begin
      for (int value = 0; value < 256 + 12; value++) begin
        logic [7:0] data;
        bit control;
        if (value < 256) begin
          data = 8'(value);
          control = 0;
        end else begin
          control = 1;
          if (value < 264)
            data = {3'(value - 256), 5'd28};
          else
            case (value)
              264: data = 8'hF7;
              265: data = 8'hFB;
              266: data = 8'hFD;
              default: data = 8'hFE;
            endcase
        end
        encoded = encode_8b10b(data, control, disparity[0]);
        decode_table[{disparity[0], encoded[9:0]}] = {2'd1, control, encoded[10], data};
      end
    end
    for (int disparity = 0; disparity < 2; disparity++)
      for (int code = 0; code < 1024; code++)
        if (decode_table[{disparity[0], 10'(code)}][11:10] == 2'd0 &&
            decode_table[{~disparity[0], 10'(code)}][11:10] == 2'd1)
          decode_table[{disparity[0], 10'(code)}] = {2'd2, decode_table[{~disparity[0], 10'(code)}][9:0]};
    decode_table_ready = 1;
  endfunction

  // Returns the table entry for one received group
  function automatic logic [11:0] decode_8b10b(input logic [9:0] code, input bit disparity);
    if (!decode_table_ready)
      build_decode_table();
    return decode_table[{disparity, code}];
  endfunction

  function automatic bit is_comma(input logic [9:0] code);
    return code == 10'b0011111010 || code == 10'b1100000101;
  endfunction

  // Serialise a frame: {disparity after, 160 line bits with the first bit at 159}.
  // crc_flip is XORed into the transmitted CRC.
  function automatic logic [160:0] encode_frame(input frame_t frame, input bit disparity,
                                                input logic [15:0] crc_flip);
    logic [127:0] bytes;
    logic [159:0] line;
    logic [10:0] encoded;
    bit rd;
    bytes = {COMMA_BYTE, frame, frame_crc(frame) ^ crc_flip};
    rd = disparity;
    for (int symbol = 0; symbol < 16; symbol++) begin
      encoded = encode_8b10b(bytes[(15 - symbol)*8 +: 8], symbol == 0, rd);
      rd = encoded[10];
      line[(15 - symbol)*10 +: 10] = encoded[9:0];
    end
    return {rd, line};
  endfunction

  // Result payload a crate returns for an epoch, also used by testbenches to predict it
  function automatic logic [47:0] result_payload(input int index, input longint epoch,
                                                 input int unsigned seed, input int group);
    logic [63:0] mix;
    mix = 64'(epoch) * 64'h9E37_79B9_7F4A_7C15;
    mix ^= {32'(index), seed} + 64'(group) * 64'hD1B5_4A32_D192_ED03;
    mix ^= mix >> 30;
    mix *= 64'hBF58_476D_1CE4_E5B9;
    mix ^= mix >> 27;
    mix *= 64'h94D0_49BB_1331_11EB;
    mix ^= mix >> 31;
    return mix[47:0];
  endfunction

  // Deterministic generator for the models' random knobs
  function automatic int unsigned next_random(input int unsigned state);
    return state * 32'd1664525 + 32'd1013904223;
  endfunction

endpackage
