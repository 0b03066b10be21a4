`timescale 1ps/1ps
// Two hubs under one parent, each with its own cleaner, host and crates

// One hub with its board, its crates and its port of the parent
module tb_hub_under_parent #(
  parameter int INDEX = 0,
  parameter int CRATES = 4
);
  import hub_pkg::*;
  /* verilator lint_off ZERODLY */

  localparam int N = NUM_CRATES;
  localparam longint BIT = model_pkg::BIT_PS;
  localparam longint SLOT = model_pkg::BIT_PS * model_pkg::BITS_PER_FRAME;

  int unsigned seed;
  int unsigned random_state;
  int          train_timeout_us;
  int unsigned errors;
  bit          up;

  longint cable_fclk_ps[CRATES];
  longint cable_txd_ps[CRATES];
  longint cable_rxd_ps[CRATES];
  longint crate_phase_ps[CRATES];
  longint parent_clock_ps;
  longint parent_down_ps;
  longint parent_up_ps;
  longint parent_length_ps = -1;
  longint parent_data_start_ps = -1;
  longint parent_skew_ps = -1;
  int     trained_return_delay;
  longint fire_log[CRATES][$];
  longint fire_offset[CRATES];

  function automatic longint random_range(longint low, longint high);
    random_state = model_pkg::next_random(random_state);
    return low + longint'(random_state >> 8) % (high - low + 1);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("%0t ERROR hub %0d: %s", $time, INDEX, message);
  endfunction

  initial begin
    longint value;
    if (!$value$plusargs("seed=%d", value)) value = 1;
    seed = 32'(value);
    if (!$value$plusargs("train_timeout_us=%d", value)) value = 1200;
    train_timeout_us = int'(value);
    random_state = model_pkg::next_random(seed ^ (32'h2B0B_0001 + 32'(INDEX) * 32'h0101_0101));
    errors = 0;
    up = 0;
    parent_down_ps = random_range(0, 100_000);
    parent_clock_ps = parent_down_ps + random_range(-100, 100);
    parent_up_ps = parent_down_ps + random_range(-400, 400);
    if (parent_clock_ps < 0) parent_clock_ps = 0;
    if (parent_up_ps < 0) parent_up_ps = 0;
    $display("CABLE hub %0d parent pclk %0d prxd %0d ptxd %0d ps", INDEX, parent_clock_ps, parent_down_ps,
             parent_up_ps);
    for (int i = 0; i < CRATES; i++) begin
      cable_txd_ps[i] = 5000 + random_range(0, 60_000);
      cable_fclk_ps[i] = cable_txd_ps[i] + random_range(-100, 100);
      cable_rxd_ps[i] = cable_txd_ps[i] + random_range(-400, 400);
      crate_phase_ps[i] = random_range(0, 1999);
      $display("CABLE hub %0d crate %0d fclk %0d txd %0d rxd %0d crate phase %0d ps", INDEX, i, cable_fclk_ps[i],
               cable_txd_ps[i], cable_rxd_ps[i], crate_phase_ps[i]);
    end
  end

  // Board clocks: a local oscillator of its own phase, and the cleaner
  logic clk_local;
  logic reference_enable;
  logic cleaner_out;
  logic cleaner_lock;
  logic cleaner_holdover;
  logic cleaner_select;
  logic reference_gate;
  wire  clk_ref = cleaner_out & reference_gate;

  // The enable passes only while the cleaner output is low, as through a
  // clock gate. An enable that rose in mid-pulse would start clk_ref with a
  // runt, and the PLL model would run from the runt's period.
  always_latch
    if (!cleaner_out) reference_gate <= reference_enable;

  initial begin
    clk_local = 1'b0;
    reference_enable = 1'b1;
    #(1000 + 3100 * INDEX);
    forever #4000 clk_local = ~clk_local;
  end

  // Parent port toward this hub. Both parent models run on one time grid,
  // as two ports of one parent hub.
  wire parent_clock;
  wire parent_data;
  wire parent_return;
  wire up_pclk_pin;
  wire up_prxd_pin;
  wire up_ptxd_pin;

  model_parent parent (.pclk(parent_clock), .txd(parent_data), .rxd(parent_return));
  model_cable parent_clock_cable (.a(parent_clock), .b(up_pclk_pin));
  model_cable parent_down_cable (.a(parent_data), .b(up_prxd_pin));
  model_cable parent_up_cable (.a(up_ptxd_pin), .b(parent_return));

  model_cleaner cleaner (
      .clk_local(clk_local),
      .clk_parent(up_pclk_pin),
      .select(cleaner_select),
      .clk_out(cleaner_out),
      .lock(cleaner_lock),
      .holdover(cleaner_holdover)
  );

  // Hub
  wire [N-1:0] crate_fclk;
  wire [N-1:0] crate_txd;
  wire [N-1:0] crate_rxd;
  wire         rgmii_txc;
  wire         rgmii_tx_ctl;
  wire [3:0]   rgmii_txd;
  wire         rgmii_rxc;
  wire         rgmii_rx_ctl;
  wire [3:0]   rgmii_rxd;
  wire         phy_mdio;
  wire         phy_reset_n;
  /* verilator lint_off UNUSEDSIGNAL */
  wire         phy_mdc;
  wire [3:0]   led;
  /* verilator lint_on UNUSEDSIGNAL */

  hub_top dut (
      .clk_ref(clk_ref),
      .crate_fclk(crate_fclk),
      .crate_txd(crate_txd),
      .crate_rxd(crate_rxd),
      .up_pclk(up_pclk_pin),
      .up_prxd(up_prxd_pin),
      .up_ptxd(up_ptxd_pin),
      .rgmii_txc(rgmii_txc),
      .rgmii_tx_ctl(rgmii_tx_ctl),
      .rgmii_txd(rgmii_txd),
      .rgmii_rxc(rgmii_rxc),
      .rgmii_rx_ctl(rgmii_rx_ctl),
      .rgmii_rxd(rgmii_rxd),
      .phy_mdc(phy_mdc),
      .phy_mdio(phy_mdio),
      .phy_reset_n(phy_reset_n),
      .phy_int_n(1'b1),
      .cleaner_lock(cleaner_lock),
      .cleaner_holdover(cleaner_holdover),
      .cleaner_select(cleaner_select),
      .led(led)
  );

  // The hub runs at the reference rate: 2,000 clk_link periods out of reset
  // take 16 us within a tick
  longint link_count_start = 0;
  int     link_count = 0;

  always @(posedge dut.clk_link) begin
    link_count++;
    if (dut.rst_link !== 1'b0) begin
      link_count_start = $time;
      link_count = 0;
    end else if (link_count == 2000) begin
      if ($time - link_count_start > 16_008_000 || $time - link_count_start < 15_992_000)
        fail($sformatf("2000 clk_link periods out of reset took %0d ps, not 16 us", $time - link_count_start));
      link_count_start = $time;
      link_count = 0;
    end
  end

  model_phy phy (
      .rgmii_rxc(rgmii_rxc),
      .rgmii_rx_ctl(rgmii_rx_ctl),
      .rgmii_rxd(rgmii_rxd),
      .rgmii_txc(rgmii_txc),
      .rgmii_tx_ctl(rgmii_tx_ctl),
      .rgmii_txd(rgmii_txd),
      .phy_reset_n(phy_reset_n)
  );

  // Crates; the ports without one see a quiet line
  for (genvar i = 0; i < N; i++) begin : link
    if (i < CRATES) begin : used
      wire fclk_far;
      wire txd_far;
      wire crate_out;
      wire fire;

      model_cable fclk_cable (.a(crate_fclk[i]), .b(fclk_far));
      model_cable txd_cable (.a(crate_txd[i]), .b(txd_far));
      model_cable rxd_cable (.a(crate_out), .b(crate_rxd[i]));
      model_crate #(.INDEX(i)) crate (.fclk(fclk_far), .rxd(txd_far), .txd(crate_out), .fire(fire));

      initial begin
        #1;
        fclk_cable.set_delay(cable_fclk_ps[i]);
        txd_cable.set_delay(cable_txd_ps[i]);
        rxd_cable.set_delay(cable_rxd_ps[i]);
        crate.tx_phase_ps = crate_phase_ps[i];
        crate.seed = seed + 32'(i) + 32'(16 * INDEX);
        crate.keep_limit = 16;
      end

      always @(posedge fire) fire_log[i].push_back($time);
    end else begin : unused
      assign crate_rxd[i] = 1'b0;
    end
  end

  // A set length goes to the longest of the three parent pairs, and the
  // other two keep their drawn skews below it
  function automatic void place_parent_cables(longint length_ps);
    longint longest;
    longest = parent_down_ps;
    if (parent_clock_ps > longest) longest = parent_clock_ps;
    if (parent_up_ps > longest) longest = parent_up_ps;
    parent_clock_ps += length_ps - longest;
    parent_down_ps += length_ps - longest;
    parent_up_ps += length_ps - longest;
    if (parent_clock_ps < 0) parent_clock_ps = 0;
    if (parent_down_ps < 0) parent_down_ps = 0;
    if (parent_up_ps < 0) parent_up_ps = 0;
    $display("CABLE hub %0d parent placed at %0d ps: pclk %0d prxd %0d ptxd %0d ps", INDEX, length_ps,
             parent_clock_ps, parent_down_ps, parent_up_ps);
  endfunction

  // The data pair toward the hub starts below the set length, which it
  // reaches only by drifting. The other two keep their drawn skews to it and
  // are held at or below the set length.
  function automatic void place_data_pair(longint start_ps, longint length_ps);
    longint shift;
    shift = start_ps - parent_down_ps;
    parent_clock_ps += shift;
    parent_down_ps = start_ps;
    parent_up_ps += shift;
    if (parent_clock_ps > length_ps) parent_clock_ps = length_ps;
    if (parent_up_ps > length_ps) parent_up_ps = length_ps;
    if (parent_clock_ps < 0) parent_clock_ps = 0;
    if (parent_up_ps < 0) parent_up_ps = 0;
    $display("CABLE hub %0d parent data pair from %0d ps toward %0d ps: pclk %0d prxd %0d ptxd %0d ps", INDEX,
             start_ps, length_ps, parent_clock_ps, parent_down_ps, parent_up_ps);
  endfunction

  initial begin
    #1;
    if (parent_skew_ps >= 0) begin
      parent_down_ps = parent_clock_ps + parent_skew_ps;
      $display("CABLE hub %0d parent data %0d ps after its clock: pclk %0d prxd %0d ptxd %0d ps", INDEX,
               parent_skew_ps, parent_clock_ps, parent_down_ps, parent_up_ps);
    end
    if (parent_data_start_ps >= 0) place_data_pair(parent_data_start_ps, parent_length_ps);
    else if (parent_length_ps >= 0) place_parent_cables(parent_length_ps);
    parent.align_period_key = 4;
    parent.keep_limit = 64;
    parent.asymmetry = int'(((parent_down_ps - parent_up_ps) * 16) / BIT);
    parent_clock_cable.set_delay(parent_clock_ps);
    parent_down_cable.set_delay(parent_down_ps);
    parent_up_cable.set_delay(parent_up_ps);
    cleaner.lock_delay_ps = 40_000_000;
    cleaner.randomize_phase(seed * 31 + 32'(INDEX) * 7 + 1);
    $display("CLEANER hub %0d phase %0d ps", INDEX, cleaner.phase_ps);
  end

  // Register access and bring-up of this hub
  logic [31:0] status_word;

  task automatic reach_hub();
    time deadline;
    deadline = $time + time'(train_timeout_us) * 1_000_000;
    phy.hub_mac_known = 1'b0;
    while (!phy.hub_mac_known && $time < deadline) begin
      phy.send_arp(16'd1, 48'h0, phy.hub_ip, 48'hFFFF_FFFF_FFFF);
      #4_000_000;
    end
    if (!phy.hub_mac_known) fail($sformatf("hub %0d never answered ARP", INDEX));
  endtask

  task automatic write_asymmetries();
    longint round_trip;
    phy.batch_clear();
    for (int i = 0; i < CRATES; i++) begin
      round_trip = cable_fclk_ps[i] + cable_rxd_ps[i] + crate_phase_ps[i];
      phy.batch_add(8'h02, 16'(32'h0102 + 32'h20 * i),
                    32'(((cable_txd_ps[i] - (round_trip - cable_txd_ps[i])) * 16) / BIT));
    end
    phy.batch_run();
  endtask

  task automatic bring_up();
    time deadline;
    logic [7:0] crates_mask;
    crates_mask = 8'((1 << CRATES) - 1);
    up = 0;
    reach_hub();
    write_asymmetries();
    deadline = $time + time'(train_timeout_us) * 1_000_000;
    status_word = '0;
    while (!((status_word[15:8] & crates_mask) == crates_mask && status_word[16] && parent.up) &&
           $time < deadline) begin
      #5_000_000;
      phy.reg_read(16'h0002, status_word);
    end
    if (!((status_word[15:8] & crates_mask) == crates_mask && status_word[16] && parent.up)) begin
      fail($sformatf("hub %0d not up after %0d us: STATUS %08h, parent state %0d", INDEX, train_timeout_us,
                     status_word, parent.state));
      return;
    end
    up = 1;
    trained_return_delay = parent.return_delay;
    $display("%0t INFO hub %0d up, STATUS %08h, parent round trip %0d ps, R %0d", $time, INDEX, status_word,
             parent.measured_round_trip_ps, parent.return_delay);
    check_turnaround();
    parent.clear_logs();
    for (int i = 0; i < CRATES; i++) crate_clear(i);
  endtask

  function automatic void crate_clear(int i);
    case (i)
      0: link[0].used.crate.clear_logs();
      1: link[1].used.crate.clear_logs();
      2: link[2].used.crate.clear_logs();
      default: link[3].used.crate.clear_logs();
    endcase
  endfunction

  function automatic longint crate_errors(int i);
    case (i)
      0: return link[0].used.crate.errors;
      1: return link[1].used.crate.errors;
      2: return link[2].used.crate.errors;
      default: return link[3].used.crate.errors;
    endcase
  endfunction

  // The parent sees our turnaround within half a bit of exact
  task automatic check_turnaround();
    longint cables;
    cables = longint'(parent_down_cable.current_delay_ps() + parent_up_cable.current_delay_ps());
    $display("TURNAROUND hub %0d parent round trip %0d ps, cables %0d ps, error %0d ps", INDEX,
             parent.measured_round_trip_ps, cables, parent.measured_round_trip_ps - cables);
    if (parent.measured_round_trip_ps - cables > BIT / 2 || cables - parent.measured_round_trip_ps > BIT / 2)
      fail($sformatf("hub %0d: parent measures %0d ps over %0d ps of cable", INDEX, parent.measured_round_trip_ps,
                     cables));
  endtask

  // A full reset with a new cleaner phase against the parent
  task automatic power_cycle(int count);
    reference_enable = 1'b0;
    cleaner.randomize_phase(seed * 977 + 32'(count) * 13 + 32'(INDEX));
    $display("%0t INFO power cycle of hub %0d, cleaner phase %0d ps", $time, INDEX, cleaner.phase_ps);
    #4_000_000;
    reference_enable = 1'b1;
    #(2 * SLOT);
  endtask

  task automatic reset_link();
    $display("%0t INFO clk_link reset of hub %0d alone", $time, INDEX);
    force dut.rst_link = 1'b1;
    force dut.rst_link_copy = '1;
    force dut.rst_link_set = '1;
    #1_000_000;

    // The ports' release flops load rst_link_ahead, so they let go an edge
    // before the copies to fall on the same edge
    release dut.rst_link_set;
    @(posedge dut.clk_link);
    #1;
    release dut.rst_link;
    release dut.rst_link_copy;
    #(2 * SLOT);
  endtask

  // A loss of the parent clock. The cleaner holds over and relocks at a new
  // phase, a random number of bits plus half a bit (within 200 ps) from the
  // old one, where a hub that kept its old sub-bit null would be furthest off.
  task automatic parent_clock_loss(int count, longint duration_ps);
    longint step_ps;
    logic [31:0] value;
    step_ps = BIT * random_range(0, 3) + BIT / 2 + random_range(-200, 200);
    $display("%0t INFO parent clock of hub %0d lost for %0d ns, cleaner phase %0d to %0d ps", $time, INDEX,
             duration_ps / 1000, cleaner.phase_ps, (cleaner.phase_ps + step_ps) % model_pkg::TICK_PS);
    parent.clock_enable = 1'b0;
    #(duration_ps);
    phy.reg_read(16'h0002, status_word);
    if (!status_word[4]) fail($sformatf("loss %0d: STATUS %08h does not flag the parent clock lost", count,
                                        status_word));
    if (status_word[15:8] != 8'((1 << CRATES) - 1))
      fail($sformatf("loss %0d: crate links %02h during holdover", count, status_word[15:8]));
    cleaner.phase_ps = (cleaner.phase_ps + step_ps) % model_pkg::TICK_PS;
    parent.clock_enable = 1'b1;
    bring_up();
    if (!up) return;

    // A step of more than a bit is held for the host, which adopts it as an
    // operator would after a relock
    phy.reg_read(16'h00A0, value);
    if (value[6]) begin
      $display("%0t INFO hub %0d adopts the held offset", $time, INDEX);
      phy.reg_write(16'h00AC, 1);
      #(20 * SLOT);
    end
    phy.reg_read(16'h0085, value);
    $display("RESULT hub %0d loss %0d: UP_PARENT_PHASE %08h, residual %0d ps", INDEX, count, value,
             $signed(value[31:16]));
    phy.reg_read(16'h0086, value);
    $display("RESULT hub %0d loss %0d: UP_FRAME_ERRORS %0d so far", INDEX, count, value);
  endtask

  task automatic send_trigger(longint fire_bit);
    phy.batch_clear();
    phy.batch_add(8'h02, 16'h0040, 32'(fire_bit));
    phy.batch_add(8'h02, 16'h0041, 32'(fire_bit >> 32));
    phy.batch_add(8'h02, 16'h0042, 32'(fire_bit));
    phy.batch_add(8'h02, 16'h0043, 32'(INDEX));
    phy.batch_add(8'h02, 16'h0044, 1);
    phy.batch_run();
  endtask

  task automatic set_drift(longint rate);
    parent_clock_cable.set_drift(real'(rate));
    parent_down_cable.set_drift(real'(rate));
    parent_up_cable.set_drift(real'(rate));
  endtask

  // The parent's data pair toward us alone, or as a planted fault with the
  // clock pair or the return pair beside it
  task automatic set_data_drift(longint rate, bit with_clock, bit with_return);
    parent_down_cable.set_drift(real'(rate));
    if (with_clock) parent_clock_cable.set_drift(real'(rate));
    if (with_return) parent_up_cable.set_drift(real'(rate));
  endtask

  function automatic longint parent_data_cable_ps();
    return longint'(parent_down_cable.current_delay_ps());
  endfunction

  function automatic longint parent_data_cables_ps();
    return longint'(parent_down_cable.current_delay_ps() + parent_up_cable.current_delay_ps());
  endfunction

  function automatic longint longest_parent_cable_ps();
    real longest;
    longest = parent_clock_cable.current_delay_ps();
    if (parent_down_cable.current_delay_ps() > longest) longest = parent_down_cable.current_delay_ps();
    if (parent_up_cable.current_delay_ps() > longest) longest = parent_up_cable.current_delay_ps();
    return longint'(longest);
  endfunction

  // R in force, slip and eye changes, from UP_RETURN_DELAY, UP_SLIP and
  // UP_EYE_CHANGES
  task automatic read_upstream(output int return_delay, output int slip, output int eye_changes);
    logic [31:0] value;
    phy.reg_read(16'h00A1, value);
    return_delay = int'(value[8:0]);
    phy.reg_read(16'h0083, value);
    slip = int'(value[5:0]);
    phy.reg_read(16'h0088, value);
    eye_changes = int'(value[15:0]);
  endtask

  // Receive side and offset: UP_EYE centre and taps per bit,
  // UP_RX_LATENCY, UP_ARRIVAL, UP_RETRAINS and UP_DELTA_CHANGES
  task automatic read_receive_side(output int centre, output int taps_per_bit, output int latency,
                                   output int arrival, output int retrains, output int offset_changes);
    logic [31:0] value;
    phy.reg_read(16'h0082, value);
    centre = int'(value[6:0]);
    taps_per_bit = int'(value[15:8]);
    phy.reg_read(16'h0084, value);
    latency = int'(value[15:0]);
    phy.reg_read(16'h00A3, value);
    arrival = int'($signed(value[15:0]));
    phy.reg_read(16'h008A, value);
    retrains = int'(value[15:0]);
    phy.reg_read(16'h00AA, value);
    offset_changes = int'(value);
  endtask

  // The upstream eye centre, read from UP_EYE
  task automatic read_centre(output int centre);
    logic [31:0] value;
    phy.reg_read(16'h0082, value);
    centre = int'(value[6:0]);
  endtask

  // Receive side state from UP_RX_STATE, polled until it reads up or not
  task automatic await_receive_side(bit want_up, longint timeout_us, output bit reached);
    logic [31:0] value;
    time deadline;
    deadline = $time + time'(timeout_us) * 1_000_000;
    reached = 0;
    while (!reached && $time < deadline) begin
      phy.reg_read(16'h0080, value);
      reached = (value[3:0] == 4'd7) == want_up;
    end
  endtask

  // Our frames start at up_ptxd against the parent's frames at up_prxd,
  // both at our pins, less T_TA + R, over 20 of the parent's received frames
  task automatic measure_turnaround(output longint low, output longint high);
    longint offset;
    low = 0;
    high = 0;
    for (int k = 0; k < 20; k++) begin
      #(SLOT);
      offset = parent.live_round_trip_ps -
               longint'(parent_down_cable.current_delay_ps() + parent_up_cable.current_delay_ps());
      if (k == 0 || offset < low) low = offset;
      if (k == 0 || offset > high) high = offset;
    end
  endtask

  // Trainings of the receive side under a parent that restarts its own
  // training while we send nothing: the start-up one, then one per retrain
  // request. In each, our frames must start within half a bit plus the
  // 150 ps of L_up of T_TA + R after the parent's, and on the same bit as
  // in the first.
  task automatic restart_trainings(int trainings);
    localparam longint LIMIT_PS = BIT / 2 + 150;
    logic [31:0] eye;
    logic [31:0] latency;
    logic [31:0] return_delay;
    longint low;
    longint high;
    longint first;
    longint downs;
    time deadline;
    bit reached;
    up = 0;
    reach_hub();
    for (int t = 1; t <= trainings; t++) begin
      if (t > 1) begin
        downs = parent.downs;
        phy.reg_write(16'h0081, 32'h3);
        await_receive_side(0, 20, reached);
        if (!reached) begin
          fail($sformatf("training %0d: the receive side stayed up after a retrain request", t));
          up = 0;
          return;
        end
      end
      await_receive_side(1, train_timeout_us, reached);
      if (!reached) begin
        fail($sformatf("training %0d: the receive side not up after %0d us", t, train_timeout_us));
        up = 0;
        return;
      end
      #(50 * SLOT);
      phy.batch_clear();
      phy.batch_add(8'h01, 16'h0082, 32'h0);
      phy.batch_add(8'h01, 16'h0084, 32'h0);
      phy.batch_run();
      eye = phy.batch_data[0];
      latency = phy.batch_data[1];

      // The parent trains us after our first frames, and the first
      // training also waits for the crates
      if (t == 1) begin
        bring_up();
        if (!up) return;
      end else begin
        deadline = $time + time'(train_timeout_us) * 1_000_000;
        while (!(parent.up && parent.downs > downs) && $time < deadline)
          #(SLOT);
        if (!(parent.up && parent.downs > downs)) begin
          fail($sformatf("training %0d: the parent did not train us again, state %0d", t, parent.state));
          up = 0;
          return;
        end
        parent.clear_logs();
      end
      measure_turnaround(low, high);
      phy.reg_read(16'h00A1, return_delay);
      $display("RESTART hub %0d training %0d: eye width %0d, centre %0d, taps per bit %0d, UP_RX_LATENCY %0d, R %0d (parent %0d), offset %0d to %0d ps",
               INDEX, t, eye[23:16], eye[6:0], eye[15:8], latency[15:0], return_delay[8:0], parent.return_delay,
               low, high);
      if (low < -LIMIT_PS || high > LIMIT_PS)
        fail($sformatf("training %0d: our frames start %0d to %0d ps from T_TA + R after the parent's, over %0d ps",
                       t, low, high, LIMIT_PS));
      if (t == 1) first = low;
      else if (low - first >= BIT / 2 || first - low >= BIT / 2)
        fail($sformatf("training %0d: our frames start %0d ps from where they started in training 1", t,
                       low - first));
    end
  endtask

  task automatic check_clean();
    logic [31:0] value;
    if (parent.errors != 0 || parent.frame_errors != 0)
      fail($sformatf("hub %0d: parent counted %0d errors and %0d bad frames", INDEX, parent.errors,
                     parent.frame_errors));
    for (int i = 0; i < CRATES; i++)
      if (crate_errors(i) != 0) fail($sformatf("hub %0d crate %0d counted %0d errors", INDEX, i, crate_errors(i)));
    phy.reg_read(16'h0086, value);
    if (value != 0) fail($sformatf("hub %0d: UP_FRAME_ERRORS reads %0d", INDEX, value));
    phy.reg_read(16'h00AA, value);
    $display("RESULT hub %0d offset changes %0d, parent return-delay changes %0d", INDEX, value,
             parent.delay_changes);
  endtask


  // Every crate of this hub fires within the limit of the parent's instant
  function automatic longint check_fire(longint instant, longint share_ps, longint fire_bit, string when);
    longint worst;
    longint offset;
    bit found;
    worst = 0;
    for (int i = 0; i < CRATES; i++) begin
      found = 0;
      foreach (fire_log[i][k])
        if (fire_log[i][k] > instant - 8 * BIT && fire_log[i][k] < instant + 8 * BIT) begin
          found = 1;
          offset = fire_log[i][k] - instant;
          fire_offset[i] = offset;
          if (offset > worst || -offset > worst) worst = offset > 0 ? offset : -offset;
          if (offset > share_ps || -offset > share_ps)
            fail($sformatf("%s: crate %0d fired %0d ps from the parent's instant of bit %0d", when, i, offset,
                           fire_bit));
        end
      if (!found) fail($sformatf("%s: crate %0d did not fire for bit %0d", when, i, fire_bit));
    end
    return worst;
  endfunction

endmodule

module tb_two_hubs;
  /* verilator lint_off ZERODLY */

  localparam longint BIT = model_pkg::BIT_PS;
  localparam longint SLOT = model_pkg::BIT_PS * model_pkg::BITS_PER_FRAME;
  localparam longint PARENT_START_PS = 1_000_000;
  localparam longint CABLE_LIMIT_PS = 100_000;

  string       plant;
  int          power_cycles;
  int          triggers;
  longint      drift_ps;
  longint      drift_rate;
  bit          drift_both_ways;
  bit          data_drift;
  longint      drift_back_ps;
  longint      parent_cable_ps;
  longint      margin_probe_ps;
  bit          link_reset;
  int          losses;
  longint      share_ps;
  longint      relock_share_ps;
  bit          parent_group2;
  bit          parent_results;
  longint      observe_us;
  int          trainings;
  int unsigned errors;

  function automatic longint plusarg_long(string name, longint fallback);
    longint value;
    if ($value$plusargs({name, "=%d"}, value)) return value;
    return fallback;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("%0t ERROR %s", $time, message);
  endfunction

  // Both parent models run on one time grid, as two ports of one parent
  tb_hub_under_parent #(.INDEX(0)) hub_a ();
  tb_hub_under_parent #(.INDEX(1)) hub_b ();

  initial begin
    hub_a.parent.start_ps = PARENT_START_PS;
    hub_b.parent.start_ps = PARENT_START_PS;
  end

  function automatic longint parent_instant_ps(longint fire_bit);
    return PARENT_START_PS + BIT * fire_bit;
  endfunction

  // Crates under both hubs fire within the shared one-bit limit of the
  // parent's instant
  task automatic check_triggers(string when);
    longint fire_bit;
    longint instant;
    longint worst_a;
    longint worst_b;
    for (int t = 0; t < triggers; t++) begin
      fire_bit = ($time - PARENT_START_PS) / BIT + 8000;
      fork
        hub_a.send_trigger(fire_bit);
        hub_b.send_trigger(fire_bit);
      join
      instant = parent_instant_ps(fire_bit) + (plant == "fire" ? 2 * BIT : 0);
      if (instant + 8 * BIT > $time) #(instant + 8 * BIT - $time);
      worst_a = hub_a.check_fire(instant, share_ps, fire_bit, when);
      worst_b = hub_b.check_fire(instant, share_ps, fire_bit, when);
      $display("RESULT %s trigger %0d worst offset from the parent: hub 0 %0d ps, hub 1 %0d ps", when, t, worst_a,
               worst_b);
    end
  endtask

  // One leg of the drift of hub 0's parent cables, or of its data pair
  // toward the hub alone. The parent's align requests over the leg are
  // counted before the trigger check. A leg without any fails, because it
  // would show nothing of their deadline.
  task automatic drift_leg(longint rate, longint amount_ps, string when);
    longint sent;
    longint answered;
    longint missed;
    longint delay_changes;
    int     delay_start;
    int     return_delay;
    int     slip;
    int     eye_changes;
    int     slip_start;
    int     changes_start;
    int     centre;
    int     taps_per_bit;
    int     latency;
    int     arrival;
    int     retrains;
    int     retrains_start;
    int     offset_changes;
    int     offset_start;
    sent = hub_a.parent.align_requests_sent;
    answered = hub_a.parent.align_answers;
    missed = hub_a.parent.align_misses;
    delay_start = hub_a.parent.return_delay;
    delay_changes = hub_a.parent.delay_changes;

    if (data_drift) begin
      hub_a.read_upstream(return_delay, slip_start, changes_start);
      hub_a.read_receive_side(centre, taps_per_bit, latency, arrival, retrains_start, offset_start);
      $display("%0t INFO parent data pair of hub 0 drifts by %0d ps from %0d ps, UP_SLIP %0d, centre tap %0d of %0d a bit",
               $time, rate < 0 ? -amount_ps : amount_ps, hub_a.parent_data_cable_ps(), slip_start, centre,
               taps_per_bit);
      hub_a.set_data_drift(rate, plant == "clock_pair", plant == "return_pair");
      if (plant == "retrain") begin
        #((amount_ps * 500_000) / (rate < 0 ? -rate : rate));
        hub_a.phy.reg_write(16'h0081, 32'h3);
        #((amount_ps * 500_000) / (rate < 0 ? -rate : rate));
      end else
        #((amount_ps * 1_000_000) / (rate < 0 ? -rate : rate));
      hub_a.set_data_drift(0, plant == "clock_pair", plant == "return_pair");
    end else begin
      $display("%0t INFO parent cables of hub 0 drift by %0d ps from %0d ps", $time,
               rate < 0 ? -amount_ps : amount_ps, hub_a.longest_parent_cable_ps());
      hub_a.set_drift(rate);
      #((amount_ps * 1_000_000) / (rate < 0 ? -rate : rate));
      hub_a.set_drift(0);
    end
    #(40 * SLOT);

    sent = hub_a.parent.align_requests_sent - sent;
    answered = hub_a.parent.align_answers - answered;
    missed = hub_a.parent.align_misses - missed;
    if (plant == "requests") sent = 0;
    hub_a.read_upstream(return_delay, slip, eye_changes);
    $display("RESULT hub 0 %s to %0d ps: parent sent %0d align requests, %0d answered, %0d missed", when,
             data_drift ? hub_a.parent_data_cable_ps() : hub_a.longest_parent_cable_ps(), sent, answered, missed);
    $display("RESULT hub 0 %s: parent R %0d to %0d (trained %0d), UP_RETURN_DELAY %0d, UP_SLIP %0d, UP_EYE_CHANGES %0d",
             when, delay_start, hub_a.parent.return_delay, hub_a.trained_return_delay, return_delay, slip,
             eye_changes);
    if (sent == 0) fail($sformatf("the parent of hub 0 sent no align request %s", when));

    // The data pair alone moves the receive eye and nothing that the parent
    // or our crates see
    if (data_drift) begin
      hub_a.read_receive_side(centre, taps_per_bit, latency, arrival, retrains, offset_changes);
      $display("RESULT hub 0 %s: UP_SLIP %0d to %0d, eye changes in the leg %0d, centre tap %0d, UP_RX_LATENCY %0d, UP_ARRIVAL %0d",
               when, slip_start, slip, eye_changes - changes_start, centre, latency, arrival);
      $display("RESULT hub 0 %s: parent round trip %0d ps over %0d ps of data cables", when,
               hub_a.parent.measured_round_trip_ps, hub_a.parent_data_cables_ps());
      if (eye_changes == changes_start)
        fail($sformatf("the receive side of hub 0 made no eye change %s", when));
      if (retrains != retrains_start)
        fail($sformatf("the receive side of hub 0 retrained %0d times %s", retrains - retrains_start, when));
      if (hub_a.parent.delay_changes != delay_changes)
        fail($sformatf("our stream moved at the parent: %0d return-delay changes %s",
                       hub_a.parent.delay_changes - delay_changes, when));
      if (offset_changes != offset_start)
        fail($sformatf("the offset of hub 0 to the parent changed %0d times %s", offset_changes - offset_start,
                       when));
    end
    check_triggers(when);
  endtask

  initial begin
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    power_cycles = int'(plusarg_long("power_cycles", 2));
    triggers = int'(plusarg_long("triggers", 2));
    drift_ps = plusarg_long("drift_ps", 0);
    drift_rate = plusarg_long("drift_rate", 20);
    drift_both_ways = plusarg_long("drift_both_ways", 0) != 0;
    data_drift = plusarg_long("data_drift", 0) != 0;
    drift_back_ps = plusarg_long("drift_back_ps", 2 * drift_ps);

    // Hub 0's parent cables at a set length. Past the specification's 100 ns
    // only as a margin probe, which names its own length.
    parent_cable_ps = plusarg_long("parent_cable_ps", -1);
    margin_probe_ps = plusarg_long("margin_probe_ps", -1);
    hub_a.parent_length_ps = margin_probe_ps >= 0 ? margin_probe_ps : parent_cable_ps;
    if (data_drift) hub_a.parent_data_start_ps = hub_a.parent_length_ps - drift_ps;
    link_reset = plusarg_long("link_reset", 1) != 0;
    losses = int'(plusarg_long("losses", 0));
    share_ps = plusarg_long("share_ps", 1875);
    relock_share_ps = plusarg_long("relock_share_ps", 750);
    // A parent with results and group 2 enabled toward both hubs
    parent_group2 = plusarg_long("parent_group2", 0) != 0;
    observe_us = plusarg_long("observe_us", 0);
    hub_a.parent.epoch_length = plusarg_long("parent_epoch_length", 8);
    hub_b.parent.epoch_length = hub_a.parent.epoch_length;
    parent_results = parent_group2 || plusarg_long("parent_results", 0) != 0;
    hub_a.parent.results_enable = parent_results;
    hub_b.parent.results_enable = parent_results;
    hub_a.parent.group2_enable = parent_group2;
    hub_b.parent.group2_enable = parent_group2;
    hub_a.parent.send_merged = parent_results;
    hub_b.parent.send_merged = parent_results;

    // Both ports of the parent restart their training while we send
    // nothing, with the parent's data a set time after its clock at our pins
    hub_a.parent.restart_slots = plusarg_long("parent_restart_slots", 0);
    hub_b.parent.restart_slots = hub_a.parent.restart_slots;
    hub_a.parent_skew_ps = plusarg_long("parent_skew_ps", -1);
    hub_b.parent_skew_ps = hub_a.parent_skew_ps;
    trainings = int'(plusarg_long("trainings", 0));
    errors = 0;
    #2;
`ifndef HUB_UPSTREAM
    fail("the upstream port is not in this design, so this test cannot run");
    finish();
`endif
    if (margin_probe_ps < 0 && parent_cable_ps > CABLE_LIMIT_PS) begin
      fail($sformatf("parent cables of %0d ps are past the specification's %0d ps and need +margin_probe_ps",
                     parent_cable_ps, CABLE_LIMIT_PS));
      finish();
    end
    if (data_drift && (hub_a.parent_length_ps < 0 || drift_ps <= 0)) begin
      fail("+data_drift needs +parent_cable_ps, the length that the data pair reaches, and +drift_ps");
      finish();
    end
    if (margin_probe_ps > CABLE_LIMIT_PS)
      $display("%0t INFO margin probe outside the specification: parent cables of hub 0 at %0d ps", $time,
               margin_probe_ps);
    if (trainings > 0)
      fork
        hub_a.restart_trainings(trainings);
        hub_b.restart_trainings(trainings);
      join
    else
      fork
        hub_a.bring_up();
        hub_b.bring_up();
      join
    if (hub_a.up && hub_b.up) check_triggers("start");

    // Power cycles, one hub at a time
    for (int r = 0; r < power_cycles && hub_a.up && hub_b.up; r++) begin
      if (r % 2 == 0) begin
        hub_a.power_cycle(r);
        hub_a.bring_up();
      end else begin
        hub_b.power_cycle(r);
        hub_b.bring_up();
      end
      if (hub_a.up && hub_b.up) check_triggers($sformatf("power cycle %0d", r + 1));
    end

    // Parent clock losses, one hub at a time. Across a loss a crate keeps
    // its cables and its rounding, so its offset from the parent's instant
    // may move only by the hub level's residual shares, before and after.
    for (int r = 0; r < losses && hub_a.up && hub_b.up; r++) begin
      longint earlier[2][4];
      longint moved;
      check_triggers($sformatf("before loss %0d", r + 1));
      for (int i = 0; i < 4; i++) begin
        earlier[0][i] = hub_a.fire_offset[i];
        earlier[1][i] = hub_b.fire_offset[i];
      end
      if (r % 2 == 0) hub_a.parent_clock_loss(r + 1, r % 4 < 2 ? 2_000_000 : 60_000_000);
      else hub_b.parent_clock_loss(r + 1, r % 4 < 2 ? 2_000_000 : 60_000_000);
      if (!(hub_a.up && hub_b.up)) break;
      check_triggers($sformatf("after loss %0d", r + 1));
      for (int i = 0; i < 4; i++)
        for (int h = 0; h < 2; h++) begin
          moved = (h == 0 ? hub_a.fire_offset[i] : hub_b.fire_offset[i]) - earlier[h][i] +
                  (plant == "relock" ? BIT / 2 : 0);
          $display("RESULT loss %0d hub %0d crate %0d moved %0d ps", r + 1, h, i, moved);
          if (moved > relock_share_ps || -moved > relock_share_ps)
            fail($sformatf("loss %0d: hub %0d crate %0d moved %0d ps against the parent's instant", r + 1, h, i,
                           moved));
        end
    end

    // The parent cables of hub 0 drift by several bits, shorter and back to
    // their start or one way only. One way, they are shortened where
    // lengthening would take one past the 100 ns of cable that the
    // specification supports. The data pair alone is lengthened up to its
    // set length and then shortened, by default by twice as much, so that
    // the slip moves to either side of 32.
    if (drift_ps > 0 && data_drift && hub_a.up && hub_b.up) begin
      drift_leg(drift_rate, drift_ps, "after lengthening");
      if (drift_back_ps > 0 && hub_a.up && hub_b.up) drift_leg(-drift_rate, drift_back_ps, "after shortening");
    end else if (drift_ps > 0 && drift_both_ways && hub_a.up && hub_b.up) begin
      drift_leg(-drift_rate, drift_ps, "after shortening");
      if (hub_a.up && hub_b.up) drift_leg(drift_rate, drift_ps, "after lengthening");
    end else if (drift_ps > 0 && hub_a.up && hub_b.up) begin
      longint longest;
      longest = hub_a.parent_clock_ps;
      if (hub_a.parent_down_ps > longest) longest = hub_a.parent_down_ps;
      if (hub_a.parent_up_ps > longest) longest = hub_a.parent_up_ps;
      if (longest + drift_ps > CABLE_LIMIT_PS) drift_rate = -drift_rate;
      $display("%0t INFO parent cables of hub 0 drift by %0d ps", $time, drift_rate < 0 ? -drift_ps : drift_ps);
      hub_a.set_drift(drift_rate);
      #((drift_ps * 1_000_000) / (drift_rate < 0 ? -drift_rate : drift_rate));
      hub_a.set_drift(0);
      #(40 * SLOT);
      check_triggers("after drift");
    end

    // G3: the parent's merged frames of both groups flow while the hubs
    // probe its align windows. Every child result frame of both groups is
    // checked, and the upstream eye centre must hold, because no cable moves.
    // The probes first take the centre from the tap scan's pick to the eye
    // centre, one tap per window, so the observation starts once two reads
    // 20 us apart lie within a tap of each other.
    if (observe_us > 0 && hub_a.up && hub_b.up) begin
      int centre_start[2];
      int centre[2];
      int moved[2];
      int scanned[2];
      bit settled;
      logic [31:0] changes[2];
      logic [31:0] value;
      hub_a.read_centre(scanned[0]);
      hub_b.read_centre(scanned[1]);
      centre_start = scanned;
      settled = 0;
      for (int t = 0; t < 40 && !settled; t++) begin
        #20_000_000;
        hub_a.read_centre(centre[0]);
        hub_b.read_centre(centre[1]);
        settled = centre[0] - centre_start[0] <= 1 && centre_start[0] - centre[0] <= 1 &&
                  centre[1] - centre_start[1] <= 1 && centre_start[1] - centre[1] <= 1;
        centre_start = centre;
      end
      for (int h = 0; h < 2; h++)
        $display("RESULT hub %0d upstream centre from tap %0d after the scan to tap %0d", h, scanned[h],
                 centre_start[h]);
      if (!settled) fail("the upstream centres did not settle within 800 us");
      hub_a.phy.reg_read(16'h0088, changes[0]);
      hub_b.phy.reg_read(16'h0088, changes[1]);
      hub_a.parent.clear_logs();
      hub_b.parent.clear_logs();
      hub_a.parent.result_checks = parent_group2;
      if (plant == "parent_result") hub_a.parent.result_check_shift = 1;
      hub_b.parent.result_checks = parent_group2;
      moved = '{0, 0};
      for (longint t = 0; t < observe_us; t += 20) begin
        #20_000_000;
        hub_a.read_centre(centre[0]);
        hub_b.read_centre(centre[1]);
        for (int h = 0; h < 2; h++) begin
          if (plant == "centre") centre[h] += 3;
          if (centre[h] - centre_start[h] > moved[h] || centre_start[h] - centre[h] > moved[h])
            moved[h] = centre[h] > centre_start[h] ? centre[h] - centre_start[h] : centre_start[h] - centre[h];
        end
      end
      for (int h = 0; h < 2; h++) begin
        $display("RESULT hub %0d upstream centre tap %0d, moved at most %0d taps over %0d us", h, centre_start[h],
                 moved[h], observe_us);
        if (moved[h] > 2)
          fail($sformatf("hub %0d: upstream centre moved %0d taps without any cable change", h, moved[h]));
      end
      hub_a.phy.reg_read(16'h0088, value);
      if (value != changes[0]) fail($sformatf("hub 0 made %0d upstream eye changes", value - changes[0]));
      hub_b.phy.reg_read(16'h0088, value);
      if (value != changes[1]) fail($sformatf("hub 1 made %0d upstream eye changes", value - changes[1]));
      $display("RESULT parent of hub 0: %0d merged, %0d group-2 merged sent, %0d results and %0d group-2 results back",
               hub_a.parent.merged_sent, hub_a.parent.group2_merged_sent, hub_a.parent.results_received,
               hub_a.parent.group2_results_received);
      $display("RESULT parent of hub 1: %0d merged, %0d group-2 merged sent, %0d results and %0d group-2 results back",
               hub_b.parent.merged_sent, hub_b.parent.group2_merged_sent, hub_b.parent.results_received,
               hub_b.parent.group2_results_received);
      if (parent_group2 && (hub_a.parent.group2_merged_sent == 0 || hub_a.parent.group2_results_received == 0 ||
                            hub_b.parent.group2_merged_sent == 0 || hub_b.parent.group2_results_received == 0))
        fail("a parent sent no group-2 merged frame or got no group-2 result back");
      check_triggers("after the observation");
    end

    // clk_link of hub 1 alone
    if (link_reset && hub_a.up && hub_b.up) begin
      hub_b.reset_link();
      hub_b.bring_up();
      if (hub_b.up) check_triggers("after clk_link reset");
    end

    hub_a.check_clean();
    hub_b.check_clean();
    finish();
  end

  task automatic finish();
    int unsigned total;
    total = errors + hub_a.errors + hub_b.errors + hub_a.phy.errors + hub_b.phy.errors;
    $display("SIMTIME %0d us", $time / 1_000_000);
    if (total == 0) $display("TEST PASS two_hubs");
    else $display("TEST FAIL two_hubs errors=%0d", total);
    $finish;
  endtask

  initial begin
    #(longint'(plusarg_long("timeout_us", 4000)) * 1_000_000);
    fail("simulation time-out");
    $display("SIMTIME %0d us", $time / 1_000_000);
    $display("TEST FAIL two_hubs time-out");
    $finish;
  end

endmodule
