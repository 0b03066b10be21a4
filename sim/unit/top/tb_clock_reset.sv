// Start-up sequence, phase check, sub-bit null and parent clock loss
`timescale 1ps/1ps

module tb_clock_reset;

  logic clk_ref = 1'b0;
  logic up_pclk = 1'b0;
  logic clk_rgmii_rx = 1'b0;
  logic reference_running = 1'b1;
  logic parent_running = 1'b1;

  // The parent clock can be moved against the reference, as a cleaner that
  // locks at another phase would move it
  longint parent_shift_ps = 0;

  always begin
    #4000;
    if (reference_running)
      clk_ref = ~clk_ref;
  end
  always #4100 clk_rgmii_rx = ~clk_rgmii_rx;
  always begin
    #4000;
    if (parent_shift_ps > 0) begin
      #(parent_shift_ps);
      parent_shift_ps = 0;
    end
    if (parent_running)
      up_pclk = ~up_pclk;
  end

  localparam int PORT_COPIES = 3;

  logic eclk_left, eclk_right, clk_link, clk_sys;
  logic io_reset, rst_link, rst_sys, rst_rgmii_rx, rst_rgmii_rx_ahead, rst_rgmii_rx_set;
  logic [0:0] rst_link_copy;
  logic [PORT_COPIES-1:0] rst_link_ahead;
  logic [PORT_COPIES-1:0] rst_link_set;
  logic link_phase, link_phase_valid;
  logic main_locked, parent_locked, phase_corrected, phase_fault, parent_lost;
  logic parent_pll_lock, parent_lost_link, parent_null_request, parent_null_done, parent_null_active;
  logic [1:0] parent_null_select;
  logic parent_null_direction, parent_null_step, parent_null_permit, main_restart;

  clock_reset #(.PORT_RESET_COPIES(PORT_COPIES)) dut (.*);

  // Sequencer state codes of clock_reset. Verilator 5.046 stops with an
  // internal fault on a hierarchical reference to an enum constant of a
  // parameterized instance, so the codes are written out here.
  localparam logic [3:0] SEQ_CHECK = 4'd3;
  localparam logic [3:0] SEQ_STEP = 4'd4;
  localparam logic [3:0] SEQ_PARENT = 4'd6;
  localparam logic [3:0] SEQ_SYS = 4'd7;

  // Parent clocks beside it, as in the hub top, with a short stability wait
  /* verilator lint_off UNUSEDSIGNAL */
  logic eclk_parent, clk_parent, rst_parent, parent_gear_reset, parent_present, phase_stable;
  logic fifo_starting, phase_checking, residual_valid, nulled;
  logic [4:0] coincidence;
  logic [15:0] residual_ps;
  /* verilator lint_on UNUSEDSIGNAL */

  // Cleaner stand-in. Locked to the local oscillator from power-up, it
  // loses lock when the hub switches it to the parent (cleaner_select
  // follows parent_present) and locks again 20 us later.
  logic cleaner_lock = 1'b1;

  always @(posedge parent_present) begin
    cleaner_lock = 1'b0;
    #20us;
    cleaner_lock = 1'b1;
  end

  parent_clocks #(.MEASURE_INTERVAL_TICKS(256), .STABLE_MEASUREMENTS(4)) parent (
    .up_pclk, .clk_link, .rst_link, .start_hold(io_reset), .cleaner_lock,
    .null_request(parent_null_request), .null_permit(parent_null_permit), .null_done(parent_null_done),
    .null_active(parent_null_active),
    .main_phase_select(parent_null_select), .main_phase_direction(parent_null_direction),
    .main_phase_step(parent_null_step), .eclk_parent, .clk_parent, .rst_parent, .parent_gear_reset,
    .parent_pll_locked(parent_pll_lock), .parent_present, .parent_lost(parent_lost_link), .phase_stable,
    .fifo_starting, .phase_checking, .coincidence, .residual_valid, .nulled, .residual_ps
  );

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  // The rst_link copy must follow rst_link exactly, edge for edge, and so
  // must every crate port's release flop built from its rst_link_ahead.
  // +late_port_reset builds port 0's flop from rst_link instead and must
  // fail.
  logic [PORT_COPIES-1:0] port_reset;
  logic [PORT_COPIES-1:0] port_reset_ahead;
  bit   late_port_reset;

  initial late_port_reset = $test$plusargs("late_port_reset");

  for (genvar i = 0; i < PORT_COPIES; i++) begin : g_port_release
    assign port_reset_ahead[i] = late_port_reset && i == 0 ? rst_link : rst_link_ahead[i];

    replica_reset port_release (.clk(clk_link), .set(rst_link_set[i]), .d(port_reset_ahead[i]), .q(port_reset[i]));
  end

  int copy_mismatches = 0;
  always @(rst_link or rst_link_copy or port_reset) begin
    #1;
    if (rst_link_copy[0] !== rst_link || port_reset !== {PORT_COPIES{rst_link}})
      copy_mismatches++;
  end

  // Port copies of link_hold
  // Every port_hold must equal link_hold, and every rst_link_set must equal
  // link_set, after each clk_sys edge and after any change of either.
  // +stale_port_hold keeps port 1's copy at its old value for one clk_sys
  // edge after each change of link_hold and must fail.
  int hold_mismatches = 0;
  int hold_rises = 0;
  int hold_falls = 0;

  task automatic compare_hold(input string when);
    if (dut.port_hold !== {PORT_COPIES{dut.link_hold}} || rst_link_set !== {PORT_COPIES{dut.link_set}}) begin
      hold_mismatches++;
      if (hold_mismatches <= 4)
        $display("port hold copies differ at %0d ps (%s): link_hold %0b port_hold %b link_set %0b rst_link_set %b",
                 $time, when, dut.link_hold, dut.port_hold, dut.link_set, rst_link_set);
    end
  endtask

  always @(posedge clk_sys) begin
    #1;
    compare_hold("clk_sys edge");
  end

  always @(dut.port_hold or dut.link_hold or rst_link_set or dut.link_set) begin
    #1;
    compare_hold("change");
  end

  always @(posedge dut.link_hold) if (hold_falls > 0) hold_rises++;
  always @(negedge dut.link_hold) hold_falls++;

  initial
    if ($test$plusargs("stale_port_hold"))
      forever begin
        logic stale;
        stale = dut.link_hold;
        @(dut.link_hold);
        force dut.g_port_reset[1].hold_copy.q = stale;
        @(posedge clk_sys);
        release dut.g_port_reset[1].hold_copy.q;
      end

  // Registered null compare
  // null_more must equal null_count != null_steps on every tick.
  // +wrong_null_more checks it against the equal compare and must fail.
  int null_mismatches = 0;
  int null_ticks = 0;
  bit wrong_null_more;

  initial wrong_null_more = $test$plusargs("wrong_null_more");

  always @(posedge clk_link) begin
    logic null_direct;
    null_direct = wrong_null_more ? parent.null_count == parent.null_steps
                                  : parent.null_count != parent.null_steps;
    if (parent.main_stepping)
      null_ticks++;
    if (parent.null_more !== null_direct)
      null_mismatches++;
  end

  // Registered clock-seen flag
  // clock_seen must equal lock_sync[1] && silence < LOSS_TICKS on every
  // tick. +wrong_clock_seen checks it against lock_sync[0], a tick early,
  // and must fail.
  int seen_mismatches = 0;
  int seen_changes = 0;
  bit wrong_clock_seen;
  logic seen_previous = 1'b0;

  initial wrong_clock_seen = $test$plusargs("wrong_clock_seen");

  always @(posedge clk_link) begin
    logic seen_direct;
    seen_direct = (wrong_clock_seen ? parent.lock_sync[0] : parent.lock_sync[1]) &&
                  parent.silence < 8'(parent.LOSS_TICKS);
    if (parent.clock_seen !== seen_direct)
      seen_mismatches++;
    if (parent.clock_seen !== seen_previous)
      seen_changes++;
    seen_previous = parent.clock_seen;
  end

  // Registered phase valid flag
  // link_phase_valid must equal phase_agreed == 31 on every clk_link tick.
  // +stale_phase_valid compares it with the previous tick's count.
  int valid_mismatches = 0;
  int valid_rises = 0;
  bit stale_phase_valid;
  logic [4:0] agreed_previous = '0;

  initial stale_phase_valid = $test$plusargs("stale_phase_valid");

  always @(posedge clk_link) begin
    if (link_phase_valid !== ((stale_phase_valid ? agreed_previous : dut.phase_agreed) == 5'd31))
      valid_mismatches++;
    if (dut.phase_agreed == 5'd30)
      valid_rises++;
    agreed_previous = dut.phase_agreed;
  end

  // Registered search compares
  // In every decision tick of a search the registered compares must equal
  // the direct ones. +wrong_search_compare expects the two steps back of
  // a short search at one step and must fail, and +wrong_stable_compare
  // expects the first measurement of a run at a stable count of 1. The
  // state codes and limits are those of parent_clocks (P_SEARCH 2,
  // P_MEASURE 5, R_DECIDE 4, 8 and 40 steps, 250 ps a step, 4 stable
  // measurements here).
  int decide_mismatches = 0;
  int decide_ticks = 0;
  int stable_ends = 0;
  bit wrong_search_compare;
  bit wrong_stable_compare;

  initial wrong_search_compare = $test$plusargs("wrong_search_compare");
  initial wrong_stable_compare = $test$plusargs("wrong_stable_compare");

  always @(posedge clk_link) begin
    int limit;
    int residual;
    logic [3:0] phase_code;
    logic [2:0] read_code;
    logic [2:0] steps;
    phase_code = parent.state;
    read_code = parent.read_state;
    if ((phase_code == 4'd2 || phase_code == 4'd5) && read_code == 3'd4) begin
      limit = parent.short_search ? 8 : 40;
      steps = parent.position[2:0];
      residual = $signed({steps[2], steps}) * 250;
      decide_ticks++;
      if (parent.steps_done !== (int'(parent.step_count) == limit)
          || parent.steps_back !== (parent.step_count == (wrong_search_compare ? 6'd1 : 6'd2))
          || parent.residual_next !== 16'(residual)
          || parent.stable_zero !== (parent.stable_count == (wrong_stable_compare ? 7'd1 : 7'd0))
          || parent.stable_done !== (parent.stable_count == 7'd3))
        decide_mismatches++;
      if (parent.stable_done === 1'b1)
        stable_ends++;
    end
  end

  // Event times
  longint time_lock = -1, time_divider = -1, time_start = -1, time_first_verdict = -1;
  longint time_step = -1, time_sys = -1, time_link = -1, time_rgmii = -1;

  always @(posedge dut.pll_lock) if (time_lock < 0) time_lock = $time;
  always @(negedge dut.gear_reset) if (time_divider < 0) time_divider = $time;
  always @(negedge dut.eclk_stop) if (time_start < 0) time_start = $time;
  always @(posedge dut.phase_step) if (time_step < 0) time_step = $time;
  always @(negedge rst_sys) if (time_sys < 0) time_sys = $time;
  always @(negedge rst_link) if (time_link < 0) time_link = $time;
  always @(negedge rst_rgmii_rx) if (time_rgmii < 0) time_rgmii = $time;

  // Independent phase measurement: clk_sys rise minus the last clk_link rise
  longint last_link_rise = -1;
  longint last_sys_rise = -1;
  longint sys_offset = -1;
  always @(posedge clk_link) last_link_rise = $time;
  always @(posedge clk_sys) begin
    last_sys_rise = $time;
    if (last_link_rise >= 0)
      sys_offset = $time - last_link_rise;
  end

  function automatic bit phase_right();
    return sys_offset >= 3500 && sys_offset <= 4500;
  endfunction

  // Main PLL restarts, and the spread of the clk_sys phase while the
  // domains run, return nulls included
  int restarts = 0;
  longint sys_offset_low = 1 << 30;
  longint sys_offset_high = -1;
  always @(posedge clk_sys) begin
    if (main_restart === 1'b1)
      restarts++;
    if (rst_link === 1'b0 && sys_offset >= 0) begin
      if (sys_offset < sys_offset_low) sys_offset_low = sys_offset;
      if (sys_offset > sys_offset_high) sys_offset_high = sys_offset;
    end
  end

  // Our grid against the parent's clock: a clk_link rise less the last
  // up_pclk rise, modulo one bit
  longint last_parent_rise = -1;
  longint grid_offset = -1;
  always @(posedge up_pclk) last_parent_rise = $time;
  always @(posedge clk_link)
    if (last_parent_rise >= 0 && parent_running)
      grid_offset = ($time - last_parent_rise) % 2000;

  function automatic longint bit_distance(input longint a, input longint b);
    longint d;
    d = ((a - b) % 2000 + 2000) % 2000;
    return d > 1000 ? 2000 - d : d;
  endfunction

  // Reference stopped for 1 us, long enough for the PLL model to drop lock.
  // The model runs on for two reference periods before it stops.
  task automatic stop_reference();
    reference_running = 1'b0;
    #1us;
    reference_running = 1'b1;
  endtask

  // X5: lock lost in the correction after +lock_loss_at_step=K steps, or
  // in the first round of the start-up null with +lock_loss_in_null.
  // +skip_reload blocks the reload of the static phases and must fail.
  initial begin
    int loss_step;
    if ($test$plusargs("skip_reload"))
      force dut.phase_load = 1'b0;
    if ($value$plusargs("lock_loss_at_step=%d", loss_step)) begin
      wait (dut.seq_state == SEQ_STEP && int'(dut.step_count) == loss_step);
      $display("lock lost after %0d correction steps at %0d ns", loss_step, $time / 1000);
      stop_reference();
    end
    if ($test$plusargs("lock_loss_in_null")) begin
      wait (parent.main_stepping === 1'b1 && parent_null_step === 1'b1);
      $display("lock lost in the start-up null at %0d ns, select %0d", $time / 1000, parent_null_select);
      stop_reference();
    end
  end

  // The detector must never accept a phase that the testbench sees as
  // wrong, nor reject a right one
  logic [3:0] previous_state = '0;
  always @(posedge clk_sys) begin
    if (previous_state == SEQ_CHECK && dut.seq_state != SEQ_CHECK) begin
      bit accepted;
      accepted = (dut.seq_state == SEQ_PARENT || dut.seq_state == SEQ_SYS) && !dut.fault_seq;
      if (time_first_verdict < 0)
        time_first_verdict = $time;
      $display("check at %0d ns: clk_sys %0d ps after clk_link, detector says %s",
               $time / 1000, sys_offset, accepted ? "right" : "wrong");
      check(accepted == phase_right(), "detector verdict matches the measured phase");
    end
    previous_state = dut.seq_state;
  end

  // Tick parity detector route, swept by +detector_route_ps
  longint detector_route_ps = -1;
  logic   toggle_routed = 1'b0;

  initial
    if ($value$plusargs("detector_route_ps=%d", detector_route_ps)) begin
      force dut.sys_toggle_route = toggle_routed;
      forever begin
        @(dut.sys_toggle);
        toggle_routed <= #(detector_route_ps) dut.sys_toggle;
      end
    end

  // Probe route of the divider phase check, swept by +probe_route_ps
  longint probe_route_ps = -1;
  logic   link_toggle_routed = 1'b0;

  initial
    if ($value$plusargs("probe_route_ps=%d", probe_route_ps)) begin
      force dut.link_toggle_route = link_toggle_routed;
      forever begin
        @(dut.link_toggle);
        link_toggle_routed <= #(probe_route_ps) dut.link_toggle;
      end
    end

  // link_phase must be 1 in exactly the ticks that begin 4 ns after a
  // clk_sys rise, from the time it is valid. The PLL model restarts its
  // outputs in a new phase after a stop, and the detector follows three
  // ticks late, while link_phase_valid is still high from the pass before.
  // A tick therefore counts once the PLL is locked and the phase has held
  // for 32 ticks. rst_link is set from the loss of lock on, so nothing uses
  // the parity in between.
  int phase_checked = 0;
  int phase_wrong = 0;
  int phase_held = 0;
  always @(posedge clk_link) begin
    #1;
    phase_held = phase_right() && dut.pll_lock === 1'b1 ? phase_held + 1 : 0;
    if (link_phase_valid === 1'b1 && last_sys_rise >= 0 && phase_held > 32) begin
      bit odd;
      odd = $time - 1 - last_sys_rise >= 3500 && $time - 1 - last_sys_rise <= 4500;
      phase_checked++;
      if (link_phase !== odd) begin
        phase_wrong++;
        if (phase_wrong <= 4)
          $display("link_phase wrong at %0d ns, rst_link %0b", $time / 1000, rst_link);
      end
    end
  end

  // Tick 0 must begin 4 ns before a clk_sys rise
  longint link_release_to_sys = -1;
  always @(negedge rst_link) begin
    longint release_time;
    release_time = $time;
    @(posedge clk_sys);
    link_release_to_sys = $time - release_time;
  end

  // Sequence
  initial begin
    bit expect_fault;
    bit block_steps;
    int phase;
    expect_fault = $test$plusargs("expect_fault");
    block_steps = $test$plusargs("block_steps");
    if (!$value$plusargs("clkdivf_phase=%d", phase))
      phase = 0;

    if (block_steps)
      force dut.phase_step = 1'b0;
    if ($value$plusargs("parent_phase_ps=%d", parent_shift_ps))
      $display("parent clock %0d ps later", parent_shift_ps);

    // Resets must hold until the sequence ends
    #1000;
    check(rst_link !== 1'b0 && rst_sys !== 1'b0, "resets held at start");
    wait (rst_sys === 1'b0 && rst_rgmii_rx === 1'b0);
    // A start-up fault keeps rst_link asserted, so an unexpected one ends
    // the wait and fails here instead of at the time-out
    if (!expect_fault) begin
      fork
        wait (rst_link === 1'b0);
        wait (phase_fault === 1'b1);
      join_any
      disable fork;
      check(phase_fault !== 1'b1, "no start-up phase fault");
    end
    #200000;

    // The parent clock counts as present once the upstream FIFO has started
    fork
      wait (parent_lost === 1'b0);
      #100us;
    join_any
    disable fork;

    $display("clkdivf_phase %0d: lock %0d ns, divider and gearboxes released %0d ns, edge clocks restarted %0d ns",
             phase, time_lock / 1000, time_divider / 1000, time_start / 1000);
    if (time_step < 0)
      $display("clkdivf_phase %0d: first verdict %0d ns, no phase step, rst_sys %0d ns, rst_link %0d ns",
               phase, time_first_verdict / 1000, time_sys / 1000, time_link / 1000);
    else
      $display("clkdivf_phase %0d: first verdict %0d ns, first step %0d ns, rst_sys %0d ns, rst_link %0d ns",
               phase, time_first_verdict / 1000, time_step / 1000, time_sys / 1000, time_link / 1000);
    $display("clkdivf_phase %0d: corrected %0b, fault %0b, clk_sys %0d ps after clk_link, rst_rgmii_rx %0d ns",
             phase, phase_corrected, phase_fault, sys_offset, time_rgmii / 1000);
    if (probe_route_ps >= 0)
      $display("clkdivf_phase %0d: probe route %0d ps", phase, probe_route_ps);

    check(time_lock < time_divider && time_divider < time_start && time_start < time_first_verdict
          && time_first_verdict <= time_sys, "start-up order");
    // The crossing check lets the gearbox reset take up to 120 ns to arrive
    check(time_start - time_divider >= 120000, "edge clocks restart at least 120 ns after the gearbox reset");
    check(main_locked === 1'b1, "main PLL lock status");
    // After a start-up fault rst_link stays asserted, so the upstream FIFO
    // never starts and the null is not run
    check(parent_locked === 1'b1 && (expect_fault || parent_lost === 1'b0), "parent clock present");
    check(expect_fault || (nulled === 1'b1 && residual_valid === 1'b1 && $signed(residual_ps) >= -250 &&
          $signed(residual_ps) <= 250), $sformatf("sub-bit phase nulled, residual %0d ps", $signed(residual_ps)));
    if (expect_fault) begin
      check(phase_fault === 1'b1, "fault flagged");
      check(rst_link === 1'b1, "rst_link held after a fault");
    end else begin
      check(phase_fault === 1'b0, "no fault");
      check(phase_right(), "final clk_sys phase midway between clk_link rising edges");
      check(time_sys < time_link, "rst_link after rst_sys");
      $display("clkdivf_phase %0d: tick 0 begins %0d ps before a clk_sys rise", phase, link_release_to_sys);
      check(link_release_to_sys >= 3500 && link_release_to_sys <= 4500, "tick 0 phase");
    end

    // One bad detector sample must not move link_phase
    if (!expect_fault && detector_route_ps < 0) begin
      int wrong_before;
      wrong_before = phase_wrong;
      @(posedge clk_sys);
      #3000;
      force dut.sys_toggle_route = ~dut.sys_toggle;
      #2000;
      release dut.sys_toggle_route;
      #400000;
      $display("one bad detector sample: %0d wrong ticks after it", phase_wrong - wrong_before);
      check(phase_wrong == wrong_before, "one bad detector sample leaves link_phase right");
    end

    // Parent clock loss and return, 1 ns later than before unless
    // +return_shift_ps says otherwise. The null after the return must bring
    // our grid back to where the start-up null put it against the parent.
    // +skip_return_null blocks that null and must fail. With
    // +loss_in_return_null the parent clock stops again at tick 254 of the
    // null's first pause (+loss_tick), so that the loss is declared between
    // the CLKOP and CLKOS steps of the second round on these models. It
    // returns once more, and the rounds must still leave clk_sys exactly
    // where it was.
    begin
      longint grid_before;
      longint return_shift;
      longint sys_before;
      grid_before = grid_offset;
      sys_before = sys_offset;
      if (!$value$plusargs("return_shift_ps=%d", return_shift))
        return_shift = 1000;
      if ($test$plusargs("skip_return_null"))
        force parent.null_owed = 1'b0;
      parent_running = 1'b0;
      #3000000;
      check(parent_lost === 1'b1 && parent_locked === 1'b0, "parent clock loss flagged");
      check(rst_sys === 1'b0, "domains keep running without the parent clock");
      check(nulled === 1'b0 && residual_valid === 1'b0, "null and residual cleared by the loss");
      parent_shift_ps = return_shift;
      parent_running = 1'b1;
      if ($test$plusargs("loss_in_return_null")) begin
        int loss_tick;
        if (!$value$plusargs("loss_tick=%d", loss_tick))
          loss_tick = 254;
        fork
          wait (parent.main_stepping === 1'b1 && parent.null_count == 3'd1 && parent.null_pause === 1'b1 &&
                int'(parent.timer) == loss_tick);
          #150us;
        join_any
        disable fork;
        check(parent.main_stepping === 1'b1, "a return null with more than one round");
        $display("parent clock lost again in the return null at %0d ns", $time / 1000);
        parent_running = 1'b0;
        #3000000;
        check(parent_lost === 1'b1 && parent.main_stepping === 1'b1, "second loss flagged while the rounds go on");
        fork
          wait (parent.main_stepping === 1'b0);
          #20us;
        join_any
        disable fork;
        check(parent.main_stepping === 1'b0 && parent.null_count == parent.null_steps, "rounds ended in full");
        parent_running = 1'b1;
      end
      fork
        wait (parent_lost === 1'b0);
        #150us;
      join_any
      disable fork;
      check((expect_fault || parent_lost === 1'b0) && parent_locked === 1'b1, "parent clock return seen");
      if (!expect_fault) begin
        #2us;
        $display("return %0d ps later: grid %0d ps after the parent clock, %0d ps before the loss, residual %0d ps, nulled %0b",
                 return_shift, grid_offset, grid_before, $signed(residual_ps), nulled);
        check(nulled === 1'b1 && residual_valid === 1'b1 && $signed(residual_ps) >= -250 &&
              $signed(residual_ps) <= 250, "sub-bit phase nulled again after the return");
        check(bit_distance(grid_offset, grid_before) <= 500, "grid back in its place against the parent");
        $display("clk_sys %0d to %0d ps after clk_link while the domains ran", sys_offset_low, sys_offset_high);
        check(sys_offset_high - sys_offset_low <= 300, "clk_sys within a step of its place throughout");
        check(sys_offset - sys_before <= 50 && sys_before - sys_offset <= 50,
              $sformatf("clk_sys back in its place after the nulls, %0d ps before and %0d ps after", sys_before,
                        sys_offset));
      end
    end

    // Main PLL lock lost and regained with the domains running, so that
    // link_hold is set and released once more
    begin
      int restarts_before;
      restarts_before = restarts;
      stop_reference();
      fork
        wait (rst_sys === 1'b1);
        #100us;
      join_any
      disable fork;
      fork
        wait (rst_sys === 1'b0 && (expect_fault || rst_link === 1'b0));
        #2ms;
      join_any
      disable fork;
      #20us;
      $display("lock loss with the domains running: %0d restarts, rst_sys %0b, rst_link %0b",
               restarts - restarts_before, rst_sys, rst_link);
      check(restarts > restarts_before && rst_sys === 1'b0 && (expect_fault || rst_link === 1'b0),
            "relock after a lock loss with the domains running");
    end

    if (!expect_fault) begin
      $display("tick parity: %0d ticks checked, %0d wrong, detector route %0d ps", phase_checked,
               phase_wrong, detector_route_ps);
      check(phase_checked > 1000 && phase_wrong == 0, "link_phase marks the odd ticks");
    end
    check(copy_mismatches == 0, $sformatf("rst_link copy differs from rst_link %0d times",
                                          copy_mismatches));
    $display("port hold copies: %0d mismatches, link_hold set %0d times after a release and released %0d times",
             hold_mismatches, hold_rises, hold_falls);
    check(hold_mismatches == 0, $sformatf("port hold copies differ from link_hold %0d times", hold_mismatches));
    check(expect_fault || (hold_rises >= 1 && hold_falls >= 2), "link_hold set and released more than once");
    $display("null compare: %0d mismatches, %0d stepping ticks", null_mismatches, null_ticks);
    check(null_mismatches == 0, "registered null compare");
    $display("clock seen: %0d mismatches, %0d changes", seen_mismatches, seen_changes);
    check(seen_mismatches == 0 && seen_changes >= 2, "registered clock-seen flag");
    $display("search compares: %0d mismatches in %0d decisions, %0d at the last stable measurement",
             decide_mismatches, decide_ticks, stable_ends);
    check(decide_mismatches == 0 && decide_ticks > 0 && stable_ends > 0, "registered search compares");
    $display("phase valid flag: %0d mismatches, count through 30 %0d times", valid_mismatches, valid_rises);
    check(valid_mismatches == 0 && valid_rises > 0, "registered phase valid flag");
    if ($test$plusargs("lock_loss_in_null") || $test$plusargs("lock_loss_at_step")) begin
      $display("main PLL restarts: %0d, steps kept CLKOP %0d CLKOS %0d CLKOS2 %0d CLKOS3 %0d", restarts,
               dut.main_pll.shift_steps[0], dut.main_pll.shift_steps[1], dut.main_pll.shift_steps[2],
               dut.main_pll.shift_steps[3]);
      check(restarts >= 1, "lock loss seen by the sequencer");
    end
    if (errors == 0)
      $display("PASS tb_clock_reset");
    else
      $display("FAIL tb_clock_reset: %0d errors", errors);
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL tb_clock_reset: time-out");
    $finish;
  end

endmodule
