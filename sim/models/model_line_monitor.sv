`timescale 1ps/1ps
// Serial line observer for 500 Mb/s 8b/10b links.
// Bits are sampled either on a reference clock that marks the first bit of
// every tick or on a grid recovered from the line's own transitions. Frames
// are cut at K28.5 commas, checked for code, disparity, control, CRC and type
// errors and logged with the times of their first and last bits at the tap.
module model_line_monitor #(
  parameter bit USE_REF_CLK = 0
) (
  input logic line,
  input logic ref_clk
);
  import model_pkg::*;

  // Computed delays are never negative, and a zero delay is harmless
  /* verilator lint_off ZERODLY */

  // Observations below are read by testbenches through the hierarchy
  /* verilator lint_off UNUSEDSIGNAL */

  // Knobs
  longint ref_offset_ps = 0;
  longint sample_ps = 1000;
  int tracking_shift = 3;
  int expect_types = EXPECT_ANY;
  longint hazard_window_ps = 100;
  int keep_limit = 0;
  logic [9:0] resume_comma = 10'b0011111010;

  // Frame log and live view. The log holds raw vectors because Icarus has
  // no queues of structs, so read it through frame_at().
  logic [$bits(line_frame_t)-1:0] frame_log[$];
  line_frame_t last_frame;
  event frame_start_event;
  event type_event;
  event frame_event;
  longint current_start_index;
  longint current_start_ps;
  logic [7:0] early_type;
  bit early_type_ok;
  longint bit_index;

  // Counters
  longint frames_seen;
  longint frames_good;
  longint frames_bad;
  longint code_errors;
  longint disparity_errors;
  longint control_errors;
  longint crc_errors;
  longint type_errors;
  longint truncated_frames;
  longint gap_frames;
  longint sample_hazards;
  longint unknown_samples;
  longint resume_mismatches;

  /* verilator lint_on UNUSEDSIGNAL */

  // Parser state
  logic [9:0] window;
  bit in_frame;
  bit have_previous;
  bit rd;
  bit rd_known;
  longint expected_next;
  longint bit_start_ring [0:15];
  logic [119:0] frame_bytes;
  logic [7:0] frame_flags;
  longint frame_gap;
  longint bits_taken;

  // Disparity resynchronization
  bit resync_pending;
  bit resync_after_reset;
  bit frame_resynced;
  bit frame_after_reset;
  logic [9:0] frame_comma;
  logic run_level;
  int run_length;

  longint last_sample_ps;
  longint last_edge_ps;
  bit seen_sample;
  bit seen_edge;

  function automatic bit type_expected(input logic [7:0] type_byte);
    logic [6:0] kind;
    kind = type_byte[6:0];
    if (expect_types == EXPECT_HUB_TO_CRATE)
      return kind >= HUB_IDLE && kind <= HUB_MERGED_GROUP2;
    if (expect_types == EXPECT_CRATE_TO_HUB)
      return !type_byte[7] && (kind == CRATE_IDLE || kind == CRATE_RESULT || kind == CRATE_RESULT_GROUP2 ||
                               kind == CRATE_ECHO ||
                               kind == CRATE_STATUS || kind == CRATE_ALIGN);
    return 1;
  endfunction

  // Ring positions. Casts such as 4'(index) are avoided as array indices
  // because Icarus reads them as signed.
  function automatic logic [3:0] ring_slot(input longint index);
    return 4'(index & 15);
  endfunction

  function automatic logic [5:0] edge_slot(input longint number);
    return 6'(number & 63);
  endfunction

  function automatic int count_ones(input logic [9:0] code);
    int count;
    count = 0;
    for (int i = 0; i < 10; i++)
      count += int'(code[i]);
    return count;
  endfunction

  function automatic int frame_count();
    return frame_log.size();
  endfunction

  function automatic line_frame_t frame_at(input int index);
    return line_frame_t'(frame_log[index]);
  endfunction

  function automatic void clear_log();
    frame_log.delete();
    frames_seen = 0;
    frames_good = 0;
    frames_bad = 0;
    code_errors = 0;
    disparity_errors = 0;
    control_errors = 0;
    crc_errors = 0;
    type_errors = 0;
    truncated_frames = 0;
    gap_frames = 0;
    sample_hazards = 0;
    unknown_samples = 0;
    resume_mismatches = 0;
  endfunction

  // A sender coming out of reset, or back after a quiet line, starts its
  // running disparity afresh, so the next comma is taken in either form. The
  // first clean frame that starts after this call ends the resynchronization.
  // After a reset, that frame is counted in resume_mismatches unless it opens
  // with resume_comma.
  function automatic void resync(input bit after_reset);
    resync_pending = 1;
    resync_after_reset |= after_reset;
  endfunction

  // Close the frame in progress
  function automatic void finish_frame(input longint end_ps, input bit truncated);
    line_frame_t record;
    frame_t body;
    logic [7:0] flags;

    flags = frame_flags;
    body = frame_bytes[119:16];
    if (truncated)
      flags[FLAG_TRUNCATED] = 1;
    else if (frame_crc(body) != frame_bytes[15:0])
      flags[FLAG_CRC] = 1;
    if (!truncated && !type_expected(body.type_byte))
      flags[FLAG_TYPE] = 1;

    record.first_bit_ps = current_start_ps;
    record.end_ps = end_ps;
    record.start_index = current_start_index;
    record.gap_bits = 32'(frame_gap);
    record.type_byte = body.type_byte;
    record.timestamp = body.timestamp;
    record.payload = body.payload;
    record.crc = frame_bytes[15:0];
    record.flags = flags;
    last_frame = record;

    frames_seen++;
    if (flags == 8'h00)
      frames_good++;
    else
      frames_bad++;
    code_errors += longint'(flags[FLAG_CODE]);
    disparity_errors += longint'(flags[FLAG_DISPARITY]);
    control_errors += longint'(flags[FLAG_CONTROL]);
    crc_errors += longint'(flags[FLAG_CRC]);
    type_errors += longint'(flags[FLAG_TYPE]);
    truncated_frames += longint'(flags[FLAG_TRUNCATED]);
    if (frame_gap != 0)
      gap_frames++;
    if (frame_resynced && flags == 8'h00) begin
      if (frame_after_reset && frame_comma != resume_comma)
        resume_mismatches++;
      resync_pending = 0;
      resync_after_reset = 0;
    end

    frame_log.push_back(record);
    if (keep_limit > 0 && frame_log.size() > keep_limit)
      void'(frame_log.pop_front());
    in_frame = 0;
    -> frame_event;
  endfunction

  // Open a frame at the comma that completed on bit index
  function automatic void start_frame(input longint index);
    logic [1:0] status;
    current_start_index = index - 9;
    current_start_ps = bit_start_ring[ring_slot(index - 9)];
    frame_gap = have_previous ? current_start_index - expected_next : 0;
    frame_flags = 8'h00;
    status = 2'(decode_8b10b(window, rd) >> 10);
    frame_resynced = resync_pending;
    frame_after_reset = resync_pending && resync_after_reset;
    frame_comma = window;
    if (!resync_pending && rd_known && status != 2'd1)
      frame_flags[FLAG_DISPARITY] = 1;
    rd = (window == 10'b0011111010);
    rd_known = 1;
    frame_bytes = '0;
    in_frame = 1;
    -> frame_start_event;
  endfunction

  // One received bit, with the time its bit period began
  function automatic void take_bit(input longint index, input longint start_ps, input logic value);
    longint position;
    int symbol;
    logic [11:0] entry;

    bit_index = index;
    bit_start_ring[ring_slot(index)] = start_ps;
    window = {window[8:0], value === 1'b1};
    bits_taken++;

    // No 8b/10b stream holds more than five equal bits in a row, so a longer
    // run is a line gap
    if (bits_taken > 1 && (value === 1'b1) == run_level) begin
      run_length++;
      if (run_length > 5)
        resync_pending = 1;
    end else begin
      run_level = value === 1'b1;
      run_length = 1;
    end

    if (!in_frame) begin
      if (bits_taken >= 10 && is_comma(window))
        start_frame(index);
      return;
    end

    position = index - current_start_index;
    if (is_comma(window)) begin
      // A comma off the frame grid means the sender cut its frame short
      finish_frame(bit_start_ring[ring_slot(index - 9)], 1);
      expected_next = current_start_index + BITS_PER_FRAME;
      have_previous = 1;
      rd_known = 0;
      start_frame(index);
      return;
    end
    if (position % 10 != 9)
      return;

    symbol = int'(position / 10);
    entry = decode_8b10b(window, rd);
    case (entry[11:10])
      2'd1: rd = entry[8];
      2'd2: begin
        frame_flags[FLAG_DISPARITY] = 1;
        rd = entry[8];
      end
      default: begin
        frame_flags[FLAG_CODE] = 1;
        if (count_ones(window) > 5)
          rd = 1;
        else if (count_ones(window) < 5)
          rd = 0;
      end
    endcase
    if (entry[11:10] != 2'd0 && entry[9])
      frame_flags[FLAG_CONTROL] = 1;
    frame_bytes[(15 - symbol)*8 +: 8] = entry[7:0];

    if (symbol == 1) begin
      early_type = entry[7:0];
      early_type_ok = entry[11:10] == 2'd1 && !entry[9];
      -> type_event;
    end
    if (symbol == 15) begin
      expected_next = index + 1;
      have_previous = 1;
      finish_frame(start_ps + BIT_PS, 0);
    end
  endfunction

  function automatic void sample(input longint index, input longint start_ps);
    if (line !== 1'b0 && line !== 1'b1)
      unknown_samples++;
    if (seen_edge && $time - last_edge_ps < hazard_window_ps)
      sample_hazards++;
    last_sample_ps = $time;
    seen_sample = 1;
    take_bit(index, start_ps, line);
  endfunction

  // Reference clock bit grid
  longint edge_times [0:63];
  longint edge_count;

  initial
    forever begin
      @(posedge ref_clk);
      edge_times[edge_slot(edge_count)] = $time;
      edge_count++;
    end

  initial begin
    if (USE_REF_CLK) begin
      longint edge_number;
      longint base;
      longint target;
      edge_number = 0;
      forever begin
        wait (edge_count > edge_number);
        base = edge_times[edge_slot(edge_number)] + ref_offset_ps;
        if (edge_number > 0 && base - ref_offset_ps - edge_times[edge_slot(edge_number - 1)] > 8 * BIT_PS)
          resync_pending = 1;
        for (longint k = 0; k < 4; k++) begin
          target = base + BIT_PS * k + sample_ps;
          if (target > $time)
            #(target - $time);
          sample(edge_number * 4 + k, base + BIT_PS * k);
        end
        edge_number++;
      end
    end
  end

  // Recovered bit grid. Bits are taken after the fact: the line is constant
  // between edges, so every sample point passed before an edge reads the level
  // it replaced. After a quiet line the first edge sets the grid afresh.
  localparam longint QUIET_PS = 32 * BIT_PS;

  bit grid_started;
  longint next_boundary;
  longint recovered_index;
  longint previous_edge_ps;
  logic previous_level;
  int edges_tracked;

  function automatic void emit_until(input longint limit_ps, input logic level);
    while (grid_started && next_boundary + sample_ps < limit_ps) begin
      if (level !== 1'b0 && level !== 1'b1)
        unknown_samples++;
      take_bit(recovered_index, next_boundary, level);
      recovered_index++;
      next_boundary += BIT_PS;
    end
  endfunction

  always @(line) begin
    longint error;
    if (USE_REF_CLK) begin
      if (seen_sample && $time - last_sample_ps < hazard_window_ps)
        sample_hazards++;
      last_edge_ps = $time;
      seen_edge = 1;
    end else if ((previous_level === 1'b0 || previous_level === 1'b1) && (line === 1'b0 || line === 1'b1) &&
                 line !== previous_level) begin
      emit_until($time, previous_level);
      if (!grid_started || $time - previous_edge_ps > QUIET_PS) begin
        next_boundary = $time;
        grid_started = 1;
        edges_tracked = 0;
      end else begin
        if ($time - (next_boundary + sample_ps - BIT_PS) < hazard_window_ps ||
            next_boundary + sample_ps - $time < hazard_window_ps)
          sample_hazards++;
        error = $time - next_boundary;
        while (error >= BIT_PS / 2)
          error -= BIT_PS;
        while (error < -BIT_PS / 2)
          error += BIT_PS;
        next_boundary += error / (longint'(1) << (edges_tracked < 32 ? 1 : tracking_shift));
        edges_tracked++;
      end
      previous_edge_ps = $time;
    end
    previous_level = line;
  end

  initial begin
    if (!USE_REF_CLK)
      forever begin
        #(BIT_PS);
        emit_until($time, previous_level);
      end
  end

endmodule
