// Parent PLL, bank 2 edge clock, parent clock loss and the FIFO phase search
//
// The parent PLL's CLKOS drives eclk_parent, and its dynamic phase is
// stepped until a clk_parent edge sits on a clk_link edge, then 16 steps
// further, before rst_parent lets the upstream FIFO start. After a start or
// a loss the phase must first stay within one step for 64 short searches
// 1024 ticks apart. The same search measures the sub-bit phase to the
// parent, which is nulled by stepping all main PLL outputs, in start-up step
// 5 and again once the phase is stable after every return of the parent
// clock.
`default_nettype none
module parent_clocks #(
    parameter int LOSS_TICKS = 64,
    parameter int PRESENT_TICKS = 64,
    parameter int MEASURE_INTERVAL_TICKS = 1024,
    parameter int STABLE_MEASUREMENTS = 64,
    parameter int RETRY_TICKS = 1024,
    parameter int NULL_PAUSE_TICKS = 256
) (
    input  logic        up_pclk,
    input  logic        clk_link,
    input  logic        rst_link,
    input  logic        start_hold,
    input  logic        cleaner_lock,

    // Sub-bit null for the start-up sequencer
    input  logic        null_request,
    input  logic        null_permit,
    output logic        null_done,
    output logic        null_active,
    output logic [1:0]  main_phase_select,
    output logic        main_phase_direction,
    output logic        main_phase_step,

    output logic        eclk_parent,
    output logic        clk_parent,
    output logic        rst_parent,
    output logic        parent_gear_reset,

    // Status (clk_link unless noted)
    output logic        parent_pll_locked,
    output logic        parent_present,
    output logic        parent_lost,
    output logic        phase_stable,
    output logic        fifo_starting,
    output logic        phase_checking,
    output logic [4:0]  coincidence,
    output logic        residual_valid,
    output logic        nulled,
    output logic [15:0] residual_ps
);

  localparam int SETTLE_TICKS = 8;
  localparam int READ_TICKS = 16;
  localparam int SEARCH_STEPS_MAX = 40;
  localparam int SHORT_STEPS_MAX = 8;
  localparam int ALIGN_STEPS = 16;
  localparam int STEP_PS = 250;
  // The timer is only as wide as the longest wait, to keep its compares
  // narrow. Every wait starts from a cleared timer, and in P_RUN, where it
  // runs on and wraps, the compare only repeats assignments that hold.
  localparam int TIMER_LONGEST = MEASURE_INTERVAL_TICKS > RETRY_TICKS ?
                                 (MEASURE_INTERVAL_TICKS > NULL_PAUSE_TICKS ? MEASURE_INTERVAL_TICKS : NULL_PAUSE_TICKS) :
                                 (RETRY_TICKS > NULL_PAUSE_TICKS ? RETRY_TICKS : NULL_PAUSE_TICKS);
  localparam int TIMER_BITS = $clog2(TIMER_LONGEST > 32 ? TIMER_LONGEST : 32);

  initial begin
    if (LOSS_TICKS < 1 || LOSS_TICKS > 255 || SETTLE_TICKS > 16 || READ_TICKS > 16)
      $error("parent clock timing out of range");
  end

  // Power-up values stand in for resets throughout, because this logic runs
  // before rst_link is released and must survive a clk_link reset
  /* verilator lint_off PROCASSINIT */

  // Parent PLL
  // VCO at 500 MHz. CLKOP is the feedback, CLKOS the stepped edge clock and
  // CLKOS2 an unstepped 125 MHz copy for the activity check.
  logic pll_clkop;
  logic pll_clkos;
  logic pll_activity_clock;
  logic pll_lock;
  logic parent_step = 1'b0;
  logic parent_direction = 1'b0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] pll_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  EHXPLLL #(
      .CLKI_DIV(1),
      .CLKFB_DIV(2),
      .CLKOP_DIV(2),
      .CLKOS_DIV(2),
      .CLKOS2_DIV(4),
      .CLKOP_ENABLE("ENABLED"),
      .CLKOS_ENABLE("ENABLED"),
      .CLKOS2_ENABLE("ENABLED"),
      .CLKOS3_ENABLE("DISABLED"),
      .CLKOP_CPHASE(1),
      .CLKOP_FPHASE(0),
      .CLKOS_CPHASE(1),
      .CLKOS_FPHASE(0),
      .CLKOS2_CPHASE(3),
      .CLKOS2_FPHASE(0),
      .FEEDBK_PATH("CLKOP"),
      .DPHASE_SOURCE("ENABLED"),
      .PLLRST_ENA("DISABLED"),
      .INTFB_WAKE("DISABLED"),
      .STDBY_ENABLE("DISABLED")
  ) parent_pll (
      .CLKI(up_pclk),
      .CLKFB(pll_clkop),
      .PHASESEL1(1'b0),
      .PHASESEL0(1'b0),
      .PHASEDIR(parent_direction),
      .PHASESTEP(parent_step),
      .PHASELOADREG(1'b0),
      .STDBY(1'b0),
      .PLLWAKESYNC(1'b0),
      .RST(1'b0),
      .ENCLKOP(1'b1),
      .ENCLKOS(1'b1),
      .ENCLKOS2(1'b1),
      .ENCLKOS3(1'b0),
      .CLKOP(pll_clkop),
      .CLKOS(pll_clkos),
      .CLKOS2(pll_activity_clock),
      .CLKOS3(pll_unused[0]),
      .LOCK(pll_lock),
      .INTLOCK(pll_unused[1]),
      .REFCLK(pll_unused[2]),
      .CLKINTFB(pll_unused[3])
  );

  assign parent_pll_locked = pll_lock;

  // Bank 2 edge clock and divider
  logic eclk_stop = 1'b1;
  logic gear_reset = 1'b1;

  ECLKSYNCB parent_sync (
      .ECLKI(pll_clkos),
      .STOP(eclk_stop),
      .ECLKO(eclk_parent)
  );

  CLKDIVF #(
      .DIV("2.0")
  ) parent_divider (
      .CLKI(eclk_parent),
      .RST(gear_reset),
      .ALIGNWD(1'b0),
      .CDIVX(clk_parent)
  );

  assign parent_gear_reset = gear_reset;

  // Activity
  // The counter runs on a global buffer, as fabric clock routing gave its
  // flops enough skew to miss hold
  logic activity_global;
  logic [2:0] activity_divider = '0;

  DCCA activity_buffer (.CLKI(pll_activity_clock), .CE(1'b1), .CLKO(activity_global));

  always_ff @(posedge activity_global)
    activity_divider <= activity_divider + 3'd1;

  logic [2:0] activity_sync = '0;
  logic [1:0] lock_sync = '0;
  logic [1:0] cleaner_sync = '0;
  logic [1:0] hold_sync = 2'b11;
  logic [1:0] null_sync = '0;
  logic [1:0] permit_sync = '0;
  logic [7:0] silence = '0;
  logic [7:0] present_count = '0;
  logic       clock_seen = 1'b0;

  always_ff @(posedge clk_link) begin
    activity_sync <= {activity_sync[1:0], activity_divider[2]};
    lock_sync <= {lock_sync[0], pll_lock};
    cleaner_sync <= {cleaner_sync[0], cleaner_lock};
    hold_sync <= {hold_sync[0], start_hold};
    null_sync <= {null_sync[0], null_request};
    permit_sync <= {permit_sync[0], null_permit};
    if (activity_sync[2] != activity_sync[1])
      silence <= '0;
    else if (silence != 8'hFF)
      silence <= silence + 8'd1;
  end

  // clock_seen is lock_sync[1] && silence < LOSS_TICKS, worked out from the
  // values that both take at the same edge. Registered, because it decides
  // the parent state's enable ahead of every other term.
  always_ff @(posedge clk_link)
    clock_seen <= lock_sync[0] && (activity_sync[2] != activity_sync[1] || silence < 8'(LOSS_TICKS - 1));

  // Phase detector
  // The clk_parent toggle is read in clk_link through two flops and
  // compared with a clk_link toggle. The reading is steady except where a
  // clk_parent edge passes a clk_link edge, and it flips there.
  logic parent_toggle = 1'b0;
  logic [1:0] detect_sync = '0;
  logic link_toggle = 1'b0;
  logic reading_sample = 1'b0;

  always_ff @(posedge clk_parent)
    parent_toggle <= ~parent_toggle;

  always_ff @(posedge clk_link) begin
    detect_sync <= {detect_sync[0], parent_toggle};
    link_toggle <= ~link_toggle;
    reading_sample <= detect_sync[1] ^ link_toggle;
  end

  // Phase control
  typedef enum logic [3:0] {
    P_ABSENT, P_SYNC, P_SEARCH, P_NULL, P_WAIT, P_MEASURE, P_ALIGN, P_RUN, P_HOLD, P_RETRY
  } phase_state_t;

  typedef enum logic [2:0] {
    R_STEP, R_PULSE, R_SETTLE, R_READ, R_DECIDE
  } read_state_t;

  phase_state_t state = P_ABSENT;
  read_state_t  read_state = R_SETTLE;
  logic [TIMER_BITS-1:0] timer = '0;
  logic [5:0]   step_count = '0;
  logic [4:0]   position = '0;
  logic         step_later = 1'b1;
  logic         reference_taken = 1'b0;
  logic         reference = 1'b0;
  logic         reading_ones = 1'b1;
  logic         reading_zeros = 1'b1;
  logic         short_search = 1'b0;
  logic         second_search = 1'b0;
  logic         stability_needed = 1'b1;
  logic         null_pending = 1'b0;
  logic         null_waiting = 1'b0;
  logic [6:0]   cleaner_count = '0;
  logic         cleaner_on_parent = 1'b0;
  logic         parent_hold = 1'b1;
  logic         lost_flag = 1'b1;
  logic [4:0]   first_position = '0;
  logic [6:0]   stable_count = '0;
  logic [2:0]   null_steps = '0;
  logic [1:0]   null_output = '0;
  logic [2:0]   null_count = '0;
  logic         null_more = 1'b0;
  logic         null_pause = 1'b0;
  logic         null_owed = 1'b1;
  logic         main_step_pulse = 1'b0;
  logic         main_direction = 1'b0;
  logic         present_flag = 1'b0;
  logic         null_done_flag = 1'b0;
  logic         nulled_flag = 1'b0;
  logic         residual_flag = 1'b0;
  logic [15:0]  residual_value = '0;
  logic [4:0]   coincidence_position = '0;
  logic         main_stepping = 1'b0;
  logic         reading_clean;
  logic         reading_value;
  logic         reading_changed;
  logic [4:0]   position_difference;
  logic         position_near = 1'b0;
  logic         steps_done = 1'b0;
  logic         steps_back = 1'b0;
  logic [15:0]  residual_next = '0;
  logic         stable_first = 1'b1;
  logic         stable_last = 1'b0;
  logic         stable_cleared = 1'b0;
  logic         stable_zero;
  logic         stable_done;

  assign reading_clean = reading_ones || reading_zeros;
  assign reading_value = reading_ones;
  assign reading_changed = !reading_clean || reading_value != reference;
  assign position_difference = position - first_position;

  // Registered, because a search decides at least 24 ticks after the last
  // step and a measurement moves first_position only as it decides
  always_ff @(posedge clk_link)
    position_near <= position_difference == 5'd0 || position_difference == 5'd1 ||
                     position_difference == 5'd31;

  // Cleaner locked with the parent selected for 128 ticks. The cleaner is
  // switched to the parent only once we see the parent clock, and its old
  // lock to the local oscillator must not count.
  // The flag is set in the same edge as the count reaches 127, so the
  // state machine reads a flop instead of the 7-bit compare
  always_ff @(posedge clk_link)
    if (!present_flag || !cleaner_sync[1]) begin
      cleaner_count <= '0;
      cleaner_on_parent <= 1'b0;
    end else if (!cleaner_on_parent) begin
      cleaner_count <= cleaner_count + 7'd1;
      cleaner_on_parent <= cleaner_count == 7'd126;
    end

  // Starts a phase search from the current position
  task automatic begin_search(input logic short);
    short_search <= short;
    step_count <= '0;
    reference_taken <= 1'b0;
    step_later <= !short;
    read_state <= read_state_t'(short ? R_STEP : R_SETTLE);
    timer <= '0;
  endtask

  always_ff @(posedge clk_link) begin
    timer <= timer + 1'b1;
    parent_step <= 1'b0;
    main_step_pulse <= 1'b0;
    stable_cleared <= 1'b0;

    if (null_pending && !null_sync[1]) begin
      null_pending <= 1'b0;
      null_waiting <= 1'b0;
    end
    if (!null_sync[1])
      null_done_flag <= 1'b0;

    case (state)
      P_ABSENT: begin
        parent_hold <= 1'b1;
        eclk_stop <= 1'b1;
        gear_reset <= 1'b1;
        if (!clock_seen)
          present_count <= '0;
        else if (present_count != 8'(PRESENT_TICKS - 1))
          present_count <= present_count + 8'd1;
        else begin
          present_flag <= 1'b1;
          timer <= '0;
          state <= P_SYNC;
        end
      end

      // Stop, divider and gearbox reset, release, restart, 8 ticks apart
      P_SYNC: begin
        parent_hold <= 1'b1;
        if (timer == TIMER_BITS'(8))
          gear_reset <= 1'b0;
        if (timer == TIMER_BITS'(16))
          eclk_stop <= 1'b0;
        if (timer == TIMER_BITS'(24)) begin
          begin_search(1'b0);
          state <= P_SEARCH;
        end
      end

      P_SEARCH, P_MEASURE: begin
        case (read_state)
          // Short searches go two steps back first
          R_STEP: begin
            parent_direction <= step_later ? 1'b0 : 1'b1;
            read_state <= R_PULSE;
          end
          R_PULSE: begin
            parent_step <= 1'b1;
            position <= step_later ? position + 5'd1 : position - 5'd1;
            step_count <= step_count + 6'd1;
            timer <= '0;
            read_state <= R_SETTLE;
          end
          // Every way into R_SETTLE clears the timer, so it stays below 16
          // here and in R_READ, and its low bits are compared alone
          R_SETTLE: begin
            reading_ones <= 1'b1;
            reading_zeros <= 1'b1;
            if (timer[3:0] == 4'(SETTLE_TICKS - 1)) begin
              timer <= '0;
              read_state <= R_READ;
            end
          end
          R_READ: begin
            reading_ones <= reading_ones && reading_sample;
            reading_zeros <= reading_zeros && !reading_sample;
            if (timer[3:0] == 4'(READ_TICKS - 1))
              read_state <= R_DECIDE;
          end
          default: begin
            read_state <= R_STEP;
            if (short_search && !step_later) begin
              if (steps_back) begin
                step_later <= 1'b1;
                step_count <= '0;
                reference_taken <= reading_clean;
                reference <= reading_value;
                if (!reading_clean)
                  state <= P_RETRY;
              end
            end else if (!reference_taken) begin
              reference_taken <= reading_clean;
              reference <= reading_value;
            end else if (reading_changed) begin
              read_state <= R_SETTLE;
              search_found();
            end else if (steps_done) begin
              read_state <= R_SETTLE;
              if (short_search) begin
                stable_count <= '0;
                begin_search(1'b0);
                state <= P_SEARCH;
              end else begin
                timer <= '0;
                state <= P_RETRY;
              end
            end
          end
        endcase
      end

      // Every main PLL output, -N mod 8 steps later, in rounds of one step
      // on CLKOP, CLKOS, CLKOS2 and CLKOS3, each round followed by a pause.
      // Steps later only lengthen a cycle, and one step at a time keeps
      // clk_link and clk_sys within a step of each other and lets the crate
      // links follow while they run.
      P_NULL: begin
        main_stepping <= 1'b1;
        main_direction <= 1'b0;
        if (!permit_sync[1]) begin
          main_stepping <= 1'b0;
          timer <= '0;
          state <= P_HOLD;
        end else if (null_pause) begin
          if (timer == TIMER_BITS'(NULL_PAUSE_TICKS - 1)) begin
            null_pause <= 1'b0;
            timer <= '0;
          end
        end else if (!null_more) begin
          main_stepping <= 1'b0;
          second_search <= 1'b1;
          begin_search(1'b0);
          state <= P_SEARCH;
        end else begin
          if (timer[1:0] == 2'd1)
            main_step_pulse <= 1'b1;
          if (timer[1:0] == 2'd3) begin
            null_output <= null_output + 2'd1;
            if (null_output == 2'd2) begin
              null_count <= null_count + 3'd1;
              null_more <= null_count + 3'd1 != null_steps;
              null_pause <= 1'b1;
              timer <= '0;
            end
          end
        end
      end

      P_WAIT: begin
        if (!cleaner_sync[1])
          stable_count <= '0;
        if (timer == TIMER_BITS'(MEASURE_INTERVAL_TICKS - 1)) begin
          begin_search(1'b1);
          state <= P_MEASURE;
        end
      end

      P_ALIGN: begin
        parent_direction <= 1'b0;
        if (timer[1:0] == 2'd1)
          parent_step <= 1'b1;
        if (timer[1:0] == 2'd3) begin
          position <= position + 5'd1;
          step_count <= step_count + 6'd1;
          if (step_count == 6'(ALIGN_STEPS - 1)) begin
            timer <= '0;
            state <= P_RUN;
          end
        end
      end

      P_RUN: begin
        if (timer == TIMER_BITS'(8)) begin
          parent_hold <= 1'b0;
          lost_flag <= 1'b0;
        end
      end

      P_HOLD: begin
        parent_hold <= 1'b1;
        timer <= '0;
        if (!rst_link)
          state <= P_SYNC;
      end

      P_RETRY: begin
        parent_hold <= 1'b1;
        if (null_pending)
          null_done_flag <= 1'b1;
        if (timer == TIMER_BITS'(RETRY_TICKS - 1)) begin
          timer <= '0;
          state <= P_SYNC;
        end
      end

      default: state <= P_ABSENT;
    endcase

    // Sub-bit null, once per start. At a start the cleaner has only just
    // been switched to the parent, so we wait for its lock and then search
    // afresh, because the main clocks slew while it locks. The sequencer's
    // own time-out covers a cleaner that never locks.
    if (null_sync[1] && !null_pending && !null_done_flag) begin
      null_pending <= 1'b1;
      nulled_flag <= 1'b0;
      residual_flag <= 1'b0;
      stability_needed <= 1'b1;
      stable_count <= '0;
      stable_cleared <= 1'b1;
      if (!lock_sync[1] || state == P_RETRY)
        null_done_flag <= 1'b1;
      else
        null_waiting <= 1'b1;
    end

    if (null_waiting && cleaner_on_parent && state != P_ABSENT && state != P_RETRY) begin
      null_waiting <= 1'b0;
      parent_hold <= 1'b1;
      timer <= '0;
      state <= P_SYNC;
    end

    // A restart of the main PLL reloads its static phases, which undoes
    // any null
    if (!permit_sync[1]) begin
      null_owed <= 1'b1;
      nulled_flag <= 1'b0;
    end

    // A clk_link reset restarts the FIFO but not a running stability wait
    if (rst_link && (state == P_ALIGN || state == P_RUN))
      state <= P_HOLD;

    // A null under way finishes its rounds first, so that every main PLL
    // output moves by the same number of steps
    if (!clock_seen && state != P_ABSENT) begin
      if (state != P_NULL) begin
        state <= P_ABSENT;
        main_stepping <= 1'b0;
        if (null_pending)
          null_done_flag <= 1'b1;
      end
      present_flag <= 1'b0;
      parent_hold <= 1'b1;
      lost_flag <= 1'b1;
      stability_needed <= 1'b1;
      stable_count <= '0;
      present_count <= '0;
      null_waiting <= 1'b0;
      second_search <= 1'b0;
      null_owed <= 1'b1;
      nulled_flag <= 1'b0;
      residual_flag <= 1'b0;
    end

    if (hold_sync[1]) begin
      state <= P_ABSENT;
      present_flag <= 1'b0;
      parent_hold <= 1'b1;
      lost_flag <= 1'b1;
      stability_needed <= 1'b1;
      stable_count <= '0;
      present_count <= '0;
      null_pending <= 1'b0;
      null_waiting <= 1'b0;
      null_done_flag <= 1'b0;
      nulled_flag <= 1'b0;
      residual_flag <= 1'b0;
      second_search <= 1'b0;
      main_stepping <= 1'b0;
      null_owed <= 1'b1;
    end
  end

  // Sub-bit part of a position, read as -4 to 3 steps, in ps. A table, so
  // that no multiplier is inferred.
  function automatic logic [15:0] residual_of(input logic [2:0] steps);
    case (steps)
      3'd1:    return 16'(STEP_PS);
      3'd2:    return 16'(2 * STEP_PS);
      3'd3:    return 16'(3 * STEP_PS);
      3'd4:    return 16'(-4 * STEP_PS);
      3'd5:    return 16'(-3 * STEP_PS);
      3'd6:    return 16'(-2 * STEP_PS);
      3'd7:    return 16'(-STEP_PS);
      default: return 16'd0;
    endcase
  endfunction

  // Search compares, registered
  // The step count, the search kind and the position change at least 24
  // ticks before a search decides, because every step and every
  // begin_search is followed by R_SETTLE and R_READ. The decision tick
  // then reads registered compares, which the testbench checks against the
  // direct ones in every R_DECIDE tick.
  always_ff @(posedge clk_link) begin
    steps_done <= step_count == 6'(short_search ? SHORT_STEPS_MAX : SEARCH_STEPS_MAX);
    steps_back <= step_count == 6'd2;
    residual_next <= residual_of(position[2:0]);
    stable_first <= stable_count == 7'd0;
    stable_last <= stable_count == 7'(STABLE_MEASUREMENTS - 1);
  end

  // The stable count is written as a search decides, in P_WAIT, and at
  // every loss or hold, which leave the search. Only a null request clears
  // it in the tick before a decision, so stable_cleared stands in for the
  // registered compares there.
  assign stable_zero = stable_first || stable_cleared;
  assign stable_done = stable_last && !stable_cleared;

  // Null from the coincidence position just found
  task automatic begin_null();
    null_steps <= 3'd0 - position[2:0];
    null_count <= '0;
    null_more <= position[2:0] != 3'd0;
    null_output <= 2'd3;
    null_pause <= 1'b0;
    timer <= '0;
    state <= P_NULL;
  endtask

  // What a finished search leads to
  task automatic search_found();
    coincidence_position <= position;
    if (second_search) begin
      second_search <= 1'b0;
      residual_flag <= 1'b1;
      residual_value <= residual_next;
      nulled_flag <= 1'b1;
      null_owed <= 1'b0;
      null_done_flag <= 1'b1;
    end else if (!short_search) begin
      residual_flag <= 1'b1;
      residual_value <= residual_next;
    end

    // A cleaner that lost its lock during the search is waited for again
    if (!short_search && !second_search && null_pending && !null_done_flag && !cleaner_on_parent)
      null_waiting <= 1'b1;

    if (!short_search && !second_search && null_pending && !null_done_flag && !null_waiting && cleaner_on_parent) begin
      begin_null();
    end else if (short_search) begin
      // Within one step of the first measurement of the run
      timer <= '0;
      state <= P_WAIT;
      if (stable_zero || position_near) begin
        if (stable_zero)
          first_position <= position;
        if (cleaner_sync[1])
          stable_count <= stable_count + 7'd1;
        if (cleaner_sync[1] && stable_done) begin
          stability_needed <= 1'b0;
          step_count <= '0;
          state <= P_ALIGN;
          // The null owed since the parent clock was last found
          if (null_owed && permit_sync[1])
            begin_null();
        end
      end else begin
        stable_count <= '0;
      end
    end else if (stability_needed) begin
      stable_count <= '0;
      timer <= '0;
      state <= P_WAIT;
    end else begin
      step_count <= '0;
      timer <= '0;
      state <= P_ALIGN;
    end
  endtask

  // rst_parent, released on the third clk_parent edge
  logic [2:0] parent_release = 3'b111;

  always_ff @(posedge clk_parent or posedge parent_hold)
    if (parent_hold)
      parent_release <= 3'b111;
    else
      parent_release <= {parent_release[1:0], 1'b0};

  assign rst_parent = parent_release[2];

  // PLL select: 11 CLKOP, 00 CLKOS, 01 CLKOS2, 10 CLKOS3
  assign null_active = main_stepping;
  assign main_phase_select = null_output;
  assign main_phase_step = main_step_pulse;

  assign main_phase_direction = main_direction;
  assign null_done = null_done_flag;
  assign parent_present = present_flag;
  assign coincidence = coincidence_position;
  assign residual_valid = residual_flag;
  assign nulled = nulled_flag;
  assign residual_ps = residual_value;
  assign parent_lost = lost_flag;
  assign phase_stable = !stability_needed;
  assign phase_checking = state == P_WAIT || state == P_MEASURE ||
                          ((state == P_SEARCH || state == P_NULL || state == P_SYNC) && stability_needed);
  assign fifo_starting = !phase_checking && state != P_ABSENT && !(state == P_RUN && !parent_hold);

  /* verilator lint_on PROCASSINIT */

endmodule

`default_nettype wire
