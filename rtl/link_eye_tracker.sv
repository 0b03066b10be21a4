// Input delay control for one crate receiver: tap scan, edge probes and eye change
//
// Every change to the DELAYF goes through one sequencer that pulses MOVE at
// most every second tick and sets DIRECTION a tick ahead of each pulse. Each
// tick the sequencer also writes a tag saying which tap the sample of that
// tick was taken at. The tags are delayed by SAMPLE_LAG, so they line up
// with the aligned words that were sampled under them, and the error checks
// below only count words whose tag says the tap was settled.
`default_nettype none
module link_eye_tracker
  import hub_pkg::*;
  import link_code_pkg::*;
#(
  parameter int SAMPLE_LAG = 4,
  parameter logic DIRECTION_UP = 1'b0,
  parameter logic [6:0] ALIGN_KIND = CT_ALIGN,
  // A parent hub's window frames can carry the align request, and a probe
  // that reaches into them must accept either value of that bit
  parameter logic EITHER_REQUEST = 1'b0,
  // A parent's stream holds other frames too while we scan, so each dwell
  // is then judged on an align frame only
  parameter logic ALIGN_FRAMES_ONLY = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  output logic        delay_loadn,
  output logic        delay_move,
  output logic        delay_direction,

  input  logic [3:0]  aligned_word,
  input  logic        aligned_previous,
  input  logic [5:0]  frame_tick,

  input  logic        goto_request,
  input  logic [6:0]  goto_tap,
  input  logic        scan_request,
  input  logic        probe_start,
  input  logic        change_start,
  output logic        busy,

  output logic        scan_done,
  output logic        scan_ok,
  output logic [6:0]  tap,
  output logic [6:0]  centre,
  output logic [7:0]  taps_per_bit,
  output logic [7:0]  eye_width,
  output logic        change_needed,

  output logic        closure,
  output logic        centre_fail
);

  localparam logic [159:0] ALIGN_NEGATIVE = align_frame_bits(1'b0, ALIGN_KIND, 1'b0);
  localparam logic [159:0] ALIGN_POSITIVE = align_frame_bits(1'b1, ALIGN_KIND, 1'b0);
  localparam logic [159:0] REQUEST_NEGATIVE = align_frame_bits(1'b0, ALIGN_KIND, 1'b1);
  localparam logic [159:0] REQUEST_POSITIVE = align_frame_bits(1'b1, ALIGN_KIND, 1'b1);
  localparam int SCAN_DWELL_WORDS = 16;
  localparam int PROBE_DWELL_TICKS = 8;
  localparam int WINDOW_TICKS = 80;
  localparam int CHANGE_MOVES_MAX = 38;

  // Scan map rules. Error runs fewer than JOIN_GAP clean taps apart are one
  // transition, and a lone failing tap is taken as clean when none of the
  // JOIN_GAP taps before it belongs to a transition. A measured bit outside
  // the plausible range gives the nominal.
  localparam int JOIN_GAP = 8;
  localparam int TAPS_PER_BIT_LOW = 60;
  localparam int TAPS_PER_BIT_HIGH = 100;

  typedef enum logic [2:0] {
    TAG_NONE, TAG_CENTRE, TAG_PROBE, TAG_MOVING, TAG_SCAN
  } tag_t;

  typedef enum logic [4:0] {
    IDLE, LOAD, LOAD_WAIT, WALK, SCAN_DWELL, SCAN_STEP, ANALYSE, SUMMARY, SUMMARY_SPACING,
    SUMMARY_CHECK, SUMMARY_WIDTH, PICK,
    FINISH, PROBE_OUT, PROBE_DWELL, PROBE_BACK, CHANGE_LOAD, CHANGE_WALK
  } state_t;

  (* fsm_encoding = "one-hot" *) state_t state;
  tag_t        tag;
  logic        scanning;
  logic [6:0]  target;
  logic [6:0]  walk_target;
  logic [6:0]  load_wait;
  logic [6:0]  window_count;
  logic        window_active;
  logic        window_change;
  logic [7:0]  measured_taps;
  logic [6:0]  probe_low_tap;
  logic [6:0]  probe_high_tap;
  logic [7:0]  probe_high_sum;
  logic [3:0]  dwell_count;
  logic        probe_high;
  logic [4:0]  probe_offset;

  // Checker results, from the delayed tag stream
  logic        dwell_done;
  logic        dwell_error;
  logic        probe_result;
  logic        probe_error;

  // Scan analysis registers
  logic [6:0]  scan_index;
  logic [6:0]  fetch_index;
  logic        scan_bit;
  logic        scan_next_bit;
  logic        scan_first;
  logic        scan_last;
  logic        scan_after_bit;
  logic        scan_before_last;
  logic        scan_lone;
  logic [7:0]  gap_count;
  logic [7:0]  error_width;
  logic        picked_valid;
  logic [8:0]  picked;
  logic [8:0]  picked_distance;
  logic [6:0]  ranked;
  logic [8:0]  ranked_distance;
  logic        ranked_valid;
  logic [1:0]  run_count;
  logic [2:0]  next_slot;
  logic [2:0]  open_slot;
  logic        gap_wide;
  logic        counted_error;
  logic        run_begins;
  logic [7:0]  gap_before;
  logic        width_check;
  logic [6:0]  run_start [3];
  logic [6:0]  run_end [3];
  logic        start_valid;
  logic [2:0]  end_valid;
  logic [7:0]  good_width;
  logic        good_seen;
  logic [1:0]  pick_index;
  logic [2:0]  pick_step;
  logic [6:0]  best_tap;
  logic [8:0]  best_distance;
  logic        best_valid;
  logic [8:0]  candidate;
  logic        candidate_valid;
  logic [8:0]  half_reach;

  // Probe history
  logic        low_failed;
  logic        high_failed;

  // Scan map, one bit per tap
  // Each dwell result is written at its tap, and the analysis reads the map
  // back a tap per tick. Kept in distributed RAM, the map stays in one
  // place, where a 128-flop shift register would spread over the die.
  logic scan_map [128];
  logic map_write;

  assign map_write = !rst && state == SCAN_DWELL && dwell_done;

  always_ff @(posedge clk)
    if (map_write)
      scan_map[tap] <= dwell_error;

  // Map reads run three taps ahead of the analysis, so that it starts from
  // registers and not from the RAM, and whether the next tap fails alone is
  // known a tick early. The first three taps are caught as they are
  // written, so that the analysis still starts in the tick after the last
  // dwell.
  always_ff @(posedge clk) begin
    if (state == ANALYSE) begin
      scan_bit <= scan_next_bit;
      scan_next_bit <= scan_after_bit;
      scan_after_bit <= scan_map[fetch_index];
      fetch_index <= fetch_index + 7'd1;
      scan_first <= 1'b0;
      scan_last <= scan_index == 7'd126;
      scan_before_last <= scan_index == 7'd125;
      scan_lone <= scan_next_bit && !scan_bit && (scan_before_last || !scan_after_bit);
    end else begin
      if (map_write && tap == 7'd0)
        scan_bit <= dwell_error;
      if (map_write && tap == 7'd1)
        scan_next_bit <= dwell_error;
      if (map_write && tap == 7'd2)
        scan_after_bit <= dwell_error;
      fetch_index <= 7'd3;
      scan_first <= 1'b1;
      scan_last <= 1'b0;
      scan_before_last <= 1'b0;
      scan_lone <= scan_bit && !scan_next_bit;
    end
  end

  assign busy = state != IDLE || window_active;

  // Walk helpers
  function automatic logic toward(input logic above);
    return above ? DIRECTION_UP : !DIRECTION_UP;
  endfunction

  function automatic logic [6:0] step(input logic [6:0] from_tap, input logic above);
    return above ? from_tap + 7'd1 : from_tap - 7'd1;
  endfunction

  // Eye change target, one bit away and reachable from tap 64
  logic [8:0] change_raw;
  logic [6:0] change_limited;
  logic [6:0] change_target;

  // One adder for both directions, the subtraction as the inverted operand
  // with a carry in
  logic       change_down;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] change_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign change_down = centre > 7'(EYE_CHANGE_HIGH);
  assign change_sum = {2'b00, centre, 1'b1} + {9'(taps_per_bit) ^ {9{change_down}}, change_down};

  // Two register stages, the centre only moves once per window
  always_ff @(posedge clk) begin
    change_raw <= change_sum[9:1];
    change_target <= change_limited;
    change_needed <= centre > 7'(EYE_CHANGE_HIGH) || centre < 7'(EYE_CHANGE_LOW);
  end

  always_comb begin
    if ($signed(change_raw) < $signed(9'(TAP_STATIC - CHANGE_MOVES_MAX)))
      change_limited = 7'(TAP_STATIC - CHANGE_MOVES_MAX);
    else if ($signed(change_raw) > $signed(9'(TAP_STATIC + CHANGE_MOVES_MAX)))
      change_limited = 7'(TAP_STATIC + CHANGE_MOVES_MAX);
    else
      change_limited = change_raw[6:0];
  end

  // Taps per bit from the distance between two transitions, nominal when
  // fewer than two transitions are seen whole. The differences are
  // registered a tick before the choice.
  logic [7:0] spacing_late;
  logic [7:0] spacing_starts;
  logic [7:0] spacing_ends;

  always_comb begin
    if (run_count == 2'd3)
      measured_taps = spacing_late;
    else if (run_count == 2'd2 && start_valid)
      measured_taps = spacing_starts;
    else if (run_count == 2'd2 && end_valid[1])
      measured_taps = spacing_ends;
    else
      measured_taps = 8'(TAPS_PER_BIT_NOMINAL);
  end

  // Walk compares, registered. A walk moves at most every second tick, so
  // in a move tick the flags describe the tap in force, and in the tick
  // after a move the adjacent flag says whether that move arrived. The goal
  // is registered too, so it must be set two ticks before a walk starts:
  // LOAD_WAIT and CHANGE_LOAD cover this, and a probe goal is ready long
  // before its window.
  logic [6:0] probe_goal;
  logic [6:0] goal;
  logic [7:0] goal_difference;
  logic [7:0] centre_difference;
  logic       goal_reached;
  logic       goal_above;
  logic       goal_adjacent;
  logic       tap_at_centre;
  logic       centre_above;
  logic       centre_adjacent;

  always_ff @(posedge clk)
    probe_goal <= probe_high ? probe_high_tap : probe_low_tap;

  always_ff @(posedge clk) begin
    case (state)
      LOAD, LOAD_WAIT, WALK:    goal <= walk_target;
      CHANGE_LOAD, CHANGE_WALK: goal <= target;
      default:                  goal <= probe_goal;
    endcase
  end

  assign goal_difference = {1'b0, goal} - {1'b0, tap};
  assign centre_difference = {1'b0, centre} - {1'b0, tap};

  always_ff @(posedge clk) begin
    goal_reached <= goal_difference == 8'd0;
    goal_above <= !goal_difference[7] && goal_difference != 8'd0;
    goal_adjacent <= goal_difference == 8'd1 || goal_difference == 8'hFF;
    tap_at_centre <= centre_difference == 8'd0;
    centre_above <= !centre_difference[7] && centre_difference != 8'd0;
    centre_adjacent <= centre_difference == 8'd1 || centre_difference == 8'hFF;
  end

  // Centre steps, registered. A probe result never comes in the tick after
  // the centre has moved, because the centre only moves at a scan's end, at
  // an eye change's end or on an earlier probe result, each a window or
  // more apart. The unit testbench checks this.
  logic [6:0] centre_up;
  logic [6:0] centre_down;
  logic       centre_top;
  logic       centre_bottom;

  always_ff @(posedge clk) begin
    centre_up <= centre + 7'd1;
    centre_down <= centre - 7'd1;
    centre_top <= centre == 7'd127;
    centre_bottom <= centre == 7'd0;
  end

  // Probe taps, kept inside the delay line
  logic [7:0] probe_low_difference;

  assign probe_high_sum = 8'(centre) + 8'(probe_offset);
  assign probe_low_difference = 8'(centre) - 8'(probe_offset);

  always_ff @(posedge clk) begin
    probe_low_tap  <= (!probe_low_difference[7] && probe_low_difference != 8'd0) ? probe_low_difference[6:0] : 7'd0;
    probe_high_tap <= probe_high_sum[7] ? 7'd127 : probe_high_sum[6:0];
  end

  // Candidate centres from the error runs of the scan. Operands are picked
  // a tick before the sum. The eye width is set two ticks before the first
  // candidate counts, so its half-width can be registered. The half-width
  // is ((width - 1) >> 1) + 1 in nine bits, which is (width + 1) >> 1
  // except for a width of 0, where the decrement wraps.
  always_ff @(posedge clk)
    half_reach <= (eye_width == 8'd0) ? 9'd256 : 9'(eye_width[7:1]) + 9'(eye_width[0]);

  logic [6:0] operand_end;
  logic [6:0] operand_next;
  logic       operand_between;
  logic       operand_after;
  logic       operand_before;

  always_ff @(posedge clk) begin
    operand_end <= (pick_index == 2'd3) ? run_start[0] : run_end[pick_index];
    operand_next <= run_start[pick_index + 2'd1];
    operand_between <= pick_index + 2'd1 < run_count;
    operand_after <= pick_index != 2'd3 && pick_index < run_count && end_valid[pick_index];
    operand_before <= pick_index == 2'd3 && start_valid;
  end

  always_comb begin
    candidate = 9'd0;
    candidate_valid = 1'b0;
    if (operand_before) begin
      candidate = 9'(operand_end) - half_reach;
      candidate_valid = !candidate[8];
    end else if (operand_after) begin
      if (operand_between)
        candidate = (9'(operand_end) + 9'(operand_next)) >> 1;
      else
        candidate = 9'(operand_end) + half_reach;
      candidate_valid = candidate <= 9'd127;
    end
  end

  // Above tap 64 the distance only takes 1 from bits 7 and 6
  assign picked_distance = (!picked[8] && picked[7:6] != 2'd0) ? {1'b0, 2'(picked[7:6] - 2'd1), picked[5:0]} :
                           9'd64 - picked;

  // Scan map filter for the tap in analysis. The gap flag is kept in a
  // register beside the gap count, so that no compare stands in front of
  // the run registers.
  assign counted_error = scan_bit && !(scan_lone && gap_wide);
  assign run_begins = counted_error && gap_wide;

  always_ff @(posedge clk)
    gap_before <= gap_count;

  // Sequencer
  always_ff @(posedge clk) begin
    scan_done <= 1'b0;
    if (rst) begin
      state <= IDLE;
      tag <= TAG_NONE;
      delay_loadn <= 1'b1;
      delay_move <= 1'b0;
      delay_direction <= DIRECTION_UP;
      tap <= 7'(TAP_STATIC);
      centre <= 7'(TAP_STATIC);
      taps_per_bit <= 8'(TAPS_PER_BIT_NOMINAL);
      eye_width <= 8'd0;
      probe_offset <= 5'd1;
      probe_high <= 1'b0;
      window_active <= 1'b0;
      window_change <= 1'b0;
      window_count <= 7'd0;
      scan_ok <= 1'b0;
      scanning <= 1'b0;
      low_failed <= 1'b0;
      high_failed <= 1'b0;
      closure <= 1'b0;
      width_check <= 1'b0;
    end else begin
      closure <= 1'b0;
      width_check <= 1'b0;

      // Widest eye so far, a tick after the run that closes it began. The
      // last compare falls in SUMMARY, well before the width is used.
      if (width_check && gap_before > good_width) begin
        good_width <= gap_before;
        good_seen <= 1'b1;
      end

      // Window length
      if (window_active) begin
        if (window_count == 7'(WINDOW_TICKS - 1))
          window_active <= 1'b0;
        window_count <= window_count + 7'd1;
      end

      // Probe outcome moves the centre, unless both sides failed. A side
      // that failed is probed again in the next window, so that a drift in
      // one direction is followed at one tap per window, not per two.
      if (probe_result) begin
        if (probe_high) high_failed <= probe_error;
        else            low_failed  <= probe_error;
        if (probe_error && (probe_high ? low_failed : high_failed))
          closure <= 1'b1;
        else if (probe_error && probe_high && !centre_bottom)
          centre <= centre_down;
        else if (probe_error && !probe_high && !centre_top)
          centre <= centre_up;
        if (!probe_error || (probe_high ? low_failed : high_failed))
          probe_high <= !probe_high;
      end

      // Analysis registers start clear. They are cleared all through the
      // scan rather than in its last tick, which kept the tap compare in
      // front of their resets.
      if (state == SCAN_DWELL || state == SCAN_STEP) begin
        scan_index <= 7'd0;
        gap_count <= 8'(JOIN_GAP);
        gap_wide <= 1'b1;
        run_count <= 2'd0;
        next_slot <= 3'b001;
        open_slot <= 3'b000;
        start_valid <= 1'b0;
        end_valid <= 3'd0;
        good_width <= 8'd0;
        good_seen <= 1'b0;
      end

      case (state)
        IDLE: begin
          delay_move <= 1'b0;
          if (!window_active || window_count == 7'(WINDOW_TICKS - 1))
            tag <= TAG_NONE;
          else
            tag <= tag_t'(window_change ? TAG_MOVING : TAG_CENTRE);
          if (window_active && !tap_at_centre && !delay_move) begin
            // A late probe result still moves the tap inside the window
            delay_direction <= toward(centre_above);
            state <= PROBE_BACK;
          end else if (goto_request) begin
            scanning <= 1'b0;
            walk_target <= goto_tap;
            state <= LOAD;
          end else if (scan_request) begin
            scanning <= 1'b1;
            walk_target <= 7'd0;
            state <= LOAD;
          end else if (probe_start && !window_active) begin
            window_active <= 1'b1;
            window_count <= 7'd0;
            window_change <= 1'b0;
            target <= probe_high ? probe_high_tap : probe_low_tap;
            delay_direction <= probe_high ? DIRECTION_UP : !DIRECTION_UP;
            tag <= TAG_CENTRE;
            state <= PROBE_OUT;
          end else if (change_start && !window_active) begin
            window_active <= 1'b1;
            window_count <= 7'd0;
            window_change <= 1'b1;
            target <= change_target;
            tag <= TAG_MOVING;
            state <= CHANGE_LOAD;
          end
        end

        LOAD: begin
          delay_loadn <= 1'b0;
          tap <= 7'(TAP_STATIC);
          load_wait <= 7'd2;
          tag <= TAG_NONE;
          state <= LOAD_WAIT;
        end

        LOAD_WAIT: begin
          delay_loadn <= 1'b1;
          delay_direction <= toward(walk_target > 7'(TAP_STATIC));
          load_wait <= load_wait - 7'd1;
          if (load_wait == 7'd0)
            state <= WALK;
        end

        WALK: begin
          if (delay_move) begin
            delay_move <= 1'b0;
          end else if (!goal_reached) begin
            delay_move <= 1'b1;
            tap <= step(tap, goal_above);
          end else if (scanning) begin
            delay_direction <= DIRECTION_UP;
            tag <= TAG_SCAN;
            state <= SCAN_DWELL;
          end else begin
            state <= IDLE;
          end
        end

        SCAN_DWELL: begin
          if (dwell_done) begin
            tag <= TAG_NONE;
            if (tap == 7'd127) begin
              state <= ANALYSE;
            end else begin
              delay_move <= 1'b1;
              tap <= tap + 7'd1;
              state <= SCAN_STEP;
            end
          end
        end

        SCAN_STEP: begin
          delay_move <= 1'b0;
          tag <= TAG_SCAN;
          state <= SCAN_DWELL;
        end

        // One tap per tick: record up to three transitions and the widest
        // error-free run that has a transition on both sides. The gap count
        // starts at JOIN_GAP, so the first counted error opens a run. The
        // run that a new transition opens and the one that an error extends
        // are held one-hot, and both are empty once three runs are full.
        ANALYSE: begin
          if (run_begins) begin
            for (int i = 0; i < 3; i++)
              if (next_slot[i]) begin
                run_start[i] <= scan_index;
                run_end[i] <= scan_index;
                end_valid[i] <= !scan_last;
              end
            next_slot <= {next_slot[1:0], 1'b0};
            open_slot <= next_slot;
            if (run_count != 2'd3)
              run_count <= run_count + 2'd1;
            if (next_slot[0])
              start_valid <= !scan_first;
            width_check <= !next_slot[0];
          end else if (counted_error) begin
            for (int i = 0; i < 3; i++)
              if (open_slot[i]) begin
                run_end[i] <= scan_index;
                end_valid[i] <= !scan_last;
              end
          end
          gap_count <= counted_error ? 8'd0 : gap_count + 8'd1;
          gap_wide <= !counted_error && (gap_wide || gap_count == 8'(JOIN_GAP - 1));
          scan_index <= scan_index + 7'd1;
          if (scan_last)
            state <= SUMMARY;
        end

        SUMMARY: begin
          spacing_late <= 8'(run_start[2] - run_start[1]);
          spacing_starts <= 8'(run_start[1] - run_start[0]);
          spacing_ends <= 8'(run_end[1] - run_end[0]);
          error_width <= 8'(run_end[0] - run_start[0]) + 8'd1;
          state <= SUMMARY_SPACING;
        end

        SUMMARY_SPACING: begin
          taps_per_bit <= measured_taps;
          state <= SUMMARY_CHECK;
        end

        SUMMARY_CHECK: begin
          if (taps_per_bit < 8'(TAPS_PER_BIT_LOW) || taps_per_bit > 8'(TAPS_PER_BIT_HIGH))
            taps_per_bit <= 8'(TAPS_PER_BIT_NOMINAL);
          state <= SUMMARY_WIDTH;
        end

        SUMMARY_WIDTH: begin
          if (good_seen)
            eye_width <= good_width;
          else if (run_count != 2'd0 && start_valid && end_valid[0])
            eye_width <= taps_per_bit - error_width;
          else
            eye_width <= 8'd0;
          pick_index <= 2'd0;
          pick_step <= 3'd0;
          picked_valid <= 1'b0;
          ranked_valid <= 1'b0;
          best_valid <= 1'b0;
          best_distance <= 9'h1FF;
          state <= PICK;
        end

        // Candidate centres, the one nearest tap 64 wins. Operands, sum,
        // distance and comparison take a tick each, so the last index drains
        // for three.
        PICK: begin
          picked <= candidate;
          picked_valid <= candidate_valid && pick_step >= 3'd1 && pick_step <= 3'd4;
          ranked <= picked[6:0];
          ranked_distance <= picked_distance;
          ranked_valid <= picked_valid;
          pick_index <= pick_index + 2'd1;
          pick_step <= pick_step + 3'd1;
          if (ranked_valid && ranked_distance < best_distance) begin
            best_distance <= ranked_distance;
            best_tap <= ranked;
            best_valid <= 1'b1;
          end
          if (pick_step == 3'd6)
            state <= FINISH;
        end

        FINISH: begin
          scan_ok <= best_valid && eye_width >= 8'd10 && run_count != 2'd0;
          centre <= best_valid ? best_tap : 7'(TAP_STATIC);
          if (eye_width >= 8'(2 * (PROBE_OFFSET_MAX + PROBE_GUARD)))
            probe_offset <= 5'(PROBE_OFFSET_MAX);
          else if (eye_width > 8'(2 * PROBE_GUARD))
            probe_offset <= 5'((eye_width >> 1) - 8'(PROBE_GUARD));
          else
            probe_offset <= 5'd1;
          low_failed <= 1'b0;
          high_failed <= 1'b0;
          scan_done <= 1'b1;
          state <= IDLE;
        end

        PROBE_OUT: begin
          if (delay_move) begin
            delay_move <= 1'b0;
            if (goal_adjacent) begin
              tag <= TAG_PROBE;
              dwell_count <= 4'd1;
              state <= PROBE_DWELL;
            end
          end else if (!goal_reached) begin
            delay_move <= 1'b1;
            tap <= step(tap, goal_above);
            tag <= TAG_MOVING;
          end
        end

        PROBE_DWELL: begin
          dwell_count <= dwell_count + 4'd1;
          if (dwell_count == 4'(PROBE_DWELL_TICKS - 1))
            delay_direction <= toward(centre_above);
          if (dwell_count == 4'(PROBE_DWELL_TICKS)) begin
            delay_move <= 1'b1;
            tap <= step(tap, centre_above);
            tag <= TAG_MOVING;
            state <= PROBE_BACK;
          end
        end

        PROBE_BACK: begin
          if (delay_move) begin
            delay_move <= 1'b0;
            if (centre_adjacent) begin
              tag <= tag_t'(window_active ? TAG_CENTRE : TAG_NONE);
              state <= IDLE;
            end
          end else if (!tap_at_centre) begin
            delay_move <= 1'b1;
            tap <= step(tap, centre_above);
            tag <= TAG_MOVING;
          end else begin
            state <= IDLE;
          end
        end

        CHANGE_LOAD: begin
          delay_loadn <= window_count != 7'd0;
          if (window_count == 7'd0)
            tap <= 7'(TAP_STATIC);
          if (window_count == 7'd1) begin
            delay_direction <= toward(target > 7'(TAP_STATIC));
            state <= CHANGE_WALK;
          end
        end

        CHANGE_WALK: begin
          if (delay_move) begin
            delay_move <= 1'b0;
          end else if (!goal_reached) begin
            delay_move <= 1'b1;
            tap <= step(tap, goal_above);
          end else begin
            centre <= target;
            low_failed <= 1'b0;
            high_failed <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Words and their expected align-frame bits, registered once more
  logic [3:0] word;
  logic       word_previous;
  logic [5:0] word_tick;
  logic [3:0] expected_negative;
  logic [3:0] expected_positive;
  logic [3:0] request_negative;
  logic [3:0] request_positive;

  always_ff @(posedge clk) begin
    word <= aligned_word;
    word_previous <= aligned_previous;
    word_tick <= frame_tick;
    expected_negative <= ALIGN_NEGATIVE[4 * frame_tick +: 4];
    expected_positive <= ALIGN_POSITIVE[4 * frame_tick +: 4];
    request_negative <= REQUEST_NEGATIVE[4 * frame_tick +: 4];
    request_positive <= REQUEST_POSITIVE[4 * frame_tick +: 4];
  end

  // Tags delayed to the registered words
  tag_t tag_line [SAMPLE_LAG + 1];
  tag_t sample_tag;
  tag_t sample_tag_previous;

  always_ff @(posedge clk) begin
    tag_line[0] <= tag_t'(rst ? TAG_NONE : tag);
    for (int i = 1; i <= SAMPLE_LAG; i++)
      tag_line[i] <= tag_t'(rst ? TAG_NONE : tag_line[i - 1]);
    sample_tag_previous <= sample_tag;
  end

  assign sample_tag = tag_line[SAMPLE_LAG];

  // Scan check: the D21.5 groups must alternate on every bit
  logic       alternation_error;
  logic       scan_finished;

  assign alternation_error = (word_previous == word[0]) || (word[0] == word[1]) ||
                             (word[1] == word[2]) || (word[2] == word[3]);

  generate
    if (ALIGN_FRAMES_ONLY) begin : align_frames
      // A dwell is the words of ticks 6 to 21 of one frame whose comma and
      // type read as an align frame's. The scan carries the sample across
      // up to two bit edges from the tap where the comma was found, so the
      // header is matched at every shift from -2 to +2 bits. A frame with
      // a comma and another type is passed over, and one without a comma
      // fails the tap. FRAMES_MAX only bounds the dwell, because a parent
      // sends an align window at least every 19 slots.
      localparam int FRAMES_MAX = 20;
      localparam int SHIFTS = 5;
      localparam logic [19:0] HEADER_NEGATIVE = ALIGN_NEGATIVE[19:0];
      localparam logic [19:0] HEADER_POSITIVE = ALIGN_POSITIVE[19:0];
      localparam logic [19:0] HEADER_REQUEST_NEGATIVE = REQUEST_NEGATIVE[19:0];
      localparam logic [19:0] HEADER_REQUEST_POSITIVE = REQUEST_POSITIVE[19:0];
      localparam logic [9:0]  COMMA_NEGATIVE = ALIGN_NEGATIVE[9:0];
      localparam logic [9:0]  COMMA_POSITIVE = ALIGN_POSITIVE[9:0];

      // Frame bits -4 to 23 once the word of tick 5 is in
      logic [27:0]         header_bits;
      logic [SHIFTS - 1:0] header_hits;
      logic                header_align;
      logic [SHIFTS - 1:0] comma_hits;
      logic                comma_seen;
      logic                frame_settled;
      logic                frame_failed;
      logic [4:0]          frames_read;

      always_ff @(posedge clk) begin
        header_bits <= {word, header_bits[27:4]};
        for (int shift = 0; shift < SHIFTS; shift++)
          header_hits[shift] <= header_bits[shift + 2 +: 20] == HEADER_NEGATIVE ||
                                header_bits[shift + 2 +: 20] == HEADER_POSITIVE ||
                                (EITHER_REQUEST && (header_bits[shift + 2 +: 20] == HEADER_REQUEST_NEGATIVE ||
                                                    header_bits[shift + 2 +: 20] == HEADER_REQUEST_POSITIVE));
        for (int shift = 0; shift < SHIFTS; shift++)
          comma_hits[shift] <= header_bits[shift + 2 +: 10] == COMMA_NEGATIVE ||
                               header_bits[shift + 2 +: 10] == COMMA_POSITIVE;
        if (word_tick == 6'd7) begin
          header_align <= |header_hits;
          comma_seen <= |comma_hits;
        end

        // Every word from the previous frame's last through tick 21 at the
        // scan tap
        if (word_tick == 6'd39)
          frame_settled <= sample_tag == TAG_SCAN;
        else
          frame_settled <= frame_settled && sample_tag == TAG_SCAN;

        if (word_tick == 6'd6)
          frame_failed <= alternation_error;
        else
          frame_failed <= frame_failed || alternation_error;
      end

      always_ff @(posedge clk) begin
        dwell_done <= 1'b0;
        if (rst || sample_tag != TAG_SCAN) begin
          frames_read <= 5'd0;
          scan_finished <= 1'b0;
        end else if (!scan_finished && word_tick == 6'd21 && frame_settled) begin
          frames_read <= frames_read + 5'd1;
          if (header_align || !comma_seen || frames_read == 5'(FRAMES_MAX - 1)) begin
            dwell_done <= 1'b1;
            dwell_error <= !header_align || frame_failed || alternation_error;
            scan_finished <= 1'b1;
          end
        end
      end
    end else begin : any_frames
      // Sixteen pattern words at the tap, from whatever frames they fall in
      logic       in_pattern;
      logic [4:0] scan_words;
      logic       scan_failed;

      assign in_pattern = word_tick >= 6'd6 && word_tick <= 6'd33;

      always_ff @(posedge clk) begin
        dwell_done <= 1'b0;
        if (rst || sample_tag != TAG_SCAN) begin
          scan_words <= 5'd0;
          scan_failed <= 1'b0;
          scan_finished <= 1'b0;
        end else if (!scan_finished && in_pattern) begin
          scan_words <= scan_words + 5'd1;
          scan_failed <= scan_failed || alternation_error;
          if (scan_words == 5'(SCAN_DWELL_WORDS - 1)) begin
            dwell_done <= 1'b1;
            dwell_error <= scan_failed || alternation_error;
            scan_finished <= 1'b1;
          end
        end
      end
    end
  endgenerate

  // Window checks against the align frame, for either disparity
  logic       miss_negative;
  logic       miss_positive;
  logic       probe_negative, probe_positive, probe_failed;
  logic       centre_negative, centre_positive, centre_failed;
  logic       frame_start;

  assign miss_negative = word != expected_negative && (!EITHER_REQUEST || word != request_negative);
  assign miss_positive = word != expected_positive && (!EITHER_REQUEST || word != request_positive);
  assign frame_start = word_tick == 6'd0;

  always_ff @(posedge clk) begin
    probe_result <= 1'b0;
    centre_fail <= 1'b0;
    if (rst) begin
      probe_negative <= 1'b0;
      probe_positive <= 1'b0;
      probe_failed <= 1'b0;
      centre_negative <= 1'b0;
      centre_positive <= 1'b0;
      centre_failed <= 1'b0;
    end else begin
      // Probe words
      if (sample_tag == TAG_PROBE) begin
        if (frame_start) begin
          probe_failed <= probe_failed || (probe_negative && probe_positive);
          probe_negative <= miss_negative;
          probe_positive <= miss_positive;
        end else begin
          probe_negative <= probe_negative || miss_negative;
          probe_positive <= probe_positive || miss_positive;
        end
      end else if (sample_tag_previous == TAG_PROBE) begin
        probe_result <= 1'b1;
        probe_error <= probe_failed || (probe_negative && probe_positive);
        probe_negative <= 1'b0;
        probe_positive <= 1'b0;
        probe_failed <= 1'b0;
      end

      // Centre words in a window
      if (sample_tag == TAG_NONE) begin
        if (sample_tag_previous != TAG_NONE && sample_tag_previous != TAG_SCAN)
          centre_fail <= centre_failed || (centre_negative && centre_positive);
        centre_negative <= 1'b0;
        centre_positive <= 1'b0;
        centre_failed <= 1'b0;
      end else if (frame_start) begin
        centre_failed <= centre_failed || (centre_negative && centre_positive);
        centre_negative <= sample_tag == TAG_CENTRE && miss_negative;
        centre_positive <= sample_tag == TAG_CENTRE && miss_positive;
      end else if (sample_tag == TAG_CENTRE) begin
        centre_negative <= centre_negative || miss_negative;
        centre_positive <= centre_positive || miss_positive;
      end
    end
  end

endmodule

`default_nettype wire
