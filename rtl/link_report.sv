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
  logic        report_step;
  logic [3:0]  report_index;
  logic [31:0] report_word;

  always_comb begin
    case (report_index)
      4'h0:    report_word = {23'd0, status.up, 4'd0, status.state};
      4'h3:    report_word = {8'd0, status.round_trip};
      4'h4:    report_word = {8'd0, status.one_way};
      4'h5:    report_word = {8'd0, status.last_round_trip};
      4'h6:    report_word = {8'd0, status.last_one_way};
      4'h7:    report_word = {23'd0, status.return_delay};
      4'h8:    report_word = {8'd0, status.eye_width, status.taps_per_bit,
                              1'b0, status.centre_tap};
      4'h9:    report_word = {16'd0, status.frame_errors};
      4'hA:    report_word = {16'd0, status.eye_changes};
      4'hB:    report_word = {16'd0, status.retrains};
      4'hC:    report_word = {16'd0, status.eye_closures};
      4'hD:    report_word = {16'd0, status.frames_accepted};
      default: report_word = '0;
    endcase
  end

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      report_step <= 1'b0;
      report_index <= '0;
    end else begin
      report_step <= !report_step;
      if (report_step)
        report_index <= report_index + 4'd1;
    end
    report.up <= status.up;
    report.index <= report_index;
    report.word <= report_word;
  end

endmodule

`default_nettype wire
