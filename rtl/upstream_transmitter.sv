// Upstream transmitter: framing, CRC, 8b/10b and placement of frames by the bit
//
// A frame is decided three ticks before its first word and then runs on
// its own frame tick, so its start can fall on any tick. Code groups are
// encoded one tick before they enter a short bit queue, which hands out
// four bits per tick. A shifter then moves the words by the frame's fine
// offset of 0 to 3 bits, and where one frame gives way to the next, each
// bit comes from the frame that owns it or holds the line.
`default_nettype none
module upstream_transmitter
  import hub_pkg::*;
  import link_code_pkg::*;
(
  input  logic        clk_link,
  input  logic        rst_link,

  input  logic        enable,
  input  logic        decide,
  input  frame_t      decided_frame,
  input  logic        decided_align,
  input  logic [1:0]  decided_fine,

  output logic [3:0]  line_word
);

  // Frame, fine offset and launch countdown
  // The decided frame is registered every tick and held from the tick
  // after the decision, which keeps the decision logic off the wide frame
  // enable. An align decision comes as one bit beside it. The first two
  // bytes go straight to the encoder from the register, so the launch
  // keeps its timing.
  frame_t     frame;
  frame_t     candidate;
  logic       candidate_align;
  frame_t     chosen;
  logic       load;
  logic [1:0] fine_next;
  logic [1:0] launch_count;
  logic       begin_frame;

  always_comb
    if (candidate_align)
      chosen = '{1'b0, CT_ALIGN, ALIGN_FIELD, ALIGN_FIELD};
    else
      chosen = candidate;

  always_ff @(posedge clk_link) begin
    if (rst_link || !enable) begin
      launch_count <= 2'd0;
      begin_frame <= 1'b0;
    end else begin
      begin_frame <= launch_count == 2'd1;
      if (decide)
        launch_count <= 2'd2;
      else if (launch_count != 2'd0)
        launch_count <= launch_count - 2'd1;
    end
    candidate <= decided_frame;
    candidate_align <= decided_align;
    load <= decide;
    if (decide)
      fine_next <= decided_fine;
    if (load)
      frame <= chosen;
  end

  // CRC, one byte per tick from the tick after the load
  // The next byte is picked a tick ahead, the first one from the candidate.
  // crc_last is crc_count == 1, registered from the count of the tick
  // before, which keeps the count compare off the CRC's enable.
  logic [3:0]   crc_count;
  logic         crc_last;
  logic [15:0]  crc_running;
  logic [15:0]  frame_crc_value;
  logic [7:0]   crc_byte;

  always_ff @(posedge clk_link) begin
    crc_last <= !rst_link && !load && crc_count == 4'd2;
    if (rst_link) begin
      crc_count <= 4'd0;
    end else if (load) begin
      crc_count <= 4'd13;
      crc_running <= 16'hFFFF;
      crc_byte <= chosen[103:96];
    end else if (crc_count != 4'd0) begin
      crc_running <= crc16_byte(crc_running, crc_byte);
      crc_count <= crc_count - 4'd1;
      if (!crc_last)
        crc_byte <= frame[8 * (32'(crc_count) - 2) +: 8];
    end
  end

  always_ff @(posedge clk_link)
    if (crc_last && !rst_link && !load)
      frame_crc_value <= crc16_byte(crc_running, crc_byte);

  // Bit queue and code groups
  // A code group joins the queue whenever fewer than four bits are left,
  // which puts symbol k in at frame tick floor(5k/2). It is chosen in the
  // tick before from codes for both running disparities. Those are looked
  // up a tick earlier still from the next byte, which in turn is kept one
  // symbol ahead, because code groups can follow each other two ticks
  // apart.
  logic [9:0]   queue;
  logic [3:0]   queue_count;
  logic [9:0]   code_ready;
  logic         disparity;
  logic [4:0]   symbol_next;
  logic         active;
  logic [5:0]   frame_tick;
  logic [119:0] frame_bytes;
  logic [7:0]   byte_now;
  logic [7:0]   byte_after;
  logic [10:0]  coded_negative;
  logic [10:0]  coded_positive;
  logic [10:0]  coded;
  logic         push;
  logic [13:0]  joined;
  logic [3:0]   word;
  logic [3:0]   count_after;
  logic         encode_now;
  logic         launch_comma;

  assign frame_bytes = {frame, frame_crc_value};

  always_ff @(posedge clk_link) begin
    if (load) begin
      byte_now <= chosen[103:96];
      byte_after <= chosen[95:88];
    end else if (encode_now && !launch_comma) begin
      byte_now <= byte_after;
      if (symbol_next < 5'd14)
        byte_after <= frame_bytes[8 * (13 - 32'(symbol_next[3:0])) +: 8];
    end
    coded_negative <= encode(byte_now, 1'b0, 1'b0);
    coded_positive <= encode(byte_now, 1'b0, 1'b1);
  end

  // Decisions are at least four ticks apart, so a launch is never cut short
  assign launch_comma = launch_count == 2'd1;

  always_comb begin
    push = begin_frame || (active && queue_count < 4'd4);
    joined = {4'd0, queue};
    if (begin_frame)
      joined = {4'd0, code_ready};
    else if (push)
      joined = {4'd0, queue} | ({4'd0, code_ready} << queue_count);
    word = joined[3:0];
    count_after = begin_frame ? 4'd6 : (push ? queue_count + 4'd6 : queue_count - 4'd4);
    // Fewer than four bits are left after this tick only when no code
    // group joins and four to seven are queued
    encode_now = launch_comma || (active && !begin_frame && symbol_next < 5'd16 && queue_count[3:2] == 2'b01);
    if (launch_comma)
      coded = encode(K28_5, 1'b1, disparity);
    else
      coded = disparity ? coded_positive : coded_negative;
  end

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      disparity <= 1'b0;
      symbol_next <= 5'd0;
    end else if (encode_now && enable) begin
      code_ready <= coded[9:0];
      disparity <= coded[10];
      symbol_next <= launch_comma ? 5'd1 : symbol_next + 5'd1;
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_link || !enable) begin
      active <= 1'b0;
      queue <= '0;
      queue_count <= 4'd0;
      frame_tick <= 6'd0;
    end else if (begin_frame) begin
      active <= 1'b1;
      queue <= joined[13:4];
      queue_count <= count_after;
      frame_tick <= 6'd1;
    end else if (active) begin
      queue <= joined[13:4];
      queue_count <= count_after;
      frame_tick <= frame_tick + 6'd1;
      if (frame_tick == 6'(SLOT_TICKS - 1))
        active <= 1'b0;
    end
  end

  // Placement by the bit
  // Bits before the new start keep the old offset. Where the new start
  // lies later in its tick than the old one did, the bits in between hold
  // the last bit of the previous word, which also covers the gap of a
  // grown return delay.
  logic [3:0] framer_word;
  logic [3:0] previous_word;
  logic [1:0] fine_now;
  logic [1:0] fine_old;
  logic [3:0] placed;

  assign framer_word = (begin_frame || active) ? word : {4{previous_word[3]}};
  assign fine_now = begin_frame ? fine_next : fine_old;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (i >= int'(fine_now))
        placed[i] = framer_word[i - int'(fine_now)];
      else if (i < int'(fine_old))
        placed[i] = previous_word[4 + i - int'(fine_old)];
      else
        placed[i] = previous_word[3];
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_link || !enable) begin
      line_word <= 4'd0;
      previous_word <= 4'd0;
      fine_old <= 2'd0;
    end else begin
      line_word <= placed;
      previous_word <= framer_word;
      fine_old <= fine_now;
    end
  end

endmodule

`default_nettype wire
