// Upstream port: receive path from the parent, crate side toward it, registers
//
// The parent's data passes the delay line and gearbox on eclk_parent and
// the phase-compensation FIFO, and the receive side turns it into frames
// in clk_link. The crate side answers the parent as a crate would. This
// module answers registers 0x0080 to 0x009F from copies of the receive
// side's status and passes 0x00A0 to 0x00BF to the crate side.
`default_nettype none
(* keep_hierarchy *)
module upstream_port
  import hub_pkg::*;
(
  input  logic         clk_link,
  input  logic         rst_link,
  // Same value as rst_link on every tick, a copy of its own for the crate side
  input  logic         rst_link_crate_side,
  input  logic         eclk,
  input  logic         io_reset,
  input  logic         clk_sys,
  input  logic         rst_sys,
  input  logic [4:0]   tick_parity,
  input  logic         clear_counters_link,

  // Parent clocks (clk_link status)
  input  logic         eclk_parent,
  input  logic         clk_parent,
  input  logic         rst_parent,
  input  logic         parent_gear_reset,
  input  logic         phase_checking,
  input  logic         fifo_starting,
  input  logic         phase_stable,
  input  logic [4:0]   coincidence,
  input  logic         residual_valid,
  input  logic         nulled,
  input  logic [15:0]  residual_ps,

  input  logic         prxd_pad,
  output logic         ptxd_pad,

  input  time_info_t   time_info,
  output logic         offset_valid,
  output logic [47:0]  offset_delta,
  output logic [4:0]   offset_fraction,
  output logic [39:0]  offset_boundary_slot,
  output logic         up,

  // Registers (clk_sys)
  input  logic         reg_select,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_unmapped,

  // Link monitor (clk_link)
  output link_report_t report,
  output link_event_t  events
);

  // Primitive latencies as in the crate port; the FIFO and the slip stage
  // are part of the receive side's own figures
  localparam logic DELAYF_DIRECTION_UP = 1'b0;

  // Receive primitives
  logic       delay_loadn;
  logic       delay_move;
  logic       delay_direction;
  logic       prxd_delayed;
  logic [3:0] gear_word;

  /* verilator lint_off PINCONNECTEMPTY */
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(TAP_STATIC)) rx_delay (
    .A(prxd_pad), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
    .Z(prxd_delayed), .CFLAG()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  IDDRX2F rx_gearbox (
    .D(prxd_delayed), .SCLK(clk_parent), .ECLK(eclk_parent), .RST(parent_gear_reset), .ALIGNWD(1'b0),
    .Q0(gear_word[0]), .Q1(gear_word[1]), .Q2(gear_word[2]), .Q3(gear_word[3])
  );

  // FIFO into clk_link
  logic [3:0] fifo_word;
  logic       fifo_running;

  upstream_fifo fifo (
    .clk_parent, .rst_parent, .write_word(gear_word),
    .clk_link, .rst_link, .read_word(fifo_word), .read_running(fifo_running)
  );

  // Two registers after the time base, so that the receive side's time is
  // the time at the pins like every crate port's
  logic [45:0] near_tick;
  logic [5:0]  near_slot_tick;
  logic [45:0] pin_tick;
  logic [5:0]  pin_slot_tick;

  always_ff @(posedge clk_link) begin
    near_tick <= time_info.tick[45:0];
    near_slot_tick <= time_info.slot_tick;
    pin_tick <= near_tick;
    pin_slot_tick <= near_slot_tick;
  end

  // Settings from registers
  logic enable;
  logic retrain;

  // Receive side
  logic         rx_frame_valid;
  frame_t       rx_frame;
  logic [47:0]  rx_frame_time;
  logic         rx_frame_error;
  logic         rx_type_valid;
  logic         rx_type_lost;
  logic         rx_type_align;
  logic [23:0]  rx_type_time;
  logic         rx_up;
  logic         rx_slot_known;
  logic         rx_align_window;
  logic         parent_slot_valid;
  logic [39:0]  parent_slot;
  logic [15:0]  parent_align_period;
  logic [15:0]  parent_epoch_length;
  logic [39:0]  parent_epoch_origin;
  logic         parent_epoch_known;
  logic         parent_epoch_loaded;
  logic [3:0]   state_code;
  logic [5:0]   slip;
  logic [15:0]  latency_bits;
  logic [6:0]   centre_tap;
  logic [7:0]   taps_per_bit;
  logic [7:0]   eye_width;
  logic [15:0]  frame_errors;
  logic [15:0]  frames_accepted;
  logic [15:0]  eye_changes;
  logic [15:0]  eye_closures;
  logic [15:0]  retrains;
  logic [15:0]  fifo_starts;
  logic [15:0]  windows_used;
  link_event_t  receive_events;

  upstream_receiver #(.DELAYF_DIRECTION_UP(DELAYF_DIRECTION_UP)) receiver (
    .clk_link, .rst_link, .time_tick(pin_tick), .slot_tick(pin_slot_tick),
    .fifo_word, .fifo_running,
    .delay_loadn, .delay_move, .delay_direction,
    .enable, .retrain, .clear_counters(clear_counters_link),
    .rx_frame_valid, .rx_frame, .rx_frame_time, .rx_frame_error, .rx_up, .rx_slot_known,
    .rx_type_valid, .rx_type_lost, .rx_type_align, .rx_type_time,
    .rx_align_window, .parent_slot_valid, .parent_slot, .parent_align_period,
    .parent_epoch_length, .parent_epoch_origin, .parent_epoch_known, .parent_epoch_loaded,
    .state_code, .slip, .latency_bits, .centre_tap, .taps_per_bit, .eye_width,
    .frame_errors, .frames_accepted, .eye_changes, .eye_closures, .retrains, .fifo_starts,
    .windows_used, .events(receive_events)
  );

  assign up = rx_up;

  // Crate side toward the parent
  logic         crate_select;
  logic         crate_ack;
  logic [31:0]  crate_rdata;
  logic         crate_unmapped;
  /* verilator lint_off UNUSEDSIGNAL */
  link_report_t crate_report;
  /* verilator lint_on UNUSEDSIGNAL */
  link_event_t  crate_events;
  logic [3:0]   line_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]  parent_slot_start_time;
  logic         training_mode;
  /* verilator lint_on UNUSEDSIGNAL */

  assign crate_select = reg_select && reg_addr[5];

  upstream_crate_side crate_side (
    .clk_link, .rst_link(rst_link_crate_side),
    .rx_frame_valid, .rx_frame, .rx_frame_time, .rx_frame_error, .rx_up, .rx_slot_known,
    .rx_type_valid, .rx_type_lost, .rx_type_align, .rx_type_time,
    .rx_align_window, .parent_phase_valid(residual_valid), .parent_subbit_residual_ps(residual_ps),
    .parent_slot_valid, .parent_slot, .parent_slot_start_time, .parent_align_period,
    .parent_epoch_length, .parent_epoch_origin, .parent_epoch_known, .parent_epoch_loaded, .training_mode,
    .time_info, .offset_valid, .offset_delta, .offset_fraction, .offset_boundary_slot,
    .line_word,
    .clk_sys, .rst_sys, .tick_parity(tick_parity[4:3]), .clear_counters(clear_counters_link),
    .reg_select(crate_select), .reg_req, .reg_write, .reg_addr, .reg_wdata,
    .reg_ack(crate_ack), .reg_rdata(crate_rdata), .reg_unmapped(crate_unmapped),
    .report(crate_report), .events(crate_events)
  );

  // Output gearbox
  ODDRX2F tx_gearbox (
    .SCLK(clk_link), .ECLK(eclk), .RST(io_reset),
    .D0(line_word[0]), .D1(line_word[1]), .D2(line_word[2]), .D3(line_word[3]), .Q(ptxd_pad)
  );

  // Receive-side status words, one every two ticks into clk_sys
  logic [3:0]  word_index;
  logic        word_step;
  logic [31:0] word;
  logic [3:0]  port_state;

  // The parent block's state reaches these two flags through several LUT
  // levels on the far side of the die, so the state code takes them a tick
  // late. Only the status word reads them.
  logic        phase_checking_seen;
  logic        fifo_starting_seen;

  always_ff @(posedge clk_link) begin
    phase_checking_seen <= phase_checking;
    fifo_starting_seen <= fifo_starting;
  end

  always_comb begin
    if (!enable)
      port_state = LS_DISABLED;
    else if (fifo_running)
      port_state = state_code;
    else if (phase_checking_seen)
      port_state = 4'd9;
    else if (fifo_starting_seen)
      port_state = 4'd10;
    else
      port_state = 4'd8;
  end

  always_comb begin
    case (word_index)
      4'h0:    word = {20'd0, rx_slot_known, phase_stable, fifo_running, rx_up, 4'd0, port_state};
      4'h2:    word = {8'd0, eye_width, taps_per_bit, 1'b0, centre_tap};
      4'h3:    word = {26'd0, slip};
      4'h4:    word = {16'd0, latency_bits};
      4'h5:    word = {residual_ps, 6'd0, nulled, residual_valid, 3'd0, coincidence};
      4'h6:    word = {16'd0, frame_errors};
      4'h7:    word = {16'd0, frames_accepted};
      4'h8:    word = {16'd0, eye_changes};
      4'h9:    word = {16'd0, eye_closures};
      4'hA:    word = {16'd0, retrains};
      4'hB:    word = {16'd0, fifo_starts};
      4'hC:    word = {16'd0, windows_used};
      default: word = '0;
    endcase
  end

  logic        word_valid;
  logic [35:0] word_link;

  always_ff @(posedge clk_link) begin
    word_valid <= 1'b0;
    if (rst_link) begin
      word_step <= 1'b0;
      word_index <= '0;
    end else begin
      word_step <= !word_step;
      word_valid <= word_step;
      word_link <= {word_index, word};
      if (word_step)
        word_index <= (word_index == 4'hC) ? 4'h0 : word_index + 4'd1;
    end
  end

  logic        word_valid_sys;
  logic [35:0] word_sys;

  link_to_sys #(.W(36)) status_crossing (
    .clk_link, .rst_link, .tick_parity(tick_parity[0]), .valid_link(word_valid), .data_link(word_link),
    .clk_sys, .rst_sys, .valid_sys(word_valid_sys), .data_sys(word_sys)
  );

  logic [31:0] status_copy [13];

  always_ff @(posedge clk_sys)
    if (word_valid_sys && word_sys[35:32] <= 4'hC)
      status_copy[word_sys[35:32]] <= word_sys[31:0];

  // Control register and its crossings
  logic       enable_sys;
  logic       retrain_sys;
  logic       retrain_link;
  logic       enable_valid_link;
  logic       enable_link;

  always_ff @(posedge clk_sys) begin
    retrain_sys <= 1'b0;
    if (rst_sys) begin
      enable_sys <= 1'b1;
    end else if (reg_select && !reg_addr[5] && reg_req && reg_write && reg_addr[4:0] == 5'h01) begin
      enable_sys <= reg_wdata[0];
      retrain_sys <= reg_wdata[1];
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  sys_to_link #(.W(1)) retrain_crossing (
    .valid_sys(retrain_sys), .data_sys(1'b1), .clk_link, .rst_link,
    .tick_parity(tick_parity[1]), .valid_link(retrain_link), .data_link()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The enable level is taken again at every even tick, so that a clk_link
  // reset alone picks up the register's value at once. The strobe is a flop
  // rather than the inverse of rst_sys, because the crossing takes it from
  // the route alone.
  logic enable_valid_sys;

  always_ff @(posedge clk_sys)
    enable_valid_sys <= !rst_sys;

  sys_to_link #(.W(1)) enable_crossing (
    .valid_sys(enable_valid_sys), .data_sys(enable_sys), .clk_link, .rst_link,
    .tick_parity(tick_parity[2]), .valid_link(enable_valid_link), .data_link(enable_link)
  );

  always_ff @(posedge clk_link) begin
    retrain <= retrain_link;
    if (rst_link)
      enable <= 1'b1;
    else if (enable_valid_link)
      enable <= enable_link;
  end

  // Register answers
  logic        receive_ack;
  logic [31:0] receive_rdata;
  logic        receive_unmapped;

  always_ff @(posedge clk_sys) begin
    receive_ack <= 1'b0;
    if (!rst_sys && reg_select && !reg_addr[5] && reg_req) begin
      receive_ack <= 1'b1;
      receive_unmapped <= 1'b0;
      if (reg_addr[4:0] == 5'h01)
        receive_rdata <= {31'd0, enable_sys};
      else if (reg_addr[4:0] <= 5'h0C)
        receive_rdata <= status_copy[reg_addr[3:0]];
      else begin
        receive_rdata <= '0;
        receive_unmapped <= 1'b1;
      end
    end
  end

  assign reg_ack = receive_ack || crate_ack;
  assign reg_rdata = receive_ack ? receive_rdata : crate_rdata;
  assign reg_unmapped = receive_ack ? receive_unmapped : crate_unmapped;

  // Link monitor stream: the receive side in the crate port's layout, with
  // the crate side's return delay. We take no round trip of our own, so
  // the delay words stay 0.
  link_status_t monitor_status;
  link_report_t receive_report;

  always_comb begin
    monitor_status = '0;
    monitor_status.state = rx_up ? LS_UP : state_code;
    monitor_status.up = rx_up;
    monitor_status.centre_tap = centre_tap;
    monitor_status.taps_per_bit = taps_per_bit;
    monitor_status.eye_width = eye_width;
    monitor_status.frame_errors = frame_errors;
    monitor_status.eye_changes = eye_changes;
    monitor_status.retrains = retrains;
    monitor_status.eye_closures = eye_closures;
    monitor_status.frames_accepted = frames_accepted;
  end

  link_report reporter (.clk_link, .rst_link, .status(monitor_status), .report(receive_report));

  always_comb begin
    report = receive_report;
    if (receive_report.index == 4'h7)
      report.word = crate_report.word;
  end

  assign events = receive_events | crate_events;

endmodule

`default_nettype wire
