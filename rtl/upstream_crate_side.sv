// Upstream port, crate side: the hub's frames to its parent and the offset to the parent's time
//
// The first parent frame accepted after the receive side comes up seeds an
// arrival grid, one frame every 160 bits, and sync and ping frames number
// it. Our frame n is decided six ticks before it starts at T_TA + R bits
// after the parent's frame n reached our pin, and the transmitter places it
// to the bit. Each parent sync gives the offset from our local time to the
// parent's, which is adopted at an announced slot and handed to the time
// base.
`default_nettype none
module upstream_crate_side
  import hub_pkg::*;
(
  input  logic         clk_link,
  input  logic         rst_link,

  // Receive side, clk_link
  input  logic         rx_frame_valid,
  input  frame_t       rx_frame,
  input  logic [47:0]  rx_frame_time,
  input  logic         rx_frame_error,
  input  logic         rx_type_valid,
  input  logic         rx_type_lost,
  input  logic         rx_type_align,
  input  logic [23:0]  rx_type_time,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         rx_slot_known,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         rx_align_window,
  input  logic         rx_up,
  input  logic         parent_phase_valid,
  input  logic [15:0]  parent_subbit_residual_ps,

  output logic         parent_slot_valid,
  output logic [39:0]  parent_slot,
  output logic [47:0]  parent_slot_start_time,
  output logic [15:0]  parent_align_period,
  output logic [15:0]  parent_epoch_length,
  output logic [39:0]  parent_epoch_origin,
  output logic         parent_epoch_known,
  output logic         parent_epoch_loaded,
  output logic         training_mode,

  // Time base
  /* verilator lint_off UNUSEDSIGNAL */
  input  time_info_t   time_info,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         offset_valid,
  output logic [47:0]  offset_delta,
  output logic [4:0]   offset_fraction,
  output logic [39:0]  offset_boundary_slot,

  // Line words for the output gearbox
  output logic [3:0]   line_word,

  // Registers, clk_sys
  input  logic         clk_sys,
  input  logic         rst_sys,
  input  logic [1:0]   tick_parity,
  input  logic         reg_select,
  input  logic         reg_req,
  input  logic         reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_unmapped,

  input  logic         clear_counters,
  output link_report_t report,
  output link_event_t  events
);

  // ODDRX2F: D0 to D3 held during tick t leave the pin in tick t + 2
  localparam int ODDR_LATENCY_TICKS = 2;
  localparam int LINE_LEAD_TICKS = ODDR_LATENCY_TICKS + 1;
  localparam int DECIDE_TICKS = 6;
  localparam int LAUNCH_TICKS = DECIDE_TICKS - LINE_LEAD_TICKS;
  localparam int GRID_TOLERANCE_BITS = 40;
  // A parent frame is given up 144 bits after its last bit reached the pin
  localparam int ARRIVAL_HOLD_BITS = FRAME_BITS + 144;
  localparam int BOUNDARY_SLOTS = 4;
  // Times inside the unit are kept modulo 2^24 bits (33 ms). Every
  // difference taken between them is far smaller.
  localparam int NEAR = 24;
  localparam int NEAR_TICK = NEAR - 2;
  // Frame numbers are compared in their low 16 bits
  localparam int NUMBER = 16;

  function automatic logic [15:0] bump(input logic [15:0] count);
    return (count == 16'hFFFF) ? count : count + 16'd1;
  endfunction

  // Whether x + y == z, without a carry chain. The sum matches exactly when
  // every bit's x ^ y ^ z is the carry that the bit below would give if
  // the sum matched there.
  function automatic logic close_to_grid(input logic [NEAR-1:0] difference);
    return difference[NEAR-1] ? (&difference[NEAR-1:6] && difference[5:0] >= 6'(64 - GRID_TOLERANCE_BITS))
                              : (difference[NEAR-1:6] == '0 && difference[5:0] <= 6'(GRID_TOLERANCE_BITS));
  endfunction

  function automatic logic sum_equals(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    logic [15:0] carry;
    carry = {(x[14:0] & y[14:0]) | ((x[14:0] | y[14:0]) & ~z[14:0]), 1'b0};
    return (x ^ y ^ z) == carry;
  endfunction

  // Time, two registers behind the time base
  logic [NEAR_TICK-1:0] near_tick;
  logic [39:0]          near_slot;
  logic [NEAR_TICK-1:0] pin_tick;
  logic [39:0]          pin_slot;
  logic [NEAR-1:0]      now_bits;

  always_ff @(posedge clk_link) begin
    near_tick <= time_info.tick[NEAR_TICK-1:0];
    near_slot <= time_info.slot;
    pin_tick <= near_tick;
    pin_slot <= near_slot;
  end

  assign now_bits = {pin_tick, 2'b00};

  // Receive side inputs
  logic        rx_valid_q;
  /* verilator lint_off UNUSEDSIGNAL */
  frame_t      rx_frame_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [47:0] rx_time_q;
  logic        rx_up_q;
  logic        rx_window_lost_q;
  logic        epoch_key_ok;
  logic        is_sync, is_ping, is_delay, is_config;
  logic        has_slot;
  logic [39:0] frame_slot;

  // A frame is held for the whole slot, and it is matched to the grid in
  // the tick after it arrives and taken in the tick after that
  always_ff @(posedge clk_link) begin
    rx_valid_q <= !rst_link && rx_frame_valid && rx_up;
    rx_window_lost_q <= !rst_link && rx_frame_error && rx_align_window && rx_up;
    rx_up_q <= !rst_link && rx_up;
    if (rx_frame_valid) begin
      rx_frame_q <= rx_frame;
      rx_time_q <= rx_frame_time;
      // Decoded as the frame is taken, which keeps them off its uses
      is_sync <= rx_frame.kind == HT_SYNC;
      is_ping <= rx_frame.kind == HT_PING;
      is_delay <= rx_frame.kind == HT_RETURN_DELAY;
      is_config <= rx_frame.kind == HT_CONFIG;
      has_slot <= rx_frame.kind == HT_SYNC || rx_frame.kind == HT_PING;
      frame_slot <= (rx_frame.kind == HT_SYNC) ? rx_frame.payload[39:0] : rx_frame.timestamp[39:0];
      epoch_key_ok <= |rx_frame.payload[15:2] && rx_frame.payload[47:16] == rx_frame.timestamp[39:8];
    end
  end

  // Decode of the received frame
  logic [NEAR-1:0] arrival_error;
  logic            arrival_close;
  logic            frame_valid;
  logic            window_lost;

  logic [NEAR-1:0] arrival_time;
  logic            seeded;

  logic [NEAR-1:0] arrival_difference;

  assign arrival_difference = rx_time_q[NEAR-1:0] - arrival_time;

  always_ff @(posedge clk_link) begin
    frame_valid <= !rst_link && rx_valid_q;
    window_lost <= !rst_link && rx_window_lost_q;
    arrival_error <= arrival_difference;
    arrival_close <= close_to_grid(arrival_difference);
  end

  // Type symbols ahead of their frames
  // A type symbol's start time is taken against the arrival grid in the
  // tick after it arrives and matched to a frame in the tick after that,
  // and its align request is written to the ring in the next tick, one
  // stage more than a whole frame takes. The type symbol comes 36 ticks
  // ahead, so the stage costs nothing. One that the receive side lost in a
  // window takes the same stages and is written as lost, with no request.
  logic            type_valid_q;
  logic            type_align_q;
  logic            type_lost_q;
  logic [NEAR-1:0] type_time_q;
  logic [NEAR-1:0] type_difference;
  logic            type_compared;
  logic            type_compared_align;
  logic            type_compared_lost;
  logic [NEAR-1:0] type_offset;
  logic [2:0]      type_seq;
  logic            type_here;
  logic            type_next;
  logic            early_write;
  logic [2:0]      early_index;
  logic            early_align;
  logic            early_lost;

  always_ff @(posedge clk_link) begin
    type_valid_q <= !rst_link && (rx_type_valid || rx_type_lost) && rx_up;
    if (rx_type_valid || rx_type_lost) begin
      type_align_q <= rx_type_align && !rx_type_lost;
      type_lost_q <= rx_type_lost;
      type_time_q <= rx_type_time;
    end
  end

  assign type_difference = type_time_q - arrival_time;

  // Within the tolerance of the grid frame or of the one after it
  assign type_here = close_to_grid(type_offset);
  assign type_next = type_offset[NEAR-1:8] == '0 &&
                     type_offset[7:0] >= 8'(FRAME_BITS - GRID_TOLERANCE_BITS) &&
                     type_offset[7:0] <= 8'(FRAME_BITS + GRID_TOLERANCE_BITS);

  // Grid, numbering and schedule state
  logic        numbered;
  logic [39:0] arrival_number;
  logic [2:0]  arrival_seq;
  logic [NEAR-1:0] arrival_age;
  logic            arrival_due;
  logic        age_stale;
  logic [7:0]  ring_valid;
  logic [7:0]  ring_align;
  logic [7:0]  ring_lost;
  logic [2:0]  ring_index;

  logic [NEAR-1:0]   tx_time;
  logic [7:0]        tx_ahead;
  logic [NUMBER-1:0] tx_number;
  logic [1:0]  settle;
  logic [8:0]  return_delay;
  logic        delay_pending;
  logic [NUMBER-1:0] delay_frame;
  logic [NUMBER-1:0] delay_frame_before;
  logic [8:0]  delay_value;
  logic        delay_due;
  logic        delay_match;
  logic        delay_load;
  logic [NUMBER-1:0] tx_number_next;
  logic [NEAR-1:0]      start_changed;
  logic [NEAR-1:0]      start_kept;
  logic [NEAR-1:0]      start_bits;
  logic [NEAR_TICK-1:0] ticks_to_start;
  logic                 at_launch;
  logic                 past_launch;
  logic        sending;

  logic        training;
  logic        results_enable;
  logic        group2_enable;
  logic [15:0] epoch_length;
  logic [15:0] epoch_last;
  logic [39:0] epoch_origin;
  logic [15:0] align_period;

  logic        echo_pending;
  logic [NUMBER-1:0] echo_frame;
  logic [39:0] echo_slot;
  logic [31:0] echo_sequence;

  logic        seed_now;
  logic [39:0] frame_number;
  logic [47:0] frame_grid_time;
  logic [47:0] grid_time;
  logic        advance_arrival;
  logic        decide;
  logic        skip;
  logic        advance_tx;

  assign sending = rx_up_q && seeded;
  assign seed_now = frame_valid && !(seeded && arrival_close);
  assign grid_time = rx_time_q - {{(48-NEAR){arrival_error[NEAR-1]}}, arrival_error};
  assign frame_grid_time = seed_now ? rx_time_q : grid_time;
  assign frame_number = has_slot ? frame_slot : arrival_number;
  assign advance_arrival = seeded && !age_stale && !rx_valid_q && !frame_valid && arrival_due;
  assign arrival_age = now_bits - arrival_time;
  assign delay_due = delay_pending && numbered && delay_match;

  assign ring_index = seed_now ? arrival_seq + 3'd1 : arrival_seq;

  // The grid's sequence number is kept with the offset, so a step after the
  // compare does not move the match. A seed empties the ring, so a type
  // symbol in flight across a seed is dropped.
  always_ff @(posedge clk_link) begin
    type_compared <= !rst_link && rx_up_q && type_valid_q && seeded && !seed_now;
    type_compared_align <= type_align_q;
    type_compared_lost <= type_lost_q;
    type_offset <= type_difference;
    type_seq <= arrival_seq;
    early_write <= !rst_link && rx_up_q && type_compared && !seed_now && (type_here || type_next);
    early_index <= type_here ? type_seq : type_seq + 3'd1;
    early_align <= type_compared_align;
    early_lost <= type_compared_lost;
  end
  assign tx_number_next = arrival_number[NUMBER-1:0] + {{(NUMBER-8){tx_ahead[7]}}, tx_ahead};

  // Schedule arithmetic, settled three ticks after every step
  // start_bits runs LINE_LEAD_TICKS early, so that the ticks to go come
  // straight from the time one register behind.
  always_ff @(posedge clk_link) begin
    arrival_due <= !arrival_age[NEAR-1] && (|arrival_age[NEAR-2:9] || arrival_age[8:0] >= 9'(ARRIVAL_HOLD_BITS));
    tx_number <= tx_number_next;
    start_bits <= delay_due ? start_changed : start_kept;
    at_launch <= ticks_to_start == NEAR_TICK'(LAUNCH_TICKS);
    past_launch <= ticks_to_start[NEAR_TICK-1] || (ticks_to_start[NEAR_TICK-2:2] == '0 && ticks_to_start[1:0] < 2'(LAUNCH_TICKS));
  end

  // Both starts are summed, and the frame number compare only picks one
  assign start_changed = tx_time + {{(NEAR-12){1'b0}}, 12'(T_TA_BITS - 4 * LINE_LEAD_TICKS) + {3'd0, delay_value}};
  assign start_kept = tx_time + {{(NEAR-12){1'b0}}, 12'(T_TA_BITS - 4 * LINE_LEAD_TICKS) + {3'd0, return_delay}};
  assign ticks_to_start = start_bits[NEAR-1:2] - near_tick;
  assign decide = sending && settle == 2'd0 && at_launch;
  assign skip = sending && settle == 2'd0 && past_launch;
  assign advance_tx = decide || skip;

  // Epoch position of the frame to decide
  // A division finds the position of the frame four ahead. A frame before
  // the origin has no position yet, so the division is simply taken again
  // for a later frame until the origin has passed.
  logic              epoch_ready;
  logic [15:0]       epoch_position;
  logic [39:0]       epoch_next;
  logic              epoch_started;
  logic              epoch_restart;
  logic              divide_busy;
  logic              divide_done;
  logic [5:0]        divide_step;
  logic [NUMBER-1:0] divide_frame;
  logic [39:0]       divide_dividend;
  logic [39:0]       divide_quotient;
  logic              quotient_any;
  logic [15:0]       divide_remainder;
  logic [16:0]       divide_trial;
  logic              divide_start;
  logic              divide_request;
  logic              divide_far;
  logic              divide_match;
  logic              divide_again;
  logic [39:0]       divide_number;
  logic [39:0]       divide_from;
  logic              result_due;
  logic              result_group2;

  logic [8:0]        divide_ahead;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUMBER-1:0] divide_gap;
  /* verilator lint_on UNUSEDSIGNAL */

  assign divide_gap = divide_frame - tx_number;

  assign divide_ahead = {tx_ahead[7], tx_ahead} + 9'd4;
  assign divide_trial = {divide_remainder, divide_dividend[39]} - {1'b0, epoch_length};
  // A restart is requested a tick ahead. It follows a new numbering or
  // origin, a frame before the origin, or a frame that has slipped past.
  always_ff @(posedge clk_link) begin
    divide_number <= arrival_number + {{31{divide_ahead[8]}}, divide_ahead};
    divide_far <= |divide_gap[NUMBER-1:3];
    divide_match <= tx_number == divide_frame;
    divide_request <= epoch_restart || divide_again ||
                      (!divide_busy && !epoch_ready && divide_done && divide_far && !divide_request);
  end

  assign divide_from = divide_number - epoch_origin;
  assign divide_start = rst_link || !numbered || divide_request;
  // Registered, because the epoch state only moves at a step or a load,
  // and a decision comes at least one tick after either. Group 2 returns
  // its result in the frame after group 1's, with the same epoch number.
  always_ff @(posedge clk_link) begin
    result_due <= results_enable && numbered && epoch_ready && epoch_started && epoch_position[15:1] == '0 &&
                  (!epoch_position[0] || group2_enable);
    result_group2 <= epoch_position[0];
  end

  // The position steps in the tick after the decision or skip, with the
  // compare of that tick, which keeps both off the decision's path. The
  // next decision is three ticks later, and a restart meanwhile clears
  // epoch_ready, after which the load sets every field again.
  logic epoch_step;
  logic position_last;
  logic epoch_load;

  always_ff @(posedge clk_link) begin
    epoch_step <= advance_tx;
    position_last <= epoch_position == epoch_last;
  end

  always_ff @(posedge clk_link) begin
    if (divide_start) begin
      divide_again <= 1'b0;
      epoch_ready <= 1'b0;
      divide_busy <= numbered && !rst_link;
      divide_done <= 1'b0;
      divide_step <= 6'd0;
      divide_frame <= divide_number[NUMBER-1:0];
      divide_dividend <= divide_from;
      divide_quotient <= '0;
      quotient_any <= 1'b0;
      divide_remainder <= '0;
    end else if (divide_busy) begin
      divide_dividend <= {divide_dividend[38:0], 1'b0};
      if (!divide_trial[16]) begin
        divide_remainder <= divide_trial[15:0];
        divide_quotient <= {divide_quotient[38:0], 1'b1};
        quotient_any <= 1'b1;
      end else begin
        divide_remainder <= {divide_remainder[14:0], divide_dividend[39]};
        divide_quotient <= {divide_quotient[38:0], 1'b0};
      end
      divide_step <= divide_step + 6'd1;
      if (divide_step == 6'd0 && divide_dividend[39]) begin
        divide_busy <= 1'b0;
        divide_again <= 1'b1;
      end else if (divide_step == 6'd39) begin
        divide_busy <= 1'b0;
        divide_done <= 1'b1;
      end
    end else if (!epoch_ready && divide_done) begin
      // Loaded once the frame after a step is known and before it is decided
      if (epoch_load)
        epoch_ready <= 1'b1;
    end
  end

  // The epoch fields are only read while epoch_ready is set, so they load
  // and step without the restart, which keeps numbered and the divider off
  // their enables. A restart in the same tick clears epoch_ready, and the
  // next load writes every field before it is set again. The divider is
  // never busy with epoch_ready or divide_done set.
  assign epoch_load = !epoch_ready && divide_done && divide_match && settle == 2'd1;

  always_ff @(posedge clk_link) begin
    if (epoch_load) begin
      epoch_position <= divide_remainder;
      epoch_started <= quotient_any;
      epoch_next <= divide_quotient - 40'd1;
    end else if (epoch_ready && epoch_step) begin
      if (position_last) begin
        epoch_position <= 16'd0;
        epoch_started <= 1'b1;
        epoch_next <= epoch_next + 40'd1;
      end else begin
        epoch_position <= epoch_position + 16'd1;
      end
    end
  end

  // Choice of our frame n
  logic [2:0]  tx_seq;
  logic        head_valid;
  logic        head_align;
  logic        head_lost;
  logic        tx_reach;
  logic [7:0]  tx_ahead_next;
  logic        request_known;
  logic        align_pair;
  logic        echo_due;
  logic [11:0] echo_lag;
  frame_t      choice;
  logic        choose_echo;
  logic [47:0] adopted_delta;
  logic [15:0] change_count;

  // Both neighbours of the count and whether each is at most one frame
  // ahead are worked out from the register, so the steps only pick one.
  // One frame ahead is in reach because its type symbol can be in.
  logic [7:0] ahead_up;
  logic [7:0] ahead_down;
  logic       reach_next;

  assign ahead_up = tx_ahead + 8'd1;
  assign ahead_down = tx_ahead - 8'd1;

  always_comb begin
    case ({advance_tx, advance_arrival})
      2'b10: begin
        tx_ahead_next = ahead_up;
        reach_next = ahead_up[7] || tx_ahead == 8'hFF || tx_ahead == 8'h00;
      end
      2'b01: begin
        tx_ahead_next = ahead_down;
        reach_next = ahead_down[7] || tx_ahead == 8'h01 || tx_ahead == 8'h02;
      end
      default: begin
        tx_ahead_next = tx_ahead;
        reach_next = tx_ahead[7] || tx_ahead == 8'h00 || tx_ahead == 8'h01;
      end
    endcase
  end
  assign request_known = tx_reach && head_valid;

  // The ring entry of frame n and whether it is due are kept in registers
  // beside the count, which keeps the ring lookup off the decision's path.
  // They step whether the receive side is up or not, which keeps rx_up_q off
  // their enables. While it is down nothing is decided, and the seed sets
  // both again.
  always_ff @(posedge clk_link)
    if (rst_link || (frame_valid && seed_now)) begin
      tx_ahead <= 8'd0;
      tx_reach <= 1'b1;
    end else begin
      tx_ahead <= tx_ahead_next;
      tx_reach <= reach_next;
    end
  // A change is known frames ahead, so its pair can be registered
  always_ff @(posedge clk_link)
    align_pair <= delay_pending && numbered && (tx_number == delay_frame || tx_number == delay_frame_before);
  // A ping is answered within a few frames, so twelve bits of lag suffice.
  // The lag is registered with the ping's number taken in the tick that
  // loads it.
  logic              echo_load;
  logic [NUMBER-1:0] echo_lag_loaded;
  logic [NUMBER-1:0] echo_lag_kept;

  assign echo_load = !rst_link && rx_up_q && frame_valid && is_ping;

  // tx_number and numbered move only with a step, a seed or a renumbering,
  // which hold the decision off for three ticks, so they can be taken a
  // tick early here
  logic [NUMBER-1:0] echo_lag_next;
  logic              echo_open;
  logic              status_due;

  assign echo_lag_loaded = tx_number - frame_slot[NUMBER-1:0];
  assign echo_lag_kept = tx_number - echo_frame;
  assign echo_lag_next = echo_load ? echo_lag_loaded : echo_lag_kept;

  always_ff @(posedge clk_link) begin
    echo_lag <= echo_lag_next[11:0];
    echo_open <= numbered && !echo_lag_next[NUMBER-1];
    status_due <= numbered && tx_number_next[3:0] == 4'd0;
  end

  assign echo_due = echo_pending && echo_open;

  // The align rules go to the transmitter as one bit beside the frame of
  // the other rules, and it puts the align frame in when it loads. The
  // other rules' turns are decoded at once and their fields merged by them.
  logic request_align;
  logic request_lost;
  logic choose_align;
  logic take_result;
  logic take_echo;
  logic take_status;
  logic take_idle;

  assign request_align = request_known && head_align;
  assign request_lost = request_known && head_lost;
  assign choose_align = align_pair || request_align || (request_lost && !result_due) ||
                        (!result_due && !echo_due && training);
  assign take_result = result_due;
  assign take_echo = !result_due && echo_due;
  assign take_status = !result_due && !echo_due && status_due;
  assign take_idle = !result_due && !echo_due && !status_due;
  assign choose_echo = !choose_align && take_echo;

  always_comb begin
    choice.align_request = 1'b0;
    choice.kind = ({$bits(choice.kind){take_result && !result_group2}} & CT_RESULT) |
                  ({$bits(choice.kind){take_result && result_group2}} & CT_RESULT_GROUP2) |
                  ({$bits(choice.kind){take_echo}} & CT_ECHO) |
                  ({$bits(choice.kind){take_status}} & CT_STATUS) |
                  ({$bits(choice.kind){take_idle}} & CT_IDLE);
    choice.timestamp = ({48{take_result}} & {8'd0, epoch_next}) |
                       ({48{take_echo}} & {8'd0, echo_slot}) |
                       ({48{take_status}} & adopted_delta);
    choice.payload = ({48{take_echo}} & {echo_lag[11:0], 4'd0, echo_sequence}) |
                     ({48{take_status}} & {change_count, 23'd0, return_delay});
  end

  // Counters
  logic [15:0] echo_count;
  logic [15:0] delay_change_count;
  logic [15:0] delay_reject_count;
  logic [15:0] renumber_count;
  logic        count_echo, count_delay_change, count_delay_reject, count_renumber;
  logic        ping_taken;

  // Counted and cleared a tick after the decision, which is well before the
  // next one
  always_ff @(posedge clk_link) begin
    count_echo <= !rst_link && decide && choose_echo;
    ping_taken <= frame_valid && is_ping;
  end
  assign count_delay_change = advance_tx && delay_due;

  always_ff @(posedge clk_link) begin
    if (rst_link || clear_counters) begin
      echo_count <= '0;
      delay_change_count <= '0;
      delay_reject_count <= '0;
      renumber_count <= '0;
    end else begin
      if (count_echo) echo_count <= bump(echo_count);
      if (count_delay_change) delay_change_count <= bump(delay_change_count);
      if (count_delay_reject) delay_reject_count <= bump(delay_reject_count);
      if (count_renumber) renumber_count <= bump(renumber_count);
    end
  end

  // Grid, numbering, received frames and the schedule
  logic [NUMBER-1:0] delay_lead;
  logic        delay_short;
  logic        slot_differs;
  logic        frame_numbered;
  logic [15:0] arrival_offset;
  logic [15:0] arrival_largest;
  logic [15:0] arrival_magnitude;
  logic        arrival_larger;

  assign delay_lead = rx_frame_q.timestamp[NUMBER-1:0] - frame_number[NUMBER-1:0];
  assign frame_numbered = has_slot || (numbered && !seed_now);
  always_ff @(posedge clk_link) begin
    delay_short <= delay_lead[NUMBER-1] || delay_lead[NUMBER-2:1] == '0;
    slot_differs <= frame_slot != arrival_number;
  end

  assign count_delay_reject = frame_valid && is_delay &&
                              (!frame_numbered || delay_short);
  // A return-delay frame has no slot number of its own, so it is numbered
  // only by the grid, which a seed in the same tick restarts
  assign delay_load = !rst_link && rx_up_q && frame_valid && is_delay && numbered && seeded &&
                      arrival_close && !delay_short;

  // The frame number compare for a return-delay change is registered from
  // the next values of both sides. The compares with the command's own
  // frame number and with the held one are registered apart and picked
  // after the registers, which keeps delay_load off the compare.
  logic [NUMBER-1:0] ahead_wide;
  logic              match_loaded;
  logic              match_kept;
  logic              match_pick_loaded;

  assign ahead_wide = {{(NUMBER-8){tx_ahead[7]}}, tx_ahead};

  always_ff @(posedge clk_link) begin
    match_loaded <= sum_equals(arrival_number[NUMBER-1:0], ahead_wide, rx_frame_q.timestamp[NUMBER-1:0]);
    match_kept <= sum_equals(arrival_number[NUMBER-1:0], ahead_wide, delay_frame);
    match_pick_loaded <= delay_load;
  end

  assign delay_match = match_pick_loaded ? match_loaded : match_kept;
  assign count_renumber = frame_valid && ((seeded && sending && !arrival_close) ||
                                          (arrival_close && seeded && numbered && has_slot && slot_differs));
  // Only a frame within 40 bits of the grid is reported, so eight bits do
  assign arrival_magnitude = {8'd0, arrival_error[NEAR-1] ? -arrival_error[7:0] : arrival_error[7:0]};
  // For a negative offset e of 1 to 255, -e exceeds L exactly when ~e >= L,
  // which keeps the negation off the compare
  assign arrival_larger = arrival_error[NEAR-1] ? arrival_error[7:0] != 8'd0 && ~arrival_error[7:0] >= arrival_largest[7:0]
                                                : arrival_error[7:0] > arrival_largest[7:0];

  always_ff @(posedge clk_link) begin
    epoch_restart <= 1'b0;
    parent_slot_valid <= 1'b0;
    if (rst_link) begin
      seeded <= 1'b0;
      numbered <= 1'b0;
      age_stale <= 1'b1;
      arrival_seq <= 3'd0;
      ring_valid <= '0;
      tx_seq <= 3'd0;
      settle <= 2'd3;
      return_delay <= 9'd0;
      delay_pending <= 1'b0;
      training <= 1'b1;
      results_enable <= 1'b0;
      group2_enable <= 1'b0;
      epoch_length <= 16'(EPOCH_LENGTH_DEFAULT);
      epoch_last <= 16'(EPOCH_LENGTH_DEFAULT - 1);
      epoch_origin <= '0;
      align_period <= 16'(ALIGN_PERIOD_DEFAULT);
      echo_pending <= 1'b0;
      arrival_offset <= '0;
      arrival_largest <= '0;
      parent_slot <= '0;
      parent_slot_start_time <= '0;
    end else if (!rx_up_q) begin
      seeded <= 1'b0;
      numbered <= 1'b0;
      training <= 1'b1;
      delay_pending <= 1'b0;
      echo_pending <= 1'b0;
      settle <= 2'd3;
    end else begin
      age_stale <= 1'b0;
      if (settle != 2'd0)
        settle <= settle - 2'd1;

      // Arrival grid steps on by one frame every 160 bits
      if (advance_arrival) begin
        arrival_time <= arrival_time + NEAR'(FRAME_BITS);
        arrival_number <= arrival_number + 40'd1;
        arrival_seq <= arrival_seq + 3'd1;
        ring_valid[arrival_seq + 3'd2] <= 1'b0;
        age_stale <= 1'b1;
      end

      // Transmit schedule steps on by one frame at each decision or skip
      if (advance_tx) begin
        tx_time <= tx_time + NEAR'(FRAME_BITS);
        settle <= 2'd3;
        if (delay_due) begin
          return_delay <= delay_value;
          delay_pending <= 1'b0;
        end
      end
      if (count_echo && !ping_taken)
        echo_pending <= 1'b0;
      if (advance_tx)
        tx_seq <= tx_seq + 3'd1;

      // A type symbol ahead of its frame
      if (early_write) begin
        ring_valid[early_index] <= 1'b1;
        ring_align[early_index] <= early_align;
        ring_lost[early_index] <= early_lost;
      end

      // A parent frame spoiled by our own probe is taken as align-requested,
      // because the parent asks for align frames in the same slots. Our
      // result frames of both groups still win there.
      if (window_lost && !frame_valid && seeded) begin
        ring_valid[arrival_seq] <= 1'b1;
        ring_align[arrival_seq] <= 1'b0;
        ring_lost[arrival_seq] <= 1'b1;
      end

      if (frame_valid) begin
        // Seed the grid, or number it
        if (seed_now) begin
          seeded <= 1'b1;
          arrival_time <= rx_time_q[NEAR-1:0];
          arrival_seq <= arrival_seq + 3'd1;
          ring_valid <= '0;
          tx_time <= rx_time_q[NEAR-1:0];
          tx_seq <= arrival_seq + 3'd1;
          settle <= 2'd3;
          numbered <= has_slot;
          age_stale <= 1'b1;
          delay_pending <= 1'b0;
          echo_pending <= 1'b0;
          arrival_offset <= '0;
          arrival_largest <= '0;
          epoch_restart <= 1'b1;
        end else begin
          arrival_offset <= {{8{arrival_error[7]}}, arrival_error[7:0]};
          // Both hold at most eight significant bits
          if (arrival_larger)
            arrival_largest <= arrival_magnitude;
        end
        if (has_slot) begin
          arrival_number <= frame_slot;
          numbered <= 1'b1;
          if (!numbered || seed_now || slot_differs) begin
            settle <= 2'd3;
            epoch_restart <= 1'b1;
          end
          if (numbered && !seed_now && slot_differs)
            delay_pending <= 1'b0;
        end
        ring_valid[ring_index] <= 1'b1;
        ring_align[ring_index] <= rx_frame_q.align_request;
        ring_lost[ring_index] <= 1'b0;
        parent_slot_valid <= frame_numbered;
        parent_slot <= frame_number;
        parent_slot_start_time <= frame_grid_time;

        // Frame contents
        if (is_ping) begin
          echo_pending <= 1'b1;
          echo_frame <= frame_slot[NUMBER-1:0];
          echo_slot <= frame_slot;
          echo_sequence <= rx_frame_q.payload[31:0];
        end
        if (delay_load) begin
          delay_pending <= 1'b1;
          delay_frame <= rx_frame_q.timestamp[NUMBER-1:0];
          delay_frame_before <= rx_frame_q.timestamp[NUMBER-1:0] - NUMBER'(1);
          delay_value <= rx_frame_q.payload[8:0];
        end
        if (is_config) begin
          case (rx_frame_q.timestamp[7:0])
            CFG_EPOCH_LENGTH:
              if (epoch_key_ok) begin
                epoch_length <= rx_frame_q.payload[15:0];
                epoch_last <= rx_frame_q.payload[15:0] - 16'd1;
                epoch_origin <= rx_frame_q.timestamp[47:8];
                epoch_restart <= 1'b1;
              end
            CFG_TRAINING: training <= rx_frame_q.payload[0];
            CFG_RESULTS: begin
              results_enable <= rx_frame_q.payload[0];
              group2_enable <= rx_frame_q.payload[1];
            end
            CFG_ALIGN_PERIOD: align_period <= rx_frame_q.payload[15:0];
            default: ;
          endcase
        end
      end
    end
  end

  // Ring entry of frame n
  // The entry is read a tick ahead, and a write to it in the same tick is
  // passed on directly. tx_seq only moves with a step or a seed, which
  // holds the decision off for three ticks, so the stale read in the tick
  // after a move is never used.
  logic head_at_arrival;
  logic head_after_arrival;
  logic head_cleared;

  assign head_at_arrival = arrival_seq == tx_seq;
  assign head_after_arrival = arrival_seq + 3'd1 == tx_seq;
  assign head_cleared = arrival_seq + 3'd2 == tx_seq;

  always_ff @(posedge clk_link) begin
    head_valid <= ring_valid[tx_seq];
    head_align <= ring_align[tx_seq];
    head_lost <= ring_lost[tx_seq];
    if (rst_link) begin
      head_valid <= 1'b0;
    end else if (rx_up_q) begin
      if (advance_arrival && head_cleared)
        head_valid <= 1'b0;
      if (early_write && early_index == tx_seq) begin
        head_valid <= 1'b1;
        head_align <= early_align;
        head_lost <= early_lost;
      end
      if (window_lost && !frame_valid && seeded && head_at_arrival) begin
        head_valid <= 1'b1;
        head_align <= 1'b0;
        head_lost <= 1'b1;
      end
      if (frame_valid && (seed_now ? head_after_arrival : head_at_arrival)) begin
        head_valid <= 1'b1;
        head_align <= rx_frame_q.align_request;
        head_lost <= 1'b0;
      end else if (frame_valid && seed_now) begin
        head_valid <= 1'b0;
      end
    end
  end

  assign parent_align_period = align_period;
  assign parent_epoch_length = epoch_length;
  assign parent_epoch_origin = epoch_origin;

  // Key 0x01 since the receive side came up, and a pulse in the tick after
  // each load, so that the receive side uses no window that it predicted
  // with a schedule the parent has left
  always_ff @(posedge clk_link) begin
    parent_epoch_loaded <= 1'b0;
    if (rst_link || !rx_up_q)
      parent_epoch_known <= 1'b0;
    else if (frame_valid && is_config && rx_frame_q.timestamp[7:0] == CFG_EPOCH_LENGTH && epoch_key_ok) begin
      parent_epoch_known <= 1'b1;
      parent_epoch_loaded <= 1'b1;
    end
  end
  assign training_mode = training;

  // Transmitter
  upstream_transmitter transmitter (
    .clk_link, .rst_link,
    .enable(sending),
    .decide,
    .decided_frame(choice),
    .decided_align(choose_align),
    .decided_fine(start_bits[1:0]),
    .line_word
  );

  // Offset to the parent, in sixteenths of a bit modulo 2^52
  // Offsets are held with 8 sixteenths added, so that the whole bits and
  // the fraction of -8 to 7 can be read straight off them. A difference of
  // two such values is the difference of the offsets.
  logic        measure_step;
  logic [47:0] measure_difference;
  logic [11:0] measure_correction;
  logic        measure_fresh;
  logic [2:0]  measure_pipe;
  logic        measure_busy;
  logic        measure_any;
  logic [51:0] measured;
  logic [51:0] offset_target;
  logic        adopted_any;
  logic        in_flight;
  logic [2:0]  slots_to_boundary;
  logic        pin_slot_low;
  logic [39:0] boundary;
  logic        held;
  logic        host_adopt;
  logic        adopt_request;
  logic [51:0] offset_step;
  logic        step_within;
  logic        step_zero;
  logic        adopt;
  logic [39:0] boundary_next;
  logic [31:0] last_change;
  logic [15:0] held_count;
  logic        evaluate;

  // The comparison with the adopted offset takes two registered steps, and
  // nothing is judged while a measurement is still on its way through them
  always_ff @(posedge clk_link) begin
    offset_step <= measured - offset_target;
    step_zero <= offset_step == 52'd0;
    step_within <= (offset_step[51:5] == '0 && offset_step[4:0] <= 5'd16) ||
                   (&offset_step[51:5] && offset_step[4]);
  end

  assign measure_busy = measure_step || |measure_pipe;
  assign evaluate = !in_flight && !measure_busy && (measure_fresh || host_adopt);
  assign adopt = evaluate && measure_any &&
                 (!adopted_any || (host_adopt && !step_zero) || (measure_fresh && step_within && !step_zero));
  assign adopted_delta = offset_target[51:4];
  assign offset_delta = offset_target[51:4];
  assign offset_fraction = {1'b0, offset_target[3:0]} - 5'd8;
  assign offset_boundary_slot = boundary;
  assign boundary_next = pin_slot + 40'(BOUNDARY_SLOTS);

  always_ff @(posedge clk_link) begin
    offset_valid <= 1'b0;
    pin_slot_low <= pin_slot[0];
    if (rst_link) begin
      measure_step <= 1'b0;
      measure_pipe <= '0;
      measure_fresh <= 1'b0;
      measure_any <= 1'b0;
      measured <= 52'd8;
      offset_target <= 52'd8;
      adopted_any <= 1'b0;
      in_flight <= 1'b0;
      held <= 1'b0;
      host_adopt <= 1'b0;
      last_change <= '0;
      boundary <= '0;
    end else begin
      // Measurement: sync time less grid time, less the parent's rounding
      measure_step <= frame_valid && is_sync;
      measure_pipe <= {measure_pipe[1:0], measure_step};
      if (frame_valid && is_sync) begin
        measure_difference <= rx_frame_q.timestamp - rx_time_q;
        measure_correction <= (seed_now ? 12'd0 : {arrival_error[7:0], 4'd0}) -
                              {{7{rx_frame_q.payload[44]}}, rx_frame_q.payload[44:40]} + 12'd8;
      end
      if (measure_step) begin
        measure_fresh <= 1'b1;
        measure_any <= 1'b1;
        measured <= {measure_difference, 4'd0} + {{40{measure_correction[11]}}, measure_correction};
      end else if (evaluate) begin
        measure_fresh <= 1'b0;
      end

      if (adopt_request)
        host_adopt <= 1'b1;
      else if (evaluate)
        host_adopt <= 1'b0;

      // The new offset holds from the start of slot B
      if (in_flight && pin_slot[0] != pin_slot_low) begin
        slots_to_boundary <= slots_to_boundary - 3'd1;
        if (slots_to_boundary == 3'd1)
          in_flight <= 1'b0;
      end

      if (evaluate && measure_fresh)
        held <= adopted_any && !step_within;

      if (adopt) begin
        offset_target <= measured;
        adopted_any <= 1'b1;
        in_flight <= 1'b1;
        slots_to_boundary <= 3'(BOUNDARY_SLOTS);
        held <= 1'b0;
        boundary <= boundary_next;
        offset_valid <= 1'b1;
        if (offset_step[51] && !(&offset_step[51:31]))
          last_change <= 32'h8000_0000;
        else if (!offset_step[51] && |offset_step[51:31])
          last_change <= 32'h7FFF_FFFF;
        else
          last_change <= offset_step[31:0];
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_link || clear_counters) begin
      change_count <= '0;
      held_count <= '0;
    end else begin
      if (adopt && !step_zero)
        change_count <= bump(change_count);
      if (evaluate && measure_fresh && adopted_any && !step_within)
        held_count <= bump(held_count);
    end
  end

  // Register requests cross into clk_link and the answer crosses back
  // The offset crosses decoded, one bit per mapped register, which keeps
  // the answer to a single AND-OR stage in clk_link
  localparam int WORDS = 19;

  logic             request_valid_sys;
  logic             request_write_sys;
  logic [4:0]       request_offset_sys;
  logic [WORDS-1:0] request_word_sys;
  logic             request_bit_sys;
  logic             request_valid;
  logic             request_write;
  logic [WORDS-1:0] request_word;
  logic             request_bit;
  logic [31:0]      words [WORDS];
  logic        answer_valid;
  logic [53:0] answer;
  logic [20:0] answer_upper;
  logic [31:0] answer_word;
  logic        answer_unmapped;
  logic        answer_valid_sys;
  logic [53:0] answer_sys;

  always_ff @(posedge clk_sys) begin
    request_valid_sys <= !rst_sys && reg_select && reg_req;
    if (reg_select && reg_req) begin
      request_write_sys <= reg_write;
      request_offset_sys <= reg_addr[4:0];
      for (int i = 0; i < WORDS; i++)
        request_word_sys[i] <= reg_addr[4:0] == 5'(i);
      request_bit_sys <= reg_wdata[0];
    end
  end

  sys_to_link #(.W(WORDS + 2)) request_crossing (
    .valid_sys(request_valid_sys),
    .data_sys({request_write_sys, request_word_sys, request_bit_sys}),
    .clk_link, .rst_link,
    .tick_parity(tick_parity[1]),
    .valid_link(request_valid),
    .data_link({request_write, request_word, request_bit})
  );

  assign adopt_request = request_valid && request_write && request_word[5'h0C] && request_bit;

  assign words[5'h00] = {22'd0, group2_enable, parent_phase_valid, in_flight, held, adopted_any, results_enable,
                         training, numbered, seeded, sending};
  assign words[5'h01] = {23'd0, return_delay};
  assign words[5'h02] = parent_slot[31:0];
  assign words[5'h03] = {arrival_largest, arrival_offset};
  assign words[5'h04] = offset_target[35:4];
  assign words[5'h05] = '0;
  assign words[5'h06] = measured[35:4];
  assign words[5'h07] = '0;
  assign words[5'h08] = last_change;
  assign words[5'h09] = boundary[31:0];
  assign words[5'h0A] = {16'd0, change_count};
  assign words[5'h0B] = {16'd0, held_count};
  assign words[5'h0C] = '0;
  assign words[5'h0D] = {15'd0, parent_phase_valid, parent_subbit_residual_ps};
  assign words[5'h0E] = {16'd0, echo_count};
  assign words[5'h0F] = {16'd0, delay_change_count};
  assign words[5'h10] = {16'd0, delay_reject_count};
  assign words[5'h11] = {16'd0, renumber_count};
  assign words[5'h12] = {align_period, epoch_length};

  always_comb begin
    answer_word = '0;
    for (int i = 0; i < WORDS; i++)
      answer_word = answer_word | ({32{request_word[i]}} & words[i]);
    answer_upper = ({21{request_word[5'h04]}} & {{1'b0, offset_target[3:0]} - 5'd8, offset_target[51:36]}) |
                   ({21{request_word[5'h06]}} & {{1'b0, measured[3:0]} - 5'd8, measured[51:36]});
    answer_unmapped = request_word == '0;
  end

  always_ff @(posedge clk_link) begin
    answer_valid <= !rst_link && request_valid;
    answer <= {answer_unmapped, answer_upper, answer_word};
  end

  link_to_sys #(.W(54)) answer_crossing (
    .clk_link, .rst_link,
    .tick_parity(tick_parity[0]),
    .valid_link(answer_valid),
    .data_link(answer),
    .clk_sys, .rst_sys,
    .valid_sys(answer_valid_sys),
    .data_sys(answer_sys)
  );

  // Upper halves are latched by the read of their lower half
  logic [20:0] delta_upper;
  logic [20:0] measured_upper;

  always_ff @(posedge clk_sys) begin
    reg_ack <= 1'b0;
    if (rst_sys) begin
      delta_upper <= '0;
      measured_upper <= '0;
      reg_unmapped <= 1'b0;
      reg_rdata <= '0;
    end else if (answer_valid_sys) begin
      reg_ack <= 1'b1;
      reg_unmapped <= answer_sys[53];
      reg_rdata <= answer_sys[31:0];
      if (!request_write_sys) begin
        if (request_offset_sys == 5'h04)
          delta_upper <= answer_sys[52:32];
        if (request_offset_sys == 5'h06)
          measured_upper <= answer_sys[52:32];
        if (request_offset_sys == 5'h05)
          reg_rdata <= {11'd0, delta_upper};
        if (request_offset_sys == 5'h07)
          reg_rdata <= {11'd0, measured_upper};
      end
    end
  end

  // Report stream and events
  always_ff @(posedge clk_link) begin
    report.up <= sending;
    report.index <= 4'h7;
    report.word <= {23'd0, return_delay};
  end

  assign events = '0;

endmodule

`default_nettype wire
