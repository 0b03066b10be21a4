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
  logic [31:0] next_word;
  logic [31:0] picked_word;
  logic        picked_up;

  always_comb begin
    if (rst_link)
      next_index = 4'd0;
    else if (report_step)
      next_index = report_index + 4'd1;
    else
      next_index = report_index;

    case (next_index)
      4'h0:    next_word = {23'd0, status.up, 4'd0, status.state};
      4'h3:    next_word = {8'd0, status.round_trip};
      4'h4:    next_word = {8'd0, status.one_way};
      4'h5:    next_word = {8'd0, status.last_round_trip};
      4'h6:    next_word = {8'd0, status.last_one_way};
      4'h7:    next_word = {23'd0, status.return_delay};
      4'h8:    next_word = {8'd0, status.eye_width, status.taps_per_bit,
                            1'b0, status.centre_tap};
      4'h9:    next_word = {16'd0, status.frame_errors};
      4'hA:    next_word = {16'd0, status.eye_changes};
      4'hB:    next_word = {16'd0, status.retrains};
      4'hC:    next_word = {16'd0, status.eye_closures};
      4'hD:    next_word = {16'd0, status.frames_accepted};
      default: next_word = '0;
    endcase
  end

  always_ff @(posedge clk_link) begin
    report_step <= !rst_link && !report_step;
    report_index <= next_index;
    picked_word <= next_word;
    picked_up <= status.up;
    report.up <= picked_up;
    report.index <= report_index;
    report.word <= picked_word;
  end

endmodule

`default_nettype wire
