// Clocks, start-up sequence, per-domain resets and clock loss detection.
//
// A sequencer in clk_sys reloads the static phase of every PLL output once
// the PLL locks, waits for the lock to hold, synchronizes the edge clocks
// (stop, release the divider and gearboxes, restart), then checks that a
// clk_link rising edge falls 4 ns after every clk_sys rising edge. On the
// wrong phase it moves clk_sys and both probe clocks one edge clock period
// later with the dynamic phase port and checks again, and a second failure
// is a start-up fault that keeps rst_link asserted. From then on
// parent_clocks may use the same phase port to null the sub-bit phase to
// the parent.
// rst_sys is released next, then rst_link, on the clk_link edge that
// begins an even tick, so that every even tick begins 4 ns before a
// clk_sys rising edge.
//
// The check samples a clk_link toggle flop with two probe clocks 3.5 ns and
// 7.5 ns after clk_sys. In the right phase a toggle lies between the
// probes, so the samples differ. In the wrong phase both probes sit between
// the same two toggles and the samples agree. Every probe edge falls 0.5 ns
// before a clk_link edge of one phase or the other, so the toggle has 3.5 ns
// from its own edge to reach the probe flops.
`default_nettype none
module clock_reset #(
    parameter int LOCK_SETTLE_CYCLES = 4096,
    parameter int CHECK_CYCLES = 1024,
    parameter int CHECK_GOOD_SAMPLES = 64,
    parameter int PHASE_STEPS = 16,
    parameter int RGMII_ACTIVE_CYCLES = 64,
    parameter int PARENT_NULL_CYCLES = 32768,
    parameter int LINK_RESET_COPIES = 1,
    parameter int PORT_RESET_COPIES = 1
) (
    input  logic clk_ref,
    input  logic clk_rgmii_rx,

    output logic eclk_left,
    output logic eclk_right,
    output logic clk_link,
    output logic clk_sys,

    output logic io_reset,
    output logic rst_link,
    output logic [LINK_RESET_COPIES-1:0] rst_link_copy,
    // rst_link a tick ahead and its asynchronous set, one of each per
    // crate port and per link of the link monitor, for release flops placed
    // in the loads themselves
    output logic [PORT_RESET_COPIES-1:0] rst_link_ahead,
    output logic [PORT_RESET_COPIES-1:0] rst_link_set,
    output logic rst_sys,
    output logic rst_rgmii_rx,
    // rst_rgmii_rx a cycle ahead and its asynchronous set, for the host
    // port's own release flops
    output logic rst_rgmii_rx_ahead,
    output logic rst_rgmii_rx_set,

    // Tick parity, clk_link: 1 in every tick that begins 4 ns after a
    // clk_sys rising edge
    output logic link_phase,
    output logic link_phase_valid,

    // Parent clock and the sub-bit null, from parent_clocks
    input  logic parent_pll_lock,
    input  logic parent_lost_link,
    output logic parent_null_request,
    input  logic parent_null_done,
    input  logic parent_null_active,
    input  logic [1:0] parent_null_select,
    input  logic parent_null_direction,
    input  logic parent_null_step,
    output logic parent_null_permit,
    output logic main_restart,

    // Status, clk_sys
    output logic main_locked,
    output logic parent_locked,
    output logic phase_corrected,
    output logic phase_fault,
    output logic parent_lost
);

  // Power-up values stand in for resets throughout, because this module
  // makes the resets.
  /* verilator lint_off PROCASSINIT */

  // Main PLL
  // VCO at 500 MHz. CLKOP 250 MHz is the edge clock and the feedback,
  // CLKOS is clk_sys, CLKOS2 and CLKOS3 are the probes 3.5 ns and 7.5 ns
  // after it. A fine phase step (FPHASE and the dynamic phase port) is an
  // eighth of a VCO period (assumed), so PHASE_STEPS steps move an output by
  // 4 ns.
  logic pll_clkop;
  logic probe_early_pll;
  logic probe_late_pll;
  logic clk_probe_early;
  logic clk_probe_late;
  logic pll_lock;
  logic [1:0] phase_select = 2'b00;
  logic phase_step = 1'b0;
  logic phase_load = 1'b0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] main_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  // Parent sub-bit null
  // parent_clocks may step the outputs from start-up step 5 on, in step 5
  // itself and after every return of the parent clock. Before that the
  // sequencer owns the phase port, because a null cut short by a restart
  // can run on in parent_clocks once clk_link is back. A step pulse left
  // high by that cut can end when the port changes hands, and the reload
  // of the next pass removes the stray step.
  logic       null_permit = 1'b0;
  logic       null_request = 1'b0;
  logic       parent_owns_port;
  logic [1:0] main_phase_select;
  logic       main_phase_direction;
  logic       main_phase_step;

  assign parent_owns_port = null_permit && parent_null_active;
  assign main_phase_select = parent_owns_port ? parent_null_select : phase_select;
  assign main_phase_direction = parent_owns_port && parent_null_direction;
  assign main_phase_step = parent_owns_port ? parent_null_step : phase_step;
  assign parent_null_permit = null_permit;

  EHXPLLL #(
      .CLKI_DIV(1),
      .CLKFB_DIV(2),
      .CLKOP_DIV(2),
      .CLKOS_DIV(8),
      .CLKOS2_DIV(8),
      .CLKOS3_DIV(8),
      .CLKOP_ENABLE("ENABLED"),
      .CLKOS_ENABLE("ENABLED"),
      .CLKOS2_ENABLE("ENABLED"),
      .CLKOS3_ENABLE("ENABLED"),
      .CLKOP_CPHASE(1),
      .CLKOP_FPHASE(0),
      .CLKOS_CPHASE(7),
      .CLKOS_FPHASE(0),
      .CLKOS2_CPHASE(8),
      .CLKOS2_FPHASE(6),
      .CLKOS3_CPHASE(10),
      .CLKOS3_FPHASE(6),
      .FEEDBK_PATH("CLKOP"),
      .DPHASE_SOURCE("ENABLED"),
      .PLLRST_ENA("DISABLED"),
      .INTFB_WAKE("DISABLED"),
      .STDBY_ENABLE("DISABLED")
  ) main_pll (
      .CLKI(clk_ref),
      .CLKFB(pll_clkop),
      .PHASESEL1(main_phase_select[1]),
      .PHASESEL0(main_phase_select[0]),
      .PHASEDIR(main_phase_direction),
      .PHASESTEP(main_phase_step),
      .PHASELOADREG(phase_load),
      .STDBY(1'b0),
      .PLLWAKESYNC(1'b0),
      .RST(1'b0),
      .ENCLKOP(1'b1),
      .ENCLKOS(1'b1),
      .ENCLKOS2(1'b1),
      .ENCLKOS3(1'b1),
      .CLKOP(pll_clkop),
      .CLKOS(clk_sys),
      .CLKOS2(probe_early_pll),
      .CLKOS3(probe_late_pll),
      .LOCK(pll_lock),
      .INTLOCK(main_unused[0]),
      .REFCLK(main_unused[1]),
      .CLKINTFB(main_unused[2])
  );

  // Probe clocks
  // Each probe clock drives a single flop, so nextpnr leaves it on fabric
  // routing, which delayed the probe edge by 1.3 to 2.9 ns depending on the
  // placement, past the clk_link edge that follows it. The global buffers
  // give the probes the same network as clk_sys and clk_link.
  DCCA probe_early_buffer (.CLKI(probe_early_pll), .CE(1'b1), .CLKO(clk_probe_early));
  DCCA probe_late_buffer (.CLKI(probe_late_pll), .CE(1'b1), .CLKO(clk_probe_late));

  // Edge clocks and divider
  // Both edge clock synchronizers share one STOP so that the two sides
  // restart on the same edge. The right banks reach the PLL through the
  // bridge.
  logic eclk_stop = 1'b1;
  logic gear_reset = 1'b1;
  logic bridge_clock;

  ECLKSYNCB left_sync (
      .ECLKI(pll_clkop),
      .STOP(eclk_stop),
      .ECLKO(eclk_left)
  );

  // Both bridge inputs take the PLL output, because the router has no
  // dedicated edge-clock path for a constant on the unused input.
  ECLKBRIDGECS bridge (
      .CLK0(pll_clkop),
      .CLK1(pll_clkop),
      .SEL(1'b0),
      .ECSOUT(bridge_clock)
  );

  ECLKSYNCB right_sync (
      .ECLKI(bridge_clock),
      .STOP(eclk_stop),
      .ECLKO(eclk_right)
  );

  CLKDIVF #(
      .DIV("2.0")
  ) link_divider (
      .CLKI(eclk_left),
      .RST(gear_reset),
      .ALIGNWD(1'b0),
      .CDIVX(clk_link)
  );

  // The gearboxes leave reset with the divider, while the edge clocks are
  // stopped, so their first clk_link edge already sees io_reset low
  assign io_reset = gear_reset;

  // Phase detector
  // link_toggle changes on every clk_link rising edge. Each probe takes it
  // once per clk_sys cycle and clk_sys takes both probe samples 8.5 ns or
  // more later.
  logic link_toggle = 1'b0;
  logic link_toggle_route;
  logic early_sample = 1'b0;
  logic late_sample = 1'b0;
  logic early_sys = 1'b0;
  logic late_sys = 1'b0;
  logic sample_good;

  always_ff @(posedge clk_link)
    link_toggle <= ~link_toggle;

  // A testbench can delay this wire to sweep the probes' route
  assign link_toggle_route = link_toggle;

  always_ff @(posedge clk_probe_early)
    early_sample <= link_toggle_route;

  always_ff @(posedge clk_probe_late)
    late_sample <= link_toggle_route;

  always_ff @(posedge clk_sys) begin
    early_sys <= early_sample;
    late_sys <= late_sample;
  end

  assign sample_good = early_sys != late_sys;

  // Sequencer (clk_sys)
  typedef enum logic [3:0] {
    SEQ_LOCK,
    SEQ_STOP,
    SEQ_START,
    SEQ_CHECK,
    SEQ_STEP,
    SEQ_SETTLE,
    SEQ_PARENT,
    SEQ_SYS,
    SEQ_LINK,
    SEQ_RUN,
    SEQ_FAULT
  } seq_state_t;

  seq_state_t  seq_state = SEQ_LOCK;
  logic [15:0] seq_count = '0;
  logic [6:0]  good_count = '0;
  logic [5:0]  step_count = '0;
  logic [1:0]  lock_sync = '0;
  logic        second_check = 1'b0;
  logic        corrected_seq = 1'b0;
  logic        fault_seq = 1'b0;
  logic        sys_hold = 1'b1;
  logic        link_hold = 1'b1;
  logic [1:0]  null_done_sync = '0;
  logic [1:0]  parent_lock_seq = '0;

  always_ff @(posedge clk_sys)
    lock_sync <= {lock_sync[0], pll_lock};

  always_ff @(posedge clk_sys) begin
    seq_count <= seq_count + 16'd1;
    phase_step <= 1'b0;
    phase_load <= 1'b0;

    case (seq_state)
      // 1. Lock steady for LOCK_SETTLE_CYCLES. Its first 16 cycles reload
      // the static phase of CLKOS, CLKOS2, CLKOS3 and CLKOP in turn, so
      // that every pass starts from the same phases whatever the PLL kept
      // over the relock.
      SEQ_LOCK: begin
        eclk_stop <= 1'b1;
        gear_reset <= 1'b1;
        sys_hold <= 1'b1;
        link_hold <= 1'b1;
        second_check <= 1'b0;
        corrected_seq <= 1'b0;
        fault_seq <= 1'b0;
        null_permit <= 1'b0;
        null_request <= 1'b0;
        phase_select <= seq_count[15:4] == '0 ? seq_count[3:2] : 2'b00;
        if (seq_count[15:4] == '0 && seq_count[1:0] == 2'd1)
          phase_load <= 1'b1;
        if (!lock_sync[1])
          seq_count <= '0;
        else if (seq_count == 16'(LOCK_SETTLE_CYCLES - 1)) begin
          seq_count <= '0;
          seq_state <= SEQ_STOP;
        end
      end

      // 2. Edge clocks stopped, divider and gearboxes in reset for 8
      // cycles, released, edge clocks restarted 8 cycles later
      SEQ_STOP: begin
        if (seq_count == 16'd7) begin
          gear_reset <= 1'b0;
          seq_count <= '0;
          seq_state <= SEQ_START;
        end
      end

      SEQ_START: begin
        if (seq_count == 16'd7) begin
          eclk_stop <= 1'b0;
          seq_count <= '0;
          good_count <= '0;
          seq_state <= SEQ_CHECK;
        end
      end

      // 3. CHECK_GOOD_SAMPLES consecutive good samples within CHECK_CYCLES
      SEQ_CHECK: begin
        good_count <= sample_good ? good_count + 7'd1 : 7'd0;
        if (sample_good && good_count == 7'(CHECK_GOOD_SAMPLES - 1)) begin
          corrected_seq <= second_check;
          seq_count <= '0;
          null_request <= parent_lock_seq[1];
          seq_state <= seq_state_t'(parent_lock_seq[1] ? SEQ_PARENT : SEQ_SYS);
        end else if (seq_count == 16'(CHECK_CYCLES - 1)) begin
          seq_count <= '0;
          step_count <= '0;
          phase_select <= 2'b00;
          if (second_check) begin
            fault_seq <= 1'b1;
            seq_state <= SEQ_SYS;
          end else begin
            second_check <= 1'b1;
            seq_state <= SEQ_STEP;
          end
        end
      end

      // 4. PHASE_STEPS steps on CLKOS, CLKOS2 and CLKOS3 in turn. The
      // select changes only between pulses.
      SEQ_STEP: begin
        if (seq_count[1:0] == 2'd1)
          phase_step <= 1'b1;
        if (seq_count[1:0] == 2'd3) begin
          if (step_count == 6'(3 * PHASE_STEPS - 1)) begin
            seq_count <= '0;
            seq_state <= SEQ_SETTLE;
          end else begin
            step_count <= step_count + 6'd1;
            if (step_count == 6'(PHASE_STEPS - 1))
              phase_select <= 2'b01;
            if (step_count == 6'(2 * PHASE_STEPS - 1))
              phase_select <= 2'b10;
          end
        end
      end

      SEQ_SETTLE: begin
        good_count <= '0;
        if (seq_count == 16'd15) begin
          seq_count <= '0;
          seq_state <= SEQ_CHECK;
        end
      end

      // 5. Parent sub-bit null, done, skipped or timed out. Without a
      // locked parent PLL the sequence goes straight on.
      SEQ_PARENT: begin
        null_permit <= 1'b1;
        if (null_done_sync[1] || seq_count == 16'(PARENT_NULL_CYCLES - 1)) begin
          seq_count <= '0;
          null_request <= 1'b0;
          seq_state <= SEQ_SYS;
        end
      end

      // 6. rst_sys, also after a fault
      SEQ_SYS: begin
        null_permit <= 1'b1;
        sys_hold <= 1'b0;
        if (seq_count == 16'd7) begin
          seq_count <= '0;
          if (fault_seq)
            seq_state <= SEQ_FAULT;
          else
            seq_state <= SEQ_LINK;
        end
      end

      // 7. rst_link
      SEQ_LINK: begin
        link_hold <= 1'b0;
        seq_state <= SEQ_RUN;
      end

      SEQ_RUN, SEQ_FAULT: ;

      default: seq_state <= SEQ_LOCK;
    endcase

    // Losing lock starts over
    main_restart <= 1'b0;
    if (seq_state != SEQ_LOCK && !lock_sync[1]) begin
      main_restart <= 1'b1;
      null_permit <= 1'b0;
      null_request <= 1'b0;
      seq_count <= '0;
      seq_state <= SEQ_LOCK;
      eclk_stop <= 1'b1;
      gear_reset <= 1'b1;
      sys_hold <= 1'b1;
      link_hold <= 1'b1;
    end
  end

  // The next value of link_hold, as the block above writes it, for the
  // crate ports' copies of it below. tb_clock_reset compares every copy
  // with link_hold at every clk_sys edge.
  logic link_hold_next;

  always_comb begin
    link_hold_next = link_hold;
    if (seq_state == SEQ_LOCK)
      link_hold_next = 1'b1;
    else if (seq_state == SEQ_LINK)
      link_hold_next = 1'b0;
    if (seq_state != SEQ_LOCK && !lock_sync[1])
      link_hold_next = 1'b1;
  end

  assign rst_sys = sys_hold;

  // Null handshake with parent_clocks in clk_link
  always_ff @(posedge clk_sys) begin
    null_done_sync <= {null_done_sync[0], parent_null_done};
    parent_lock_seq <= {parent_lock_seq[0], parent_pll_lock};
  end

  // The request is a flop of its own, high exactly while the sequencer is
  // in step 5. A decode of seq_state could glitch on a change of several
  // state bits, and parent_clocks samples it in clk_link.
  assign parent_null_request = null_request;

  // Tick parity detector
  // sys_toggle changes at every clk_sys edge and sys_sample takes it at
  // every clk_link edge. With the clk_sys edges midway, a change shows at
  // the clk_link edge 4 ns after the clk_sys edge, so the ticks that begin
  // there are the odd ones. This flop pair is the one crossing left with a
  // 4 ns window, and the crossing check bounds its routed delay from both
  // sides. None of these flops is reset, so the parity survives every
  // domain reset.
  logic sys_toggle = 1'b0;
  logic sys_toggle_route;
  logic sys_sample = 1'b0;
  logic sys_sample_previous = 1'b0;
  logic phase_seen;
  logic phase_state = 1'b0;
  logic [1:0] phase_misses = '0;
  logic [4:0] phase_agreed = '0;
  logic       phase_valid = 1'b0;

  always_ff @(posedge clk_sys)
    sys_toggle <= ~sys_toggle;

  // A testbench can delay this wire to sweep the detector's route
  assign sys_toggle_route = sys_toggle;

  always_ff @(posedge clk_link) begin
    sys_sample <= sys_toggle_route;
    sys_sample_previous <= sys_sample;
  end

  // 1 in the tick that begins at the edge where the sample changed
  assign phase_seen = sys_sample != sys_sample_previous;

  // link_phase runs free and is turned round only after three ticks in a
  // row disagree with the detector. One bad sample spoils two ticks of
  // phase_seen, so it cannot move link_phase. It counts as valid after 31
  // agreeing ticks.
  // phase_valid is phase_agreed == 31 from the next values, because the
  // compare sat in front of the release copies' long routes
  always_ff @(posedge clk_link) begin
    phase_valid <= phase_seen == phase_state && phase_agreed[4:1] == 4'b1111;
    if (phase_seen == phase_state) begin
      phase_misses <= '0;
      phase_state <= ~phase_state;
      if (phase_agreed != 5'd31)
        phase_agreed <= phase_agreed + 5'd1;
    end else begin
      phase_agreed <= '0;
      phase_misses <= phase_misses == 2'd2 ? 2'd0 : phase_misses + 2'd1;
      phase_state <= phase_misses == 2'd2 ? phase_state : ~phase_state;
    end
  end

  assign link_phase = phase_state;
  assign link_phase_valid = phase_valid;

  // rst_link from clk_sys
  // link_hold is synchronized first, so its release lands on either tick.
  // link_gate then falls only at the start of an even tick, link_middle at
  // the odd tick after it and the reset copies at the next even tick, which
  // makes tick 0 an even tick after every start and every clk_link reset. Every flop set by link_hold has 1 at
  // its input when the set ends, so the end of the set needs no window.
  //
  // The loss of lock sets them at once as well. The sequencer sees it only
  // through clk_sys, and when the reference stops the PLL can restart its
  // outputs in a new phase before clk_sys has taken the lock bit twice.
  logic [1:0] link_sync = 2'b11;
  logic       link_gate = 1'b1;
  logic       link_middle = 1'b1;
  logic       link_release = 1'b1;
  logic       link_set;

  assign link_set = link_hold || !pll_lock;

  always_ff @(posedge clk_link or posedge link_set)
    if (link_set)
      link_sync <= 2'b11;
    else
      link_sync <= {link_sync[0], 1'b0};

  logic       link_gate_next;

  assign link_gate_next = link_gate && !(!link_sync[1] && link_phase_valid && link_phase);

  always_ff @(posedge clk_link or posedge link_set)
    if (link_set)
      link_gate <= 1'b1;
    else
      link_gate <= link_gate_next;

  always_ff @(posedge clk_link or posedge link_set)
    if (link_set)
      link_middle <= 1'b1;
    else
      link_middle <= link_gate;

  always_ff @(posedge clk_link or posedge link_set)
    if (link_set)
      link_release <= 1'b1;
    else
      link_release <= link_middle;

  assign rst_link = link_release;

  // Copies of the release flop for the loads across the die
  // Each copy is a chain of its own three flops fed from link_gate_next, so
  // it holds the same value as the main chain on every tick and the release
  // keeps its tick. A copy fed straight from link_gate was placed beside it,
  // up to 125 tiles from a port in a corner, and a two-flop copy still left
  // a 4 ns route into a corner port. The chain lets the placer spend two
  // ticks on the way out.
  for (genvar i = 0; i < LINK_RESET_COPIES; i++) begin : g_link_reset
    logic gate_copy;
    logic middle_copy;

    replica_reset link_gate_copy (.clk(clk_link), .set(link_set), .d(link_gate_next), .q(gate_copy));
    replica_reset link_middle_copy (.clk(clk_link), .set(link_set), .d(gate_copy), .q(middle_copy));
    replica_reset link_reset_copy (.clk(clk_link), .set(link_set), .d(middle_copy), .q(rst_link_copy[i]));
  end

  // Copies that stop at the middle flop
  // Each crate port builds its release flops from rst_link_ahead and
  // rst_link_set, one beside every block of the port, so they are set with
  // rst_link and fall on the same edge. A single release copy drove the
  // whole port, and the placer kept it beside its source. The link monitor
  // takes a pair for each of its links in the same way.
  //
  // Each port's set comes from a copy of link_hold of its own, a clk_sys
  // flop loaded with link_hold_next, so it is set and released on the same
  // clk_sys edge as link_set. One set net for all eight ports ran from
  // clock_reset across the die and missed the rst_link release class's
  // one-tick bound by 0.002 ns at crate port 0 on seed 1 of release 1.1.
  logic [PORT_RESET_COPIES-1:0] port_hold;
  logic [PORT_RESET_COPIES-1:0] port_set;

  for (genvar i = 0; i < PORT_RESET_COPIES; i++) begin : g_port_reset
    logic gate_copy;

    replica_register #(.INIT(1'b1)) hold_copy (.clk(clk_sys), .d(link_hold_next), .q(port_hold[i]));
    assign port_set[i] = port_hold[i] || !pll_lock;

    replica_reset link_gate_copy (.clk(clk_link), .set(port_set[i]), .d(link_gate_next), .q(gate_copy));
    replica_reset link_middle_copy (.clk(clk_link), .set(port_set[i]), .d(gate_copy), .q(rst_link_ahead[i]));
  end

  assign rst_link_set = port_set;

  // RGMII receive reset
  // Released once RXC has been running for RGMII_ACTIVE_CYCLES clk_sys
  // cycles, asserted again when it stops for as long. RXC is divided by 8
  // before it is watched, because a toggle at its own rate would alias
  // against clk_sys, which runs at nearly half of it.
  logic [2:0] rgmii_divider = '0;
  logic [2:0] rgmii_edge_sync = '0;
  logic [6:0] rgmii_active = '0;
  logic [6:0] rgmii_quiet = '0;
  logic       rgmii_hold = 1'b1;
  logic [1:0] rgmii_release = 2'b11;

  always_ff @(posedge clk_rgmii_rx)
    rgmii_divider <= rgmii_divider + 3'd1;

  always_ff @(posedge clk_sys) begin
    rgmii_edge_sync <= {rgmii_edge_sync[1:0], rgmii_divider[2]};
    if (rgmii_edge_sync[2] != rgmii_edge_sync[1])
      rgmii_quiet <= '0;
    else if (rgmii_quiet != 7'(RGMII_ACTIVE_CYCLES - 1))
      rgmii_quiet <= rgmii_quiet + 7'd1;

    if (sys_hold || rgmii_quiet == 7'(RGMII_ACTIVE_CYCLES - 1)) begin
      rgmii_active <= '0;
      rgmii_hold <= 1'b1;
    end else if (rgmii_active == 7'(RGMII_ACTIVE_CYCLES - 1))
      rgmii_hold <= 1'b0;
    else if (rgmii_quiet < 7'd8)
      rgmii_active <= rgmii_active + 7'd1;
  end

  always_ff @(posedge clk_rgmii_rx or posedge rgmii_hold)
    if (rgmii_hold)
      rgmii_release <= 2'b11;
    else
      rgmii_release <= {rgmii_release[0], 1'b0};

  assign rst_rgmii_rx = rgmii_release[1];
  assign rst_rgmii_rx_ahead = rgmii_release[0];
  assign rst_rgmii_rx_set = rgmii_hold;

  // Status into clk_sys
  logic [2:0] status_meta = '0;
  logic [2:0] status_sync = '0;

  always_ff @(posedge clk_sys) begin
    status_meta <= {parent_lost_link, parent_pll_lock, pll_lock};
    status_sync <= status_meta;
  end

  assign main_locked = status_sync[0];
  assign parent_locked = status_sync[1];
  assign parent_lost = status_sync[2];
  assign phase_corrected = corrected_seq;
  assign phase_fault = fault_seq;

  /* verilator lint_on PROCASSINIT */

endmodule

`default_nettype wire
