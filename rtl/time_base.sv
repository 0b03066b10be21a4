// Hub time, slots, epochs, align windows, release strobes and trigger scheduling.
//
// Every output names the tick leaving the pins in the current cycle. The
// epoch schedule is worked out three slots ahead of the pins, in a small
// pipeline of per-slot flags that shifts at every slot boundary, so the
// align windows can avoid result and merged slots of both groups, a link
// management slot can follow each hub window, and the release strobes can
// be read off the slots three and four behind. Epoch position is kept by
// counters. A new align period is taken up three slot boundaries after
// its write, with the align position loaded from a sequential remainder.
`default_nettype none
module time_base
  import hub_pkg::*;
(
    input  logic        clk_link,
    input  logic        rst_link,

    // Settings from registers, one-cycle pulse with the values
    input  logic        settings_valid,
    input  logic        settings_epoch_write,
    input  logic [15:0] settings_epoch_length,
    input  logic [15:0] settings_align_period,
    input  logic        settings_results_enable,
    input  logic        settings_group2_enable,

    // Trigger from registers, one-cycle pulse, queued for the scheduler
    input  logic        trigger_request,
    input  logic [47:0] trigger_request_time,
    input  logic [47:0] trigger_request_code,

    // Offset to the parent, applied from the start of the named slot
    input  logic        offset_valid,
    input  logic [47:0] offset_delta,
    input  logic [4:0]  offset_fraction,
    input  logic [39:0] offset_boundary_slot,

    output time_info_t  time_info,
    output port_time_t  port_time,
    output logic        running,
    output logic        results_enable,
    output logic        release_valid,
    output logic        release_group,
    output logic        release_live,
    output logic [39:0] release_epoch,
    output logic        epoch_restart,
    output logic        trigger_valid,
    output logic [47:0] trigger_time,
    output logic [47:0] trigger_code,

    // Schedule table triggers and the per-slot table read
    input  logic        table_valid,
    input  logic [47:0] table_time,
    input  logic [47:0] table_code,
    output logic        fetch_valid,
    output logic        fetch_started,
    output logic [15:0] fetch_position,
    output logic [39:0] fetch_epoch,
    output logic [47:0] fetch_time,
    output logic        summary_table_sent,
    output logic        summary_register_sent,
    output logic [4:0]  summary_table_missed,
    output logic [4:0]  summary_register_missed,
    output logic [47:0] summary_missed_time
);

  // Slot pipeline offsets: entry d describes slot slot_number + d - 3
  localparam int AHEAD = 3;
  localparam int DEPTH = 7;
  localparam int MERGE_LAG = MERGE_SLOT_OFFSET;

  logic [47:0] tick;
  logic [39:0] slot;
  logic [5:0]  slot_tick;
  logic        slot_end;

  logic [15:0] epoch_length;
  logic [39:0] epoch_origin;
  logic [15:0] align_period;
  // Both less one, kept beside them for the compares
  logic [15:0] epoch_last;
  logic [15:0] align_last;

  // Counters for the slot AHEAD slots past the pins
  logic [39:0] ahead_slot;
  logic        ahead_started;
  logic [15:0] ahead_position;
  logic [39:0] ahead_epoch;
  logic [15:0] align_position;
  logic        align_due;
  logic        hub_align_due;

  logic [DEPTH-1:0] result_flag;
  logic [39:0]      result_epoch [DEPTH];
  logic [DEPTH-1:0] align_flag;
  logic [DEPTH-1:0] hub_align_flag;
  logic [DEPTH-2:0] management_flag;
  logic [1:0]       merged_history;
  logic             management_due;
  logic             group2_enable;

  logic [39:0] next_origin;
  logic        entering_origin;
  logic        entering_result;
  logic        entering_result_ahead;
  logic        entering_align_boundary;
  logic        pair_clear;
  logic        hub_pair_clear;
  logic        epoch_accept;

  // Tick count
  // The count runs a tick ahead in a register of its own and tick is a
  // plain copy of it, because tick's loads across the die pulled its flops
  // away from the increment.
  logic [47:0] tick_ahead;

  always_ff @(posedge clk_link)
    if (rst_link) begin
      tick_ahead <= 48'd1;
      tick <= '0;
    end else begin
      tick_ahead <= tick_ahead + 48'd1;
      tick <= tick_ahead;
    end

  // Slot end
  // The slot end is registered a tick ahead, with a copy for each group of
  // loads, because the epoch counters take it as the enable of 40-bit
  // registers spread over the time base. It always equals slot_tick == 39
  // outside reset, which the testbench checks on every tick.
  logic slot_end_due;
  logic slot_end_ahead;
  logic slot_end_lead;

  assign slot_end_due = !rst_link && slot_tick == 6'(SLOT_TICKS - 2);

  replica_register slot_end_main (.clk(clk_link), .d(slot_end_due), .q(slot_end));
  replica_register slot_end_ahead_copy (.clk(clk_link), .d(slot_end_due), .q(slot_end_ahead));
  replica_register slot_end_lead_copy (.clk(clk_link), .d(slot_end_due), .q(slot_end_lead));

  // Settings
  // Taken one tick after they arrive, so that every decision they feed
  // starts from a register. Two settings pulses are at least two ticks
  // apart (one clk_sys cycle), so the align period compare made here against
  // the period in force or pending still holds when the pulse is used.
  logic        apply_valid;
  logic        apply_epoch_write;
  logic [15:0] apply_epoch_length;
  logic [15:0] apply_align_period;
  logic        apply_results_enable;
  logic        apply_group2_enable;
  logic        apply_length_ok;
  logic        apply_period_differs;
  logic [15:0] period_target;

  always_ff @(posedge clk_link) begin
    apply_valid <= !rst_link && settings_valid;
    apply_epoch_write <= settings_epoch_write;
    apply_epoch_length <= settings_epoch_length;
    apply_align_period <= settings_align_period;
    apply_results_enable <= settings_results_enable;
    apply_group2_enable <= settings_group2_enable;
    apply_length_ok <= settings_epoch_length >= 16'(EPOCH_LENGTH_MIN);
    apply_period_differs <= settings_align_period != period_target;
  end

  // New origin: first multiple of 64 at least 64 slots past the pins
  assign next_origin = (slot + 40'd127) & ~40'd63;

  assign epoch_accept = apply_valid && apply_epoch_write && !results_enable
                        && apply_length_ok;

  // Slot entering the pipeline at the next boundary
  // The origin and epoch-end compares are registered. They are read only in
  // the last two ticks of a slot, at least 36 ticks after the slot counters
  // last changed. A compare made before an accepted epoch length is never
  // used, because accept_recent holds off the origin and the cleared
  // ahead_started the epoch end.
  logic origin_match;
  logic [1:0] accept_recent;

  logic position_last;

  // Slot increments are worked out a cycle ahead. Both slot registers
  // change only at a slot end, so the sums are 39 cycles old when used.
  logic [39:0] slot_plus;
  logic [39:0] ahead_slot_plus;

  // Origin copy for the compares
  // epoch_origin also feeds every port's time copy, which pulled it away
  // from the compares, so they read a copy of their own.
  logic [39:0] origin_local;

  replica_register #(.W(40)) origin_copy (
      .clk(clk_link),
      .d  (rst_link ? 40'd0 : epoch_accept ? next_origin : origin_local),
      .q  (origin_local)
  );

  always_ff @(posedge clk_link) begin
    slot_plus <= slot + 40'd1;
    ahead_slot_plus <= ahead_slot + 40'd1;
  end

  always_ff @(posedge clk_link) begin
    origin_match <= (ahead_slot_plus == origin_local);
    position_last <= (ahead_position == epoch_last);
    accept_recent <= rst_link ? 2'b00 : {accept_recent[0], epoch_accept};
  end

  assign entering_origin = origin_match && !epoch_accept && accept_recent == 2'b00;
  assign entering_result = !entering_origin && ahead_started && position_last;

  // Entering flags a tick ahead
  // The 0 loaded into result_epoch[DEPTH-1] outside a result slot is made a
  // synchronous reset by synthesis, and with entering_result in front of it
  // the settings and origin flops missed the LSR pins. Both flags are
  // registered at tick 38 for the slot end at tick 39, their only reader,
  // and hold the value of entering_origin and entering_result there.
  //
  // They read origin_match and position_last, compares of the tick before,
  // so the 40-bit and 16-bit compares stay off the flag flops. At tick 38
  // those inputs are a tick old. ahead_slot_plus and ahead_position change
  // only just after a slot end, and origin_local and epoch_last only in the
  // tick after an accept, where accept_recent[0] and the cleared
  // ahead_started force both flags low. The testbench asserts this hold-off
  // at every slot end and compares the flags only where they are read.
  logic accept_next;
  logic entering_origin_next;
  logic entering_origin_ahead;

  assign accept_next = settings_valid && settings_epoch_write
                       && settings_epoch_length >= 16'(EPOCH_LENGTH_MIN)
                       && !(apply_valid ? apply_results_enable : results_enable);
  assign entering_origin_next = origin_match && !accept_next && !accept_recent[0] && !epoch_accept;

  always_ff @(posedge clk_link) begin
    entering_result_ahead <= !entering_origin_next && ahead_started && !epoch_accept && position_last;
    entering_origin_ahead <= entering_origin_next;
  end
  assign entering_align_boundary = (align_position >= align_last);

  // Align period change
  // A period that differs from the one in force (or pending) starts a
  // restoring division of ahead_slot + 3 by the new period, one dividend
  // bit per tick. At the third slot boundary that slot enters the pipeline
  // and its remainder becomes the align position, so every boundary after
  // it is a multiple of the new period. Windows owed to the old period
  // stay due. A write at the load boundary cancels the load, as earlier
  // writes in those three slots do.
  logic [15:0] new_period;
  logic        period_pending;
  logic [1:0]  boundaries_left;
  logic        period_load;
  logic        period_write;
  logic [39:0] dividend;
  logic [15:0] remainder;
  logic [16:0] trial;
  logic [5:0]  divide_count;

  assign period_target = period_pending ? new_period : align_period;
  assign period_write = apply_valid && apply_period_differs;
  assign period_load = period_pending && boundaries_left == 2'd1;
  assign trial = {remainder, dividend[39]} - {1'b0, new_period};

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      period_pending <= 1'b0;
      boundaries_left <= '0;
      divide_count <= '0;
    end else begin
      if (slot_end && period_pending) begin
        if (period_load)
          period_pending <= 1'b0;
        boundaries_left <= boundaries_left - 2'd1;
      end

      if (divide_count != 6'd0) begin
        remainder <= trial[16] ? {remainder[14:0], dividend[39]} : trial[15:0];
        dividend <= {dividend[38:0], 1'b0};
        divide_count <= divide_count - 6'd1;
      end

      // The remainder is ready 41 ticks after the write, and the load comes
      // at least 80 ticks after it
      if (period_write) begin
        new_period <= apply_align_period;
        period_pending <= 1'b1;
        boundaries_left <= slot_end ? 2'd2 : 2'd3;
        dividend <= ahead_slot + 40'd3;
        remainder <= '0;
        divide_count <= 6'd40;
      end
    end
  end

  // Candidate pairs: the slot at the head and the one entering after it
  // Crate pairs avoid both result frames (n, n + 1) and hub pairs both
  // merged slots (n + 5, n + 6), whether the second group is enabled or not.
  logic hub_window_placed;
  logic management_candidate;

  assign pair_clear = !result_flag[DEPTH-2] && !result_flag[DEPTH-1] && !entering_result;
  assign hub_pair_clear = !result_flag[DEPTH-2-MERGE_LAG] && !result_flag[DEPTH-1-MERGE_LAG]
                          && !result_flag[DEPTH-MERGE_LAG];
  assign hub_window_placed = hub_align_due && hub_pair_clear && !hub_align_flag[DEPTH-1];

  // Link management slot
  // The head slot is settled once this boundary has placed its hub window,
  // because a later window starts no earlier than the slot entering now.
  assign management_candidate = management_due && !hub_window_placed && !hub_align_flag[DEPTH-1]
                                && !result_flag[DEPTH-1-MERGE_LAG] && !result_flag[DEPTH-2-MERGE_LAG];

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      slot <= '0;
      slot_tick <= '0;
      running <= 1'b0;
      epoch_length <= 16'(EPOCH_LENGTH_DEFAULT);
      epoch_last <= 16'(EPOCH_LENGTH_DEFAULT - 1);
      epoch_origin <= '0;
      align_period <= 16'(ALIGN_PERIOD_DEFAULT);
      align_last <= 16'(ALIGN_PERIOD_DEFAULT - 1);
      results_enable <= 1'b0;
      group2_enable <= 1'b0;
      ahead_slot <= 40'(AHEAD);
      ahead_started <= 1'b1;
      ahead_position <= 16'(AHEAD);
      ahead_epoch <= '0;
      align_position <= 16'(AHEAD);
      align_due <= 1'b0;
      hub_align_due <= 1'b0;
      management_due <= 1'b0;
      result_flag <= '0;
      align_flag <= '0;
      hub_align_flag <= '0;
      management_flag <= '0;
      for (int d = 0; d < DEPTH; d++)
        result_epoch[d] <= '0;
    end else begin
      running <= 1'b1;
      slot_tick <= slot_end ? 6'd0 : slot_tick + 6'd1;

      // Settings
      // A new epoch length restarts the numbering at a future origin. The
      // result flags of the old numbering are dropped at the end of this
      // block, so that a quick re-enable cannot release an old epoch after
      // the new numbering has begun.
      if (apply_valid) begin
        results_enable <= apply_results_enable;
        group2_enable <= apply_group2_enable;
        if (epoch_accept) begin
          epoch_length <= apply_epoch_length;
          epoch_last <= apply_epoch_length - 16'd1;
          epoch_origin <= next_origin;
          ahead_started <= 1'b0;
        end
      end

      // Slot boundary
      if (slot_end_ahead) begin
        slot <= slot_plus;
        ahead_slot <= ahead_slot_plus;

        if (entering_origin) begin
          ahead_started <= 1'b1;
          ahead_position <= '0;
        end else if (ahead_started) begin
          if (position_last)
            ahead_position <= '0;
          else
            ahead_position <= ahead_position + 16'd1;
        end

        // The epoch count takes both flags made a tick ahead, because its
        // 40 enables missed 8 ns from the origin compare
        if (entering_origin_ahead)
          ahead_epoch <= '0;
        else if (entering_result_ahead)
          ahead_epoch <= ahead_epoch + 40'd1;

        // Result of epoch e lands in the first slot of epoch e + 1
        result_flag <= {entering_result, result_flag[DEPTH-1:1]};
        for (int d = 0; d < DEPTH - 1; d++)
          result_epoch[d] <= result_epoch[d+1];
        result_epoch[DEPTH-1] <= entering_result_ahead ? ahead_epoch : '0;

        // Crate align windows
        align_flag <= {1'b0, align_flag[DEPTH-1:1]};
        if (align_due && pair_clear && !align_flag[DEPTH-1]) begin
          align_flag[DEPTH-2] <= 1'b1;
          align_flag[DEPTH-1] <= 1'b1;
          align_due <= 1'b0;
        end

        // Hub align windows avoid the merged slots, which follow result
        // slots by MERGE_LAG and MERGE_LAG + 1
        hub_align_flag <= {1'b0, hub_align_flag[DEPTH-1:1]};
        if (hub_window_placed) begin
          hub_align_flag[DEPTH-2] <= 1'b1;
          hub_align_flag[DEPTH-1] <= 1'b1;
          hub_align_due <= 1'b0;
        end

        // Management slot after each hub window, decided for the head slot
        management_flag <= {management_candidate, management_flag[DEPTH-2:1]};
        if (hub_window_placed)
          management_due <= 1'b1;
        else if (management_candidate)
          management_due <= 1'b0;

        // The boundary slot is the earliest start of its pair, so the flag
        // set here is first used at the next boundary
        if (period_load && !period_write) begin
          align_period <= new_period;
          align_last <= new_period - 16'd1;
          align_position <= remainder;
          if (remainder == 16'd0) begin
            align_due <= 1'b1;
            hub_align_due <= 1'b1;
          end
        end else if (entering_align_boundary) begin
          align_position <= '0;
          align_due <= 1'b1;
          hub_align_due <= 1'b1;
        end else
          align_position <= align_position + 16'd1;
      end

      if (epoch_accept)
        result_flag <= '0;
    end
  end

  // Offset to the parent
  // The tick count itself is never stepped, because its low bit is the
  // crossing parity and the ports time their round trips with it. The
  // offset is carried beside it for the slot after the pins, so it changes
  // as slot B - 1 enters and frames planned for slot B already use it.
  logic [47:0] next_offset;
  logic [4:0]  next_offset_fraction;
  logic        offset_changed;
  logic        offset_pending;
  logic [47:0] pending_delta;
  logic [4:0]  pending_fraction;
  logic [39:0] pending_slot_before;
  logic        offset_due;

  always_ff @(posedge clk_link)
    offset_due <= offset_pending && slot_plus == pending_slot_before;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      next_offset <= '0;
      next_offset_fraction <= '0;
      offset_changed <= 1'b0;
      offset_pending <= 1'b0;
    end else begin
      offset_changed <= 1'b0;
      if (slot_end && offset_due) begin
        next_offset <= pending_delta;
        next_offset_fraction <= pending_fraction;
        offset_changed <= 1'b1;
        offset_pending <= 1'b0;
      end
      if (offset_valid) begin
        offset_pending <= 1'b1;
        pending_delta <= offset_delta;
        pending_fraction <= offset_fraction;
        pending_slot_before <= offset_boundary_slot - 40'd1;
      end
    end
  end

  // Next slot and its start time for the crate ports
  // The sync frames of every port need the same sum, so it is formed here
  // once. It lags the slot by two ticks, and the ports read it at the
  // frame decision late in the slot. The start time is taken from the tick
  // counter, not as 160 times the slot number, because that product is no
  // longer hub time once the 40-bit slot number has wrapped.
  logic [39:0] next_slot;
  logic [39:0] next_slot_plus;
  logic [47:0] next_slot_bits;
  logic [47:0] next_slot_time;

  always_ff @(posedge clk_link) begin
    next_slot_plus <= next_slot + 40'd1;
    next_slot_bits <= {tick[45:0] + 46'(6'(SLOT_TICKS) - slot_tick), 2'b00};
    next_slot_time <= next_slot_bits + next_offset;
    if (rst_link)
      next_slot <= 40'd1;
    else if (slot_end)
      next_slot <= next_slot_plus;
  end

  // Epoch position of the next slot
  // Counted with the slots. An accepted epoch length loads it with
  // (slot + 1 - O) mod E for the new O and E, so that it belongs to the new
  // numbering from the accept on. The new origin lies d = 62 to 126 slots
  // after the slot that the position describes, and the position is
  // (-d) mod E. For E below 16 it is counted ahead for every such E beside
  // d. From 16 up it is the first of k E - d, k = 1 to 8, that is not
  // negative, formed in the settings tick and picked in the accept tick.
  logic [15:0] next_position;
  logic [15:0] position_forward;

  assign position_forward = next_position == epoch_last ? '0 : next_position + 16'd1;

  // Distance d for an accept in the next tick
  // d is 63 for slot bits r = 0 and 127 - r otherwise, one less for an
  // accept at tick 39, whose slot end moves the described slot on. It
  // changes only in ticks 38 and 39, from registers.
  logic [6:0] origin_distance;
  logic [6:0] distance_next;
  logic       distance_step;
  logic       distance_load;
  logic       distance_jump;

  always_ff @(posedge clk_link) begin
    distance_next <= slot_plus[5:0] == '0 ? 7'd63 : 7'd127 - {1'b0, slot_plus[5:0]};
    distance_step <= slot_tick == 6'(SLOT_TICKS - 4);
    distance_load <= slot_tick == 6'(SLOT_TICKS - 3);
    distance_jump <= slot_tick == 6'(SLOT_TICKS - 3) && slot_plus[5:0] == 6'd1;
    if (rst_link)
      origin_distance <= 7'd63;
    else if (distance_step)
      origin_distance <= origin_distance - 7'd1;
    else if (distance_load)
      origin_distance <= distance_next;
  end

  // Short epochs
  // Each count steps up as d steps down, and takes away 64 as d jumps
  // from 62 to 126.
  logic [3:0] short_position [4:15];

  // Both updates are functions of the four count bits alone, so they are
  // written as tables to keep carry chains out of them
  function automatic logic [3:0] short_update(input int length, input logic [3:0] count, input logic jump);
    short_update = count;
    for (int value = 0; value < 16; value++)
      if (count == 4'(value))
        short_update = jump ? 4'((value + length - 64 % length) % length) : 4'((value + 1) % length);
  endfunction

  always_ff @(posedge clk_link)
    for (int length = 4; length < 16; length++)
      if (rst_link)
        short_position[length] <= 4'((length - 63 % length) % length);
      else if (distance_step || distance_jump)
        short_position[length] <= short_update(length, short_position[length], distance_jump);

  // Settings tick
  logic [6:0]  length_low;
  logic [3:0]  apply_short_position;
  logic        apply_short;
  logic [16:0] apply_candidate_one;
  logic [10:0] apply_candidate [2:8];

  // From 128 up every candidate past the first is held in range, so that
  // the signs stay a thermometer
  assign length_low = settings_epoch_length[15:7] == '0 ? settings_epoch_length[6:0] : 7'd127;

  always_ff @(posedge clk_link) begin
    apply_short_position <= settings_epoch_length[3:2] == 2'd0 ? 4'd0
                                                                 : short_position[settings_epoch_length[3:0]];
    apply_short <= settings_epoch_length[15:4] == '0;
    apply_candidate_one <= {1'b0, settings_epoch_length} - {10'd0, origin_distance};
    apply_candidate[2] <= {3'd0, length_low, 1'b0} - {4'd0, origin_distance};
    apply_candidate[3] <= {3'd0, length_low, 1'b0} + {4'd0, length_low} - {4'd0, origin_distance};
    apply_candidate[4] <= {2'd0, length_low, 2'd0} - {4'd0, origin_distance};
    apply_candidate[5] <= {2'd0, length_low, 2'd0} + {4'd0, length_low} - {4'd0, origin_distance};
    apply_candidate[6] <= {2'd0, length_low, 2'd0} + {3'd0, length_low, 1'b0} - {4'd0, origin_distance};
    apply_candidate[7] <= {1'b0, length_low, 3'd0} - {4'd0, length_low} - {4'd0, origin_distance};
    apply_candidate[8] <= {1'b0, length_low, 3'd0} - {4'd0, origin_distance};
  end

  // Accept tick
  // The candidates grow with k, so their signs read as a thermometer and a
  // tree of three levels finds the first one in range. The first is taken
  // for every E from 127 up, and the eighth is never negative from 16 up.
  logic [7:1]  candidate_fits;
  logic [15:0] accept_position;

  always_comb begin
    candidate_fits[1] = !apply_candidate_one[16];
    for (int k = 2; k <= 7; k++)
      candidate_fits[k] = !apply_candidate[k][10];
  end

  assign accept_position =
      apply_short ? 16'(apply_short_position)
    : candidate_fits[4] ? (candidate_fits[2] ? (candidate_fits[1] ? apply_candidate_one[15:0]
                                                                  : 16'(apply_candidate[2][9:0]))
                                             : (candidate_fits[3] ? 16'(apply_candidate[3][9:0])
                                                                  : 16'(apply_candidate[4][9:0])))
                        : (candidate_fits[6] ? (candidate_fits[5] ? 16'(apply_candidate[5][9:0])
                                                                  : 16'(apply_candidate[6][9:0]))
                                             : (candidate_fits[7] ? 16'(apply_candidate[7][9:0])
                                                                  : 16'(apply_candidate[8][9:0])));

  always_ff @(posedge clk_link) begin
    if (rst_link)
      next_position <= 16'd1;
    else if (epoch_accept)
      next_position <= accept_position;
    else if (slot_end)
      next_position <= position_forward;
  end

  // Outputs
  // Entry AHEAD is the pin slot, AHEAD + 1 the next one.
  always_comb begin
    time_info.tick = tick;
    time_info.slot = slot;
    time_info.slot_tick = slot_tick;
    time_info.epoch_length = epoch_length;
    time_info.epoch_origin = epoch_origin;
    time_info.next_align_request = align_flag[AHEAD+1];
    time_info.next_hub_align = hub_align_flag[AHEAD+1];
    time_info.next_result_slot = result_flag[AHEAD+1];
    time_info.next_group2_result_slot = result_flag[AHEAD];
    time_info.next_management = management_flag[AHEAD+1];
    time_info.next_position = next_position;
    time_info.next_offset = next_offset;
    time_info.next_offset_fraction = next_offset_fraction;
    time_info.offset_changed = offset_changed;

    port_time.tick_low = tick[21:0];
    port_time.slot_tick = slot_tick;
    port_time.next_slot = next_slot;
    port_time.next_slot_time = next_slot_time;
    port_time.epoch_length = epoch_length;
    port_time.epoch_origin = epoch_origin;
    port_time.next_align_request = align_flag[AHEAD+1];
    port_time.next_hub_align = hub_align_flag[AHEAD+1];
    port_time.next_result_slot = result_flag[AHEAD+1];
    port_time.next_group2_result_slot = result_flag[AHEAD];
    port_time.next_management = management_flag[AHEAD+1];
    port_time.next_position = next_position;
    port_time.next_offset_fraction = next_offset_fraction;
    port_time.offset_changed = offset_changed;
  end

  // Releases at tick 30 of slot n + 3 (group 1) and n + 4 (group 2) for
  // result frame n
  // Both releases of every epoch are sent, and release_live marks those
  // that build merged frames. A release while results (or group 2) are off
  // only moves the merge engine's window, so that both groups are in step
  // with the numbering when results come on.
  logic [39:0] group2_epoch;

  always_ff @(posedge clk_link)
    if (slot_end)
      group2_epoch <= result_epoch[0];

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      release_valid <= 1'b0;
      release_group <= 1'b0;
      release_live <= 1'b0;
      release_epoch <= '0;
    end else begin
      release_valid <= (result_flag[0] || merged_history[0]) && slot_tick == 6'd29;
      release_group <= !result_flag[0];
      release_live <= results_enable && (result_flag[0] || group2_enable);
      release_epoch <= result_flag[0] ? result_epoch[0] : group2_epoch;
    end
  end

  // Numbering restart
  // The merge engine is emptied at tick 2 of slot O + 3. Every crate frame
  // before the origin has been received by then, and the first result of
  // the new numbering (frame O + E, E at least 4) comes four slots later.
  //
  // O + 3 is held in a register of its own, so the match lags a new origin
  // by three ticks. It is not read in the two ticks after an accept, which
  // covers a second epoch accepted just before the first one's restart.
  logic restart_pending;
  logic restart_match;
  logic [39:0] restart_slot;

  always_ff @(posedge clk_link) begin
    restart_slot <= origin_local + 40'd3;
    restart_match <= (slot == restart_slot);
    if (rst_link) begin
      restart_pending <= 1'b1;
      epoch_restart <= 1'b0;
    end else begin
      epoch_restart <= 1'b0;
      if (epoch_accept)
        restart_pending <= 1'b1;
      else if (restart_pending && restart_match && slot_tick == 6'd1 && accept_recent == 2'b00) begin
        restart_pending <= 1'b0;
        epoch_restart <= 1'b1;
      end
    end
  end

  // Table read position, LEAD slots past the pins
  // These counters follow the epoch schedule like the ahead counters, for
  // the fire slot whose table entries are read in the current slot.
  localparam int LEAD = 16;

  logic [39:0] lead_slot;
  logic [39:0] lead_slot_plus;
  logic        lead_started;
  logic [15:0] lead_position;
  logic [39:0] lead_epoch;
  logic        lead_origin_match;
  logic        lead_position_last;
  logic        lead_entering_origin;

  always_ff @(posedge clk_link) begin
    lead_slot_plus <= lead_slot + 40'd1;
    lead_origin_match <= (lead_slot_plus == origin_local);
    lead_position_last <= (lead_position == epoch_last);
  end

  assign lead_entering_origin = lead_origin_match && !epoch_accept && accept_recent == 2'b00;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      lead_slot <= 40'(LEAD);
      lead_started <= 1'b1;
      lead_position <= 16'(LEAD % EPOCH_LENGTH_DEFAULT);
      lead_epoch <= 40'(LEAD / EPOCH_LENGTH_DEFAULT);
    end else begin
      if (epoch_accept)
        lead_started <= 1'b0;
      if (slot_end_lead) begin
        lead_slot <= lead_slot_plus;
        if (lead_entering_origin) begin
          lead_started <= 1'b1;
          lead_position <= '0;
          lead_epoch <= '0;
        end else if (lead_started) begin
          if (lead_position_last) begin
            lead_position <= '0;
            lead_epoch <= lead_epoch + 40'd1;
          end else
            lead_position <= lead_position + 16'd1;
        end
      end
    end
  end

  // Table read request at the start of every slot, with the hub time in
  // bits at which its fire slot starts
  always_ff @(posedge clk_link) begin
    if (rst_link)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= slot_tick == 6'd0;
    if (slot_tick == 6'd0) begin
      fetch_started <= lead_started;
      fetch_position <= lead_position;
      fetch_epoch <= lead_epoch;
      fetch_time <= {tick[45:0] + 46'(LEAD * SLOT_TICKS), 2'b00};
    end
  end

  // Slots closed to triggers
  // Merged slots of both result groups follow result frames by MERGE_LAG
  // and MERGE_LAG + 1. merged_history[0] describes crate frame slot - 4
  // and merged_history[1] frame slot - 5, the two that block slot + 1.
  // The history is emptied with the result flags by an accepted epoch
  // length, so no group-2 release of the old numbering follows it. The
  // link management slot is closed as well.
  logic       next_slot_free;

  always_ff @(posedge clk_link) begin
    if (rst_link || epoch_accept)
      merged_history <= '0;
    else if (slot_end)
      merged_history <= {merged_history[0], result_flag[0]};
  end

  assign next_slot_free = !hub_align_flag[AHEAD+1] && !management_flag[AHEAD+1] && merged_history == 2'b00;

  // Trigger scheduling
  trigger_scheduler scheduler (
      .clk_link, .rst_link,
      .tick(tick[45:0]), .slot_tick, .next_slot_free,
      .table_valid, .table_time, .table_code,
      .register_valid(trigger_request), .register_time(trigger_request_time),
      .register_code(trigger_request_code),
      .trigger_valid, .trigger_time, .trigger_code,
      .summary_table_sent, .summary_register_sent,
      .summary_table_missed, .summary_register_missed, .summary_missed_time
  );

endmodule

`default_nettype wire
