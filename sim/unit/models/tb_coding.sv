`timescale 1ps/1ps
// 8b/10b, CRC, cable and line monitor checks
module tb_coding;
  import model_pkg::*;

  // Computed delays are never negative, and frame records are read in part
  /* verilator lint_off ZERODLY */
  /* verilator lint_off UNUSEDSIGNAL */

  int checks = 0;
  int failures = 0;
  string plant = "";

  function automatic void check(input bit condition, input string name, input string detail);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s: %s", name, detail);
    end
  endfunction

  // Published code groups, abcdei fghj
  function automatic void check_vector(input logic [7:0] value, input bit control, input bit disparity,
                                       input logic [9:0] expected, input string name);
    logic [9:0] encoded;
    encoded = 10'(encode_8b10b(value, control, disparity));
    check(encoded == expected, "code_vector", $sformatf("%s at RD%s gives %b, expected %b", name,
          disparity ? "+" : "-", encoded, expected));
  endfunction

  function automatic int ones(input logic [9:0] code);
    return $countones(code);
  endfunction

  // Byte, control flag and disparity for each of the 268 groups
  function automatic logic [8:0] group_value(input int number);
    if (number < 256)
      return {1'b0, 8'(number)};
    if (number < 264)
      return {1'b1, 3'(number - 256), 5'd28};
    case (number)
      264: return {1'b1, 8'hF7};
      265: return {1'b1, 8'hFB};
      266: return {1'b1, 8'hFD};
      default: return {1'b1, 8'hFE};
    endcase
  endfunction

  task automatic coding_checks();
    logic [10:0] encoded;
    logic [11:0] entry;
    logic [8:0] value;
    int valid_count;
    int longest_run;
    int run;
    int sum;
    int low_sum;
    int high_sum;
    int false_commas;
    int unsigned state;
    bit disparity;
    bit previous_bit;
    logic [39999:0] line;
    bit comma_symbol [0:3999];

    check_vector(8'hBC, 1, 0, plant == "vector" ? 10'b0011111001 : 10'b0011111010, "K28.5");
    check_vector(8'hBC, 1, 1, 10'b1100000101, "K28.5");
    check_vector(8'hB5, 0, 0, 10'b1010101010, "D21.5");
    check_vector(8'hB5, 0, 1, 10'b1010101010, "D21.5");
    check_vector(8'h00, 0, 0, 10'b1001110100, "D0.0");
    check_vector(8'h00, 0, 1, 10'b0110001011, "D0.0");
    check_vector(8'h4A, 0, 0, 10'b0101010101, "D10.2");
    check_vector(8'hFF, 0, 0, 10'b1010110001, "D31.7");
    check_vector(8'hFF, 0, 1, 10'b0101001110, "D31.7");
    check_vector(8'hEB, 0, 1, 10'b1101001000, "D11.7");
    check_vector(8'hEB, 0, 0, 10'b1101001110, "D11.7");
    check_vector(8'hF1, 0, 0, 10'b1000110111, "D17.7");
    check_vector(8'hF1, 0, 1, 10'b1000110001, "D17.7");
    check_vector(8'h67, 0, 0, 10'b1110001100, "D7.3");
    check_vector(8'h67, 0, 1, 10'b0001110011, "D7.3");
    check_vector(8'hFC, 1, 0, 10'b0011111000, "K28.7");
    check_vector(8'hF7, 1, 0, 10'b1110101000, "K23.7");
    check_vector(8'h3C, 1, 0, 10'b0011111001, "K28.1");

    // Every group: balance, disparity rule and decode
    for (int d = 0; d < 2; d++) begin
      valid_count = 0;
      for (int number = 0; number < 268; number++) begin
        value = group_value(number);
        encoded = encode_8b10b(value[7:0], value[8], d[0]);
        check(d == 0 ? (ones(encoded[9:0]) == 5 || ones(encoded[9:0]) == 6)
                     : (ones(encoded[9:0]) == 5 || ones(encoded[9:0]) == 4), "code_balance",
              $sformatf("%03x at RD%0d has %0d ones", value, d, ones(encoded[9:0])));
        check(ones(encoded[9:0]) == 5 ? encoded[10] == d[0] : encoded[10] == (ones(encoded[9:0]) > 5),
              "code_disparity", $sformatf("%03x at RD%0d", value, d));
        entry = decode_8b10b(encoded[9:0], d[0]);
        check(entry[11:10] == 2'd1 && entry[9] == value[8] && entry[7:0] == value[7:0] &&
              entry[8] == encoded[10], "code_decode", $sformatf("%03x at RD%0d decodes to %03x", value, d, entry));
      end
      for (int code = 0; code < 1024; code++)
        if (decode_8b10b(10'(code), d[0]) >> 10 == 12'd1)
          valid_count++;
      check(valid_count == 268, "code_count", $sformatf("%0d groups valid at RD%0d", valid_count, d));
    end

    // A long random stream: run length, digital sum and commas only where sent
    state = 32'h1234_5678;
    disparity = 0;
    for (int i = 0; i < 4000; i++) begin
      state = next_random(state);
      comma_symbol[i] = state[31:28] == 4'h0;
      encoded = comma_symbol[i] ? encode_8b10b(8'hBC, 1, disparity) : encode_8b10b(state[23:16], 0, disparity);
      disparity = encoded[10];
      line[39999 - 10*i -: 10] = encoded[9:0];
    end
    longest_run = 0;
    run = 0;
    sum = 0;
    low_sum = 0;
    high_sum = 0;
    previous_bit = 0;
    for (int i = 0; i < 40000; i++) begin
      run = (i > 0 && line[39999 - i] == previous_bit) ? run + 1 : 1;
      previous_bit = line[39999 - i];
      if (run > longest_run)
        longest_run = run;
      sum += line[39999 - i] ? 1 : -1;
      if (sum < low_sum)
        low_sum = sum;
      if (sum > high_sum)
        high_sum = sum;
    end
    check(longest_run <= 5, "code_run_length", $sformatf("run of %0d", longest_run));
    check(high_sum - low_sum <= 6, "code_digital_sum", $sformatf("sum spans %0d to %0d", low_sum, high_sum));
    false_commas = 0;
    for (int i = 0; i + 10 <= 40000; i++)
      if (is_comma(line[39999 - i -: 10]) && (i % 10 != 0 || !comma_symbol[i / 10]))
        false_commas++;
    check(false_commas == 0, "code_comma", $sformatf("%0d commas off symbol 0", false_commas));
  endtask

  // Receive decoder of the RTL against the code table
  // The table is written out here, abcdei for negative running disparity
  // and fghj for negative disparity before the 4b block, so that the
  // decoder is judged against the code and not against its own tables.
  function automatic logic [5:0] table_six(input int x);
    case (x)
      0: return 6'b100111;   1: return 6'b011101;   2: return 6'b101101;   3: return 6'b110001;
      4: return 6'b110101;   5: return 6'b101001;   6: return 6'b011001;   7: return 6'b111000;
      8: return 6'b111001;   9: return 6'b100101;  10: return 6'b010101;  11: return 6'b110100;
     12: return 6'b001101;  13: return 6'b101100;  14: return 6'b011100;  15: return 6'b010111;
     16: return 6'b011011;  17: return 6'b100011;  18: return 6'b010011;  19: return 6'b110010;
     20: return 6'b001011;  21: return 6'b101010;  22: return 6'b011010;  23: return 6'b111010;
     24: return 6'b110011;  25: return 6'b100110;  26: return 6'b010110;  27: return 6'b110110;
     28: return 6'b001110;  29: return 6'b101110;  30: return 6'b011110;  default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] table_four(input int y, input bit alternate);
    case (y)
      0: return 4'b1011;  1: return 4'b1001;  2: return 4'b0101;  3: return 4'b1100;
      4: return 4'b1101;  5: return 4'b1010;  6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  // D.x.y at running disparity rd: {disparity after, abcdeifghj}
  function automatic logic [10:0] table_group(input int x, input int y, input bit rd);
    logic [5:0] six;
    logic [3:0] four;
    bit middle;
    bit alternate;
    six = table_six(x);
    if ($countones(six) != 3) begin
      if (rd) six = ~six;
      middle = !rd;
    end else begin
      if (rd && x == 7) six = ~six;
      middle = rd;
    end

    // A7 only where P7 would make a run of five across the two blocks
    alternate = middle ? (x == 11 || x == 13 || x == 14) : (x == 17 || x == 18 || x == 20);
    four = table_four(y, alternate);
    if (middle && ($countones(four) != 2 || y == 3))
      four = ~four;
    return {$countones(four) == 2 ? middle : $countones(four) > 2, six, four};
  endfunction

  // abcdeifghj to the RTL's order, bit a in bit 0
  function automatic logic [9:0] wire_order(input logic [9:0] group);
    for (int i = 0; i < 10; i++) wire_order[i] = group[9 - i];
  endfunction

  task automatic decoder_checks();
    logic [9:0]  expected [2][1024];
    logic [10:0] group;
    logic [10:0] model_group;
    logic [10:0] decoded;
    logic [18:0] class_bits;
    logic [9:0]  code;
    int          table_bad;
    int          accepted_bad;
    int          rejected_bad;
    int          value_bad;
    int          shown;

    // The table against the model's encoder
    table_bad = 0;
    for (int d = 0; d < 2; d++)
      for (int value = 0; value < 256; value++) begin
        group = table_group(value % 32, value / 32, d[0]);
        model_group = encode_8b10b(8'(value), 0, d[0]);
        if (group != model_group) table_bad++;
      end
    check(table_bad == 0, "decoder_table", $sformatf("%0d groups differ from the model's encoder", table_bad));

    // Code groups at each disparity: {valid, disparity after, byte}
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < 1024; c++) expected[d][c] = '0;
      for (int value = 0; value < 256; value++) begin
        group = table_group(value % 32, value / 32, d[0]);
        expected[d][wire_order(group[9:0])] = {1'b1, group[10], 8'(value)};
      end
    end

    // Every word at each disparity. K28.5 of either form is a comma at
    // either disparity and sets the disparity from its own form.
    accepted_bad = 0;
    rejected_bad = 0;
    value_bad = 0;
    shown = 0;
    for (int c = 0; c < 1024; c++) begin
      code = 10'(c);
      class_bits = link_code_pkg::classify(code);
      if (code == 10'b0101111100 || code == 10'b1010000011) begin
        for (int d = 0; d < 2; d++) begin
          decoded = link_code_pkg::decode(code, d[0]);
          check(decoded[10:9] == 2'b11 && decoded[8] == (code == 10'b0101111100), "decoder_comma",
                $sformatf("K28.5 %b at RD%s decodes to %b", code, d[0] ? "+" : "-", decoded));
        end
        continue;
      end
      for (int d = 0; d < 2; d++) begin
        decoded = link_code_pkg::decode(code, d[0]);
        if (decoded[10] && !expected[d][c][9]) begin
          accepted_bad++;
          if (shown++ < 12)
            $display("FAIL decoder_accept: %b (abcdei fghj %b %b) at RD%s accepted as %02x, no code group there",
                     code, 6'(wire_order(code) >> 4), 4'(wire_order(code)), d[0] ? "+" : "-", decoded[7:0]);
        end else if (!decoded[10] && expected[d][c][9]) begin
          rejected_bad++;
          if (shown++ < 12)
            $display("FAIL decoder_reject: %b at RD%s rejected, D%0d.%0d", code, d[0] ? "+" : "-",
                     expected[d][c][4:0], expected[d][c][7:5]);
        end else if (decoded[10] && (decoded[9] || decoded[8:0] != expected[d][c][8:0])) begin
          value_bad++;
          if (shown++ < 12)
            $display("FAIL decoder_value: %b at RD%s gives %b, expected %b", code, d[0] ? "+" : "-",
                     decoded[9:0], {1'b0, expected[d][c][8:0]});
        end
      end
    end
    // The two wrong pairings of D.0 with the .7 forms
    decoded = link_code_pkg::decode(wire_order(10'b1001111000), 1'b0);
    class_bits = link_code_pkg::classify(wire_order(10'b1001111000));
    check(!decoded[10] && !class_bits[16], "decoder_pairing",
          $sformatf("100111 1000 at RD- gives %b, known %b, expected a code error", decoded, class_bits[16]));
    decoded = link_code_pkg::decode(wire_order(10'b0110000111), 1'b1);
    class_bits = link_code_pkg::classify(wire_order(10'b0110000111));
    check(!decoded[10] && !class_bits[16], "decoder_pairing",
          $sformatf("011000 0111 at RD+ gives %b, known %b, expected a code error", decoded, class_bits[16]));

    check(accepted_bad == 0, "decoder_accept", $sformatf("%0d words accepted that are no code group at that disparity",
          accepted_bad));
    check(rejected_bad == 0, "decoder_reject", $sformatf("%0d code groups rejected", rejected_bad));
    check(value_bad == 0, "decoder_value", $sformatf("%0d groups decoded to a wrong byte or disparity", value_bad));
  endtask

  // Error class of every word as the receiver decides it. Each word takes
  // the place of the low CRC byte of a frame that is otherwise valid, so
  // that nothing after it in the frame depends on the running disparity it
  // leaves, and the next comma resets that disparity.
  localparam int ACCEPTED = 0;
  localparam int DISPARITY_ERROR = 1;
  localparam int CODE_ERROR = 2;
  localparam logic [31:0] CLASS_TAG = 32'h8B10_C1A5;

  logic        receiver_clock = 1'b0;
  logic        receiver_reset = 1'b1;
  logic [3:0]  receiver_word = '0;
  logic [5:0]  receiver_slot_tick = '0;
  logic [23:0] receiver_tick = '0;
  logic        receiver_locked;
  logic [1:0]  receiver_bit_delay;
  logic [3:0]  receiver_aligned_word;
  logic        receiver_aligned_previous;
  logic [5:0]  receiver_frame_tick;
  logic        receiver_frame_tick_zero;
  logic        receiver_done;
  logic        receiver_accepted;
  logic        receiver_code_error;
  logic        receiver_disparity_error;
  logic        receiver_crc_error;
  hub_pkg::frame_t receiver_frame;
  logic [23:0] receiver_start_tick;
  logic        receiver_type_done;
  logic        receiver_type_ok;
  logic [7:0]  receiver_type_byte;
  logic [23:0] receiver_type_start_tick;

  link_receiver receiver (
    .clk(receiver_clock),
    .rst(receiver_reset),
    .raw_word(receiver_word),
    .slot_tick(receiver_slot_tick),
    .tick_low(receiver_tick),
    .search(1'b0),
    .grid_mode(1'b0),
    .locked(receiver_locked),
    .bit_delay(receiver_bit_delay),
    .aligned_word(receiver_aligned_word),
    .aligned_previous(receiver_aligned_previous),
    .frame_tick(receiver_frame_tick),
    .frame_tick_zero(receiver_frame_tick_zero),
    .frame_done(receiver_done),
    .frame_accepted(receiver_accepted),
    .frame_code_error(receiver_code_error),
    .frame_disparity_error(receiver_disparity_error),
    .frame_crc_error(receiver_crc_error),
    .frame(receiver_frame),
    .frame_start_tick(receiver_start_tick),
    .type_done(receiver_type_done),
    .type_ok(receiver_type_ok),
    .type_byte(receiver_type_byte),
    .type_start_tick(receiver_type_start_tick)
  );

  // Frames seen by the receiver, {code, disparity, CRC} errors per word
  int          class_seen [2][1024];
  logic [2:0]  class_errors [2][1024];
  int          plain_seen;
  int          plain_accepted;

  // K28.0 to K28.7, K23.7, K27.7, K29.7 and K30.7 at negative running
  // disparity all open with a weight-4 half, so the 4b half takes its
  // positive form and .7 its alternate. The positive forms are complements.
  function automatic logic [9:0] table_control(input int x, input int y, input bit rd);
    logic [5:0] six;
    logic [3:0] four;
    six = x == 28 ? 6'b001111 : table_six(x);
    four = table_four(y, 1'b1);
    if ($countones(four) != 2 || y == 3)
      four = ~four;
    return rd ? ~{six, four} : {six, four};
  endfunction

  // Comma, the frame, the high CRC byte and then the word, with the comma
  // form chosen so that the word meets running disparity rd. Returns
  // {found, line bits with bit 0 first}.
  function automatic logic [160:0] class_frame(input frame_t frame, input logic [9:0] word, input bit rd);
    logic [15:0]  crc;
    logic [119:0] bytes;
    logic [10:0]  coded;
    logic [159:0] bits;
    bit           disparity;
    crc = frame_crc(frame);
    bytes = {COMMA_BYTE, frame, crc[15:8]};
    bits = '0;
    for (int start = 0; start < 2; start++) begin
      disparity = start[0];
      for (int s = 0; s < 15; s++) begin
        coded = encode_8b10b(bytes[119 - 8 * s -: 8], s == 0, disparity);
        bits[10 * s +: 10] = wire_order(coded[9:0]);
        disparity = coded[10];
      end
      if (disparity == rd) begin
        bits[159:150] = word;
        return {1'b1, bits};
      end
    end
    return {1'b0, bits};
  endfunction

  // One frame into the receiver, four bits a tick, bit 0 first
  task automatic receiver_send(input logic [159:0] bits);
    logic [47:0] stamp;
    for (int w = 0; w < 40; w++) begin
      receiver_word = bits[4 * w +: 4];
      receiver_slot_tick = 6'(w);
      receiver_tick++;
      #1 receiver_clock = 1'b1;
      #1 receiver_clock = 1'b0;
      if (receiver_done) begin
        stamp = receiver_frame.timestamp;
        if (stamp[47:16] == CLASS_TAG) begin
          class_seen[stamp[10]][stamp[9:0]]++;
          class_errors[stamp[10]][stamp[9:0]] = {receiver_code_error, receiver_disparity_error, receiver_crc_error};
        end else if (stamp[47:16] == 32'd0) begin
          plain_seen++;
          plain_accepted += int'(receiver_accepted);
        end
      end
    end
  endtask

  task automatic class_checks();
    logic [9:0]   data_group [2][1024];
    bit           control_group [2][1024];
    logic [7:0]   crc_low [2][1024];
    logic [10:0]  group;
    logic [10:0]  model_group;
    logic [8:0]   value;
    logic [160:0] built;
    logic [15:0]  crc;
    logic [9:0]   shown_code;
    logic [2:0]   wanted;
    frame_t       frame;
    int           kind [2][1024];
    int           table_count [2][3];
    int           receiver_count [2][3];
    int           got;
    int           control_bad;
    int           overlap;
    int           unbuilt;
    int           unseen;
    int           class_bad;
    int           shown;
    string        class_name [3];
    class_name = '{"accepted", "a disparity error", "a code error"};

    // Data groups from the code table, control groups from their own rule,
    // both held in the receiver's bit order
    control_bad = 0;
    overlap = 0;
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < 1024; c++) begin
        data_group[d][c] = '0;
        control_group[d][c] = 1'b0;
      end
      for (int number = 0; number < 256; number++) begin
        group = table_group(number % 32, number / 32, d[0]);
        data_group[d][wire_order(group[9:0])] = {1'b1, group[10], 8'(number)};
      end
      for (int number = 256; number < 268; number++) begin
        value = group_value(number);
        model_group = encode_8b10b(value[7:0], 1'b1, d[0]);
        if (table_control(int'(value[4:0]), int'(value[7:5]), d[0]) != model_group[9:0])
          control_bad++;
        control_group[d][wire_order(table_control(int'(value[4:0]), int'(value[7:5]), d[0]))] = 1'b1;
      end
    end
    for (int c = 0; c < 1024; c++)
      if ((control_group[0][c] || control_group[1][c]) && (data_group[0][c][9] || data_group[1][c][9]))
        overlap++;
    check(control_bad == 0 && overlap == 0, "decoder_table",
          $sformatf("%0d control groups differ from the model's encoder, %0d words both data and control",
                    control_bad, overlap));

    // Expected class: a data group at this disparity is accepted, a data
    // group only at the other one is a disparity error, and any control
    // group or other word is a code error
    for (int d = 0; d < 2; d++) begin
      for (int k = 0; k < 3; k++) table_count[d][k] = 0;
      for (int c = 0; c < 1024; c++) begin
        if (data_group[d][c][9])
          kind[d][c] = ACCEPTED;
        else if (data_group[1 - d][c][9] && !control_group[0][c] && !control_group[1][c])
          kind[d][c] = DISPARITY_ERROR;
        else
          kind[d][c] = CODE_ERROR;
        if (plant == "class" && 10'(c) == wire_order(10'b1001111011))
          kind[d][c] = DISPARITY_ERROR;
        table_count[d][kind[d][c]]++;
      end
    end

    // Receiver out of reset, locked on plain frames, then one frame per
    // word at each disparity and plain frames to follow
    plain_seen = 0;
    plain_accepted = 0;
    for (int d = 0; d < 2; d++)
      for (int c = 0; c < 1024; c++) begin
        class_seen[d][c] = 0;
        class_errors[d][c] = '0;
      end
    for (int i = 0; i < 4; i++) begin
      receiver_tick++;
      #1 receiver_clock = 1'b1;
      #1 receiver_clock = 1'b0;
    end
    receiver_reset = 1'b0;
    unbuilt = 0;
    for (int i = 0; i < 4; i++) begin
      frame = make_frame({1'b0, CRATE_IDLE}, 48'(i), 48'h5A5A_0000_0000 + 48'(i));
      built = class_frame(frame, 10'b0, 1'b0);
      crc = frame_crc(frame);
      group = encode_8b10b(crc[7:0], 1'b0, 1'b0);
      receiver_send({wire_order(group[9:0]), built[149:0]});
    end
    check(receiver_locked && plain_accepted >= 1, "decoder_receiver",
          $sformatf("receiver locked %b, %0d plain frames seen, %0d accepted", receiver_locked, plain_seen,
                    plain_accepted));
    for (int d = 0; d < 2; d++)
      for (int c = 0; c < 1024; c++) begin
        frame = make_frame({1'b0, CRATE_IDLE}, {CLASS_TAG, 5'd0, d[0], 10'(c)}, {16'h5A5A, 22'd0, 10'(c)});
        crc = frame_crc(frame);
        crc_low[d][c] = crc[7:0];
        built = class_frame(frame, 10'(c), d[0]);
        unbuilt += int'(!built[160]);
        receiver_send(built[159:0]);
      end
    // The last frame is still in the decoder when its send ends
    plain_seen = 0;
    plain_accepted = 0;
    for (int i = 0; i < 3; i++) begin
      frame = make_frame({1'b0, CRATE_IDLE}, 48'(i), 48'h5A5A_0000_0000 + 48'(i));
      built = class_frame(frame, 10'b0, 1'b0);
      crc = frame_crc(frame);
      group = encode_8b10b(crc[7:0], 1'b0, 1'b0);
      receiver_send({wire_order(group[9:0]), built[149:0]});
    end
    check(unbuilt == 0 && plain_seen == 2 && plain_accepted == 2, "decoder_receiver",
          $sformatf("%0d frames not built, %0d plain frames seen and %0d accepted after the words", unbuilt,
                    plain_seen, plain_accepted));

    // Receiver's class against the table. A word that passes both code
    // checks stands as the low CRC byte, so it gives a CRC error unless its
    // byte happens to match.
    unseen = 0;
    class_bad = 0;
    shown = 0;
    for (int d = 0; d < 2; d++) begin
      for (int k = 0; k < 3; k++) receiver_count[d][k] = 0;
      for (int c = 0; c < 1024; c++) begin
        if (class_seen[d][c] != 1) begin
          unseen++;
          continue;
        end
        case (class_errors[d][c])
          3'b000, 3'b001: got = ACCEPTED;
          3'b010: got = DISPARITY_ERROR;
          3'b100: got = CODE_ERROR;
          default: got = -1;
        endcase
        if (got >= 0)
          receiver_count[d][got]++;
        wanted = kind[d][c] == CODE_ERROR ? 3'b100 : kind[d][c] == DISPARITY_ERROR ? 3'b010
               : {2'b00, data_group[d][c][7:0] != crc_low[d][c]};
        if (class_errors[d][c] != wanted) begin
          class_bad++;
          shown_code = wire_order(10'(c));
          if (shown++ < 12)
            $display("FAIL decoder_class: %b %b at RD%s gives code %b, disparity %b, CRC %b error, expected %s",
                     shown_code[9:4], shown_code[3:0], d[0] ? "+" : "-", class_errors[d][c][2], class_errors[d][c][1],
                     class_errors[d][c][0], class_name[kind[d][c]]);
        end
      end
      $display("classes at RD%s: table %0d accepted, %0d disparity errors, %0d code errors; receiver %0d, %0d, %0d",
               d[0] ? "+" : "-", table_count[d][ACCEPTED], table_count[d][DISPARITY_ERROR], table_count[d][CODE_ERROR],
               receiver_count[d][ACCEPTED], receiver_count[d][DISPARITY_ERROR], receiver_count[d][CODE_ERROR]);
    end
    check(unseen == 0, "decoder_receiver", $sformatf("%0d word frames not seen exactly once", unseen));
    check(class_bad == 0, "decoder_class", $sformatf("%0d of 2048 words given the wrong class", class_bad));
  endtask

  task automatic crc_checks();
    logic [15:0] crc;
    string text;
    frame_t frame;
    hub_pkg::frame_t contract_frame;
    int unsigned state;
    text = "123456789";
    crc = 16'hFFFF;
    for (int i = 0; i < text.len(); i++)
      crc = crc16_update(crc, text[i]);
    check(crc == 16'h29B1, "crc_check_value", $sformatf("%04x", crc));

    // The contract package must agree with the model
    state = 32'hC0FF_EE00;
    for (int i = 0; i < 200; i++) begin
      state = next_random(state);
      frame.type_byte = state[31:24];
      state = next_random(state);
      frame.timestamp = {state, 16'(i)};
      state = next_random(state);
      frame.payload = {16'(i * 7), state};
      contract_frame = hub_pkg::frame_t'(frame);
      check(frame_crc(frame) == hub_pkg::frame_crc(contract_frame), "crc_contract",
            $sformatf("frame %0d", i));
    end
  endtask

  // Cable: delay, drift and jitter on a plain clock
  logic cable_in = 1'b0;
  wire cable_out;
  model_cable cable (.a(cable_in), .b(cable_out));
  longint sent_times[$];
  longint expected_delays[$];
  longint worst_error;
  longint below;
  longint above;

  initial
    forever begin
      longint error;
      @(cable_out);
      if (sent_times.size() > 0) begin
        error = $time - sent_times.pop_front() - expected_delays.pop_front();
        if (error > worst_error)
          worst_error = error;
        if (-error > worst_error)
          worst_error = -error;
        below += longint'(error < 0);
        above += longint'(error > 0);
      end
    end

  task automatic cable_checks();
    real expected;
    // Let the output settle from its power-up value before timing edges
    #(1000);
    cable.set_delay(10_000);
    for (int phase = 0; phase < 3; phase++) begin
      worst_error = 0;
      if (phase == 1)
        cable.set_drift(2000.0);
      if (phase == 2) begin
        cable.set_drift(-3000.0);
        cable.jitter_ps = 50;
      end
      below = 0;
      above = 0;
      for (int i = 0; i < 1250; i++) begin
        sent_times.push_back($time);
        expected = cable.current_delay_ps();
        expected_delays.push_back(longint'(expected));
        cable_in = ~cable_in;
        #(4000);
      end
      check(phase < 2 ? worst_error <= 1 : worst_error <= 51, "cable_delay",
            $sformatf("phase %0d: worst error %0d ps", phase, worst_error));
      if (phase == 2)
        check(below > 100 && above > 100, "cable_jitter", $sformatf("%0d early, %0d late", below, above));
    end
    check(cable.current_delay_ps() > 4999.0 && cable.current_delay_ps() < 5001.0, "cable_drift",
          $sformatf("delay %0.1f ps after +10 ns and -15 ns of drift", cable.current_delay_ps()));
    cable.jitter_ps = 0;
    cable.set_drift(0.0);

    // Skew adds to the delay, and a cut line holds its level and drops edges
    #(20_000);
    cable.skew_ps = 700;
    worst_error = 0;
    for (int i = 0; i < 20; i++) begin
      sent_times.push_back($time);
      expected_delays.push_back(longint'(cable.current_delay_ps()));
      cable_in = ~cable_in;
      #(4000);
    end
    #(20_000);
    check(worst_error <= 1 && cable.current_delay_ps() > 5699.0 && cable.current_delay_ps() < 5701.0,
          "cable_skew", $sformatf("worst error %0d ps", worst_error));
    cable.cut_line(1'b1);
    sent_times.delete();
    expected_delays.delete();
    for (int i = 0; i < 20; i++) begin
      cable_in = ~cable_in;
      #(4000);
      check(cable_out === 1'b1, "cable_cut", "output moved while cut");
    end
    cable.reconnect();
    sent_times.push_back($time);
    expected_delays.push_back(longint'(cable.current_delay_ps()));
    cable_in = ~cable_in;
    #(20_000);
    check(sent_times.size() == 0 && cable_out === cable_in, "cable_cut", "no edge after reconnect");
    cable.skew_ps = 0;
  endtask

  // Frame source, drifting cable and two monitors
  logic source_clock;

  initial
    source_clock = 1'b1;
  logic source_line = 1'b0;
  wire far_line;
  model_cable link (.a(source_line), .b(far_line));
  model_line_monitor #(.USE_REF_CLK(1)) near_monitor (.line(source_line), .ref_clk(source_clock));
  model_line_monitor #(.USE_REF_CLK(0)) far_monitor (.line(far_line), .ref_clk(1'b0));
  longint frame_starts[$];
  longint frame_delays[$];
  bit source_running = 0;

  always #4000 source_clock = ~source_clock;

  initial begin
    logic [160:0] encoded;
    bit disparity;
    int unsigned state;
    frame_t frame;
    real delay;
    disparity = 0;
    state = 32'h0BAD_F00D;
    wait (source_running);
    @(posedge source_clock);
    forever begin
      state = next_random(state);
      frame = make_frame({1'b0, CRATE_RESULT}, 48'(frame_starts.size()), {state, 16'h5A5A});
      encoded = encode_frame(frame, disparity, 16'h0000);
      disparity = encoded[160];
      frame_starts.push_back($time);
      delay = link.current_delay_ps();
      frame_delays.push_back(longint'(delay));
      for (int i = 159; i >= 0; i--) begin
        source_line = encoded[i];
        #(2000);
      end
    end
  end

  task automatic monitor_checks();
    line_frame_t frame;
    longint error;
    longint index;
    link.set_delay(37_000);
    link.jitter_ps = 30;
    source_running = 1;
    #(2_000_000);
    link.set_drift(1500.0);
    #(8_000_000);
    link.set_drift(-1500.0);
    #(16_000_000);
    link.set_drift(0.0);
    #(2_000_000);

    check(near_monitor.frames_seen > 80 && near_monitor.frames_bad == 0 && near_monitor.gap_frames == 0,
          "monitor_reference", $sformatf("%0d frames, %0d bad", near_monitor.frames_seen, near_monitor.frames_bad));
    check(far_monitor.frames_seen > 80 && far_monitor.frames_bad == 0 && far_monitor.gap_frames == 0,
          "monitor_drift", $sformatf("%0d frames, %0d bad, %0d gaps", far_monitor.frames_seen,
          far_monitor.frames_bad, far_monitor.gap_frames));
    worst_error = 0;
    for (int i = 0; i < far_monitor.frame_count(); i++) begin
      frame = far_monitor.frame_at(i);
      index = longint'(frame.timestamp);
      error = longint'(frame.first_bit_ps) - frame_starts[index] - frame_delays[index];
      if (error < 0)
        error = -error;
      if (error > worst_error)
        worst_error = error;
      check(frame.payload[15:0] == 16'h5A5A, "monitor_fields", $sformatf("frame %0d", i));
    end
    check(worst_error < 150, "monitor_timing", $sformatf("first bit off by up to %0d ps", worst_error));
    for (int i = 0; i < near_monitor.frame_count(); i++) begin
      frame = near_monitor.frame_at(i);
      index = longint'(frame.timestamp);
      check(longint'(frame.first_bit_ps) == frame_starts[index] &&
            longint'(frame.end_ps) == frame_starts[index] + 320_000, "monitor_reference_timing",
            $sformatf("frame %0d", i));
    end
  endtask

  initial begin
    if ($value$plusargs("plant=%s", plant))
      $display("planted fault: %s", plant);
    coding_checks();
    decoder_checks();
    class_checks();
    crc_checks();
    cable_checks();
    monitor_checks();
    if (checks < 1000)
      failures++;
    $display("%0d checks, %0d failed", checks, failures);
    if (failures > 0)
      $fatal(1, "tb_coding FAILED");
    $display("tb_coding PASSED");
    $finish;
  end

  initial begin
    #(100_000_000);
    $fatal(1, "tb_coding timed out");
  end

endmodule
