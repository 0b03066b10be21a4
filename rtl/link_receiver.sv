// Crate link receiver: word alignment, symbol gearing, 8b/10b decode and frame check
//
// The raw four-bit words from the gearbox are delayed by 0 to 3 bits so that
// a frame starts on bit 0 of a word, and the frame start is kept as a tick
// number within the slot. A comma search finds both by looking for K28.5 at
// every bit offset and locks when it sees the same position in two frames in
// a row. In grid mode the position is the fixed receive grid instead. Two
// symbols complete in every five ticks and share one decoder.
`default_nettype none
module link_receiver
  import hub_pkg::*;
  import link_code_pkg::*;
#(
  parameter int GRID_START_TICK = 18,
  parameter logic FROM_HUB = 1'b0,
  // Set, frame_start_tick is the tick of the comma's decode, and the user
  // takes off RX_DECODE_TICKS in its own arithmetic
  parameter logic START_AT_DECODE = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  raw_word,
  input  logic [5:0]  slot_tick,
  input  logic [23:0] tick_low,

  input  logic        search,
  input  logic        grid_mode,
  output logic        locked,
  output logic [1:0]  bit_delay,

  output logic [3:0]  aligned_word,
  output logic        aligned_previous,
  output logic [5:0]  frame_tick,
  output logic        frame_tick_zero,

  output logic        frame_done,
  output logic        frame_accepted,
  output logic        frame_code_error,
  output logic        frame_disparity_error,
  output logic        frame_crc_error,
  output frame_t      frame,
  output logic [23:0] frame_start_tick,

  // Type symbol of the frame in progress, 36 ticks ahead of frame_done
  output logic        type_done,
  output logic        type_ok,
  output logic [7:0]  type_byte,
  output logic [23:0] type_start_tick
);

  // Raw history, oldest word in the low bits
  logic [3:0] raw0, raw1, raw2, raw3;
  logic [15:0] history;

  always_ff @(posedge clk) begin
    raw0 <= raw_word;
    raw1 <= raw0;
    raw2 <= raw1;
    raw3 <= raw2;
  end

  assign history = {raw0, raw1, raw2, raw3};

  // Comma search
  logic [1:0] comma_offset;
  logic       comma_found;
  logic [1:0] candidate_delay;
  logic [5:0] candidate_start;
  logic       candidate_valid;
  logic [1:0] found_delay;
  logic [5:0] found_start;
  logic [1:0] search_delay;
  logic [5:0] search_start;
  logic [6:0] start_sum;
  logic       comma_seen;
  logic [1:0] seen_delay;
  logic [5:0] seen_start;

  // Matches are registered with the tick they were seen in
  logic [3:0] comma_match;
  logic [5:0] match_tick;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++)
      comma_match[j] <= history[j +: 10] == 10'b0101111100 || history[j +: 10] == 10'b1010000011;
    match_tick <= slot_tick;
  end

  always_comb begin
    comma_found = 1'b0;
    comma_offset = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (comma_match[j]) begin
        comma_found = 1'b1;
        comma_offset = 2'(j);
      end
    end
    found_delay = 2'(3'd4 - {1'b0, comma_offset});
    // The comma began in raw3, which reached the aligned output two ticks
    // before the match, or one tick before when it is delayed into the
    // next word.
    start_sum = 7'(match_tick) + 7'd38 + ((comma_offset != 2'd0) ? 7'd1 : 7'd0);
    found_start = (start_sum >= 7'd40) ? 6'(start_sum - 7'd40) : 6'(start_sum);
  end

  always_ff @(posedge clk) begin
    if (rst || search) begin
      locked <= 1'b0;
      candidate_valid <= 1'b0;
      search_delay <= 2'd0;
      search_start <= 6'd0;
      candidate_delay <= 2'd0;
      candidate_start <= 6'd0;
    end else if (!locked && comma_seen) begin
      if (candidate_valid && candidate_delay == seen_delay && candidate_start == seen_start) begin
        locked <= 1'b1;
        search_delay <= seen_delay;
        search_start <= seen_start;
      end else begin
        candidate_valid <= 1'b1;
        candidate_delay <= seen_delay;
        candidate_start <= seen_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      comma_seen <= 1'b0;
    else
      comma_seen <= comma_found && !search;
    seen_delay <= found_delay;
    seen_start <= found_start;
  end

  logic [5:0] start_tick;
  assign bit_delay  = grid_mode ? 2'd0 : search_delay;
  assign start_tick = grid_mode ? 6'(GRID_START_TICK) : search_start;

  // Bit aligner
  logic [7:0] pair;
  logic [6:0] tick_sum;
  logic [5:0] tick_early;
  logic [2:0] group_index;
  logic       capture_even;
  logic       capture_odd;

  // Group and capture flags of every frame tick in one table, so that its
  // output goes straight into registers
  function automatic logic [5*64-1:0] capture_table();
    logic [5:0] entry;
    for (int tick = 0; tick < 64; tick++) begin
      entry = group_of(6'(tick));
      capture_table[5 * tick +: 5] = {entry[5:3], entry[2:0] == 3'd2, entry[2:0] == 3'd4};
    end
  endfunction

  localparam logic [5*64-1:0] CAPTURE_OF = capture_table();

  assign pair = {raw0, raw1};
  // Frame tick worked out a tick early, so that its group split is registered
  assign tick_sum = 7'(slot_tick) + 7'd42 - 7'(start_tick);

  always_ff @(posedge clk) begin
    aligned_word <= pair[4 - bit_delay +: 4];
    aligned_previous <= aligned_word[3];
    if (tick_sum >= 7'd80)
      tick_early <= 6'(tick_sum - 7'd80);
    else if (tick_sum >= 7'd40)
      tick_early <= 6'(tick_sum - 7'd40);
    else
      tick_early <= 6'(tick_sum);
    frame_tick <= tick_early;
    frame_tick_zero <= tick_early == 6'd0;
    {group_index, capture_even, capture_odd} <= CAPTURE_OF[5 * tick_early +: 5];
  end

  // Symbol capture, two per five ticks
  logic [11:0] window;
  logic        symbol_valid;
  logic [3:0]  symbol_index;
  logic [9:0]  symbol_code;

  logic [7:0] window_history;

  assign window = {aligned_word, window_history};

  always_ff @(posedge clk)
    window_history <= {aligned_word, window_history[7:4]};


  // The code group is taken in every tick, and only the index and the valid
  // flag follow the group position. The choice between the two windows
  // comes straight from a register, which keeps the group position out of
  // the class lookup's depth.
  always_ff @(posedge clk) begin
    symbol_valid <= capture_even || capture_odd;
    symbol_code <= capture_odd ? window[11:2] : window[9:0];
    if (capture_even || capture_odd)
      symbol_index <= {group_index, capture_odd};
  end

  // Decode. A group leaves the decoder three ticks after its capture, and a
  // frame's start is counted two ticks before the capture of its comma.

  logic        decoded_valid;
  logic [3:0]  decoded_index;
  logic [7:0]  decoded_data;
  logic        decoded_comma;
  logic        decoded_ok;
  logic        decoded_known;
  logic        disparity;
  logic [10:0] decode_result;

  // Table lookup, then the running disparity check a tick later
  logic [18:0] symbol_class;
  logic        classed_valid;
  logic [3:0]  classed_index;

  always_ff @(posedge clk) begin
    if (rst)
      classed_valid <= 1'b0;
    else
      classed_valid <= symbol_valid;
    symbol_class <= classify(symbol_code);
    classed_index <= symbol_index;
  end

  assign decode_result = check(symbol_class, disparity);

  always_ff @(posedge clk) begin
    if (rst) begin
      decoded_valid <= 1'b0;
      disparity <= 1'b0;
    end else begin
      decoded_valid <= classed_valid;
      if (classed_valid) begin
        decoded_index <= classed_index;
        decoded_data  <= decode_result[7:0];
        decoded_comma <= decode_result[9];
        decoded_ok    <= decode_result[10];
        decoded_known <= symbol_class[18] || symbol_class[16] && (halves_pair(symbol_class[15:8], 1'b0) || halves_pair(symbol_class[15:8], 1'b1));
        disparity     <= decode_result[8];
      end
    end
  end

  // Frame assembly and check
  // A code group found in neither table, or a control code out of place,
  // is a code error. A known group that breaks the running disparity is a
  // disparity error. The frame start is taken from the tick count, which
  // advances by one every tick, instead of being carried down the decoder.
  logic [15:0] crc;
  logic [15:0] received_crc;
  logic        code_bad;
  logic        disparity_bad;
  logic [103:0] fields;
  logic        kind_expected;
  logic [23:0] assembled_start_tick;

  always_ff @(posedge clk) begin
    if (decoded_valid) begin
      if (decoded_index == 4'd0) begin
        code_bad <= !decoded_known || !decoded_comma;
        disparity_bad <= decoded_known && !decoded_ok;
        crc <= 16'hFFFF;
        assembled_start_tick <= START_AT_DECODE ? tick_low : tick_low - 24'(RX_DECODE_TICKS);
      end else begin
        if (!decoded_known || decoded_comma)
          code_bad <= 1'b1;
        if (decoded_known && !decoded_ok)
          disparity_bad <= 1'b1;
        if (decoded_index <= 4'd13) begin
          fields <= {fields[95:0], decoded_data};
          crc <= crc16_byte(crc, decoded_data);
        end else begin
          received_crc <= {received_crc[7:0], decoded_data};
        end
      end
    end
  end

  // Type symbol with the comma before it, handed on at once
  always_ff @(posedge clk) begin
    if (rst)
      type_done <= 1'b0;
    else
      type_done <= decoded_valid && decoded_index == 4'd1;
    if (decoded_valid && decoded_index == 4'd1) begin
      type_ok <= !code_bad && !disparity_bad && decoded_known && !decoded_comma && decoded_ok;
      type_byte <= decoded_data;
    end
  end

  assign type_start_tick = assembled_start_tick;

  // Accept decision a tick after the last code group
  frame_t assembled;
  logic   assembled_done;

  assign assembled = fields;
  // A hub below another hub receives the hub-to-crate types
  if (FROM_HUB) begin : g_from_hub
    assign kind_expected = assembled.kind >= HT_IDLE && assembled.kind <= HT_MERGED_GROUP2;
  end else begin : g_from_crate
    assign kind_expected = !assembled.align_request &&
                           (assembled.kind == CT_IDLE || assembled.kind == CT_RESULT || assembled.kind == CT_ECHO ||
                            assembled.kind == CT_STATUS || assembled.kind == CT_RESULT_GROUP2 ||
                            assembled.kind == CT_ALIGN);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      assembled_done <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      assembled_done <= decoded_valid && decoded_index == 4'd15;
      frame_done <= assembled_done;
    end
    if (assembled_done) begin
      frame_accepted <= !code_bad && !disparity_bad && received_crc == crc && kind_expected;
      frame_code_error <= code_bad;
      frame_disparity_error <= !code_bad && disparity_bad;
      frame_crc_error <= !code_bad && !disparity_bad && received_crc != crc;
      frame <= assembled;
      frame_start_tick <= assembled_start_tick;
    end
  end

endmodule

`default_nettype wire
