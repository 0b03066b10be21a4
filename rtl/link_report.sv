// Link status words, sent to the registers one at a time
`default_nettype none
module link_report
  import hub_pkg::*;
(
  input  logic         clk_link,
  input  logic         rst_link,
  input  link_status_t status,
  output link_report_t report
);

  // Status words for the registers
  // The register offsets are sent in turn, one every two ticks. The
  // registers' crossing stage loads at every even tick, so it sees each
  // offset once every 32 ticks. A word and its up flag always come from the
  // same tick.
  //
  // The status comes straight from the port's counters, so the word is
  // picked a tick early with the next offset and registered twice. The
  // report then shows each value two ticks after it was counted, as it did
  // when the whole status was registered first.
  logic        report_step;
  logic [3:0]  report_index;
  logic [3:0]  next_index;
  logic [15:0] coming;
  logic [31:0] next_word;
  logic [31:0] picked_word;
  logic        picked_up;
  logic [15:0][31:0] words;

  // The offset to pick is also kept one-hot, so that the word is an AND-OR
  // of the fields and not a multiplexer behind the offset's increment. In a
  // reset tick the offset is 0 for both.
  always_ff @(posedge clk_link)
    if (rst_link)
      coming <= 16'd1;
    else if (!report_step)
      coming <= {coming[14:0], coming[15]};

  always_comb begin
    if (rst_link)
      next_index = 4'd0;
    else if (report_step)
      next_index = report_index + 4'd1;
    else
      next_index = report_index;

    words = '0;
    words[0] = {23'd0, status.up, 4'd0, status.state};
    words[3] = {8'd0, status.round_trip};
    words[4] = {8'd0, status.one_way};
    words[5] = {8'd0, status.last_round_trip};
    words[6] = {8'd0, status.last_one_way};
    words[7] = {23'd0, status.return_delay};
    words[8] = {8'd0, status.eye_width, status.taps_per_bit, 1'b0, status.centre_tap};
    words[9] = {16'd0, status.frame_errors};
    words[10] = {16'd0, status.eye_changes};
    words[11] = {16'd0, status.retrains};
    words[12] = {16'd0, status.eye_closures};
    words[13] = {16'd0, status.frames_accepted};

    next_word = '0;
    if (rst_link)
      next_word = words[0];
    else
      for (int i = 0; i < 16; i++)
        next_word = next_word | (words[i] & {32{coming[i]}});
  end

  always_ff @(posedge clk_link) begin
    if (rst_link)
      report_step <= 1'b0;
    else
      report_step <= !report_step;
    report_index <= next_index;
    picked_word <= next_word;
    picked_up <= status.up;
    report.up <= picked_up;
    report.index <= report_index;
    report.word <= picked_word;
  end

endmodule

`default_nettype wire
