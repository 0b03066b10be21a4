`timescale 1ps/1ps
// Self-checking top-level testbench of the timing hub.
// Eight crate models sit behind their own cables, a host talks to the hub
// over RGMII, and line monitors at every hub pin feed the reference model,
// which checks frame timing, merged frames, latency, delays and triggers.
module tb_hub;
  import hub_pkg::*;
  // Delays here come from scenario knobs and are never zero at run time
  /* verilator lint_off ZERODLY */
  import tb_reference_pkg::*;

  localparam int N = NUM_CRATES;

  // Scenario knobs
  string       test_name;
  int unsigned seed;
  int unsigned random_state;
  int          epochs;
  int          timeout_us;
  int          train_timeout_us;
  longint      cable_base_ps;
  longint      cable_skew_ps;
  longint      asymmetry_ps;
  longint      fclk_skew_ps;
  longint      jitter_ps;
  int          resets;
  int          triggers;
  longint      drift_ps;
  longint      drift_rate;
  int          epoch_length_setting;
  bit          write_asymmetry;
  bit          load_table;
  logic [7:0]  live_links;
  string       plant;
  longint      slot_preset;
  longint      origin_preset;
  bit          group2_run;
  logic [7:0]  group2_subscribed;

  longint cable_txd_ps[N];
  longint cable_fclk_ps[N];
  longint cable_rxd_ps[N];
  longint crate_phase_ps[N];

  function automatic int unsigned random_next();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state ^ (random_state >> 16);
  endfunction

  function automatic longint random_range(longint low, longint high);
    longint span;
    if (high <= low) return low;
    span = high - low + 1;
    return low + longint'(32'(random_next() >> 8)) % span;
  endfunction

  function automatic longint plusarg_long(string name, longint fallback);
    longint value;
    if ($value$plusargs({name, "=%d"}, value)) return value;
    return fallback;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    seed = 32'(plusarg_long("seed", 1));
    random_state = seed ^ 32'h5A5A_1234;
    epochs = int'(plusarg_long("epochs", 12));
    timeout_us = int'(plusarg_long("timeout_us", 1000));
    train_timeout_us = int'(plusarg_long("train_timeout_us", 150));
    cable_base_ps = plusarg_long("cable_base_ps", 5000);
    cable_skew_ps = plusarg_long("skew_ps", 60000);
    asymmetry_ps = plusarg_long("asymmetry_ps", 400);
    fclk_skew_ps = plusarg_long("fclk_skew_ps", 100);
    jitter_ps = plusarg_long("jitter_ps", 0);
    resets = int'(plusarg_long("resets", 0));
    triggers = int'(plusarg_long("triggers", 4));
    drift_ps = plusarg_long("drift_ps", 0);
    drift_rate = plusarg_long("drift_rate", 200);
    epoch_length_setting = int'(plusarg_long("epoch_length", longint'(EPOCH_LENGTH_DEFAULT)));
    write_asymmetry = plusarg_long("write_asymmetry", 1) != 0;
    load_table = plusarg_long("table", 1) != 0;
    live_links = '0;
    slot_preset = plusarg_long("slot_preset", 0);
    origin_preset = plusarg_long("origin_preset", slot_preset);
    group2_run = plusarg_long("group2", 0) != 0;
    group2_subscribed = 8'(plusarg_long("group2_subscribed", 255));
    // A planted wrong expectation shows that each check can fail
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    for (int i = 0; i < N; i++) begin
      cable_txd_ps[i] = plusarg_long($sformatf("cable_ps%0d", i),
                                     cable_base_ps + random_range(0, cable_skew_ps));
      cable_fclk_ps[i] = cable_txd_ps[i] + random_range(-fclk_skew_ps, fclk_skew_ps);
      cable_rxd_ps[i] = cable_txd_ps[i] + random_range(-asymmetry_ps, asymmetry_ps);
      crate_phase_ps[i] = plusarg_long($sformatf("crate_phase_ps%0d", i), random_range(0, 1999));
      $display("CABLE crate %0d fclk %0d txd %0d rxd %0d crate phase %0d ps", i, cable_fclk_ps[i],
               cable_txd_ps[i], cable_rxd_ps[i], crate_phase_ps[i]);
    end
  end

  // Board clocks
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
    #3100;
    forever #4000 clk_local = ~clk_local;
  end

  model_cleaner cleaner (
      .clk_local(clk_local),
      .clk_parent(up_pclk_pin),
      .select(cleaner_select),
      .clk_out(cleaner_out),
      .lock(cleaner_lock),
      .holdover(cleaner_holdover)
  );

  initial begin
    cleaner.lock_delay_ps = plusarg_long("cleaner_lock_ps", 4_000_000);
    cleaner.phase_ps = plusarg_long("cleaner_phase_ps", 1500);
  end

  // Parent hub and its cables. The parent stays silent unless +parent=1.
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
  wire         phy_mdc;
  wire         phy_mdio;
  wire         phy_reset_n;
  /* verilator lint_off UNUSEDSIGNAL */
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

  // Host
  model_phy phy (
      .rgmii_rxc(rgmii_rxc),
      .rgmii_rx_ctl(rgmii_rx_ctl),
      .rgmii_rxd(rgmii_rxd),
      .rgmii_txc(rgmii_txc),
      .rgmii_tx_ctl(rgmii_tx_ctl),
      .rgmii_txd(rgmii_txd),
      .phy_reset_n(phy_reset_n)
  );

  // Reference model
  hub_reference reference;
  int unsigned  bench_errors;
  initial begin
    reference = new();
    // $test$plusargs matches a prefix, so the value is compared whole
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    if (plant == "latency") reference.latency_plant_ps = 4000;
    if (plant == "grid") reference.grid_tolerance_ps = -1;
    if (plant == "receive_delay") reference.receive_delay_plant_ps = 2000;
    if (plant == "spread") reference.latency_spread_plant_ps = 1;
    if (plant == "no_flush") reference.keep_held_at_origin = 1;
    if (plant == "plane") reference.latency_plane_plant_ps = 2000;
    reference.start_origin = plusarg_long("origin_preset", plusarg_long("slot_preset", 0));
    reference.restart();
    bench_errors = 0;
  end

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= 40) $display("%0t ERROR %s", $time, message);
  endfunction

  // Every reset copy must agree with the others: rst_link copies with
  // rst_link at every clk_link edge, rst_sys copies with one another
  always @(negedge dut.clk_link)
    if (dut.rst_link_copy !== {$bits(dut.rst_link_copy){dut.rst_link}})
      fail($sformatf("rst_link copies %b differ from rst_link %b", dut.rst_link_copy, dut.rst_link));

  // The crate ports' own release flops as well. The netlist keeps no port
  // hierarchy under these names.
`ifndef HUB_NETLIST
  for (genvar c = 0; c < N; c++) begin : g_port_reset_check
    always @(negedge dut.clk_link)
      if ({dut.g_crate[c].port.boundary_reset, dut.g_crate[c].port.report_reset,
           dut.g_crate[c].port.core.rst_link, dut.g_crate[c].port.core.receiver_reset,
           dut.g_crate[c].port.core.tracker_reset, dut.g_crate[c].port.core.transmitter_reset} !== {6{dut.rst_link}})
        fail($sformatf("port %0d release flops differ from rst_link %b", c, dut.rst_link));
  end

`ifdef HUB_MONITOR
  // The link monitor's release flops, one pair per link
  always @(negedge dut.clk_link)
    if ({dut.monitor.count_reset, dut.monitor.config_reset} !== {(2 * $bits(dut.monitor.count_reset)){dut.rst_link}})
      fail($sformatf("monitor release flops %b %b differ from rst_link %b", dut.monitor.count_reset,
                     dut.monitor.config_reset, dut.rst_link));
`endif

  // The host port's receive release flops against rst_rgmii_rx
  always @(negedge dut.clk_rgmii_rx)
    if ({dut.host.receive_reset, dut.host.parser_reset, dut.host.fifo_reset} !== {3{dut.clocks.rst_rgmii_rx}})
      fail($sformatf("host receive release flops %b differ from rst_rgmii_rx %b",
                     {dut.host.receive_reset, dut.host.parser_reset, dut.host.fifo_reset}, dut.clocks.rst_rgmii_rx));
`endif

  always @(negedge dut.clk_sys)
    if (dut.rst_sys_copy !== {$bits(dut.rst_sys_copy){dut.rst_sys_copy[0]}})
      fail($sformatf("rst_sys copies differ: %b", dut.rst_sys_copy));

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

  // Time base preset
  // Runs near a counter wrap start the time base at slot_preset instead of
  // 0, with the epoch origin at origin_preset, as if the hub had run that
  // long. Every slot count of the time base moves by the preset in the
  // first ticks after rst_link, before any slot boundary and before any
  // port has sent a frame. The origin is the preset slot unless given, and
  // its distance to the preset must be a multiple of 8, the epoch length
  // after reset, so the epoch counters only move by whole epochs.
`ifndef HUB_NETLIST
  always @(negedge dut.rst_link) begin
    longint epochs_ahead;
    if (slot_preset != 0) begin
      @(negedge dut.clk_link);
      if ((slot_preset - origin_preset) % 8 != 0 || origin_preset % 64 != 0 || origin_preset > slot_preset)
        fail($sformatf("time base preset: origin %0d does not fit slot %0d", origin_preset, slot_preset));
      epochs_ahead = (slot_preset - origin_preset) / 8;
      if (dut.timing.slot_tick > 6'd30 || dut.timing.slot != '0)
        fail($sformatf("time base preset came late, at slot %0d tick %0d", dut.timing.slot, dut.timing.slot_tick));
      dut.timing.tick_ahead = dut.timing.tick_ahead + 48'(slot_preset * 40);
      dut.timing.tick = dut.timing.tick + 48'(slot_preset * 40);
      dut.timing.slot = dut.timing.slot + 40'(slot_preset);
      dut.timing.slot_plus = dut.timing.slot_plus + 40'(slot_preset);
      dut.timing.ahead_slot = dut.timing.ahead_slot + 40'(slot_preset);
      dut.timing.ahead_slot_plus = dut.timing.ahead_slot_plus + 40'(slot_preset);
      dut.timing.ahead_epoch = dut.timing.ahead_epoch + 40'(epochs_ahead);
      dut.timing.epoch_origin = 40'(origin_preset);
      dut.timing.origin_copy.q = 40'(origin_preset);
      dut.timing.next_slot = dut.timing.next_slot + 40'(slot_preset);
      dut.timing.next_slot_plus = dut.timing.next_slot_plus + 40'(slot_preset);
      dut.timing.next_slot_bits = dut.timing.next_slot_bits + 48'(slot_preset * 160);
      dut.timing.next_slot_time = dut.timing.next_slot_time + 48'(slot_preset * 160);
      dut.timing.lead_slot = dut.timing.lead_slot + 40'(slot_preset);
      dut.timing.lead_slot_plus = dut.timing.lead_slot_plus + 40'(slot_preset);
      dut.timing.lead_epoch = dut.timing.lead_epoch + 40'(epochs_ahead);
      $display("%0t INFO time base preset to slot %0d, epoch origin %0d", $time, dut.timing.slot,
               dut.timing.epoch_origin);
    end
  end
`endif

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic pin_frame_t to_pin_frame(int port, model_pkg::line_frame_t frame);
    pin_frame_t f;
    f.port = port;
    f.start_ps = longint'(frame.first_bit_ps);
    f.good = frame.flags == 8'h00;
    f.flags = frame.flags;
    f.align_request = frame.type_byte[7];
    f.kind = frame.type_byte[6:0];
    f.timestamp = frame.timestamp;
    f.payload = frame.payload;
    return f;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Link stimulus requests, carried out inside each link block
  event        apply_event;
  int          apply_crate;
  int          apply_kind;
  longint      apply_value;
  longint      apply_extra;

  localparam int APPLY_CORRUPT = 1;
  localparam int APPLY_DROP = 2;
  localparam int APPLY_DUPLICATE = 3;
  localparam int APPLY_LATE = 4;
  localparam int APPLY_AHEAD = 5;
  localparam int APPLY_MUTE = 6;
  localparam int APPLY_DRIFT = 7;
  localparam int APPLY_CLEAR_LOGS = 8;
  localparam int APPLY_GROUP2_CORRUPT = 9;
  localparam int APPLY_GROUP2_DROP = 10;
  localparam int APPLY_GROUP2_DUPLICATE = 11;
  localparam int APPLY_GROUP2_LATE = 12;
  localparam int APPLY_GROUP2_AHEAD = 13;
  localparam int APPLY_DROP_AT_FRAME = 14;

  // Hub outputs restart their running disparity after a link reset
  event        line_reset_event;

  task automatic apply(int crate, int kind, longint value, longint extra);
    apply_crate = crate;
    apply_kind = kind;
    apply_value = value;
    apply_extra = extra;
    -> apply_event;
    #1;
  endtask

  longint      fire_log[N][$];
  longint      crate_error_count[N];
  longint      resume_mismatch_count[N];
  longint      crate_late_triggers[N];
  longint      crate_epoch_length[N];
  longint      crate_epoch_origin[N];
  bit          crate_results_enabled[N];
  bit          crate_group2_enabled[N];
  longint      crate_group2_sent[N];
  longint      crate_group2_merged[N];
  longint      crate_last_result[N][2];
  longint      ping_count[N];
  longint      return_delay_count[N];
  real         cable_now_ps[N];
  longint      expected_round_trip_ps[N];
  longint      expected_one_way_ps[N];
  event        reference_tick;

  // Merged frames of one watched epoch, per port and group
  longint      watched_epoch = -1;
  bit          watched_seen[N][2];
  logic [7:0]  watched_mask[N][2];
  logic [47:0] watched_payload[N][2];

  // Links
  for (genvar i = 0; i < N; i++) begin : link
    wire fclk_far;
    wire txd_far;
    wire crate_out;
    wire fire;

    model_cable fclk_cable (.a(crate_fclk[i]), .b(fclk_far));
    model_cable txd_cable (.a(crate_txd[i]), .b(txd_far));
    model_cable rxd_cable (.a(crate_out), .b(crate_rxd[i]));

    model_crate #(.INDEX(i)) crate (
        .fclk(fclk_far),
        .rxd(txd_far),
        .txd(crate_out),
        .fire(fire)
    );

    model_line_monitor hub_out (.line(crate_txd[i]), .ref_clk(1'b0));
    model_line_monitor hub_in (.line(crate_rxd[i]), .ref_clk(1'b0));

    initial begin
      #1;
      fclk_cable.set_delay(cable_fclk_ps[i]);
      txd_cable.set_delay(cable_txd_ps[i]);
      rxd_cable.set_delay(cable_rxd_ps[i]);
      fclk_cable.jitter_ps = jitter_ps;
      txd_cable.jitter_ps = jitter_ps;
      rxd_cable.jitter_ps = jitter_ps;
      fclk_cable.seed = seed * 3 + 32'(i) * 7 + 1;
      txd_cable.seed = seed * 3 + 32'(i) * 7 + 2;
      rxd_cable.seed = seed * 3 + 32'(i) * 7 + 3;
      crate.tx_phase_ps = crate_phase_ps[i];
      crate.seed = seed + 32'(i);
      crate.keep_limit = 64;
      // Every injected result fault stays in a result frame of its group,
      // where a hub of either release judges it
      crate.faults_in_result_frames = 1;
      ping_count[i] = 0;
      return_delay_count[i] = 0;
      hub_out.expect_types = model_pkg::EXPECT_HUB_TO_CRATE;
      hub_in.expect_types = model_pkg::EXPECT_CRATE_TO_HUB;
      hub_out.keep_limit = 4;
      hub_in.keep_limit = 4;
      if (plant == "resume_disparity") hub_out.resume_comma = 10'b1100000101;
      crate.origin_low_only = plant == "origin_low";
    end

    always @(line_reset_event)
      hub_out.resync(1);

    always @(hub_out.frame_event) begin
      cable_now_ps[i] = txd_cable.current_delay_ps();
      reference.cable_down_ps[i] = longint'(cable_now_ps[i]);
      reference.hub_frame(to_pin_frame(i, hub_out.last_frame));
      if (hub_out.last_frame.flags == 8'h00 && hub_out.last_frame.type_byte[6:0] == HT_PING) ping_count[i]++;
      if (hub_out.last_frame.flags == 8'h00 && hub_out.last_frame.type_byte[6:0] == HT_RETURN_DELAY)
        return_delay_count[i]++;
      if (hub_out.last_frame.flags == 8'h00 && longint'(hub_out.last_frame.timestamp[39:0]) == watched_epoch
          && (hub_out.last_frame.type_byte[6:0] == HT_MERGED || hub_out.last_frame.type_byte[6:0] == HT_MERGED_GROUP2))
      begin
        automatic int group = int'(hub_out.last_frame.type_byte[6:0] == HT_MERGED_GROUP2);
        watched_seen[i][group] = 1;
        watched_mask[i][group] = hub_out.last_frame.timestamp[47:40];
        watched_payload[i][group] = hub_out.last_frame.payload;
      end
    end

    always @(hub_in.frame_event)
      reference.crate_frame(to_pin_frame(i, hub_in.last_frame));

    always @(posedge fire)
      fire_log[i].push_back($time);

    assign crate_error_count[i] = crate.errors;
    assign resume_mismatch_count[i] = hub_out.resume_mismatches;
    assign crate_late_triggers[i] = crate.late_triggers;
    assign crate_epoch_length[i] = crate.epoch_length;
    assign crate_epoch_origin[i] = crate.epoch_origin;
    assign crate_results_enabled[i] = crate.results_enabled;
    assign crate_group2_enabled[i] = crate.group2_enabled;
    assign crate_group2_sent[i] = crate.group2_results_sent;
    assign crate_group2_merged[i] = longint'(crate.merged_group2.size());
    assign crate_last_result[i][0] = crate.last_result_epoch[0];
    assign crate_last_result[i][1] = crate.last_result_epoch[1];

    always @(apply_event) begin
      if (apply_crate == i) begin
        case (apply_kind)
          APPLY_CORRUPT: crate.fault_corrupt_result(apply_value);
          APPLY_DROP: crate.fault_drop_result(apply_value);
          APPLY_DUPLICATE: crate.fault_far_ahead_result(apply_value, apply_extra);
          APPLY_LATE: crate.fault_late_result(apply_value);
          APPLY_AHEAD: crate.fault_far_ahead_result(apply_value, apply_extra);
          APPLY_MUTE: crate.link_drop(apply_value);
          // A warming cable drifts in all three pairs at once
          APPLY_DRIFT: begin
            fclk_cable.set_drift(real'(apply_value));
            txd_cable.set_drift(real'(apply_value));
            rxd_cable.set_drift(real'(apply_value));
            if (apply_value != 0) reference.set_drifting(i);
          end
          APPLY_CLEAR_LOGS: crate.clear_logs();
          APPLY_GROUP2_CORRUPT: crate.fault_group2(0, apply_value, 0);
          APPLY_GROUP2_DROP: crate.fault_group2(1, apply_value, 0);
          APPLY_GROUP2_DUPLICATE: crate.fault_group2(2, apply_value, 0);
          APPLY_GROUP2_LATE: crate.fault_group2(3, apply_value, 0);
          APPLY_GROUP2_AHEAD: crate.fault_group2(4, apply_value, apply_extra);
          APPLY_DROP_AT_FRAME: crate.link_drop_at_frame(apply_value, apply_extra);
          default: ;
        endcase
      end
    end

    // Cable values as the hub should see them, refreshed for the drift test
    always @(reference_tick) begin
      expected_round_trip_ps[i] = longint'(fclk_cable.current_delay_ps() + rxd_cable.current_delay_ps())
                                  + crate.tx_phase_ps;
      expected_one_way_ps[i] = longint'(txd_cable.current_delay_ps());
    end
  end

  task automatic refresh_expected();
    -> reference_tick;
    #1;
  endtask

  // Register access
  task automatic write(logic [15:0] address, logic [31:0] data);
    phy.reg_write(address, data);
  endtask

  task automatic read(logic [15:0] address, output logic [31:0] data);
    phy.reg_read(address, data);
  endtask

  function automatic logic [15:0] link_register(int crate, int offset);
    return 16'(32'h0100 + 32'h20 * crate + offset);
  endfunction

  task automatic wait_us(longint us);
    #(us * 1_000_000);
  endtask

  // Start-up: reach the hub, set asymmetry, wait for every link
  logic [31:0] status_word;
  longint      trained_round_trip[N];
  longint      trained_one_way[N];
  longint      trained_return_delay[N];
  bit          trained_once;

  task automatic reach_hub();
    time deadline;
    deadline = $time + time'(train_timeout_us) * 1_000_000;
    phy.hub_mac_known = 1'b0;
    while (!phy.hub_mac_known && $time < deadline) begin
      phy.send_arp(16'd1, 48'h0, phy.hub_ip, 48'hFFFF_FFFF_FFFF);
      wait_us(4);
    end
    if (!phy.hub_mac_known) fail("hub never answered ARP");
    else $display("%0t INFO hub answers ARP with MAC %012h", $time, phy.hub_mac);
  endtask

  task automatic write_asymmetries();
    if (!write_asymmetry) return;
    refresh_expected();
    phy.batch_clear();
    for (int i = 0; i < N; i++)
      phy.batch_add(8'h02, link_register(i, 2),
                    32'(((cable_txd_ps[i] - (expected_round_trip_ps[i] - cable_txd_ps[i])) * 16) / BIT_PS));
    phy.batch_run();
  endtask

  task automatic wait_links_up(logic [7:0] which);
    time deadline;
    logic [7:0] previous;
    previous = '0;
    deadline = $time + time'(train_timeout_us) * 1_000_000;
    status_word = '0;
    while ((status_word[15:8] & which) != which && $time < deadline) begin
      wait_us(5);
      read(16'h0002, status_word);
      if (status_word[15:8] != previous)
        $display("%0t INFO links up %02h", $time, status_word[15:8]);
      previous = status_word[15:8];
    end
    if ((status_word[15:8] & which) != which || status_word[15:8] == 0) begin
      fail($sformatf("links %02h not up after %0d us, STATUS %08h", which & ~status_word[15:8],
                     train_timeout_us, status_word));
      dump_links(which & ~status_word[15:8]);
    end else
      $display("%0t INFO links %02h up, STATUS %08h", $time, which, status_word);
  endtask

  task automatic dump_links(logic [7:0] which);
    for (int i = 0; i < N; i++) begin
      if (!which[i]) continue;
      phy.batch_clear();
      for (int k = 0; k < 14; k++) phy.batch_add(8'h01, link_register(i, k), 0);
      phy.batch_run();
      $display("LINK crate %0d state %08h rtt %0d one_way %0d R %0d eye %06h frame_errors %0d retrains %0d accepted %0d",
               i, phy.batch_data[0], phy.batch_data[3], phy.batch_data[4], phy.batch_data[7],
               phy.batch_data[8], phy.batch_data[9], phy.batch_data[11], phy.batch_data[13]);
    end
  endtask

  // Delays of every trained link against the cables
  task automatic check_link_delays(logic [7:0] which, bit compare_with_first);
    longint round_trip;
    longint one_way;
    longint expected_rtt;
    longint expected_down;
    refresh_expected();
    phy.batch_clear();
    for (int i = 0; i < N; i++) begin
      phy.batch_add(8'h01, link_register(i, 0), 0);
      phy.batch_add(8'h01, link_register(i, 3), 0);
      phy.batch_add(8'h01, link_register(i, 4), 0);
      phy.batch_add(8'h01, link_register(i, 7), 0);
      phy.batch_add(8'h01, link_register(i, 8), 0);
    end
    phy.batch_run();
    if (phy.batch_data[0] == 32'hDEAD_DEAD) return;
    for (int i = 0; i < N; i++) begin
      if (!which[i]) continue;
      round_trip = longint'(phy.batch_data[5 * i + 1]);
      one_way = longint'(phy.batch_data[5 * i + 2]);
      expected_rtt = expected_round_trip_ps[i] * 16 / BIT_PS + (plant == "round_trip" ? 32 : 0);
      expected_down = expected_one_way_ps[i] * 16 / BIT_PS;
      $display("DELAY crate %0d round_trip %0d expected %0d one_way %0d expected %0d return_delay %0d eye %06h",
               i, round_trip, expected_rtt, one_way, expected_down, phy.batch_data[5 * i + 3],
               phy.batch_data[5 * i + 4]);
      if (phy.batch_data[5 * i][8] !== 1'b1)
        fail($sformatf("crate %0d: LINK_STATE %08h is not up", i, phy.batch_data[5 * i]));
      if (round_trip - expected_rtt > 16 || expected_rtt - round_trip > 16)
        fail($sformatf("crate %0d: ROUND_TRIP %0d, cable %0d (1/16 bit)", i, round_trip, expected_rtt));
      if (write_asymmetry && (one_way - expected_down > 16 || expected_down - one_way > 16))
        fail($sformatf("crate %0d: ONE_WAY %0d, cable %0d (1/16 bit)", i, one_way, expected_down));
      if (compare_with_first && trained_once) begin
        if (round_trip != trained_round_trip[i] || one_way != trained_one_way[i] ||
            longint'(phy.batch_data[5 * i + 3]) != trained_return_delay[i])
          fail($sformatf("crate %0d: delays changed across a reset: round trip %0d, one way %0d, R %0d, first %0d, %0d, %0d",
                         i, round_trip, one_way, phy.batch_data[5 * i + 3], trained_round_trip[i],
                         trained_one_way[i], trained_return_delay[i]));
      end else begin
        trained_round_trip[i] = round_trip;
        trained_one_way[i] = one_way;
        trained_return_delay[i] = longint'(phy.batch_data[5 * i + 3]);
      end
    end
    trained_once = 1;
  endtask

  // Subscription tables
  logic [8:0] table_entries[N][48];
  logic [8:0] table_entries2[N][48];
  logic [7:0] table_subscribed2;
  bit         group2_tables = 0;

  function automatic void make_table(int style);
    for (int c = 0; c < N; c++)
      for (int j = 0; j < 48; j++) begin
        case (style)
          0: table_entries[c][j] = 9'(random_range(0, 400));
          1: table_entries[c][j] = 9'(((c + j) % N) * 48 + (j * 7 + c) % 48);
          default: table_entries[c][j] = 9'(random_range(0, 383));
        endcase
      end
    // Crate 0 takes one bit from each crate in its first eight lanes
    if (style == 1)
      for (int j = 0; j < N; j++) table_entries[0][j] = 9'(j * 48 + 47 - j);
  endfunction

  task automatic write_table();
    for (int c = 0; c < N; c++) begin
      phy.batch_clear();
      for (int j = 0; j < 48; j++)
        phy.batch_add(8'h02, 16'(32'h1000 + 64 * c + j), 32'(table_entries[c][j]));
      phy.batch_run();
    end
  endtask

  // Group-2 selects. Style 1 gives every crate one bit of each of the
  // eight crates in its first lanes, other bits than group 1 takes.
  function automatic void make_table2(int style);
    for (int c = 0; c < N; c++)
      for (int j = 0; j < 48; j++)
        case (style)
          0: table_entries2[c][j] = 9'(random_range(0, 400));
          1: table_entries2[c][j] = 9'(((c + j) % N) * 48 + (j * 11 + 3 * c + 5) % 48);
          default: table_entries2[c][j] = 9'(random_range(0, 383));
        endcase
  endfunction

  task automatic write_table2();
    for (int c = 0; c < N; c++) begin
      phy.batch_clear();
      for (int j = 0; j < 48; j++)
        phy.batch_add(8'h02, 16'(32'h1400 + 64 * c + j), 32'(table_entries2[c][j]));
      if (c == N - 1) phy.batch_add(8'h02, 16'h0015, 32'(table_subscribed2));
      phy.batch_run();
    end
  endtask

  // The commit epoch is taken from hub time at the pins, far enough ahead
  // for the datagram to land before that epoch is released.
  task automatic commit_table(int margin, output longint commit);
    commit = reference.current_epoch() + longint'(margin);
    reference.set_table(table_entries, commit);
    if (group2_tables) begin
      reference.set_table2(table_entries2, table_subscribed2);
      if (plant == "table2")
        reference.set_table2(table_entries, table_subscribed2);
      if (plant == "subscribed2")
        reference.set_table2(table_entries2, table_subscribed2 ^ 8'h01);
    end
    if (plant == "table")
      for (int c = 0; c < N; c++)
        for (int j = 0; j < 48; j++) reference.table_next[c][j] = 9'((int'(table_entries[c][j]) + 1) % 384);
    phy.batch_clear();
    phy.batch_add(8'h02, 16'h0010, 32'(commit));
    phy.batch_add(8'h02, 16'h0011, 32'(commit >> 32));
    phy.batch_add(8'h02, 16'h0012, 1);
    phy.batch_run();
    $display("%0t INFO subscription commit at epoch %0d", $time, commit);
  endtask

  // The table datagrams take hundreds of microseconds, so the commit's own
  // releases can still be ahead when a test reaches its check
  task automatic check_commit(longint commit);
    logic [31:0] value;
    while (reference.current_slot() < reference.result_frame(commit) + 8) #(SLOT_PS);
    read(16'h0012, value);
    if (value[0]) fail($sformatf("SUB_COMMIT %08h still pending after epoch %0d", value, commit));
    read(16'h0013, value);
    if (value != 32'(commit)) fail($sformatf("SUB_ACTIVE_EPOCH %0d, commit was %0d", value, commit));
    if (group2_tables) begin
      read(16'h0016, value);
      if (value[7:0] != table_subscribed2)
        fail($sformatf("SUB_GROUP2_ACTIVE reads %02h, committed %02h", value[7:0], table_subscribed2));
      read(16'h1C00 + 16'd64 * 3 + 16'd5, value);
      if (value[8:0] != table_entries2[3][5])
        fail($sformatf("group-2 SUB_ACTIVE of crate 3 lane 5 reads %0d, committed %0d", value[8:0],
                       table_entries2[3][5]));
    end
  endtask

  // Results on, with merge checks from a safe epoch
  task automatic enable_results();
    write(16'h0003, group2_run ? 32'h6 : 32'h2);
    wait_us(1);
    reference.enable_merge_checks(reference.current_epoch() + 3);
    $display("%0t INFO merge checks from epoch %0d", $time, reference.current_epoch() + 3);
    if (group2_run) group2_in_force();
  endtask

  // Group 2 reaches every crate in a configuration frame, which can wait up
  // to an align period for a management slot, so its checks start later
  task automatic group2_in_force();
    longint first;
    first = reference.current_epoch() + (96 + reference.epoch_length - 1) / reference.epoch_length + 1;
    reference.set_group2(1, reference.current_epoch() + 1, first);
    $display("%0t INFO group-2 checks from epoch %0d", $time, first);
  endtask

  task automatic run_epochs(int count);
    #(longint'(count) * reference.epoch_length * SLOT_PS);
  endtask

  // Counter snapshots
  logic [31:0] counters_before[N][6];
  logic [31:0] counters_after[N][6];
  logic [31:0] group2_before[4];
  logic [31:0] group2_after[4];
  time         snapshot_time[2];

  task automatic snapshot(int which);
    phy.batch_clear();
    for (int i = 0; i < N; i++) begin
      phy.batch_add(8'h01, 16'(16'h0018 + i), 0);
      phy.batch_add(8'h01, 16'(16'h0020 + i), 0);
      phy.batch_add(8'h01, 16'(16'h0028 + i), 0);
      phy.batch_add(8'h01, 16'(16'h0030 + i), 0);
      phy.batch_add(8'h01, link_register(i, 9), 0);
      phy.batch_add(8'h01, link_register(i, 11), 0);
    end
    if (group2_run)
      for (int k = 0; k < 4; k++) phy.batch_add(8'h01, 16'(16'h0039 + k), 0);
    snapshot_time[which] = $time;
    phy.batch_run();
    for (int i = 0; i < N; i++)
      for (int k = 0; k < 6; k++)
        if (which == 0) counters_before[i][k] = phy.batch_data[6 * i + k];
        else counters_after[i][k] = phy.batch_data[6 * i + k];
    if (group2_run)
      for (int k = 0; k < 4; k++)
        if (which == 0) group2_before[k] = phy.batch_data[6 * N + k];
        else group2_after[k] = phy.batch_data[6 * N + k];
  endtask

  // Compare counter growth with the events the reference predicted
  task automatic check_counters(logic [7:0] loose);
    string names[6];
    longint grown;
    longint low;
    longint high;
    names = '{"ABSENT_COUNT", "LATE_COUNT", "DUPLICATE_COUNT", "EARLY_COUNT", "FRAME_ERRORS", "RETRAINS"};
    for (int i = 0; i < N; i++) begin
      for (int k = 0; k < 6; k++) begin
        grown = longint'(counters_after[i][k]) - longint'(counters_before[i][k]);
        reference.expected_events(i, k, longint'(snapshot_time[0]), longint'(snapshot_time[1]), low, high);
        if (loose[i] && k != 1 && k != 2 && k != 3) begin
          high = high + 16;
          low = 0;
        end
        if (grown < low || grown > high)
          fail($sformatf("crate %0d: %s grew by %0d, expected %0d to %0d", i, names[k], grown, low, high));
        else if (grown != 0)
          $display("COUNTER crate %0d %s +%0d", i, names[k], grown);
      end
    end
    if (group2_run) check_group2_counters(loose);
  endtask

  // The engine-wide group-2 counters against the group-2 events. A loose
  // link's absences of group 2 cannot be told apart, so absence is then
  // only bounded below.
  task automatic check_group2_counters(logic [7:0] loose);
    string names[4];
    longint grown;
    longint low;
    longint high;
    names = '{"G2_ABSENT_COUNT", "G2_LATE_COUNT", "G2_DUPLICATE_COUNT", "G2_EARLY_COUNT"};
    for (int k = 0; k < 4; k++) begin
      grown = longint'(group2_after[k]) - longint'(group2_before[k]) + (plant == "group2_counter" && k == 0 ? 1 : 0);
      reference.expected_events2(k, longint'(snapshot_time[0]), longint'(snapshot_time[1]), low, high);
      if (k == 0 && loose != 0) high = high + 16 * $countones(loose);
      if (grown < low || grown > high)
        fail($sformatf("%s grew by %0d, expected %0d to %0d", names[k], grown, low, high));
      else if (grown != 0)
        $display("COUNTER %s +%0d", names[k], grown);
    end
  endtask

  // Triggers
  longint trigger_fire_bits[$];

  // The high words are written only when they change, so each trigger
  // costs three writes
  task automatic send_triggers(int count, longint lead_bits, longint spacing_bits);
    longint fire;
    int in_batch;
    in_batch = 0;
    fire = (longint'(($time - reference.t0_ps) / BIT_PS)) + lead_bits + reference.time_offset_bits;
    phy.batch_clear();
    phy.batch_add(8'h02, 16'h0041, 32'(fire >> 32));
    phy.batch_add(8'h02, 16'h0043, 32'(seed));
    for (int k = 0; k < count; k++) begin
      fire = (longint'(($time - reference.t0_ps) / BIT_PS)) + lead_bits + spacing_bits * k +
             reference.time_offset_bits;
      trigger_fire_bits.push_back(fire);
      if (k > 0 && (fire >> 32) != (trigger_fire_bits[trigger_fire_bits.size() - 2] >> 32))
        phy.batch_add(8'h02, 16'h0041, 32'(fire >> 32));
      phy.batch_add(8'h02, 16'h0040, 32'(fire));
      phy.batch_add(8'h02, 16'h0042, 32'(k));
      phy.batch_add(8'h02, 16'h0044, 1);
      in_batch++;
      if (in_batch == 20 || k == count - 1) begin
        phy.batch_run();
        phy.batch_clear();
        in_batch = 0;
      end
    end
  endtask

  // While cables drift, each crate's sync lags its cable by up to a bit, so
  // the drift runs check each crate against the hub instant and the tick,
  // but not the spread across crates
  bit spread_check = 1;

  // Triggers land on the same tick at every crate, each crate within one bit
  // of the hub instant. The spread across crates is also held to one bit,
  // a figure that the whole-bit rounding of the sync frames cannot meet on
  // every cable draw, so it stays a check of its own.
  task automatic check_fires(logic [7:0] which);
    longint instant;
    longint earliest;
    longint latest;
    longint worst;
    longint widest;
    bit found;
    worst = 0;
    widest = 0;
    foreach (trigger_fire_bits[t]) begin
      instant = reference.fire_instant_ps(trigger_fire_bits[t]) + (plant == "fire" ? 3 * BIT_PS : 0);
      if (instant + 4 * BIT_PS > $time) #(instant + 4 * BIT_PS - $time + 1);
      earliest = 64'h7FFF_FFFF_FFFF_FFFF;
      latest = -64'h7FFF_FFFF_FFFF_FFFF;
      for (int i = 0; i < N; i++) begin
        if (!which[i]) continue;
        found = 0;
        foreach (fire_log[i][k]) begin
          if (fire_log[i][k] > instant - 4 * BIT_PS && fire_log[i][k] < instant + 4 * BIT_PS) begin
            found = 1;
            if (fire_log[i][k] < earliest) earliest = fire_log[i][k];
            if (fire_log[i][k] > latest) latest = fire_log[i][k];
            if (fire_log[i][k] - instant > worst) worst = fire_log[i][k] - instant;
            if (instant - fire_log[i][k] > worst) worst = instant - fire_log[i][k];
            if (fire_log[i][k] - instant > BIT_PS || instant - fire_log[i][k] > BIT_PS)
              fail($sformatf("crate %0d fired %0d ps from the hub instant of bit %0d", i,
                             fire_log[i][k] - instant, trigger_fire_bits[t]));
          end
        end
        if (!found)
          fail($sformatf("crate %0d never fired the trigger for bit %0d", i, trigger_fire_bits[t]));
      end
      if (latest < earliest) continue;
      if (latest - earliest > widest) widest = latest - earliest;
      if (latest - earliest + (plant == "tick" ? model_pkg::TICK_PS : 0) >= model_pkg::TICK_PS)
        fail($sformatf("trigger for bit %0d fired across %0d ps, not on one tick", trigger_fire_bits[t],
                       latest - earliest));
      if (latest - earliest > BIT_PS && spread_check)
        fail($sformatf("trigger for bit %0d fired across %0d ps, over one bit", trigger_fire_bits[t],
                       latest - earliest));
    end
    $display("RESULT triggers=%0d worst_fire_offset_ps=%0d widest_spread_ps=%0d", trigger_fire_bits.size(), worst,
             widest);
    for (int i = 0; i < N; i++)
      if (which[i] && crate_late_triggers[i] != 0)
        fail($sformatf("crate %0d discarded %0d late triggers", i, crate_late_triggers[i]));
  endtask

  // Checks start on the links that came up. The crate models' start-up
  // errors are cleared, because a crate sees a cut frame when the hub starts.
  task automatic go_live();
    live_links = status_word[15:8];
    for (int i = 0; i < N; i++) begin
      reference.set_live(i, status_word[8 + i]);
      reference.set_unsure(i, !status_word[8 + i]);
      apply(i, APPLY_CLEAR_LOGS, 0, 0);
    end
  endtask

  // Common opening: train, check delays, load a table, results on
  longint first_commit;

  task automatic bring_up(int table_style);
    reach_hub();
    write_asymmetries();
    wait_links_up(8'hFF);
    go_live();
    check_link_delays(status_word[15:8], 1);
    if (epoch_length_setting != EPOCH_LENGTH_DEFAULT) set_epoch_length(epoch_length_setting);
    enable_results();
    if (load_table) begin
      make_table(table_style);
      write_table();
      if (group2_run) begin
        make_table2(table_style);
        table_subscribed2 = group2_subscribed;
        write_table2();
        group2_tables = 1;
      end
      commit_table(4, first_commit);
    end
  endtask

  task automatic set_epoch_length(int length);
    write(16'h0004, 32'(length));
    // The new grid takes effect at an origin at least 64 slots ahead
    #(130 * SLOT_PS);
    if (reference.epoch_length != longint'(length))
      fail($sformatf("epoch length still %0d after writing %0d", reference.epoch_length, length));
  endtask

  // Hub resets
  // A full reset stops the reference clock long enough for the main PLL to
  // drop lock. A domain reset forces that domain's reset net in the hub top.
  task automatic full_reset();
    reference.hold = 1;
    -> line_reset_event;
    reference_enable = 1'b0;
    wait_us(2);
    reference_enable = 1'b1;
    -> line_reset_event;
    #(2 * SLOT_PS);
    reference.restart();
    reference.hold = 0;
  endtask

  // A read of STATUS and every LINK_STATE sent while clk_link is held in
  // reset. The reply FIFO's read side is in clk_link, so the host port
  // holds the request until the reset ends. The register bus records the
  // reset state at the read.
  bit          read_status_in_reset = 0;
  logic [31:0] status_in_reset;
  logic [31:0] link_state_in_reset[N];
  logic        rst_link_at_status_read;

`ifndef HUB_NETLIST
  always @(posedge dut.clk_sys)
    if (dut.registers.reg_req && !dut.registers.reg_write && dut.registers.reg_addr == 16'h0002)
      rst_link_at_status_read = dut.rst_link;
`endif

  task automatic read_status_during_reset();
    phy.batch_clear();
    phy.batch_add(8'h01, 16'h0002, 0);
    for (int i = 0; i < N; i++) phy.batch_add(8'h01, link_register(i, 0), 0);
    phy.batch_run();
    status_in_reset = phy.batch_data[0];
    for (int i = 0; i < N; i++) link_state_in_reset[i] = phy.batch_data[1 + i];
  endtask

  // The release happens while the first access is on the wire, so that the
  // hub sees a request in the first cycles after the reset ends. With
  // read_status_in_reset a clk_link reset is held for 3 us instead, and the
  // STATUS read is on the wire in its place.
  task automatic domain_reset(int domain);
    bit status_read;
    status_read = read_status_in_reset && domain == 1;
    if (domain != 2) reference.hold = 1;
    // Merged slots go idle in a clk_sys reset, but the time base keeps its
    // grid and announces the default length straight after the release
    reference.hold_follows_grid = domain == 0;
    case (domain)
      0: force dut.rst_sys = 1'b1;
      // clk_link goes through the set and release path of clock_reset, so
      // that every copy is set at once and rst_link ends on the tick parity
      // as it does after a start. The flattened netlist has no such path,
      // and only basic runs on it.
      1: begin
`ifndef HUB_NETLIST
        force dut.clocks.link_set = 1'b1;
        force dut.clocks.port_set = '1;
`endif
        -> line_reset_event;
      end
      // The host port has release flops of its own behind the set
      default: begin
`ifndef HUB_NETLIST
        force dut.clocks.rgmii_hold = 1'b1;
`endif
      end
    endcase
    #(status_read ? 200_000 : 700_000);
    fork
      begin
        #(status_read ? 3_000_000 : 300_000);
        release dut.rst_sys;
`ifndef HUB_NETLIST
        release dut.clocks.link_set;
        release dut.clocks.port_set;
`endif
`ifndef HUB_NETLIST
        release dut.clocks.rgmii_hold;
`endif
        if (domain == 1) -> line_reset_event;
        // The frame cut by the reset ends at the first comma after it
        #(2 * SLOT_PS);
        if (domain == 0) reference.stop_merge();
        if (domain == 1) reference.restart();
        reference.hold = 0;
        reference.hold_follows_grid = 0;
      end
    join_none
    if (status_read) begin
      rst_link_at_status_read = 1'bx;
      read_status_during_reset();
    end else
      access_after_reset();
  endtask

  // An access sent to arrive as a reset ends must be answered correctly
  // or dropped whole, and the next one must be answered.
  task automatic access_after_reset();
    logic answered;
    phy.batch_clear();
    phy.batch_add(8'h01, 16'h0000, 0);
    phy.batch_send(1'b0, answered);
    if (answered && phy.batch_data[0] != 32'h5054_4844)
      fail($sformatf("ID read across a reset returned %08h", phy.batch_data[0]));
    phy.batch_clear();
    phy.batch_add(8'h01, 16'h0000, 0);
    phy.batch_run();
    if (phy.batch_data[0] != 32'h5054_4844)
      fail($sformatf("ID read after a reset returned %08h", phy.batch_data[0]));
    access_units_after_reset();
  endtask

  // Scenarios
  task automatic test_basic();
    logic [31:0] value;
    bring_up(0);
    read(16'h0000, value);
    if (value != 32'h5054_4844) fail($sformatf("ID reads %08h", value));
    write(16'h0005, 32'h0000_0010);
    run_epochs(2);
    snapshot(0);
    run_epochs(epochs);
    if (load_table) check_commit(first_commit);
    snapshot(1);
    check_counters(~live_links);
    phy.send_malformed(0);
    phy.send_malformed(1);
    phy.send_malformed(2);
  endtask

  task automatic test_triggers();
    bring_up(0);
    run_epochs(2);
    send_triggers(triggers, 6000, 1003);
    run_epochs(epochs);
    check_fires(live_links);
  endtask

  task automatic test_reserved_slots();
    bring_up(0);
    run_epochs(2);
    snapshot(0);
    // Bursts as dense as the register path allows, with a lead that
    // covers the queue
    for (int burst = 0; burst < epochs; burst++)
      send_triggers(20, 24000, 160);
    run_epochs(4);
    snapshot(1);
    check_counters(~live_links);
    check_fires(live_links);
  endtask

  task automatic test_resets();
    int style;
    bring_up(0);
    run_epochs(epochs);
    for (int r = 0; r < resets; r++) begin
      style = int'((longint'(seed) + longint'(r)) % 4);
      $display("%0t INFO reset %0d of %0d, kind %0d", $time, r + 1, resets, style);
      wait_us(random_range(0, 3));
      case (style)
        0: full_reset();
        1: domain_reset(0);
        2: domain_reset(1);
        default: domain_reset(2);
      endcase
      // The end of a full reset is not visible at the pins, so the access
      // follows the first ARP answer
      if (style == 0) begin
        reach_hub();
        access_after_reset();
      end
      if (style == 3) begin
        run_epochs(2);
        continue;
      end
      reach_hub();
      write_asymmetries();
      wait_links_up(8'hFF);
      go_live();
      check_link_delays(status_word[15:8], 1);
      enable_results();
      if (load_table) begin
        write_table();
        commit_table(4, first_commit);
      end
      run_epochs(epochs);
    end
  endtask

  task automatic test_faults();
    longint base;
    logic [31:0] value;
    int victim[$];
    int dropped;
    bring_up(0);
    run_epochs(3);
    snapshot(0);
    reference.verbose = 1;
    // Faults go to trained links in crate order, the link drop to the last
    dropped = 6;
    for (int i = N - 1; i >= 0; i--)
      if (live_links[i]) begin
        dropped = i;
        break;
      end
    for (int i = 0; i < N; i++)
      if (live_links[i] && i != dropped) victim.push_back(i);
    while (victim.size() < 5) victim.push_back(0);
    base = reference.current_epoch() + 3;
    apply(victim[0], APPLY_CORRUPT, base, 0);
    reference.expected_rx_errors[victim[0]]++;
    apply(victim[1], APPLY_DROP, base + 1, 0);
    apply(victim[2], APPLY_DUPLICATE, base + 1, 1);
    apply(victim[3], APPLY_LATE, base + 2, 0);
    apply(victim[4], APPLY_AHEAD, base + 2, 10);
    $display("%0t INFO faults from epoch %0d on crates %0d %0d %0d %0d %0d", $time, base, victim[0], victim[1],
             victim[2], victim[3], victim[4]);
    run_epochs(6);
    reference.verbose = 0;
    read(link_register(dropped, 3), value);
    reference.set_live(dropped, 0);
    apply(dropped, APPLY_MUTE, 20 * SLOT_PS, 0);
    wait_us(10);
    wait_links_up(8'hFF);
    reference.set_live(dropped, 1);
    reference.set_unsure(dropped, 0);
    read(link_register(dropped, 5), value);
    if (longint'(value) != trained_round_trip[dropped])
      fail($sformatf("crate %0d: LAST_GOOD_ROUND_TRIP %0d, before the drop %0d", dropped, value, trained_round_trip[dropped]));
    read(link_register(dropped, 6), value);
    if (longint'(value) != trained_one_way[dropped])
      fail($sformatf("crate %0d: LAST_GOOD_ONE_WAY %0d, before the drop %0d", dropped, value, trained_one_way[dropped]));
    check_link_delays(8'(1 << dropped), 0);
    run_epochs(epochs);
    snapshot(1);
    reference.expect_retrain(dropped, longint'(snapshot_time[0]), longint'(snapshot_time[1]));
    check_counters(~live_links | 8'(1 << dropped));
  endtask

  task automatic test_subscription();
    logic [31:0] value;
    longint commit;
    bring_up(0);
    run_epochs(3);
    if (load_table) check_commit(first_commit);
    snapshot(0);
    make_table(1);
    write_table();
    commit_table(6, commit);
    // Writes to the shadow bank while the commit is pending are rejected
    read(16'h0014, value);
    write(16'h1000, 32'd5);
    read(16'h0014, status_word);
    if (status_word != value + 1)
      fail($sformatf("SUB_WRITE_REJECTS went from %0d to %0d on a write during a pending commit", value, status_word));
    run_epochs(epochs);
    check_commit(commit);
    read(16'h1800, value);
    if (value[8:0] != table_entries[0][0])
      fail($sformatf("SUB_ACTIVE entry 0 reads %0d, expected %0d", value[8:0], table_entries[0][0]));
    snapshot(1);
    check_counters(~live_links);
  endtask

  task automatic test_drift();
    logic [31:0] value;
    bring_up(0);
    run_epochs(2);
    snapshot(0);
    // The cables of crates 0, 3 and 6 lengthen and those of 1, 4 and 7
    // shorten. The rate is in ps per us for each pair. The receiver sees it
    // twice, through the forwarded clock and the return pair, and that must
    // stay below what one tap per align window can follow.
    for (int i = 0; i < N; i += 3) apply(i, APPLY_DRIFT, drift_rate, 0);
    for (int i = 1; i < N; i += 3) apply(i, APPLY_DRIFT, -drift_rate, 0);
    #((drift_ps * 1_000_000) / (drift_rate > 0 ? drift_rate : 1));
    for (int i = 0; i < N; i++) apply(i, APPLY_DRIFT, 0, 0);
    run_epochs(4);
    snapshot(1);
    check_counters(~live_links);
    check_link_delays(8'hFF, 0);
    for (int i = 0; i < N; i++) begin
      read(link_register(i, 10), value);
      $display("RESULT crate %0d eye changes %0d", i, value);
      if ((i % 3) != 2 && drift_ps >= 2 * BIT_PS && value == 0)
        fail($sformatf("crate %0d made no eye change over %0d ps of drift", i, drift_ps));
    end
  endtask

  task automatic test_full_rate();
    bring_up(0);
    run_epochs(2);
    snapshot(0);
    send_triggers(triggers, 8000, 800);
    run_epochs(epochs);
    snapshot(1);
    check_counters(~live_links);
    check_fires(live_links);
  endtask

  // Counters that must not grow at all between the two snapshots
  task automatic require_no_losses(string when);
    string names[4];
    longint grown;
    names = '{"ABSENT_COUNT", "LATE_COUNT", "DUPLICATE_COUNT", "EARLY_COUNT"};
    for (int i = 0; i < N; i++)
      for (int k = 0; k < 4; k++) begin
        grown = longint'(counters_after[i][k]) - longint'(counters_before[i][k]);
        if (grown != 0) fail($sformatf("crate %0d: %s grew by %0d %s", i, names[k], grown, when));
      end
    if (group2_run)
      for (int k = 0; k < 4; k++)
        if (group2_after[k] != group2_before[k])
          fail($sformatf("group-2 counter %0d grew by %0d %s", k, group2_after[k] - group2_before[k], when));
  endtask

  // An early result held across an epoch length change. Crates 3 and 5
  // send a result 6 epochs ahead. Before that epoch is released the length
  // changes, and the numbering restarts at the new origin. The held results
  // must be gone, so crate 5's result for the same number in the new
  // numbering is no duplicate, and crate 3, which drops that one, is absent.
  task automatic test_restart_flush();
    longint base;
    longint early;
    longint origin_before;
    longint old_release;
    longint sent_after;
    logic [31:0] value;
    logic [31:0] releases;
    time         issued;
    time         landed;
    time         told;
    longint      earliest;
    longint      latest;
    bring_up(0);
    run_epochs(1);
    snapshot(0);
    base = reference.current_epoch() + 1;
    early = base + 7;
    apply(3, APPLY_AHEAD, base, 7);
    apply(5, APPLY_AHEAD, base, 7);
    apply(3, APPLY_DROP, early, 0);
    $display("%0t INFO results for epoch %0d sent with that of epoch %0d by crates 3 and 5", $time, early, base);

    // The early results leave in the frames after the result frame of base
    sent_after = reference.result_frame(base) + 3;
    while (reference.current_slot() < sent_after) #(SLOT_PS);
    old_release = reference.result_frame(early);
    origin_before = reference.epoch_origin;
    reference.merge_checks = 0;
    write(16'h0003, 32'h0);
    write(16'h0004, 32'd8);
    write(16'h0003, 32'h2);
    #(130 * SLOT_PS);
    if (reference.epoch_origin == origin_before || reference.epoch_length != 8)
      fail($sformatf("the epoch grid is still %0d slots from %0d", reference.epoch_length, reference.epoch_origin));
    if (reference.epoch_origin >= old_release)
      fail($sformatf("the new origin %0d is not before slot %0d, where epoch %0d would have been released",
                     reference.epoch_origin, old_release, early));
    $display("%0t INFO new origin %0d, old result frame of epoch %0d was %0d", $time, reference.epoch_origin, early,
             old_release);
    reference.enable_merge_checks(0);
    while (reference.current_epoch() < early + 2) #(SLOT_PS);
    snapshot(1);
    check_counters(~live_links);
    for (int i = 0; i < N; i++) begin
      longint grown;
      grown = longint'(counters_after[i][2]) - longint'(counters_before[i][2]);
      if (grown != 0) fail($sformatf("crate %0d: DUPLICATE_COUNT grew by %0d across the restart", i, grown));
    end
    read(16'h0018 + 16'd3, value);
    if (value == counters_before[3][0])
      fail($sformatf("crate 3 was never counted absent, although it dropped its result for epoch %0d", early));

    // Second round, before the numbering has released any epoch. Every
    // crate's result for epoch 0 and the early results for epoch 5 are
    // held, results are disabled before epoch 0 is released, and the
    // length changes. The next epoch to release is then still 0, so
    // without the flush the new epochs 0 and 5 would take the old results.
    reference.merge_checks = 0;
    origin_before = reference.epoch_origin;
    issued = $time;
    landed = issued + 6 * SLOT_PS;
    told = issued + 8 * SLOT_PS;
    fork
`ifndef HUB_NETLIST
      begin
        @(negedge dut.timing.results_enable);
        landed = $time;
      end
`endif
      begin
        @(negedge link[0].crate.results_enabled);
        told = $time;
      end
    join_none
    write(16'h0003, 32'h0);
    #(4 * SLOT_PS);
    $display("%0t INFO a CONTROL write reaches the time base %0d ps and crate 0 %0d ps after it is sent", $time,
             landed - issued, told - issued);
    write(16'h0004, 32'd16);
    write(16'h0003, 32'h2);
    apply(3, APPLY_AHEAD, 0, 5);
    apply(5, APPLY_AHEAD, 0, 5);
    apply(3, APPLY_DROP, 5, 0);
    for (int k = 0; k < 200 && reference.epoch_length != 16; k++) #(SLOT_PS);
    if (reference.epoch_length != 16) fail("the 16-slot epochs never took effect");
    read(16'h0038, value);
    $display("%0t INFO epochs of 16 slots from %0d, %0d releases so far", $time, reference.epoch_origin, value);

    // Results off after the crates have begun frame O + 16, which they
    // send 2.2 to 2.4 slots after the hub, and before the strobe of epoch 0
    // at tick 30 of slot O + 19. The write is timed to the middle of that
    // window with the two delays just measured.
    sent_after = reference.epoch_origin + 16;
    earliest = reference.slot_start(sent_after) + 14 * SLOT_PS / 5 - longint'(told - issued);
    latest = reference.slot_start(sent_after) + 18 * SLOT_PS / 5 - longint'(landed - issued);
    if (latest < earliest) fail("no time to send the write that disables results between frame O + 16 and the release");
    while (longint'($time) < (earliest + latest) / 2) #(SLOT_PS / 16);
    write(16'h0003, 32'h0);
    while (reference.current_slot() < sent_after + 12) #(SLOT_PS);
    if (!reference.held[3].exists(5) || !reference.held[5].exists(5) || !reference.held[0].exists(0))
      fail("the results for epochs 0 and 5 were not seen at the pins before the length change");
    read(16'h0038, releases);
    if (releases != value)
      fail($sformatf("%0d releases in the 16-slot numbering, expected none", releases - value));

    snapshot(0);
    write(16'h0004, 32'd8);
    write(16'h0003, 32'h2);
    #(130 * SLOT_PS);
    if (reference.epoch_length != 8)
      fail($sformatf("the epoch grid is still %0d slots from %0d", reference.epoch_length, reference.epoch_origin));
    reference.enable_merge_checks(0);
    while (reference.current_epoch() < 7) #(SLOT_PS);
    snapshot(1);
    check_counters(~live_links);
    for (int i = 0; i < N; i++) begin
      longint grown;
      grown = longint'(counters_after[i][2]) - longint'(counters_before[i][2]);
      if (grown != 0) fail($sformatf("crate %0d: DUPLICATE_COUNT grew by %0d across the second restart", i, grown));
    end
    if (counters_after[3][0] == counters_before[3][0])
      fail("crate 3 was never counted absent, although it dropped its result for epoch 5");
  endtask

  // Crates retrain more than 2^32 slots after the epoch origin (with
  // +slot_preset and +origin_preset), so they need the whole 40-bit origin
  // from the configuration frame. Crate 2 drops and retrains in mid-run.
  task automatic test_origin_retrain();
    logic [31:0] value;
    bring_up(0);
    $display("%0t INFO slot %0d, %0d slots after the origin %0d, epoch %0d", $time, reference.current_slot(),
             reference.current_slot() - reference.epoch_origin, reference.epoch_origin, reference.current_epoch());
    if (reference.current_slot() - reference.epoch_origin < (longint'(1) << 32))
      fail("the run is not 2^32 slots past the origin");
    run_epochs(2);
    snapshot(0);
    run_epochs(epochs);
    snapshot(1);
    check_counters(~live_links);
    require_no_losses("before the retrain");

    reference.set_live(2, 0);
    snapshot(0);
    apply(2, APPLY_MUTE, 20 * SLOT_PS, 0);
    wait_us(10);
    wait_links_up(8'hFF);
    reference.set_live(2, 1);
    reference.set_unsure(2, 0);
    check_link_delays(8'h04, 0);
    run_epochs(epochs);
    snapshot(1);
    reference.expect_retrain(2, longint'(snapshot_time[0]), longint'(snapshot_time[1]));
    check_counters(~live_links | 8'h04);

    // After the retrain every result must be accepted again
    snapshot(0);
    run_epochs(epochs);
    snapshot(1);
    check_counters(~live_links);
    require_no_losses("after the retrain");
    read(link_register(2, 11), value);
    $display("RESULT crate 2 retrains %0d", value);
  endtask

  // A run across the slot-number wrap (with +slot_preset just below 2^40).
  // Frames, merged epochs, results and triggers must go on regularly, and
  // sync frames keep carrying hub time, which does not wrap there.
  task automatic test_slot_wrap();
    longint wrap_slot;
    longint now_bits;
    wrap_slot = longint'(1) << 40;
    bring_up(0);
    if (reference.current_slot() > wrap_slot - 32)
      fail($sformatf("the run reached slot %0d before bring-up ended, so the preset is too close to the wrap",
                     reference.current_slot()));
    $display("%0t INFO slot %0d, %0d slots before the wrap, epoch %0d", $time, reference.current_slot(),
             wrap_slot - reference.current_slot(), reference.current_epoch());
    run_epochs(1);
    snapshot(0);

    // Triggers from 2,000 bits before the wrap to 3,000 after it
    now_bits = ($time - reference.t0_ps) / BIT_PS;
    send_triggers(triggers, wrap_slot * FRAME_BITS - 2000 - now_bits, 5000 / (triggers > 1 ? triggers - 1 : 1));
    while (reference.current_slot() < wrap_slot + longint'(epochs) * reference.epoch_length) #(SLOT_PS);
    snapshot(1);
    check_counters(~live_links);
    require_no_losses("across the wrap");
    check_fires(live_links);

    // Crate 4 retrains after the wrap, so it is sent a new sync, the
    // origin and the epoch length, and must still fire and merge
    reference.set_live(4, 0);
    snapshot(0);
    apply(4, APPLY_MUTE, 20 * SLOT_PS, 0);
    wait_us(10);
    wait_links_up(8'hFF);
    reference.set_live(4, 1);
    reference.set_unsure(4, 0);
    trigger_fire_bits.delete();
    send_triggers(triggers, 8000, 1003);
    run_epochs(epochs);
    snapshot(1);
    reference.expect_retrain(4, longint'(snapshot_time[0]), longint'(snapshot_time[1]));
    check_counters(~live_links | 8'h10);
    check_fires(live_links);
    snapshot(0);
    run_epochs(4);
    snapshot(1);
    require_no_losses("after crate 4 retrained");
    $display("RESULT slot %0d at the end, epoch %0d", reference.current_slot(), reference.current_epoch());
  endtask

  // ======== Upstream port and parent hub ========
  // The upstream tests need the upstream port in the design. The runner
  // defines HUB_UPSTREAM when rtl/upstream_port.sv exists.

  // The clk_parent reset net, forced for a reset of that domain alone
`define UPSTREAM_RESET dut.rst_parent

  localparam logic [15:0] PARENT_LOSSES = 16'h0061;
  localparam logic [15:0] HOLDOVER_ENTRIES = 16'h0064;
  localparam logic [15:0] UP_RX_LATENCY = 16'h0084;
  localparam logic [15:0] UP_FRAME_ERRORS = 16'h0086;
  localparam logic [15:0] UP_EYE_CHANGES = 16'h0088;
  localparam logic [15:0] UP_ARRIVAL = 16'h00A3;
  localparam logic [15:0] UP_DELTA_LO = 16'h00A4;
  localparam logic [15:0] UP_DELTA_HI = 16'h00A5;
  localparam logic [15:0] UP_DELTA_CHANGES = 16'h00AA;

  bit          parent_enable;
  int unsigned parent_random;
  longint      parent_clock_ps;
  longint      parent_down_ps;
  longint      parent_up_ps;
  longint      parent_share_ps;
  longint      parent_round_trip_ps;
  int          parent_losses;
  longint      parent_loss_ps[$];

  function automatic longint parent_range(longint low, longint high);
    parent_random = model_pkg::next_random(parent_random);
    return low + longint'(parent_random >> 8) % (high - low + 1);
  endfunction

  initial begin
    parent_enable = plusarg_long("parent", 0) != 0;
    parent_random = model_pkg::next_random(seed ^ 32'h7A3E_0001);
    parent_down_ps = plusarg_long("parent_cable_ps", parent_range(0, 100_000));
    parent_clock_ps = parent_down_ps + parent_range(-100, 100);
    parent_up_ps = parent_down_ps + parent_range(-400, 400);
    if (parent_clock_ps < 0) parent_clock_ps = 0;
    if (parent_up_ps < 0) parent_up_ps = 0;
    parent_share_ps = plusarg_long("parent_share_ps", 1875);
    parent_losses = int'(plusarg_long("parent_losses", 2));
    parent_loss_ps.delete();
    parent_loss_ps.push_back(plusarg_long("parent_short_loss_ps", 2_000_000));
    parent_loss_ps.push_back(plusarg_long("parent_long_loss_ps", 200_000_000));
    parent.clock_enable = parent_enable;
    parent.start_ps = 1_000_000;
    parent.keep_limit = 64;
    parent.align_period_key = 4;
    // The hub times its frames from the prxd pin, so the parent's round trip
    // holds the two data cables only
    parent.asymmetry = int'(((parent_down_ps - parent_up_ps) * 16) / BIT_PS);
    #1;
    parent_clock_cable.set_delay(parent_clock_ps);
    parent_down_cable.set_delay(parent_down_ps);
    parent_up_cable.set_delay(parent_up_ps);
    if (parent_enable)
      $display("CABLE parent pclk %0d prxd %0d ptxd %0d ps", parent_clock_ps, parent_down_ps, parent_up_ps);
  end

  task automatic require_upstream();
`ifndef HUB_UPSTREAM
    fail("the upstream port is not in this design, so this test cannot run");
    finish_test();
`endif
  endtask

  task automatic wait_upstream_up(longint timeout_us);
    time deadline;
    deadline = $time + time'(timeout_us) * 1_000_000;
    status_word = '0;
    while (!(status_word[16] && parent.up) && $time < deadline) begin
      wait_us(5);
      read(16'h0002, status_word);
    end
    // Nothing after this can be checked without the link
    if (!(status_word[16] && parent.up)) begin
      phy.batch_clear();
      phy.batch_add(8'h01, 16'h0060, 0);
      phy.batch_add(8'h01, 16'h0080, 0);
      phy.batch_add(8'h01, 16'h0082, 0);
      phy.batch_add(8'h01, 16'h00A0, 0);
      phy.batch_run();
      fail($sformatf("upstream link not up after %0d us: STATUS %08h, CLOCK_STATUS %08h, UP_RX_STATE %08h, UP_EYE %08h, UP_TX_STATE %08h, parent state %0d",
                     timeout_us, status_word, phy.batch_data[0], phy.batch_data[1], phy.batch_data[2],
                     phy.batch_data[3], parent.state));
      finish_test();
    end else
      $display("%0t INFO upstream up, STATUS %08h, parent round trip %0d ps, R %0d", $time, status_word,
               parent.measured_round_trip_ps, parent.return_delay);
  endtask

  // The reference takes the hub's time origin afresh from its own frames,
  // which the cleaner can have moved, and the parent's offset from it
  task automatic follow_parent_time();
    longint start;
    longint slot;
    model_pkg::line_frame_t frame;
    #(4 * SLOT_PS);
    frame = link[0].hub_out.last_frame;
    start = longint'(frame.first_bit_ps);
    slot = reference.slot_at(start);
    reference.t0_ps = start - slot * SLOT_PS;
    reference.time_offset_bits = (reference.t0_ps - parent.start_ps + BIT_PS / 2) / BIT_PS;
    reference.time_offset_unsure = 0;
    check_offset();
  endtask

  // The adopted offset with its fraction lies within half a bit of the
  // true offset between the two time origins
  task automatic check_offset();
    logic [31:0] low;
    logic [31:0] high;
    longint adopted;
    longint exact;
    read(UP_DELTA_LO, low);
    read(UP_DELTA_HI, high);
    adopted = 16 * longint'({high[15:0], low}) + longint'(signed'(high[20:16]));
    exact = ((reference.t0_ps - parent.start_ps) * 16) / BIT_PS + (plant == "offset" ? 16 : 0);
    $display("OFFSET hub time 0 at %0d ps, adopted offset %0d/16 bits, exact %0d/16", reference.t0_ps, adopted,
             exact);
    if (adopted - exact > 8 || exact - adopted > 8)
      fail($sformatf("adopted offset %0d/16 bits, the time origins differ by %0d/16", adopted, exact));
  endtask

  // Bring-up under a parent. The phase to the parent is nulled before any
  // domain is released, so the grid holds from the start. Until the hub
  // adopts its offset, a sync may carry it or not.
  task automatic expect_parent_offset();
    reference.time_offset_bits = (reference.t0_ps - parent.start_ps + BIT_PS / 2) / BIT_PS;
    reference.time_offset_unsure = 1;
  endtask

  task automatic bring_up_under_parent();
    require_upstream();
    reach_hub();
    write_asymmetries();
    wait_links_up(8'hFF);
    expect_parent_offset();
    wait_upstream_up(longint'(train_timeout_us) + 1000);
    follow_parent_time();
    go_live();
    check_link_delays(status_word[15:8], 1);
    enable_results();
    parent_round_trip_ps = parent.measured_round_trip_ps;
    check_turnaround("start");
  endtask

  // The parent sees our turnaround within half a bit of exact, because
  // ptxd is delayed by whole bits from the prxd pin
  task automatic check_turnaround(string when);
    longint cables;
    cables = longint'(parent_down_cable.current_delay_ps() + parent_up_cable.current_delay_ps()) +
             (plant == "turnaround" ? BIT_PS : 0);
    $display("TURNAROUND %s parent round trip %0d ps, cables %0d ps, error %0d ps", when,
             parent.measured_round_trip_ps, cables, parent.measured_round_trip_ps - cables);
    if (parent.measured_round_trip_ps - cables > BIT_PS / 2 || cables - parent.measured_round_trip_ps > BIT_PS / 2)
      fail($sformatf("%s: parent measures a round trip of %0d ps over %0d ps of cable", when,
                     parent.measured_round_trip_ps, cables));
  endtask

  // Every crate fires within the hub's share of the one-bit limit of the
  // parent's own instant for the bit
  task automatic check_fires_against_parent(string when);
    longint instant;
    longint worst;
    bit found;
    worst = 0;
    foreach (trigger_fire_bits[t]) begin
      instant = parent.bit_time_ps(trigger_fire_bits[t]) + (plant == "parent_fire" ? BIT_PS : 0);
      if (instant + 4 * BIT_PS > $time) #(instant + 4 * BIT_PS - $time + 1);
      for (int i = 0; i < N; i++) begin
        if (!live_links[i]) continue;
        found = 0;
        foreach (fire_log[i][k])
          if (fire_log[i][k] > instant - 8 * BIT_PS && fire_log[i][k] < instant + 8 * BIT_PS) begin
            found = 1;
            if (fire_log[i][k] - instant > worst) worst = fire_log[i][k] - instant;
            if (instant - fire_log[i][k] > worst) worst = instant - fire_log[i][k];
            if (fire_log[i][k] - instant > parent_share_ps || instant - fire_log[i][k] > parent_share_ps)
              fail($sformatf("%s: crate %0d fired %0d ps from the parent's instant of bit %0d", when, i,
                             fire_log[i][k] - instant, trigger_fire_bits[t]));
          end
        if (!found)
          fail($sformatf("%s: crate %0d never fired near the parent's bit %0d", when, i, trigger_fire_bits[t]));
      end
    end
    $display("RESULT %s parent_triggers=%0d worst_parent_offset_ps=%0d", when, trigger_fire_bits.size(), worst);
    trigger_fire_bits.delete();
  endtask

  task automatic check_parent_clean(string when);
    if (parent.errors != 0 || parent.frame_errors != 0)
      fail($sformatf("%s: parent counted %0d errors and %0d bad frames from the hub", when, parent.errors,
                     parent.frame_errors));
  endtask

  // Reset of clk_parent alone, in mid-traffic
  // The release falls while a read is on the wire, as in domain_reset
  task automatic parent_domain_reset();
`ifdef HUB_UPSTREAM
    force `UPSTREAM_RESET = 1'b1;
    #700_000;
    fork
      begin
        #300_000;
        release `UPSTREAM_RESET;
      end
    join_none
    access_after_reset();
`endif
  endtask

  // A power cycle with a new cleaner phase against the parent
  task automatic parent_power_cycle();
    reference.hold = 1;
    -> line_reset_event;
    reference_enable = 1'b0;
    cleaner.randomize_phase(seed * 977 + 32'(parent_range(0, 1 << 20)));
    $display("%0t INFO power cycle, cleaner phase %0d ps", $time, cleaner.phase_ps);
    wait_us(4);
    reference_enable = 1'b1;
    -> line_reset_event;
    #(2 * SLOT_PS);
    reference.restart();
    reference.hold = 0;
    reach_hub();
    write_asymmetries();
    wait_links_up(8'hFF);
    expect_parent_offset();
    wait_upstream_up(longint'(train_timeout_us) + 1000);
    follow_parent_time();
    go_live();
    check_link_delays(status_word[15:8], 1);
    enable_results();
  endtask

  // R8, R12: delays and turnaround repeat over resets of clk_parent alone
  // and over power cycles with random cleaner phases
  task automatic check_upstream_receive(string when, logic [31:0] latency_before, bit compare);
    logic [31:0] value;
    read(UP_FRAME_ERRORS, value);
    if (value != 0) fail($sformatf("%s: UP_FRAME_ERRORS reads %0d", when, value));
    read(UP_RX_LATENCY, value);
    $display("UPSTREAM %s receive latency %0d bits", when, value[15:0]);
    if (compare && value[15:0] != latency_before[15:0])
      fail($sformatf("%s: UP_RX_LATENCY %0d bits, before the reset %0d", when, value[15:0], latency_before[15:0]));
  endtask

  task automatic test_upstream_resets();
    logic [31:0] latency;
    bring_up_under_parent();
    read(UP_RX_LATENCY, latency);
    check_upstream_receive("start", latency, 0);
    run_epochs(2);
    send_triggers(triggers, 8000, 1003);
    check_fires_against_parent("start");
    for (int r = 0; r < resets; r++) begin
      if (r % 2 == 0) begin
        $display("%0t INFO clk_parent reset %0d of %0d", $time, r + 1, resets);
        parent_domain_reset();
        wait_upstream_up(longint'(train_timeout_us) + 1000);
        if (parent.measured_round_trip_ps - parent_round_trip_ps > 50 ||
            parent_round_trip_ps - parent.measured_round_trip_ps > 50)
          fail($sformatf("turnaround moved from %0d to %0d ps over a clk_parent reset", parent_round_trip_ps,
                         parent.measured_round_trip_ps));
        check_upstream_receive($sformatf("reset %0d", r + 1), latency, 1);
      end else begin
        $display("%0t INFO power cycle %0d of %0d", $time, r + 1, resets);
        parent_power_cycle();
        parent_round_trip_ps = parent.measured_round_trip_ps;
        read(UP_RX_LATENCY, latency);
        check_upstream_receive($sformatf("reset %0d", r + 1), latency, 0);
      end
      // The frame that the hub cut when its receive side went down is not
      // counted against it
      parent.clear_logs();
      check_turnaround($sformatf("reset %0d", r + 1));
      run_epochs(epochs);
      send_triggers(triggers, 8000, 1003);
      check_fires_against_parent($sformatf("reset %0d", r + 1));
      check_parent_clean($sformatf("reset %0d", r + 1));
    end
  endtask

  // R10: parent clock losses. Time runs on, the loss is flagged, and the
  // port returns only after the cleaner relocks and the phase has settled.
  // The cleaner model slews to the local oscillator and back, so the hub's
  // grid can move by up to half a tick meanwhile. The reference pauses
  // until the upstream link is back, and time is checked through TIME_LO.
  localparam longint PHASE_STABLE_PS = 65536 * model_pkg::TICK_PS;

  // The hub's loss detection (64 ticks) and the cleaner's slew over half a
  // tick (200 cycles) take about 2 us, and this leaves room for both
  localparam longint LOCAL_SETTLE_PS = 10_000_000;

  task automatic test_parent_loss();
    longint returned_ps;
    longint relocked_ps;
    longint back_ps;
    longint duration;
    logic [31:0] losses_before;
    logic [31:0] holdovers_before;
    logic [31:0] value;
    logic [31:0] ticks_before;
    longint read_before_ps;
    longint read_after_ps;
    longint ticks_gone;
    longint lost_ps;
    longint locks_before;
    bit holdover_expected;
    bit lock_expected;
    bring_up_under_parent();
    run_epochs(2);
    for (int loss = 0; loss < parent_losses; loss++) begin
      duration = parent_loss_ps[loss % 2];
      read(PARENT_LOSSES, losses_before);
      read(HOLDOVER_ENTRIES, holdovers_before);
      read_before_ps = $time;
      read(16'h0006, ticks_before);
      $display("%0t INFO parent clock lost for %0d ns", $time, duration / 1000);
      reference.hold = 1;
      parent.clock_enable = 1'b0;
      lost_ps = $time;
      #(duration);
      read(16'h0002, status_word);
      if (!status_word[4]) fail($sformatf("STATUS %08h does not flag the parent clock lost", status_word));
      if (status_word[16]) fail($sformatf("STATUS %08h still shows the upstream link up", status_word));
      if (status_word[15:8] != live_links)
        fail($sformatf("crate links %02h changed during holdover", status_word[15:8]));
      if (cleaner_select) fail("cleaner_select still picks the parent clock during the loss");

      // The hub selects the local oscillator while the parent clock is lost,
      // and the cleaner model leaves holdover once it has locked to that. A
      // loss shorter than the lock delay must end in holdover, and one longer
      // than the lock delay and the settling allowance must end locked.
      holdover_expected = $time - lost_ps < cleaner.lock_delay_ps;
      lock_expected = $time - lost_ps > cleaner.lock_delay_ps + LOCAL_SETTLE_PS;
      if (plant == "holdover") {holdover_expected, lock_expected} = {lock_expected, holdover_expected};
      $display("%0t INFO end of the loss: cleaner lock %0b, holdover %0b", $time, cleaner.lock, cleaner.holdover);
      if (holdover_expected && !cleaner.holdover) fail("the cleaner model is not in holdover");
      if (lock_expected && (!cleaner.lock || cleaner.holdover))
        fail("the cleaner model is not locked to the local oscillator");
      parent.clock_enable = 1'b1;
      returned_ps = $time;
      locks_before = cleaner.locks;

      relocked_ps = -1;
      back_ps = -1;
      while (back_ps < 0 && $time < returned_ps + PHASE_STABLE_PS + 400_000_000) begin
        wait_us(5);
        // A long loss leaves the cleaner locked to the local oscillator until
        // the hub selects the parent again, so only a new lock counts
        if (relocked_ps < 0 && cleaner.lock && cleaner.locks != locks_before) relocked_ps = $time;
        read(16'h0002, status_word);
        if (status_word[16]) back_ps = $time;
      end
      $display("RESULT loss %0d: cleaner relocked after %0d ns, upstream back after %0d ns", loss,
               (relocked_ps - returned_ps) / 1000, (back_ps - returned_ps) / 1000);
      if (back_ps < 0)
        fail("upstream link did not return after the parent clock came back");
      else if (back_ps - returned_ps < PHASE_STABLE_PS || relocked_ps < 0 || back_ps < relocked_ps)
        fail($sformatf("upstream link returned %0d ns after the parent clock, before the phase had settled",
                       (back_ps - returned_ps) / 1000));
      read(PARENT_LOSSES, value);
      if (value != losses_before + 1)
        fail($sformatf("PARENT_LOSSES went from %0d to %0d over one loss", losses_before, value));
      read(HOLDOVER_ENTRIES, value);
      if (value != holdovers_before + 1)
        fail($sformatf("HOLDOVER_ENTRIES went from %0d to %0d over one loss", holdovers_before, value));
      wait_upstream_up(longint'(train_timeout_us));
      // Both reads are timed from their start, because one read takes
      // several hundred ticks
      read_after_ps = $time;
      read(16'h0006, value);
      ticks_gone = longint'(value - ticks_before) - (read_after_ps - read_before_ps) / model_pkg::TICK_PS;
      $display("RESULT loss %0d: TIME_LO moved %0d ticks from the elapsed time", loss, ticks_gone);
      if (ticks_gone > 16 || ticks_gone < -16)
        fail($sformatf("TIME_LO moved %0d ticks away from the elapsed time over a parent clock loss", ticks_gone));
      follow_parent_time();
      reference.stop_merge();
      reference.hold = 0;
      go_live();
      enable_results();
      check_turnaround($sformatf("after loss %0d", loss));
      send_triggers(triggers, 8000, 1003);
      check_fires_against_parent($sformatf("after loss %0d", loss));
    end
    run_epochs(epochs);
  endtask

  // C5: the parent's data drifts by more than a bit against its clock. The
  // hub slips its aligner, and nothing the parent or the crates see moves.
  task automatic test_parent_drift();
    logic [31:0] value;
    logic [31:0] changes_before;
    bring_up_under_parent();
    read(UP_DELTA_CHANGES, changes_before);
    run_epochs(2);
    snapshot(0);
    send_triggers(triggers, 8000, 1003);
    check_fires_against_parent("before drift");
    parent.clear_logs();
    parent_down_cable.set_drift(real'(drift_rate));
    #((drift_ps * 1_000_000) / (drift_rate > 0 ? drift_rate : 1));
    parent_down_cable.set_drift(0.0);
    run_epochs(4);
    snapshot(1);
    check_counters(~live_links);
    check_parent_clean("drift");
    read(16'h0002, status_word);
    if (!status_word[16]) fail($sformatf("upstream link down after the drift, STATUS %08h", status_word));
    if (parent.downs != 0) fail($sformatf("parent saw the link go down %0d times", parent.downs));
    if (parent.delay_changes != 0)
      fail($sformatf("our stream moved at the parent: %0d return-delay changes", parent.delay_changes));
    read(UP_FRAME_ERRORS, value);
    $display("RESULT upstream frame errors %0d", value);
    if (value != 0) fail($sformatf("UP_FRAME_ERRORS reads %0d after the drift", value));
    read(UP_EYE_CHANGES, value);
    $display("RESULT upstream eye changes %0d", value);
    if (drift_ps >= BIT_PS && value == 0) fail($sformatf("no upstream eye change over %0d ps of drift", drift_ps));
    read(UP_DELTA_CHANGES, value);
    if (value != changes_before)
      fail($sformatf("the offset to the parent changed %0d times while only the parent's data drifted",
                     value - changes_before));
    check_offset();
    send_triggers(triggers, 8000, 1003);
    check_fires_against_parent("after drift");
  endtask
  // ======== End of upstream port and parent hub ========

  // ======== Trigger sequencer ========
  // Table triggers are checked at the pins: every one fires at every crate
  // on its bit, every port sends it in the same slot, and no trigger frame
  // takes a hub align window or either group's merged slot.

  localparam logic [15:0] SEQ_CONTROL = 16'h0400;
  localparam logic [15:0] SEQ_SHADOW_LENGTH = 16'h0402;
  localparam logic [15:0] SEQ_COMMIT_EPOCH_LO = 16'h0404;
  localparam logic [15:0] SEQ_COMMIT_EPOCH_HI = 16'h0405;
  localparam logic [15:0] SEQ_COMMIT = 16'h0406;
  localparam logic [15:0] SEQ_ACTIVE_EPOCH = 16'h0407;
  localparam logic [15:0] SEQ_TABLE_SENT = 16'h0409;
  localparam logic [15:0] SEQ_TABLE_MISSED = 16'h040B;
  localparam logic [15:0] SEQ_SKIPPED = 16'h040D;
  localparam longint SEQ_LEAD_SLOTS = 16;

  longint align_period_setting;
  int     table_slots[$];
  int     table_bits[$];
  longint trigger_slot_of[longint];
  longint trigger_frames_seen;
  longint blocked_triggers;
  longint idle_free_slots;
  bit     watch_slots;
  longint watch_from_slot;
  longint watch_to_slot;

  initial align_period_setting = plusarg_long("align_period", 16);

  // The table stays enabled after its checked run
  bit     sequencer_keep_running = 0;

  // Slot in which an EPOCH_LENGTH write reached the bus, or -1
  longint grid_cut_slot = -1;

  // An accepted epoch length drops the merged slots of the old numbering,
  // and the new one has none until O + E + 5. The slot after the write is
  // decided around the accept, so it is left free either way.
  function automatic bit merged_slot(longint slot, int group);
    longint offset;
    if (grid_cut_slot >= 0 && slot > grid_cut_slot && reference.epoch_origin <= grid_cut_slot) return 0;
    offset = slot - 5 - longint'(group) - reference.epoch_origin;
    return offset >= reference.epoch_length && offset % reference.epoch_length == 0;
  endfunction

  function automatic bit either_merged_slot(longint slot);
    return merged_slot(slot, 0) || merged_slot(slot, 1);
  endfunction

  // First pair at or after each period boundary with no merged slot of
  // either group, whether group 2 is enabled or not
  function automatic longint window_start(longint boundary);
    longint first;
    first = boundary;
    while (either_merged_slot(first) || either_merged_slot(first + 1)) first++;
    return first;
  endfunction

  function automatic bit hub_window_slot(longint slot);
    longint first;
    for (longint boundary = slot - slot % align_period_setting; boundary >= 0 &&
         boundary > slot - 3 * align_period_setting; boundary -= align_period_setting) begin
      first = window_start(boundary);
      if (slot == first || slot == first + 1) return 1;
    end
    return 0;
  endfunction

  // The link management slot: the first slot after a hub align window that
  // is neither a merged slot nor in a window
  function automatic bit management_slot(longint slot);
    longint next;
    for (longint boundary = slot - slot % align_period_setting; boundary >= 0 &&
         boundary > slot - 3 * align_period_setting; boundary -= align_period_setting) begin
      next = window_start(boundary) + 2;
      while (either_merged_slot(next) || hub_window_slot(next)) next++;
      if (slot == next) return 1;
    end
    return 0;
  endfunction

  // A trigger may take any slot but the merged slots of both groups, the
  // hub's align windows, which carry align frames, and the management slot
  function automatic bit trigger_slot_free(longint slot);
    return !either_merged_slot(slot) && !management_slot(plant == "management" ? slot - 1 : slot);
  endfunction

  longint window_errors;

  for (genvar i = 0; i < N; i++) begin : trigger_watch
    always @(link[i].hub_out.frame_event) begin
      model_pkg::line_frame_t frame;
      longint slot;
      longint fire;
      frame = link[i].hub_out.last_frame;
      if (watch_slots && reference.t0_known && frame.flags == 8'h00) begin
        slot = reference.slot_at(longint'(frame.first_bit_ps));
        if (frame.type_byte[6:0] == 7'h03) begin
          fire = longint'(frame.timestamp);
          if (!trigger_slot_free(slot)) begin
            blocked_triggers++;
            fail($sformatf("crate %0d: trigger for bit %0d in slot %0d, a %s slot", i, fire, slot,
                           either_merged_slot(slot) ? "merged" : "management"));
          end
          if (!trigger_slot_of.exists(fire)) trigger_slot_of[fire] = slot;
          else if (trigger_slot_of[fire] != slot)
            fail($sformatf("crate %0d: trigger for bit %0d in slot %0d, other ports in slot %0d", i, fire, slot,
                           trigger_slot_of[fire]));
          if (i == 0) trigger_frames_seen++;
        end
        if (i == 0 && slot >= watch_from_slot && slot <= watch_to_slot) begin
          if (frame.type_byte[6:0] == 7'h01 && trigger_slot_free(slot) && !hub_window_slot(slot)) idle_free_slots++;
          // Hub align windows start at the first clear pair at or after a
          // slot number that is a multiple of ALIGN_PERIOD, the rule that a
          // hub below us relies on
          if ((frame.type_byte[6:0] == 7'h08) != hub_window_slot(slot)) begin
            window_errors++;
            if (window_errors <= 4)
              fail($sformatf("slot %0d carries a %02h frame, but the window rule puts %s align window there", slot,
                             frame.type_byte, hub_window_slot(slot) ? "an" : "no"));
          end
        end
      end
    end
  end

  task automatic require_sequencer();
`ifndef HUB_SEQUENCER
    fail("the trigger sequencer is not in this design, so this test cannot run");
    finish_test();
`endif
  endtask

  // Load a table into the shadow bank, commit it a few epochs ahead and
  // enable reading. Returns the first epoch read from the new bank.
  task automatic load_sequencer_table(output longint active);
    longint commit;
    logic [31:0] value;
    phy.batch_clear();
    foreach (table_slots[k]) begin
      phy.batch_add(8'h02, 16'(32'h2000 + 4 * k), {8'h00, 8'(table_bits[k]), 16'(table_slots[k])});
      phy.batch_add(8'h02, 16'(32'h2001 + 4 * k), 32'h5E00_0000 + 32'(k));
      phy.batch_add(8'h02, 16'(32'h2002 + 4 * k), 32'(seed & 16'hFFFF));
    end
    phy.batch_add(8'h02, SEQ_SHADOW_LENGTH, 32'(table_slots.size()));
    phy.batch_run();
    // The bank of an epoch is fixed when its first slot is read, LEAD slots
    // ahead, so the commit must land before that
    commit = reference.current_epoch() + (SEQ_LEAD_SLOTS + reference.epoch_length - 1) / reference.epoch_length + 6;
    phy.batch_clear();
    phy.batch_add(8'h02, SEQ_COMMIT_EPOCH_LO, 32'(commit));
    phy.batch_add(8'h02, SEQ_COMMIT_EPOCH_HI, 32'(commit >> 32));
    phy.batch_add(8'h02, SEQ_COMMIT, 1);
    phy.batch_add(8'h02, SEQ_CONTROL, 1);
    phy.batch_run();
    #((commit + 2 - reference.current_epoch()) * reference.epoch_length * SLOT_PS);
    read(SEQ_ACTIVE_EPOCH, value);
    active = longint'(value);
    $display("%0t INFO sequencer table of %0d entries committed for epoch %0d, active from %0d", $time,
             table_slots.size(), commit, active);
    if (active != commit) fail($sformatf("SEQ_ACTIVE_EPOCH %0d, commit was %0d", active, commit));
  endtask

  // Run the table for a number of epochs and check every trigger it fired
  task automatic run_sequencer_table(int count);
    longint active;
    longint first_epoch;
    longint fire_slot;
    logic [31:0] sent_before;
    logic [31:0] missed_before;
    logic [31:0] skipped_before;
    logic [31:0] value;
    longint expected;
    load_sequencer_table(active);
    first_epoch = reference.current_epoch() + (SEQ_LEAD_SLOTS + reference.epoch_length - 1) / reference.epoch_length
                  + 1;
    if (first_epoch < active) first_epoch = active;
    // Counters are read before the first checked epoch's entries are read
    fire_slot = reference.epoch_origin + reference.epoch_length * first_epoch - SEQ_LEAD_SLOTS - 2;
    if (reference.slot_start(fire_slot) > $time) #(reference.slot_start(fire_slot) - $time);
    read(SEQ_TABLE_SENT, sent_before);
    read(SEQ_TABLE_MISSED, missed_before);
    read(SEQ_SKIPPED, skipped_before);
    trigger_fire_bits.delete();
    for (longint e = first_epoch; e < first_epoch + count; e++)
      foreach (table_slots[k])
        if (table_slots[k] < reference.epoch_length) begin
          fire_slot = reference.epoch_origin + reference.epoch_length * e + table_slots[k];
          trigger_fire_bits.push_back(fire_slot * FRAME_BITS + table_bits[k] + (plant == "table_fire" ? 2 : 0));
        end
    expected = longint'(trigger_fire_bits.size());
    watch_from_slot = reference.epoch_origin + reference.epoch_length * first_epoch;
    watch_to_slot = watch_from_slot + reference.epoch_length * count - 1;
    idle_free_slots = 0;
    window_errors = 0;
    watch_slots = 1;
    run_epochs(count);
    check_fires(live_links);
    if (!sequencer_keep_running) write(SEQ_CONTROL, 0);
    read(SEQ_TABLE_SENT, value);
    $display("RESULT sequencer: %0d table triggers checked, %0d sent, free slots without a trigger %0d, window misplacements %0d",
             expected, value - sent_before, idle_free_slots, window_errors);
    if (longint'(value - sent_before) < expected)
      fail($sformatf("SEQ_TABLE_SENT grew by %0d over %0d expected triggers", value - sent_before, expected));
    read(SEQ_TABLE_MISSED, value);
    if (value != missed_before) fail($sformatf("%0d table triggers missed", value - missed_before));
    read(SEQ_SKIPPED, value);
    if (value != skipped_before) fail($sformatf("%0d table entries skipped", value - skipped_before));
  endtask

  // R2: table triggers for every free slot while merged frames flow, with
  // one latency for every merged frame
  task automatic test_sequencer_slots();
    require_sequencer();
    bring_up(0);
    if (align_period_setting != 16) write(16'h0005, 32'(align_period_setting));
    run_epochs(2);
    snapshot(0);
    table_slots.delete();
    table_bits.delete();
    // As many triggers per epoch as the free slots carry on average
    for (int r = 0; r < triggers_per_epoch(); r++) begin
      table_slots.push_back(r);
      table_bits.push_back((37 * r + 11) % 160);
    end
    run_sequencer_table(epochs);
    snapshot(1);
    check_counters(~live_links);
  endtask

  // C2: one table trigger per epoch at the shortest epoch, with an align
  // period that walks the window across every position of the epoch
  task automatic test_sequencer_blocked();
    require_sequencer();
    bring_up(0);
    write(16'h0005, 32'(align_period_setting));
    run_epochs(2);
    snapshot(0);
    table_slots.delete();
    table_bits.delete();
    table_slots.push_back(int'(plusarg_long("table_slot", 1)));
    table_bits.push_back(int'(plusarg_long("table_bit", 100)));
    run_sequencer_table(epochs);
    snapshot(1);
    check_counters(~live_links);
  endtask
  // ======== End of trigger sequencer ========

  // ======== Link monitor: retraining alone and last good delays ========

  localparam int LINK_TOTAL_DOWNS = 16'h16;
  localparam int LINK_TOTAL_ACCEPTED = 16'h10;

  event   recable_event;
  int     recable_crate;
  longint recable_ps;

  // All three cables of one crate change together, so its asymmetry holds
  for (genvar i = 0; i < N; i++) begin : recable
    always @(recable_event)
      if (recable_crate == i) begin
        link[i].fclk_cable.set_delay(cable_fclk_ps[i] + recable_ps);
        link[i].txd_cable.set_delay(cable_txd_ps[i] + recable_ps);
        link[i].rxd_cable.set_delay(cable_rxd_ps[i] + recable_ps);
        cable_fclk_ps[i] += recable_ps;
        cable_txd_ps[i] += recable_ps;
        cable_rxd_ps[i] += recable_ps;
      end
  end

  task automatic read_link_words(int crate, output logic [31:0] words[4]);
    phy.batch_clear();
    phy.batch_add(8'h01, link_register(crate, 3), 0);
    phy.batch_add(8'h01, link_register(crate, 4), 0);
    phy.batch_add(8'h01, link_register(crate, 5), 0);
    phy.batch_add(8'h01, link_register(crate, 6), 0);
    phy.batch_run();
    for (int k = 0; k < 4; k++) words[k] = phy.batch_data[k];
  endtask

  task automatic read_totals(int offset, output logic [31:0] totals[N]);
    phy.batch_clear();
    for (int i = 0; i < N; i++) phy.batch_add(8'h01, link_register(i, offset), 0);
    phy.batch_run();
    for (int i = 0; i < N; i++) totals[i] = phy.batch_data[i];
  endtask

  task automatic require_monitor(string what);
`ifndef HUB_MONITOR
    fail($sformatf("the link monitor is not in this design, so this is not checked: %s", what));
`endif
  endtask

  // A dropped link retrains alone over a longer cable while the others keep
  // merging, and reports its old delays beside the new ones. A clk_link
  // reset then counts as a drop of every link, which keeps each link's
  // delays from before it.
  task automatic test_retrain_alone();
    int victim;
    logic [31:0] words[4];
    logic [31:0] downs_before[N];
    logic [31:0] downs_after[N];
    logic [31:0] accepted_before[N];
    logic [31:0] accepted_after[N];
    longint old_round_trip;
    longint old_one_way;
    longint before_reset_round_trip[N];
    longint before_reset_one_way[N];
    bring_up(0);
    run_epochs(2);
    snapshot(0);
    victim = int'(plusarg_long("victim", 2));
    old_round_trip = trained_round_trip[victim];
    old_one_way = trained_one_way[victim];
    read_totals(LINK_TOTAL_DOWNS, downs_before);

    $display("%0t INFO crate %0d drops and comes back over a cable %0d ps longer", $time, victim, 3000);
    reference.set_live(victim, 0);
    apply(victim, APPLY_MUTE, 20 * SLOT_PS, 0);
    recable_crate = victim;
    recable_ps = 3000;
    -> recable_event;
    #1;
    wait_us(10);
    wait_links_up(8'hFF);
    reference.set_live(victim, 1);
    reference.set_unsure(victim, 0);
    check_link_delays(8'(1 << victim), 0);
    read_link_words(victim, words);
    $display("RESULT crate %0d round trip %0d, last good %0d (before the drop %0d), one way %0d, last good %0d (%0d)",
             victim, words[0], words[2], old_round_trip, words[1], words[3], old_one_way);
    if (longint'(words[2]) != old_round_trip + (plant == "last_good" ? 1 : 0))
      fail($sformatf("crate %0d: LAST_GOOD_ROUND_TRIP %0d, before the drop %0d", victim, words[2], old_round_trip));
    if (longint'(words[3]) != old_one_way)
      fail($sformatf("crate %0d: LAST_GOOD_ONE_WAY %0d, before the drop %0d", victim, words[3], old_one_way));
    if (longint'(words[0]) - old_round_trip < 40)
      fail($sformatf("crate %0d: ROUND_TRIP %0d does not show the 3 ns longer cable (before %0d)", victim, words[0],
                     old_round_trip));
    run_epochs(epochs);
    snapshot(1);
    reference.expect_retrain(victim, longint'(snapshot_time[0]), longint'(snapshot_time[1]));
    check_counters(~live_links | 8'(1 << victim));
    read_totals(LINK_TOTAL_DOWNS, downs_after);
    require_monitor("TOTAL_DOWNS");
`ifdef HUB_MONITOR
    for (int i = 0; i < N; i++)
      if (downs_after[i] - downs_before[i] != (i == victim ? 1 : 0))
        fail($sformatf("crate %0d: TOTAL_DOWNS grew by %0d over one drop of crate %0d", i,
                       downs_after[i] - downs_before[i], victim));
`endif

    // clk_link reset alone: every link keeps its delays as last good
    for (int i = 0; i < N; i++) begin
      read_link_words(i, words);
      before_reset_round_trip[i] = longint'(words[0]);
      before_reset_one_way[i] = longint'(words[1]);
    end
    read_totals(LINK_TOTAL_ACCEPTED, accepted_before);
    $display("%0t INFO clk_link reset alone", $time);
    domain_reset(1);
    reach_hub();
    write_asymmetries();
    wait_links_up(8'hFF);
    go_live();
    enable_results();
    for (int i = 0; i < N; i++) begin
      read_link_words(i, words);
      if (longint'(words[0]) != before_reset_round_trip[i] || longint'(words[1]) != before_reset_one_way[i])
        fail($sformatf("crate %0d: delays %0d, %0d after the clk_link reset, %0d, %0d before", i, words[0], words[1],
                       before_reset_round_trip[i], before_reset_one_way[i]));
      if (longint'(words[2]) != before_reset_round_trip[i] || longint'(words[3]) != before_reset_one_way[i])
        fail($sformatf("crate %0d: last good delays %0d, %0d after the clk_link reset, the delays before it %0d, %0d",
                       i, words[2], words[3], before_reset_round_trip[i], before_reset_one_way[i]));
    end
    read_totals(LINK_TOTAL_DOWNS, downs_before);
    read_totals(LINK_TOTAL_ACCEPTED, accepted_after);
    require_monitor("the totals across a clk_link reset");
`ifdef HUB_MONITOR
    for (int i = 0; i < N; i++) begin
      if (downs_before[i] != downs_after[i])
        fail($sformatf("crate %0d: TOTAL_DOWNS went from %0d to %0d over a clk_link reset", i, downs_after[i],
                       downs_before[i]));
      if (accepted_after[i] <= accepted_before[i])
        fail($sformatf("crate %0d: TOTAL_ACCEPTED went from %0d to %0d over a clk_link reset", i,
                       accepted_before[i], accepted_after[i]));
    end
`endif
    run_epochs(epochs);
  endtask
  // ======== End of link monitor ========

  // ======== Registers and the epoch grid across one domain's reset ========

  localparam int LINK_RETRAINS = 16'h0B;

  // The grid at the pins changes at an origin at least 64 slots after the
  // setting reaches the time base
  task automatic wait_grid(longint length, string when);
    for (int k = 0; k < 400 && (reference.epoch_length != length || reference.origin_pending); k++)
      #(SLOT_PS);
    if (reference.epoch_length != length || reference.origin_pending)
      fail($sformatf("%s: the pins still show epochs of %0d slots, expected %0d", when, reference.epoch_length,
                     length));
  endtask

  // CONTROL and EPOCH_LENGTH against the grid and results enable at the
  // pins and in every crate
  task automatic check_settings(longint length, bit results, string when);
    logic [31:0] control;
    logic [31:0] epoch_register;
    phy.batch_clear();
    phy.batch_add(8'h01, 16'h0003, 0);
    phy.batch_add(8'h01, 16'h0004, 0);
    phy.batch_run();
    control = phy.batch_data[0];
    epoch_register = phy.batch_data[1];
    $display("RESULT %s: CONTROL %08h EPOCH_LENGTH %0d, pins %0d slots from origin %0d", when, control,
             epoch_register, reference.epoch_length, reference.epoch_origin);
    if (longint'(epoch_register) != length)
      fail($sformatf("%s: EPOCH_LENGTH reads %0d, expected %0d", when, epoch_register, length));
    if (control[1] !== results)
      fail($sformatf("%s: CONTROL reads %08h, expected results enable %0b", when, control, results));
    if (reference.epoch_length != longint'(epoch_register))
      fail($sformatf("%s: EPOCH_LENGTH reads %0d, the pins show epochs of %0d slots", when, epoch_register,
                     reference.epoch_length));
    for (int i = 0; i < N; i++) begin
      if (!live_links[i]) continue;
      if (crate_epoch_length[i] != reference.epoch_length || crate_epoch_origin[i] != reference.epoch_origin)
        fail($sformatf("%s: crate %0d runs epochs of %0d slots from %0d, the pins %0d from %0d", when, i,
                       crate_epoch_length[i], crate_epoch_origin[i], reference.epoch_length,
                       reference.epoch_origin));
      if (crate_results_enabled[i] != control[1])
        fail($sformatf("%s: crate %0d has results enable %0b, CONTROL reads %08h", when, i,
                       crate_results_enabled[i], control));
    end
  endtask

  // One link is retrained on request, so that its toggle is odd. A clk_sys
  // reset alone must then return the registers to their defaults, bring the
  // time base and the crates to the default grid with results off, and
  // retrain nothing. A clk_rgmii_rx reset alone must change none of it.
  task automatic test_reset_state();
    int          victim;
    longint      length;
    logic [31:0] retrains_before[N];
    logic [31:0] retrains_after[N];
    logic [31:0] downs[N];
    logic [31:0] value;
    victim = int'(plusarg_long("victim", 5));
    length = longint'(epoch_length_setting);
    if (length == longint'(EPOCH_LENGTH_DEFAULT))
      fail("reset_state needs an epoch length other than the default");
    require_monitor("retrain requests across a clk_sys reset");
    bring_up(0);
    run_epochs(2);
    check_settings(length, 1, "before the resets");

    // Retrain request
    read_totals(LINK_RETRAINS, retrains_before);
    $display("%0t INFO retrain request for crate %0d", $time, victim);
    reference.set_live(victim, 0);
    write(link_register(victim, 1), 32'h3);
    wait_us(10);
    wait_links_up(8'hFF);
    reference.set_live(victim, 1);
    reference.set_unsure(victim, 0);
    apply(victim, APPLY_CLEAR_LOGS, 0, 0);
    read_totals(LINK_RETRAINS, retrains_after);
    for (int i = 0; i < N; i++)
      if (retrains_after[i] - retrains_before[i] != (i == victim ? 1 : 0))
        fail($sformatf("crate %0d: RETRAINS grew by %0d over a retrain request for crate %0d", i,
                       retrains_after[i] - retrains_before[i], victim));
    run_epochs(2);

    // clk_sys alone
    $display("%0t INFO clk_sys reset alone", $time);
    domain_reset(0);
    write_asymmetries();
    wait_grid(plant == "grid_sys" ? length : longint'(EPOCH_LENGTH_DEFAULT), "after a clk_sys reset alone");
    check_settings(longint'(EPOCH_LENGTH_DEFAULT), 0, "after a clk_sys reset alone");
    retrains_before = retrains_after;
    read_totals(LINK_RETRAINS, retrains_after);
    read_totals(LINK_TOTAL_DOWNS, downs);
    read(16'h0002, value);
    $display("RESULT after a clk_sys reset alone: STATUS %08h, crate %0d RETRAINS %0d, before %0d", value, victim,
             retrains_after[victim], retrains_before[victim]);
    if (value[15:8] != 8'hFF) fail($sformatf("STATUS %08h after a clk_sys reset alone, links not all up", value));
    for (int i = 0; i < N; i++) begin
      if (retrains_after[i] - retrains_before[i] != (plant == "retrain_repeat" && i == victim ? 1 : 0))
        fail($sformatf("crate %0d: RETRAINS grew by %0d over a clk_sys reset alone", i,
                       retrains_after[i] - retrains_before[i]));
      if (downs[i] != 0)
        fail($sformatf("crate %0d: TOTAL_DOWNS reads %0d after a clk_sys reset alone", i, downs[i]));
    end

    wait_links_up(8'hFF);
    go_live();

    // clk_rgmii_rx alone leaves everything
    $display("%0t INFO registered epoch length and results again, then clk_rgmii_rx reset alone", $time);
    write(16'h0004, 32'(length));
    wait_grid(length, "after EPOCH_LENGTH was written again");
    enable_results();
    run_epochs(2);
    domain_reset(2);
    run_epochs(1);
    check_settings(length, 1, "after a clk_rgmii_rx reset alone");
    run_epochs(epochs);
  endtask

  // A clk_link reset alone in mid-traffic, with a STATUS read sent during
  // it. The registers must keep their values, and the time base must take
  // the registered epoch length and results enable again without a write.
  task automatic test_link_reset_state();
    longint      length;
    int unsigned merged_before;
    length = longint'(epoch_length_setting);
    if (length == longint'(EPOCH_LENGTH_DEFAULT))
      fail("link_reset_state needs an epoch length other than the default");
    bring_up(0);
    run_epochs(2);
    check_settings(length, 1, "before the reset");
    $display("%0t INFO clk_link reset alone with a STATUS read sent during it", $time);
    read_status_in_reset = 1;
    domain_reset(1);
    read_status_in_reset = 0;
    $display("RESULT read sent during a clk_link reset alone: STATUS %08h, LINK_STATE of crate 0 %08h, rst_link %b at the read",
             status_in_reset, link_state_in_reset[0], rst_link_at_status_read);
`ifndef HUB_NETLIST
    if (rst_link_at_status_read !== 1'b0)
      fail("the STATUS read sent during a clk_link reset was carried out before the reset ended");
`endif
    if (status_in_reset[15:8] != (plant == "status_in_reset" ? 8'hFF : 8'h00) || status_in_reset[0] !== 1'b1)
      fail($sformatf("STATUS reads %08h after a clk_link reset, expected every crate link down and the PLL locked",
                     status_in_reset));
    reach_hub();
    wait_links_up(8'hFF);
    go_live();
    check_link_delays(status_word[15:8], 1);
    wait_grid(plant == "grid_link" ? longint'(EPOCH_LENGTH_DEFAULT) : length, "after a clk_link reset alone");
    check_settings(length, 1, "after a clk_link reset alone");
    merged_before = reference.merged_epochs;
    reference.enable_merge_checks(reference.current_epoch() + 3);
    run_epochs(epochs + 4);
    $display("RESULT %0d merged epochs checked after the clk_link reset without a register write",
             reference.merged_epochs - merged_before);
    if (reference.merged_epochs - merged_before < longint'(epochs))
      fail("no merged frames after a clk_link reset alone, although CONTROL kept results enabled");
  endtask
  // ======== End of registers across a reset ========

  // ======== Frame history ========
  // The frames seen at the pins are logged by crate and epoch, and every
  // history entry must match one of them at its fixed tick in the slot.

  localparam logic [15:0] HIST_CONTROL = 16'h0500;
  localparam logic [15:0] HIST_COMMAND = 16'h0501;
  localparam logic [15:0] HIST_STATUS = 16'h0502;
  localparam logic [15:0] HIST_TOTAL = 16'h0508;
  localparam logic [15:0] HIST_HELD = 16'h0509;
  localparam logic [15:0] HIST_DROPS = 16'h050B;
  localparam logic [15:0] HIST_READ_ENTRY = 16'h0510;

  // Frames at the pins by crate and slot, so that an entry is found across
  // an origin change, where epoch numbers repeat: {group, epoch, payload}
  // for results, {group, mask, epoch, payload} for merged frames
  bit     history_watch;
  logic [96:0]  result_seen[N][longint];
  logic [96:0]  merged_seen[N][longint];

  for (genvar i = 0; i < N; i++) begin : history_watch_port
    always @(link[i].hub_in.frame_event) begin
      model_pkg::line_frame_t frame;
      longint slot;
      frame = link[i].hub_in.last_frame;
      if (history_watch && reference.t0_known && frame.flags == 8'h00 &&
          (frame.type_byte[6:0] == 7'h42 || frame.type_byte[6:0] == 7'h45)) begin
        slot = reference.slot_at(longint'(frame.first_bit_ps) - tb_reference_pkg::GRID_PS +
                                 tb_reference_pkg::RECEIVE_DELAY_MAX_PS / 2);
        result_seen[i][slot] = {frame.type_byte[6:0] == 7'h45, frame.timestamp, frame.payload};
      end
    end
    always @(link[i].hub_out.frame_event) begin
      model_pkg::line_frame_t frame;
      frame = link[i].hub_out.last_frame;
      if (history_watch && reference.t0_known && frame.flags == 8'h00 &&
          (frame.type_byte[6:0] == 7'h04 || frame.type_byte[6:0] == 7'h09))
        merged_seen[i][reference.slot_at(longint'(frame.first_bit_ps))] =
            {frame.type_byte[6:0] == 7'h09, frame.timestamp, frame.payload};
    end
  end

  task automatic require_history();
`ifndef HUB_HISTORY
    fail("the frame history is not in this design, so this test cannot run");
    finish_test();
`endif
  endtask

  longint history_checked;
  longint history_invalid;
  longint result_tick_offset;
  longint merged_tick_offset;
  longint history_by_group[2][2];
  longint history_after_change[2];
  longint history_change_slot;

  // One entry against the frames seen at the pins. A result from crate
  // frame n carries tick 40 n + 146 to 149, a merged frame for transmit
  // slot m tick 40 m - 18 to -15, each one value throughout the run. The
  // top bit of the time field is the group.
  function automatic void check_history_entry(longint number, logic [31:0] word[5]);
    int crate;
    int group;
    longint slot;
    longint ticks;
    longint offset;
    logic [47:0] timestamp;
    logic [47:0] payload;
    logic [96:0] seen;
    logic [96:0] seen_merged;
    if (!word[0][31]) begin
      history_invalid++;
      return;
    end
    history_checked++;
    crate = int'(word[0][26:24]);
    group = int'(word[0][29]) ^ (plant == "history_group" ? 1 : 0);
    ticks = longint'({word[0][10:0], word[1]});
    timestamp = {word[2][31:16], word[3]};
    payload = {word[2][15:0], word[4]};
    history_by_group[word[0][28]][group]++;
    if (!word[0][28]) begin
      slot = (ticks - 127) / 40;
      if (!result_seen[crate].exists(slot)) begin
        fail($sformatf("history entry %0d: result of crate %0d for epoch %0d at tick %0d was never seen at the pins",
                       number, crate, timestamp, ticks));
        return;
      end
      seen = result_seen[crate][slot];
      if (group != int'(seen[96]) || timestamp != seen[95:48] || payload != seen[47:0])
        fail($sformatf("history entry %0d: group %0d result %012h/%012h, crate %0d sent group %0d %012h/%012h",
                       number, group + 1, timestamp, payload, crate, seen[96] + 1, seen[95:48], seen[47:0]));
      offset = ticks - 40 * slot + (plant == "history_time" ? 4 : 0);
      if (result_tick_offset < 0) result_tick_offset = offset;
      if (offset < 146 || offset > 148 || offset != result_tick_offset)
        fail($sformatf("history entry %0d: result time %0d is tick %0d of its slot pattern, first %0d", number,
                       ticks, offset, result_tick_offset));
    end else begin
      slot = (ticks + 39) / 40;
      if (!merged_seen[crate].exists(slot)) begin
        fail($sformatf("history entry %0d: merged frame of crate %0d for epoch %0d at tick %0d was never seen at the pins",
                       number, crate, timestamp[39:0], ticks));
        return;
      end
      seen_merged = merged_seen[crate][slot];
      if (group != int'(seen_merged[96]) || timestamp != seen_merged[95:48] || payload != seen_merged[47:0])
        fail($sformatf("history entry %0d: group %0d merged frame %012h/%012h, the pins saw group %0d %012h/%012h",
                       number, group + 1, timestamp, payload, seen_merged[96] + 1, seen_merged[95:48],
                       seen_merged[47:0]));
      offset = 40 * slot - ticks;
      if (merged_tick_offset < 0) merged_tick_offset = offset;
      if (offset < 18 || offset > 20 || offset != merged_tick_offset)
        fail($sformatf("history entry %0d: merged time %0d is %0d ticks before its slot, first %0d", number, ticks,
                       offset, merged_tick_offset));
    end
    if (history_change_slot >= 0 && slot > history_change_slot) history_after_change[group]++;
  endfunction

  // Read entries from a given number on, twelve per datagram
  task automatic read_history(longint first, longint count);
    logic [31:0] word[5];
    longint number;
    int take;
    number = first;
    while (number < first + count) begin
      take = first + count - number > 12 ? 12 : int'(first + count - number);
      phy.batch_clear();
      phy.batch_add(8'h02, HIST_READ_ENTRY, 32'(number));
      for (int k = 0; k < take; k++)
        for (int w = 0; w < 5; w++) phy.batch_add(8'h01, 16'(32'h0511 + w), 0);
      phy.batch_run();
      for (int k = 0; k < take; k++) begin
        for (int w = 0; w < 5; w++) word[w] = phy.batch_data[1 + 5 * k + w];
        check_history_entry(number + k, word);
      end
      number += take;
    end
  endtask

  // A capture of a run, read back while it runs and in full after it
  // stops, against the frames seen at the pins. A register read takes about
  // 0.5 us, so the capture selects two sources and a long epoch, which the
  // readout can follow.
  localparam logic [15:0] HIST_SELECT = 16'h0503;

  task automatic test_history();
    logic [31:0] total;
    logic [31:0] held;
    logic [31:0] value;
    logic [15:0] selection;
    longint read_so_far;
    longint stop_at;
    int sources;
    bit origin_change;
    require_history();
    bring_up(0);
    run_epochs(2);
    history_watch = 1;
    history_checked = 0;
    history_invalid = 0;
    result_tick_offset = -1;
    merged_tick_offset = -1;
    history_by_group = '{'{0, 0}, '{0, 0}};
    history_after_change = '{0, 0};
    history_change_slot = -1;
    origin_change = plusarg_long("history_origin_change", 0) != 0;
    selection = 16'(plusarg_long("history_select", 16'h2008));
    sources = $countones(selection);
    // Frames that reach the pins before the arm are in the logs too, so
    // every entry finds its frame
    run_epochs(1);
    write(HIST_CONTROL, 0);
    write(HIST_SELECT, 32'(selection));
    write(HIST_COMMAND, 1);
    stop_at = $time + longint'(epochs) * reference.epoch_length * SLOT_PS;

    // Readout during capture, following the writer
    read_so_far = 0;
    while ($time < stop_at) begin
      // An origin change half way through: results off, a new length, and
      // results on again, with both groups when they run
      if (origin_change && history_change_slot < 0 && $time > stop_at - longint'(epochs) * reference.epoch_length * SLOT_PS / 2) begin
        reference.merge_checks = 0;
        write(16'h0003, group2_run ? 32'h4 : 32'h0);
        write(16'h0004, 32'(reference.epoch_length == 32 ? 24 : 32));
        write(16'h0003, group2_run ? 32'h6 : 32'h2);
        wait_grid(reference.epoch_length == 32 ? 24 : 32, "after the origin change in the capture");
        history_change_slot = reference.epoch_origin;
        reference.enable_merge_checks(0);
        if (group2_run) reference.set_group2(1, 0, 1);
        $display("%0t INFO origin change during the capture, epochs of %0d slots from slot %0d", $time,
                 reference.epoch_length, reference.epoch_origin);
        stop_at = $time + longint'(epochs) * reference.epoch_length * SLOT_PS / 2;
      end
      read(HIST_TOTAL, total);
      if (longint'(total) - read_so_far > 6144) begin
        fail($sformatf("HIST_TOTAL reads %0d during a short capture", total));
        break;
      end
      read_history(read_so_far, longint'(total) - read_so_far);
      read_so_far = longint'(total);
    end
    $display("%0t INFO %0d history entries read during the capture", $time, read_so_far);
    write(HIST_COMMAND, 2);
    read(HIST_STATUS, value);
    if (value[1:0] != 2'd3) fail($sformatf("HIST_STATUS %08h is not done after a stop", value));
    read(HIST_TOTAL, total);
    read(HIST_HELD, held);
    if (held != total) fail($sformatf("HIST_HELD %0d, HIST_TOTAL %0d without wrap", held, total));
    if (longint'(total) - read_so_far <= 6144) read_history(read_so_far, longint'(total) - read_so_far);
    read(HIST_DROPS, value);
    if (value != 0) fail($sformatf("HIST_DROPS reads %0d", value));
    $display("RESULT history: %0d entries, %0d checked, %0d invalid, result tick %0d, merged %0d ticks before the slot",
             total, history_checked, history_invalid, result_tick_offset, merged_tick_offset);
    $display("RESULT history by group: results %0d and %0d, merged %0d and %0d, after the origin change %0d and %0d",
             history_by_group[0][0], history_by_group[0][1], history_by_group[1][0], history_by_group[1][1],
             history_after_change[0], history_after_change[1]);
    if (group2_run && (history_by_group[0][1] == 0 || history_by_group[1][1] == 0))
      fail("no group-2 result or merged entry in the history");
    if (origin_change && (history_after_change[0] == 0 || group2_run && history_after_change[1] == 0))
      fail("no history entry of each group after the origin change");
    // Every selected source gives one frame per epoch
    if (history_invalid != 0) fail($sformatf("%0d held entries read as invalid", history_invalid));
    if (history_checked < longint'(sources) * (longint'(epochs) - 1))
      fail($sformatf("only %0d entries from %0d sources over %0d epochs", history_checked, sources, epochs));
    history_watch = 0;
  endtask
  // ======== End of frame history ========

  // ======== Accesses to every unit after a reset ========
  // The read that follows each reset also reaches one register of every
  // unit. A unit in the design must answer it as mapped and carried out,
  // with its reset value where the interface gives one.

  task automatic access_units_after_reset();
    logic [15:0] address[$];
    bit          present[$];
    address = '{16'h0051, 16'h0060, 16'h0080, 16'h00A0, 16'h0200, 16'h0400, 16'h0500};
`ifdef HUB_MDIO
    present.push_back(1);
`else
    present.push_back(0);
`endif
    present.push_back(1);
`ifdef HUB_UPSTREAM
    present.push_back(1);
    present.push_back(1);
`else
    present.push_back(0);
    present.push_back(0);
`endif
`ifdef HUB_MONITOR
    present.push_back(1);
`else
    present.push_back(0);
`endif
`ifdef HUB_SEQUENCER
    present.push_back(1);
`else
    present.push_back(0);
`endif
`ifdef HUB_HISTORY
    present.push_back(1);
`else
    present.push_back(0);
`endif
    // The clock registers at 0x0060 come with the upstream port
    present[1] = present[2];
    phy.batch_clear();
    foreach (address[k]) phy.batch_add(8'h01, address[k], 0);
    phy.batch_run();
    foreach (address[k]) begin
      if (present[k] && phy.batch_status[k][7:6] != 2'b10)
        fail($sformatf("read of %04h after a reset answered with status %02h", address[k], phy.batch_status[k]));
      // MDIO not busy, sequencer and history disabled
      if (present[k] && (address[k] == 16'h0051 || address[k] == 16'h0400) && phy.batch_data[k][0] !== 1'b0)
        fail($sformatf("%04h reads %08h after a reset", address[k], phy.batch_data[k]));
    end
  endtask
  // ======== End of accesses to every unit ========

  // ======== MDIO ========
  // The PHY model takes the hub's own MDIO data and enable and resolves the
  // line with the board's pull-up, and the testbench drives that line onto
  // phy_mdio whenever the hub lets go of it. The netlist keeps neither name,
  // so its build leaves the pin without a PHY.
`ifndef HUB_NETLIST
  localparam logic [4:0]  MDIO_PHY_ADDRESS = 5'd3;
  localparam logic [15:0] MDIO_REQUEST = 16'h0050;
  localparam logic [15:0] MDIO_STATUS = 16'h0051;
  localparam logic [15:0] MDIO_REJECTS = 16'h0052;
  localparam logic [1:0]  MDIO_WRITE = 2'b01;
  localparam logic [1:0]  MDIO_READ = 2'b10;
  localparam longint      MDC_HALF_PS = 256_000;
  localparam longint      MDIO_FRAME_PS = 65 * 2 * MDC_HALF_PS;
  localparam longint      MDIO_TOLERANCE_PS = 100;

  wire mdio_line;

  model_mdio_phy #(.PHY_ADDRESS(MDIO_PHY_ADDRESS)) mdio_phy (
      .mdc(phy_mdc),
      .station_out(dut.phy_mdio_out),
      .station_enable(dut.phy_mdio_oe),
      .line(mdio_line)
  );

  assign phy_mdio = dut.phy_mdio_oe ? 1'bz : mdio_line;

  // Pin monitor. A frame runs from the hub taking the line to the 65th fall
  // of MDC, the idle bit included, and the line is sampled at every rise.
  bit          mdio_watch;
  bit          mdio_in_frame;
  int          mdio_rises;
  int          mdio_falls;
  logic [64:0] mdio_bits;
  logic [64:0] mdio_expected[$];
  longint      mdio_frames_seen;
  longint      mdio_frame_start;
  longint      mdio_frame_end;
  longint      mdio_data_update;
  longint      mdc_rise_ps;
  longint      mdc_fall_ps;
  longint      mdio_change_ps;
  bit          mdio_changed;
  longint      mdc_half_expected;
  longint      mdc_period_min, mdc_period_max;
  longint      mdc_high_min, mdc_high_max;
  longint      mdc_low_min, mdc_low_max;
  longint      mdc_first_rise_max;
  longint      mdio_setup_min, mdio_hold_min;
  longint      mdio_edge_offset_max;
  longint      mdio_frame_length_max;

  initial begin
    mdio_watch = 0;
    mdio_in_frame = 0;
    mdio_frames_seen = 0;
    mdio_frame_end = 0;
    mdio_data_update = 0;
    mdc_half_expected = MDC_HALF_PS - (plant == "mdio_clock" ? 1000 : 0);
    mdc_period_min = 64'h7FFF_FFFF_FFFF_FFFF;
    mdc_period_max = 0;
    mdc_high_min = 64'h7FFF_FFFF_FFFF_FFFF;
    mdc_high_max = 0;
    mdc_low_min = 64'h7FFF_FFFF_FFFF_FFFF;
    mdc_low_max = 0;
    mdc_first_rise_max = 0;
    mdio_setup_min = 64'h7FFF_FFFF_FFFF_FFFF;
    mdio_hold_min = 64'h7FFF_FFFF_FFFF_FFFF;
    mdio_edge_offset_max = 0;
    mdio_frame_length_max = 0;
  end

  function automatic bit mdio_near(longint measured, longint expected);
    return measured >= expected - MDIO_TOLERANCE_PS && measured <= expected + MDIO_TOLERANCE_PS;
  endfunction

  function automatic longint absolute(longint value);
    return value < 0 ? -value : value;
  endfunction

  // A change that the hub makes: its enable, or the pin while it drives
  function automatic void mdio_hub_change();
    longint now;
    now = longint'($time);
    if (!mdio_in_frame) begin
      if (!dut.phy_mdio_oe) return;
      if (phy_mdc !== 1'b0) fail("MDIO frame started with MDC high");
      mdio_in_frame = 1;
      mdio_frame_start = now;
      mdio_rises = 0;
      mdio_falls = 0;
      mdio_bits = '0;
    end else if (mdio_rises > 0 && now - mdc_rise_ps < mdio_hold_min) begin
      mdio_hold_min = now - mdc_rise_ps;
    end
    mdio_changed = 1;
    mdio_change_ps = now;
  endfunction

  always @(dut.phy_mdio_oe)
    if (mdio_watch) mdio_hub_change();

  always @(phy_mdio)
    if (mdio_watch && mdio_in_frame && dut.phy_mdio_oe) mdio_hub_change();

  always @(posedge phy_mdc) begin
    longint now;
    now = longint'($time);
    if (!mdio_watch) begin
    end else if (!mdio_in_frame) begin
      fail("MDC rose outside an MDIO frame");
    end else begin
      mdio_rises++;
      if (mdio_rises == 1) begin
        if (now - mdio_frame_start > mdc_first_rise_max) mdc_first_rise_max = now - mdio_frame_start;
        if (!mdio_near(now - mdio_frame_start, mdc_half_expected))
          fail($sformatf("MDC first rose %0d ps after the hub took MDIO", now - mdio_frame_start));
      end else begin
        if (now - mdc_rise_ps < mdc_period_min) mdc_period_min = now - mdc_rise_ps;
        if (now - mdc_rise_ps > mdc_period_max) mdc_period_max = now - mdc_rise_ps;
        if (now - mdc_fall_ps < mdc_low_min) mdc_low_min = now - mdc_fall_ps;
        if (now - mdc_fall_ps > mdc_low_max) mdc_low_max = now - mdc_fall_ps;
        if (!mdio_near(now - mdc_rise_ps, 2 * mdc_half_expected) || !mdio_near(now - mdc_fall_ps, mdc_half_expected))
          fail($sformatf("MDC period %0d ps, low for %0d ps", now - mdc_rise_ps, now - mdc_fall_ps));
        if (mdio_changed) begin
          if (absolute(mdio_change_ps - mdc_fall_ps) > mdio_edge_offset_max)
            mdio_edge_offset_max = absolute(mdio_change_ps - mdc_fall_ps);
          if (absolute(mdio_change_ps - mdc_fall_ps) > MDIO_TOLERANCE_PS)
            fail($sformatf("hub changed MDIO %0d ps away from the fall of MDC", mdio_change_ps - mdc_fall_ps));
        end
      end
      if (mdio_changed && now - mdio_change_ps < mdio_setup_min) mdio_setup_min = now - mdio_change_ps;
      mdio_changed = 0;
      if (mdio_rises == 65 && dut.phy_mdio_oe) fail("hub drives MDIO in the idle bit");
      mdio_bits = {mdio_bits[63:0], phy_mdio};
    end
    mdc_rise_ps = now;
  end

  always @(negedge phy_mdc) begin
    longint now;
    now = longint'($time);
    if (mdio_watch && mdio_in_frame) begin
      if (now - mdc_rise_ps < mdc_high_min) mdc_high_min = now - mdc_rise_ps;
      if (now - mdc_rise_ps > mdc_high_max) mdc_high_max = now - mdc_rise_ps;
      if (!mdio_near(now - mdc_rise_ps, mdc_half_expected))
        fail($sformatf("MDC high for %0d ps", now - mdc_rise_ps));
      mdio_falls++;
      if (mdio_falls == 64) mdio_data_update = now;
      if (mdio_falls == 65) begin
        mdio_in_frame = 0;
        mdio_frame_end = now;
        mdio_frames_seen++;
        if (now - mdio_frame_start > mdio_frame_length_max) mdio_frame_length_max = now - mdio_frame_start;
        if (!mdio_near(now - mdio_frame_start, MDIO_FRAME_PS))
          fail($sformatf("MDIO frame took %0d ps from the first drive to the last MDC fall",
                         now - mdio_frame_start));
        if (mdio_expected.size() == 0)
          fail($sformatf("MDIO frame %065b at the pins without a request", mdio_bits));
        else if (mdio_bits !== mdio_expected[0])
          fail($sformatf("MDIO frame %065b at the pins, expected %065b", mdio_bits, mdio_expected[0]));
        if (mdio_expected.size() != 0) void'(mdio_expected.pop_front());
      end
    end
    mdc_fall_ps = now;
  end

  // Host side
  logic [15:0] mdio_shadow[32];
  logic [15:0] mdio_last_read;
  bit          mdio_no_response;
  logic [31:0] mdio_last_request;
  longint      mdio_rejects;
  longint      mdio_polls;
  longint      mdio_clear_lag_max;
  int          mdio_frames_started;

  function automatic logic [31:0] mdio_word(logic [1:0] op, logic [4:0] phy_address, logic [4:0] register,
                                            logic [15:0] data);
    return {4'd0, op, phy_address, register, data};
  endfunction

  // What the line carries at the 65 rises. A read leaves the first
  // turnaround bit to the pull-up, and no PHY at the address leaves all of
  // it there.
  function automatic logic [64:0] mdio_frame_bits(logic [31:0] word);
    logic [1:0]  turnaround;
    logic [15:0] data;
    turnaround = 2'b10;
    data = word[15:0];
    if (word[27:26] == MDIO_READ && word[25:21] != MDIO_PHY_ADDRESS) begin
      turnaround = 2'b11;
      data = 16'hFFFF;
    end else if (word[27:26] == MDIO_READ) begin
      data = mdio_shadow[word[20:16]];
    end
    return {32'hFFFF_FFFF, 2'b01, word[27:26], word[25:21], word[20:16], turnaround, data, 1'b1};
  endfunction

  // Start a frame with the status read in the same datagram, so that busy
  // must already be set and the rejected flag clear
  task automatic mdio_start(logic [31:0] word);
    mdio_expected.push_back(mdio_frame_bits(word));
    mdio_frames_started++;
    phy.batch_clear();
    phy.batch_add(8'h02, MDIO_REQUEST, word);
    phy.batch_add(8'h01, MDIO_STATUS, 0);
    phy.batch_run();
    if (phy.batch_status[0] != 8'h82 || phy.batch_status[1] != 8'h81)
      fail($sformatf("MDIO request answered %02h, status read %02h", phy.batch_status[0], phy.batch_status[1]));
    if (phy.batch_data[1][1:0] != 2'b01 || phy.batch_data[1][31:16] != mdio_last_read)
      fail($sformatf("MDIO_STATUS %08h just after the request %08h", phy.batch_data[1], word));
    mdio_last_request = word;
  endtask

  // Poll MDIO_STATUS until busy clears. Busy must not read clear before the
  // frame's last MDC fall at the pins, nor set in a poll sent after it. The
  // data field holds the previous read until the 64th fall and then the new
  // one, never a mix.
  task automatic mdio_finish(logic [15:0] data_after, bit no_response, bit rejected);
    logic [31:0] status;
    longint sent;
    bit done;
    int polls;
    polls = 0;
    done = 0;
    while (!done && polls < 200) begin
      if (longint'($time) < mdio_frame_start + MDIO_FRAME_PS - 3_000_000) wait_us(2);
      sent = longint'($time);
      read(MDIO_STATUS, status);
      polls++;
      if (status[0]) begin
        if (mdio_frames_seen == longint'(mdio_frames_started) && mdio_frame_end < sent)
          fail($sformatf("MDIO_STATUS %08h busy in a poll sent %0d ps after the last MDC fall", status,
                         sent - mdio_frame_end));
      end else begin
        done = 1;
        if (mdio_frames_seen != longint'(mdio_frames_started))
          fail($sformatf("MDIO_STATUS %08h not busy before the frame's last MDC fall", status));
        else if (longint'($time) - mdio_frame_end > mdio_clear_lag_max)
          mdio_clear_lag_max = longint'($time) - mdio_frame_end;
      end
      if (status[31:16] != mdio_last_read && status[31:16] != data_after)
        fail($sformatf("MDIO_STATUS data %04h is neither the previous read %04h nor the new %04h", status[31:16],
                       mdio_last_read, data_after));
      else if (status[31:16] != mdio_last_read && (mdio_in_frame && mdio_falls < 64))
        fail($sformatf("MDIO_STATUS data %04h before the read frame ended", status[31:16]));
      else if (!status[0] && status[31:16] != data_after)
        fail($sformatf("MDIO_STATUS %08h after the frame, data %04h expected", status, data_after));
      if (!status[0] && (status[1] != rejected || status[2] != no_response))
        fail($sformatf("MDIO_STATUS %08h after the frame, rejected %0d and no response %0d expected", status,
                       rejected, no_response));
    end
    mdio_polls += polls;
    if (!done) fail("MDIO busy never cleared");
    mdio_last_read = data_after;
  endtask

  // One frame, and the PHY's view of it
  task automatic mdio_frame(logic [1:0] op, logic [4:0] phy_address, logic [4:0] register, logic [15:0] data);
    int unsigned writes;
    int unsigned reads;
    int unsigned others;
    logic [15:0] expected;
    writes = mdio_phy.writes;
    reads = mdio_phy.reads;
    others = mdio_phy.other_address;
    mdio_start(mdio_word(op, phy_address, register, data));
    if (op == MDIO_READ) begin
      expected = phy_address == MDIO_PHY_ADDRESS ? mdio_shadow[register] : 16'hFFFF;
      if (plant == "mdio_data") expected = expected + 16'd1;
      mdio_no_response = phy_address != MDIO_PHY_ADDRESS;
    end else begin
      expected = mdio_last_read;
    end
    mdio_finish(expected, mdio_no_response, 0);
    mdio_check_phy(op, phy_address, register, data, writes, reads, others);
  endtask

  task automatic mdio_check_phy(logic [1:0] op, logic [4:0] phy_address, logic [4:0] register, logic [15:0] data,
                                int unsigned writes, int unsigned reads, int unsigned others);
    bit mine;
    mine = phy_address == MDIO_PHY_ADDRESS;
    if (mine && op == MDIO_WRITE && register != 5'd2 && register != 5'd3) mdio_shadow[register] = data;
    if (mdio_phy.writes != writes + (mine && op == MDIO_WRITE ? 1 : 0) ||
        mdio_phy.reads != reads + (mine && op == MDIO_READ ? 1 : 0) || mdio_phy.other_address != others + (mine ? 0 : 1))
      fail($sformatf("PHY saw %0d writes, %0d reads and %0d frames for others, had %0d, %0d and %0d before %s",
                     mdio_phy.writes, mdio_phy.reads, mdio_phy.other_address, writes, reads, others,
                     op == MDIO_WRITE ? "a write" : "a read"));
    if (mine && op == MDIO_WRITE && (mdio_phy.last_register != register || mdio_phy.last_write_data != data))
      fail($sformatf("PHY took register %0d data %04h from a write of %04h to register %0d", mdio_phy.last_register,
                     mdio_phy.last_write_data, data, register));
    for (int r = 0; r < 32; r++)
      if (mdio_phy.registers[r] != mdio_shadow[r])
        fail($sformatf("PHY register %0d holds %04h, expected %04h", r, mdio_phy.registers[r], mdio_shadow[r]));
  endtask

  // A second request in the datagram that starts a frame, and another in
  // the middle of it, are answered but neither carried out nor queued
  task automatic mdio_requests_while_busy(logic [4:0] register, logic [15:0] data);
    int unsigned writes;
    int unsigned reads;
    int unsigned others;
    logic [31:0] word;
    logic [31:0] value;
    writes = mdio_phy.writes;
    reads = mdio_phy.reads;
    others = mdio_phy.other_address;
    word = mdio_word(MDIO_WRITE, MDIO_PHY_ADDRESS, register, data);
    mdio_expected.push_back(mdio_frame_bits(word));
    mdio_frames_started++;
    phy.batch_clear();
    phy.batch_add(8'h02, MDIO_REQUEST, word);
    phy.batch_add(8'h02, MDIO_REQUEST, mdio_word(MDIO_WRITE, MDIO_PHY_ADDRESS, register, ~data));
    phy.batch_add(8'h01, MDIO_STATUS, 0);
    phy.batch_add(8'h01, MDIO_REJECTS, 0);
    phy.batch_add(8'h01, MDIO_REQUEST, 0);
    phy.batch_run();
    if (phy.batch_status[1] != 8'h82)
      fail($sformatf("MDIO request written while busy answered %02h", phy.batch_status[1]));
    mdio_rejects++;
    if (phy.batch_data[2][1:0] != 2'b11 || phy.batch_data[3] != 32'(mdio_rejects) || phy.batch_data[4] != word)
      fail($sformatf("after a second request in one datagram MDIO_STATUS %08h, MDIO_REJECTS %0d, MDIO_REQUEST %08h",
                     phy.batch_data[2], phy.batch_data[3], phy.batch_data[4]));
    mdio_last_request = word;

    wait_us(10);
    write(MDIO_REQUEST, mdio_word(MDIO_READ, MDIO_PHY_ADDRESS, register, 16'h0000));
    mdio_rejects++;
    phy.batch_clear();
    phy.batch_add(8'h01, MDIO_STATUS, 0);
    phy.batch_add(8'h01, MDIO_REJECTS, 0);
    phy.batch_add(8'h01, MDIO_REQUEST, 0);
    phy.batch_run();
    if (phy.batch_data[0][1:0] != 2'b11 || phy.batch_data[1] != 32'(mdio_rejects) || phy.batch_data[2] != word)
      fail($sformatf("after a request in mid-frame MDIO_STATUS %08h, MDIO_REJECTS %0d, MDIO_REQUEST %08h",
                     phy.batch_data[0], phy.batch_data[1], phy.batch_data[2]));
    mdio_finish(mdio_last_read, mdio_no_response, 1);
    mdio_check_phy(MDIO_WRITE, MDIO_PHY_ADDRESS, register, data, writes, reads, others);
    read(MDIO_REJECTS, value);
    if (value != 32'(mdio_rejects)) fail($sformatf("MDIO_REJECTS %0d after the frame, %0d expected", value, mdio_rejects));
  endtask

  // Operation codes 0 and 3 are ignored: no frame, and MDIO_REQUEST keeps
  // the last request started
  task automatic mdio_ignored_operations();
    longint frames;
    logic [31:0] value;
    frames = mdio_frames_seen;
    write(MDIO_REQUEST, {4'd0, 2'b11, MDIO_PHY_ADDRESS, 5'd4, 16'h1234});
    write(MDIO_REQUEST, {4'd0, 2'b00, MDIO_PHY_ADDRESS, 5'd4, 16'h1234});
    wait_us(2);
    read(MDIO_STATUS, value);
    if (value[0] || mdio_in_frame || mdio_frames_seen != frames)
      fail($sformatf("an operation code of 0 or 3 started a frame, MDIO_STATUS %08h", value));
    read(MDIO_REQUEST, value);
    if (value != mdio_last_request)
      fail($sformatf("MDIO_REQUEST %08h after ignored operations, %08h expected", value, mdio_last_request));
  endtask
`endif

  task automatic test_mdio();
`ifdef HUB_NETLIST
    fail("the MDIO case needs the hub's own MDIO enable, which the netlist does not keep");
`elsif HUB_MDIO
    logic [31:0] value;
    logic [4:0]  picked[$];
    logic [15:0] data;
    int rounds;
    rounds = int'(plusarg_long("mdio_rounds", 1));
    bring_up(0);
    run_epochs(1);
    for (int r = 0; r < 32; r++) mdio_shadow[r] = mdio_phy.registers[r];
    mdio_last_read = 16'h0000;
    mdio_no_response = 0;
    mdio_last_request = '0;
    mdio_rejects = 0;
    mdio_polls = 0;
    mdio_clear_lag_max = 0;
    mdio_frames_started = 0;
    mdio_watch = 1;

    // Idle after start-up
    if (mdio_phy.seen_rise) fail("MDC ran before the first MDIO request");
    read(MDIO_STATUS, value);
    if (value != 0) fail($sformatf("MDIO_STATUS %08h before the first request", value));

    // Identifier, then writes and reads back. The two registers of a round
    // hold complementary data, so that a mixed read would show.
    mdio_frame(MDIO_READ, MDIO_PHY_ADDRESS, 5'd2, 16'h0000);
    for (int k = 0; k < rounds; k++) begin
      picked.delete();
      while (picked.size() < 2) begin
        logic [4:0] pick;
        pick = 5'(random_range(0, 31));
        if (pick != 5'd2 && pick != 5'd3 && (picked.size() == 0 || pick != picked[0])) picked.push_back(pick);
      end
      data = 16'(random_next());
      mdio_frame(MDIO_WRITE, MDIO_PHY_ADDRESS, picked[0], data);
      mdio_frame(MDIO_WRITE, MDIO_PHY_ADDRESS, picked[1], ~data);
      mdio_frame(MDIO_READ, MDIO_PHY_ADDRESS, picked[0], 16'h0000);
      mdio_frame(MDIO_READ, MDIO_PHY_ADDRESS, picked[1], 16'h0000);
      if (k > 0) mdio_frame(MDIO_READ, MDIO_PHY_ADDRESS, 5'd3, 16'h0000);
    end

    // Requests while busy, then frames for another address, the first of
    // which must start with the rejected flag clear
    mdio_requests_while_busy(5'd9, 16'(random_next()));
    mdio_frame(MDIO_WRITE, MDIO_PHY_ADDRESS + 5'd1, 5'd9, 16'(random_next()));
    mdio_frame(MDIO_READ, MDIO_PHY_ADDRESS + 5'd1, 5'd9, 16'h0000);
    mdio_ignored_operations();

    // Counter clear, with results left on
    write(16'h0003, 32'h0000_0102);
    read(MDIO_REJECTS, value);
    if (value != 0) fail($sformatf("MDIO_REJECTS %0d after a counter clear", value));

    run_epochs(1);
    if (mdio_expected.size() != 0) fail($sformatf("%0d MDIO frames never reached the pins", mdio_expected.size()));
    if (mdio_phy.errors != 0) fail($sformatf("the MDIO PHY model reported %0d errors", mdio_phy.errors));
    $display("RESULT mdio: %0d frames, MDC period %0d to %0d ps, high %0d to %0d ps, low %0d to %0d ps",
             mdio_frames_seen, mdc_period_min, mdc_period_max, mdc_high_min, mdc_high_max, mdc_low_min, mdc_low_max);
    $display("RESULT mdio: first rise %0d ps after the drive, frame %0d ps, MDIO setup %0d ps and hold %0d ps",
             mdc_first_rise_max, mdio_frame_length_max, mdio_setup_min, mdio_hold_min);
    $display("RESULT mdio: MDIO change at most %0d ps from the MDC fall, busy read clear at most %0d ps after it",
             mdio_edge_offset_max, mdio_clear_lag_max);
    $display("RESULT mdio: %0d status polls, %0d rejected requests, PHY delay %0d ns, %0d reads, %0d writes, %0d others",
             mdio_polls, mdio_rejects, mdio_phy.output_delay_ns, mdio_phy.reads, mdio_phy.writes,
             mdio_phy.other_address);
    if (mdio_setup_min < MDC_HALF_PS - MDIO_TOLERANCE_PS || mdio_hold_min < MDC_HALF_PS - MDIO_TOLERANCE_PS)
      fail($sformatf("MDIO setup %0d ps or hold %0d ps under 256 ns", mdio_setup_min, mdio_hold_min));
    if (mdio_frames_seen != longint'(mdio_frames_started))
      fail($sformatf("%0d MDIO frames at the pins for %0d requests started", mdio_frames_seen, mdio_frames_started));
`else
    fail("mdio_master is not in this design, so this test cannot run");
`endif
  endtask
  // ======== End of MDIO ========

  // ======== Second result group ========
  // Both groups run through the same checks at the pins. The engine-wide
  // group-2 counters are read with every snapshot while +group2 is set.

  localparam logic [15:0] SUB_COMMIT_EPOCH_LO = 16'h0010;
  localparam logic [15:0] SUB_COMMIT_EPOCH_HI = 16'h0011;
  localparam logic [15:0] SUB_COMMIT = 16'h0012;
  localparam logic [15:0] SUB_ACTIVE_EPOCH = 16'h0013;
  localparam longint CYCLE_PS = 16000;

  // Group-1 release of an epoch at the merge engine, from the pins: its
  // merged frame leaves 380 ns after the strobe, and the group-2 release
  // follows one slot later
  function automatic longint release_time(longint epoch);
    return reference.slot_start(reference.result_frame(epoch) + MERGE_OFFSET) - 380_000;
  endfunction

  // Register requests as the register bus sees them
  longint bus_write_ps[logic [15:0]];
  longint bus_read_ps[logic [15:0]];

`ifndef HUB_NETLIST
  always @(posedge dut.clk_sys)
    if (dut.registers.reg_req) begin
      if (dut.registers.reg_write) bus_write_ps[dut.registers.reg_addr] = $time;
      else bus_read_ps[dut.registers.reg_addr] = $time;
    end
`endif

  task automatic require_bus();
`ifdef HUB_NETLIST
    fail("this test times requests on the register bus, which the netlist does not keep");
    finish_test();
`endif
  endtask

  // Every live crate has group 2 as expected, and a subscribed crate has
  // received group-2 merged frames and an unsubscribed one none
  task automatic check_group2_crates(bit enabled, string when);
    for (int i = 0; i < N; i++) begin
      if (!live_links[i]) continue;
      if (crate_group2_enabled[i] != enabled || crate_results_enabled[i] != 1'b1)
        fail($sformatf("%s: crate %0d has results %0b and group 2 %0b, expected 1 and %0b", when, i,
                       crate_results_enabled[i], crate_group2_enabled[i], enabled));
      if (enabled && crate_group2_sent[i] == 0)
        fail($sformatf("%s: crate %0d sent no group-2 result", when, i));
      if (!enabled && crate_group2_sent[i] != 0)
        fail($sformatf("%s: crate %0d sent %0d group-2 results with group 2 off", when, i, crate_group2_sent[i]));
      if (enabled && table_subscribed2[i] && crate_group2_merged[i] == 0)
        fail($sformatf("%s: crate %0d is subscribed to group 2 but received no group-2 merged frame", when, i));
      if ((!enabled || !table_subscribed2[i]) && crate_group2_merged[i] != 0)
        fail($sformatf("%s: crate %0d received %0d group-2 merged frames, %s", when, i, crate_group2_merged[i],
                       enabled ? "not subscribed" : "with group 2 off"));
    end
  endtask

  task automatic clear_crate_logs();
    for (int i = 0; i < N; i++) apply(i, APPLY_CLEAR_LOGS, 0, 0);
  endtask

  task automatic wait_group2_checks();
    while (reference.current_epoch() < reference.group2_first_checked) #(SLOT_PS);
  endtask

  // Both groups with every crate taking one bit of each crate in each group;
  // with +group2_subscribed one crate can be left out of group 2
  task automatic test_group2();
    bring_up(1);
    wait_group2_checks();
    check_commit(first_commit);
    clear_crate_logs();
    snapshot(0);
    run_epochs(epochs);
    snapshot(1);
    check_counters(~live_links);
    require_no_losses("with both groups");
    check_group2_crates(1, "both groups");
    if (reference.merged2_epochs == 0) fail("no group-2 merged frame was checked");
  endtask

  // Missing, late, duplicate, early and corrupt group-2 results
  task automatic test_group2_faults();
    longint base;
    bring_up(1);
    run_epochs(3);
    snapshot(0);
    reference.verbose = 1;
    base = reference.current_epoch() + 3;
    if (base <= reference.group2_first_checked) base = reference.group2_first_checked + 1;
    apply(1, APPLY_GROUP2_DROP, base, 0);
    apply(2, APPLY_GROUP2_LATE, base, 0);
    apply(3, APPLY_GROUP2_DUPLICATE, base + 1, 0);
    apply(4, APPLY_GROUP2_AHEAD, base + 1, 9);
    apply(5, APPLY_GROUP2_CORRUPT, base + 2, 0);
    reference.expected_rx_errors[5]++;
    reference.planted_rx_errors[5]++;
    $display("%0t INFO group-2 faults from epoch %0d: crate 1 missing, 2 late, 3 duplicate, 4 early, 5 CRC", $time,
             base);
    while (reference.current_epoch() < base + 5) #(SLOT_PS);
    reference.verbose = 0;
    snapshot(1);
    check_counters(~live_links);
    for (int k = 0; k < 4; k++)
      if (group2_after[k] == group2_before[k]) fail($sformatf("group-2 counter %0d did not count its fault", k));
    if (counters_after[2][1] == counters_before[2][1]) fail("crate 2: LATE_COUNT missed the late group-2 result");
    if (counters_after[3][2] == counters_before[3][2])
      fail("crate 3: DUPLICATE_COUNT missed the duplicate group-2 result");
    if (counters_after[4][3] == counters_before[4][3]) fail("crate 4: EARLY_COUNT missed the early group-2 result");
    snapshot(0);
    run_epochs(epochs);
    snapshot(1);
    require_no_losses("after the group-2 faults");
  endtask

  // A commit armed in each clk_sys cycle from before the group-1 release of
  // an epoch to after its group-2 release. Banks A and B differ in every
  // group, so each merged frame shows its bank, and both groups of an epoch
  // must come from one bank. The swap follows the group-1 release only.
  task automatic test_group2_commit();
    logic [8:0] first[N][48];
    logic [8:0] first2[N][48];
    logic [8:0] second[N][48];
    logic [8:0] second2[N][48];
    logic [7:0] subscribed_first;
    logic [7:0] subscribed_second;
    logic [31:0] value;
    longint latency;
    longint epoch;
    longint aim;
    longint armed;
    longint sent;
    longint target_ps;
    longint commit_margin_ps;
    longint offset;
    int rounds;
    int hits[int];
    int first_cycle;
    int last_cycle;
    int expect_bank;
    int swapped[int];
    require_bus();
    rounds = int'(plusarg_long("commit_rounds", 1));
    first_cycle = -3;
    last_cycle = 23;
    bring_up(1);
    run_epochs(6);
    check_commit(first_commit);
    first = table_entries;
    first2 = table_entries2;
    subscribed_first = table_subscribed2;

    // Bank B into the shadow bank
    make_table(2);
    make_table2(2);
    second = table_entries;
    second2 = table_entries2;
    subscribed_second = subscribed_first & 8'h7F;
    table_subscribed2 = subscribed_second;
    write_table();
    write_table2();
    if (plant == "bank") reference.set_banks(first, second, second2, first2, subscribed_first, subscribed_second);
    else reference.set_banks(first, second, first2, second2, subscribed_first, subscribed_second);
    run_epochs(2);

    // Write latency to the register bus
    bus_write_ps.delete();
    aim = $time;
    write(SUB_COMMIT_EPOCH_HI, 0);
    if (!bus_write_ps.exists(SUB_COMMIT_EPOCH_HI)) begin
      fail("the register bus never showed the write");
      return;
    end
    latency = bus_write_ps[SUB_COMMIT_EPOCH_HI] - aim;
    $display("%0t INFO a register write reaches the bus %0d ps after it is sent", $time, latency);

    expect_bank = 1;
    commit_margin_ps = 4_000_000;
    for (int r = 0; r < rounds; r++)
      for (int target = first_cycle; target <= last_cycle; target++) begin
        // The next epoch whose group-1 release leaves room for the write
        epoch = reference.current_epoch();
        // $time is unsigned, so a negative cycle number is kept out of any
        // expression that holds it
        target_ps = longint'(target) * CYCLE_PS;
        while (release_time(epoch) + target_ps - latency < longint'($time) + commit_margin_ps) epoch++;
        sent = $time;
        write(SUB_COMMIT_EPOCH_LO, 32'(epoch));
        if (longint'($time) - sent + 2_000_000 > commit_margin_ps) commit_margin_ps = longint'($time) - sent + 2_000_000;
        aim = release_time(epoch) + target_ps + CYCLE_PS / 2 - latency;
        if (aim < longint'($time)) begin
          $display("%0t INFO commit for cycle %0d of epoch %0d missed its time, tried again", $time, target, epoch);
          target--;
          continue;
        end
        if (aim > longint'($time)) #(aim - longint'($time));
        bus_write_ps.delete();
        write(SUB_COMMIT, 1);
        if (!bus_write_ps.exists(SUB_COMMIT)) begin
          fail("the register bus never showed the commit");
          continue;
        end
        armed = bus_write_ps[SUB_COMMIT];
        offset = (armed - release_time(epoch) + CYCLE_PS * 64 + CYCLE_PS / 2) / CYCLE_PS - 64;
        latency += (armed - (aim + latency)) / 4;
        hits[int'(offset)] = hits.exists(int'(offset)) ? hits[int'(offset)] + 1 : 1;

        // Both groups of epochs up to epoch + 2 are out after its slot n + 7
        while (reference.current_slot() < reference.result_frame(epoch + 2) + 8) #(SLOT_PS);
        read(SUB_ACTIVE_EPOCH, value);
        read(SUB_COMMIT, status_word);
        $display("COMMIT armed %0d cycles from the group-1 release of epoch %0d, SUB_ACTIVE_EPOCH %0d", offset, epoch,
                 value);
        if (status_word[0]) fail($sformatf("commit armed for epoch %0d still pending", epoch));
        // Three cycles either side of the group-1 release are left to the
        // delay from the bus to the engine, which the pins cannot show
        if (plant == "commit") value++;
        if (offset <= -4 && longint'(value) != epoch || offset >= 4 && longint'(value) != epoch + 1 ||
            longint'(value) != epoch && longint'(value) != epoch + 1)
          fail($sformatf("commit armed %0d cycles after the group-1 release of epoch %0d took effect from epoch %0d",
                         offset, epoch, value));
        swapped[int'(offset)] = longint'(value) == epoch + 1;
        if (reference.epoch_bank_seen[0].exists(longint'(value)) &&
            reference.epoch_bank_seen[0][longint'(value)] != expect_bank)
          fail($sformatf("epoch %0d, the first of the new bank, was built from bank %0d", value,
                         reference.epoch_bank_seen[0][longint'(value)]));
        expect_bank = 1 - expect_bank;
      end
    // Host writes reach the bus on one clk_sys parity against the release,
    // so each pair of cycles between the releases must be hit
    for (int k = 0; k <= 19; k += 2)
      if (!hits.exists(k) && !hits.exists(k + 1))
        fail($sformatf("no commit was armed in cycles %0d and %0d between the releases", k, k + 1));
    $display("RESULT commit sweep: %0d cycles hit, %0d bank mismatches", hits.size(), reference.bank_mismatches);
    foreach (swapped[k]) $display("COMMIT cycle %0d swaps at the %s epoch", k, swapped[k] ? "next" : "same");
  endtask

  // CONTROL bit 2 changes only in a write that finds results disabled
  task automatic expect_control(logic [31:0] expected, string when);
    logic [31:0] value;
    read(16'h0003, value);
    if (plant == "control") expected ^= 32'h4;
    $display("RESULT %s: CONTROL %08h", when, value);
    if (value[2:1] != expected[2:1]) fail($sformatf("%s: CONTROL reads %08h, expected %08h", when, value, expected));
  endtask

  // Every live crate takes the results key within a bound. A crate uses
  // the group-2 bit only with results enabled.
  function automatic bit crate_settled(int i, bit results, bit group2);
    return crate_results_enabled[i] == results && (!results || crate_group2_enabled[i] == group2);
  endfunction

  task automatic wait_crates(bit results, bit group2, string when);
    bit done;
    done = 0;
    for (int k = 0; k < 400 && !done; k++) begin
      done = 1;
      for (int i = 0; i < N; i++)
        if (live_links[i] && !crate_settled(i, results, group2)) done = 0;
      if (!done) #(SLOT_PS);
    end
    if (!done)
      for (int i = 0; i < N; i++)
        if (live_links[i] && !crate_settled(i, results, group2))
          fail($sformatf("%s: crate %0d has results %0b and group 2 %0b after 400 slots, expected %0b and %0b", when,
                         i, crate_results_enabled[i], crate_group2_enabled[i], results, group2));
  endtask

  // Group 2 on and off, and a change refused while results are enabled
  task automatic test_group2_enable();
    group2_run = 0;
    bring_up(1);
    run_epochs(6);
    check_commit(first_commit);
    group2_run = 1;
    reference.set_group2(0, 0, 0);
    table_subscribed2 = group2_subscribed;
    make_table2(1);
    write_table();
    write_table2();
    group2_tables = 1;
    commit_table(4, first_commit);
    run_epochs(6);
    check_commit(first_commit);
    expect_control(32'h2, "results on");

    // Refused while results are enabled: results stay on, group 2 off
    write(16'h0003, 32'h6);
    expect_control(32'h2, "group 2 written with results enabled");
    clear_crate_logs();
    run_epochs(epochs);
    wait_crates(1, 0, "group 2 refused");
    check_group2_crates(0, "group 2 refused");

    // Results off, then both on
    reference.merge_checks = 0;
    write(16'h0003, 32'h0);
    wait_crates(0, 0, "results off");
    write(16'h0003, 32'h6);
    expect_control(32'h6, "both groups on");
    reference.enable_merge_checks(reference.current_epoch() + 3);
    group2_in_force();
    wait_crates(1, 1, "both groups on");
    wait_group2_checks();
    clear_crate_logs();
    snapshot(0);
    run_epochs(epochs);
    snapshot(1);
    check_counters(~live_links);
    check_group2_crates(1, "both groups on");

    // Clearing bit 2 with results on is refused too, while the rest applies
    write(16'h0003, 32'h2);
    expect_control(32'h6, "group 2 cleared with results enabled");
    reference.merge_checks = 0;
    write(16'h0003, 32'h0);
    expect_control(32'h4, "results off, group 2 kept");
    wait_crates(0, 0, "results off, group 2 kept");

    // Results on without group 2
    write(16'h0003, 32'h2);
    expect_control(32'h2, "group 1 alone");
    reference.set_group2(0, reference.current_epoch() + 2, 0);
    reference.enable_merge_checks(reference.current_epoch() + 3);
    wait_crates(1, 0, "group 1 alone");
    run_epochs(2);
    clear_crate_logs();
    run_epochs(epochs);
    check_group2_crates(0, "group 1 alone");
  endtask

  // A reset of clk_sys or clk_link alone that starts after the group-1
  // release of an epoch and ends before its group-2 release, with an access
  // timed to reach the bus in the first cycle after it
  task automatic test_group2_resets();
    int domain;
    longint latency;
    longint epoch;
    longint start;
    longint length;
    longint sent;
    logic answered;
    require_bus();
    domain = int'(plusarg_long("reset_domain", 0));
    length = 10 * CYCLE_PS;
    bring_up(1);
    run_epochs(2);
    check_commit(first_commit);

    bus_read_ps.delete();
    sent = $time;
    read(16'h0000, status_word);
    latency = bus_read_ps.exists(16'h0000) ? bus_read_ps[16'h0000] - sent : 1_000_000;
    epoch = reference.current_epoch() + 1;
    while (release_time(epoch) + 4 * CYCLE_PS + length - latency < $time + 1_000_000) epoch++;
    start = release_time(epoch) + 4 * CYCLE_PS;
    $display("%0t INFO %s reset alone from %0d ps after the group-1 release of epoch %0d for %0d ps", $time,
             domain == 0 ? "clk_sys" : "clk_link", start - release_time(epoch), epoch, length);
    if (start - latency + length < longint'($time)) fail("no time left to time the access after the reset");
    while (longint'($time) < start + length - latency) #(CYCLE_PS / 4);
    fork
      begin
        if (start > longint'($time)) #(start - longint'($time));
        reference.hold = 1;
        reference.hold_follows_grid = domain == 0;
        if (domain == 0) force dut.rst_sys = 1'b1;
        else begin
`ifndef HUB_NETLIST
          force dut.clocks.link_set = 1'b1;
          force dut.clocks.port_set = '1;
`endif
          -> line_reset_event;
        end
        #(length);
        release dut.rst_sys;
`ifndef HUB_NETLIST
        release dut.clocks.link_set;
        release dut.clocks.port_set;
`endif
        if (domain == 1) -> line_reset_event;
      end
    join_none
    bus_read_ps.delete();
    phy.batch_clear();
    phy.batch_add(8'h01, 16'h0000, 0);
    phy.batch_send(1'b0, answered);
    $display("RESULT access after the reset: answered %0b, reached the bus %0d ps after the reset ended", answered,
             bus_read_ps.exists(16'h0000) ? bus_read_ps[16'h0000] - (start + length) : -1);
    if (answered && phy.batch_data[0] != 32'h5054_4844)
      fail($sformatf("ID read in the first cycle after the reset returned %08h", phy.batch_data[0]));
    read(16'h0000, status_word);
    if (status_word != 32'h5054_4844) fail($sformatf("ID read after the reset returned %08h", status_word));
    access_units_after_reset();
    #(2 * SLOT_PS);
    if (domain == 0) reference.stop_merge();
    else reference.restart();
    reference.hold = 0;
    reference.hold_follows_grid = 0;

    // Both groups merge again once results and tables are set again
    if (domain == 1) reach_hub();
    write_asymmetries();
    wait_links_up(8'hFF);
    go_live();
    check_link_delays(status_word[15:8], 1);
    enable_results();
    write_table();
    write_table2();
    commit_table(4, first_commit);
    while (reference.current_epoch() <= reference.group2_first_checked + 1) #(SLOT_PS);
    check_commit(first_commit);
    clear_crate_logs();
    snapshot(0);
    run_epochs(epochs);
    snapshot(1);
    check_counters(~live_links);
    require_no_losses("after the reset");
    check_group2_crates(1, "after the reset");
  endtask

  // Early group-2 results held across an origin change must be emptied:
  // crates 3 and 5 send the result of epoch base + 6 in the group-2 frame of
  // base, and crate 3 drops its own result for base + 6 in the new numbering
  task automatic test_group2_restart();
    longint base;
    longint origin_before;
    bring_up(1);
    while (reference.current_epoch() < reference.group2_first_checked) #(SLOT_PS);
    run_epochs(1);
    snapshot(0);
    base = reference.current_epoch() + 1;
    apply(3, APPLY_GROUP2_AHEAD, base, 6);
    apply(5, APPLY_GROUP2_AHEAD, base, 6);
    apply(3, APPLY_GROUP2_DROP, base + 6, 0);
    while (reference.current_slot() < reference.result_frame(base) + 4) #(SLOT_PS);
    if (!reference.held2[3].exists(base + 6) || !reference.held2[5].exists(base + 6))
      fail($sformatf("the early group-2 results for epoch %0d were not taken", base + 6));
    origin_before = reference.epoch_origin;
    reference.merge_checks = 0;
    write(16'h0003, 32'h4);
    write(16'h0004, 32'd8);
    write(16'h0003, 32'h6);
    #(130 * SLOT_PS);
    if (reference.epoch_origin == origin_before || reference.epoch_length != 8)
      fail($sformatf("the epoch grid is still %0d slots from %0d", reference.epoch_length, reference.epoch_origin));
    reference.enable_merge_checks(0);
    reference.set_group2(1, 0, 1);
    $display("%0t INFO new origin %0d", $time, reference.epoch_origin);
    while (reference.current_epoch() < base + 8) #(SLOT_PS);
    snapshot(1);
    check_counters(~live_links);
    for (int i = 0; i < N; i++)
      if (counters_after[i][2] != counters_before[i][2])
        fail($sformatf("crate %0d: DUPLICATE_COUNT grew by %0d across the restart", i,
                       counters_after[i][2] - counters_before[i][2]));
    if (group2_after[2] != group2_before[2])
      fail($sformatf("G2_DUPLICATE_COUNT grew by %0d across the restart", group2_after[2] - group2_before[2]));
    if (group2_after[0] == group2_before[0])
      fail($sformatf("G2_ABSENT_COUNT never counted crate 3, which dropped its group-2 result for epoch %0d",
                     base + 6));
    check_group2_crates(1, "after the origin change");
  endtask

  // A link drop that starts between the two result frames of an epoch: the
  // group-1 result is out, the group-2 result is lost, and the link retrains
  task automatic test_group2_link_drop();
    int victim;
    longint epoch;
    victim = int'(plusarg_long("victim", 2));
    bring_up(1);
    while (reference.current_epoch() < reference.group2_first_checked) #(SLOT_PS);
    run_epochs(1);
    snapshot(0);
    epoch = reference.current_epoch() + 2;
    apply(victim, APPLY_DROP_AT_FRAME, reference.result_frame(epoch) + 1, 20 * SLOT_PS);
    while (reference.current_slot() < reference.result_frame(epoch)) #(SLOT_PS);
    reference.set_live(victim, 0);
    while (reference.current_slot() < reference.result_frame(epoch) + 4) #(SLOT_PS);
    $display("RESULT crate %0d last results before the drop: epoch %0d and group-2 epoch %0d, drop at epoch %0d", victim,
             crate_last_result[victim][0], crate_last_result[victim][1], epoch);
    if (crate_last_result[victim][0] != epoch || crate_last_result[victim][1] != epoch - 1)
      fail($sformatf("crate %0d did not drop between its two result frames of epoch %0d", victim, epoch));
    wait_us(10);
    wait_links_up(8'hFF);
    reference.set_live(victim, 1);
    reference.set_unsure(victim, 0);
    apply(victim, APPLY_CLEAR_LOGS, 0, 0);
    check_link_delays(8'(1 << victim), 0);
    run_epochs(epochs);
    snapshot(1);
    reference.expect_retrain(victim, longint'(snapshot_time[0]), longint'(snapshot_time[1]));
    check_counters(~live_links | 8'(1 << victim));
    clear_crate_logs();
    snapshot(0);
    run_epochs(epochs);
    snapshot(1);
    check_counters(~live_links);
    require_no_losses("after the retrain");
    check_group2_crates(1, "after the retrain");
  endtask

  // Pings keep flowing on every live port. A trained port pings every 256
  // slots, so a short phase waits for one up to three ping periods.
  task automatic check_pings(longint pings_before[N], string when);
    bit waiting;
    waiting = 1;
    for (int k = 0; k < 768 && waiting; k++) begin
      waiting = 0;
      for (int i = 0; i < N; i++)
        if (live_links[i] && ping_count[i] == pings_before[i]) waiting = 1;
      if (waiting) #(SLOT_PS);
    end
    for (int i = 0; i < N; i++)
      if (live_links[i] && (ping_count[i] == pings_before[i] || plant == "pings"))
        fail($sformatf("%s: no ping to crate %0d within 768 slots", when, i));
  endtask

  // Table triggers in every free slot that the schedule leaves on average:
  // both merged slots, and the window pair and the management slot in every
  // align period
  function automatic int triggers_per_epoch();
    longint capacity;
    capacity = ((reference.epoch_length - 2) * align_period_setting - 3 * reference.epoch_length) /
               align_period_setting;
    return capacity < 1 ? 1 : int'(capacity);
  endfunction

  task automatic fill_table();
    table_slots.delete();
    table_bits.delete();
    for (int r = 0; r < triggers_per_epoch(); r++) begin
      table_slots.push_back(r);
      table_bits.push_back((37 * r + 11) % 160);
    end
  endtask

  // G1: drift through several eye changes and a retrain of one link at a
  // short epoch, with and without group 2, triggers in every free slot
  task automatic test_group2_drift();
    int victim;
    longint pings_before[N];
    longint delays_before[N];
    longint duration;
    logic [31:0] value;
    logic [7:0] checked_links;
    require_sequencer();
    victim = int'(plusarg_long("victim", 2));
    bring_up(1);
    if (align_period_setting != 16) write(16'h0005, 32'(align_period_setting));
    if (group2_run)
      while (reference.current_epoch() < reference.group2_first_checked) #(SLOT_PS);
    run_epochs(2);
    snapshot(0);
    fill_table();
    for (int i = 0; i < N; i++) begin
      pings_before[i] = ping_count[i];
      delays_before[i] = return_delay_count[i];
    end
    duration = (drift_ps * 1_000_000) / (drift_rate > 0 ? drift_rate : 1);
    for (int i = 0; i < N; i += 3) if (i != victim) apply(i, APPLY_DRIFT, drift_rate, 0);
    for (int i = 1; i < N; i += 3) if (i != victim) apply(i, APPLY_DRIFT, -drift_rate, 0);
    checked_links = live_links;
    live_links[victim] = 0;
    spread_check = 0;
    fork
      begin
        #(duration / 3);
        $display("%0t INFO crate %0d drops and retrains during the drift", $time, victim);
        reference.set_live(victim, 0);
        apply(victim, APPLY_MUTE, 20 * SLOT_PS, 0);
      end
    join_none
    run_sequencer_table(int'(duration / (reference.epoch_length * SLOT_PS)) + 1);
    for (int i = 0; i < N; i++) apply(i, APPLY_DRIFT, 0, 0);
    wait_links_up(8'hFF);
    live_links = checked_links;
    reference.set_live(victim, 1);
    reference.set_unsure(victim, 0);
    apply(victim, APPLY_CLEAR_LOGS, 0, 0);
    run_epochs(4);
    snapshot(1);
    reference.expect_retrain(victim, longint'(snapshot_time[0]), longint'(snapshot_time[1]));
    check_counters(~live_links | 8'(1 << victim));
    for (int i = 0; i < N; i++)
      if (i != victim && (ping_count[i] - pings_before[i]) * 2 * 256 * SLOT_PS < duration)
        fail($sformatf("crate %0d had %0d pings over %0d us of drift, under half of one per 256 slots", i,
                       ping_count[i] - pings_before[i], duration / 1_000_000));
    check_link_delays(8'hFF, 0);
    for (int i = 0; i < N; i++) begin
      read(link_register(i, 10), value);
      $display("RESULT crate %0d eye changes %0d, pings %0d, return-delay frames %0d", i, value,
               ping_count[i] - pings_before[i], return_delay_count[i] - delays_before[i]);
      if (i != victim && (i % 3) != 2 && drift_ps >= 2 * BIT_PS && value == 0)
        fail($sformatf("crate %0d made no eye change over %0d ps of drift", i, drift_ps));
    end
    for (int i = 0; i < N; i++) pings_before[i] = ping_count[i];
    snapshot(0);
    run_epochs(epochs);
    snapshot(1);
    require_no_losses("after the drift and the retrain");
    check_pings(pings_before, "after the drift");
  endtask

  // G2 and full rate: table triggers in every free slot at E = 4 with both
  // groups, then a results disable, an origin change and results on again
  // while the triggers run. Nothing is dropped, each group has one latency,
  // and every crate takes each change.
  task automatic test_group2_full_rate();
    longint pings_before[N];
    longint length;
    require_sequencer();
    bring_up(1);
    if (align_period_setting != 16) write(16'h0005, 32'(align_period_setting));
    while (reference.current_epoch() < reference.group2_first_checked) #(SLOT_PS);
    run_epochs(2);
    fill_table();
    for (int i = 0; i < N; i++) pings_before[i] = ping_count[i];
    snapshot(0);
    sequencer_keep_running = 1;
    run_sequencer_table(epochs);
    snapshot(1);
    check_counters(~live_links);
    require_no_losses("at full rate with both groups");
    check_pings(pings_before, "at full rate");

    // Changes while the table keeps every free slot busy
    for (int i = 0; i < N; i++) pings_before[i] = ping_count[i];
    length = reference.epoch_length == 4 ? 5 : 4;
    reference.merge_checks = 0;
    write(16'h0003, 32'h4);
    wait_crates(0, 0, "results disabled at full rate");
`ifndef HUB_NETLIST
    bus_write_ps.delete();
`endif
    write(16'h0004, 32'(length));
`ifndef HUB_NETLIST
    if (!bus_write_ps.exists(16'h0004)) fail("the register bus never showed the EPOCH_LENGTH write");
    else grid_cut_slot = reference.slot_at(bus_write_ps[16'h0004]);
`endif
    wait_grid(length, "origin change at full rate");
    check_settings(length, 0, "origin change at full rate");
    write(16'h0003, 32'h6);
    wait_crates(1, 1, "both groups again at full rate");
    reference.enable_merge_checks(reference.current_epoch() + 3);
    group2_in_force();
    write(SEQ_CONTROL, 0);
    sequencer_keep_running = 0;
    check_pings(pings_before, "during the changes");
    while (reference.current_epoch() < reference.group2_first_checked) #(SLOT_PS);

    // Full rate again at the new length
    fill_table();
    clear_crate_logs();
    for (int i = 0; i < N; i++) pings_before[i] = ping_count[i];
    snapshot(0);
    sequencer_keep_running = 1;
    run_sequencer_table(epochs);
    snapshot(1);
    check_counters(~live_links);
    require_no_losses("at full rate after the origin change");
    check_pings(pings_before, "after the origin change");
    write(SEQ_CONTROL, 0);
    sequencer_keep_running = 0;
    check_group2_crates(1, "after the origin change");
  endtask
  // ======== End of second result group ========

  // ======== Results enable after results off ========
  // The slot and tick in which the time base took the last results enable
`ifndef HUB_NETLIST
  longint enable_slot = -1;
  int     enable_tick = -1;

  always @(posedge dut.timing.results_enable) begin
    enable_slot = longint'(dut.timing.slot);
    enable_tick = int'(dut.timing.slot_tick);
  end
`endif

  // Crate 0 takes one bit of each crate in its first eight lanes of each
  // group and 0 in the others
  logic [8:0] enable_selects[2][48];

  task automatic write_crate0_selects();
    for (int g = 0; g < 2; g++) begin
      phy.batch_clear();
      for (int j = 0; j < 48; j++) begin
        enable_selects[g][j] = j >= N ? 9'd511 : g == 0 ? 9'(j * 48 + 47 - j) : 9'(j * 48 + (j * 11 + 5) % 48);
        phy.batch_add(8'h02, 16'(32'h1000 + 32'h400 * g + j), 32'(enable_selects[g][j]));
      end
      if (g == 1) phy.batch_add(8'h02, 16'h0015, 32'hFF);
      phy.batch_run();
    end
  endtask

  // ABSENT_COUNT and EARLY_COUNT of every crate, then G2_ABSENT_COUNT and
  // G2_EARLY_COUNT
  task automatic read_loss_counters(output logic [31:0] values[2 * N + 2]);
    phy.batch_clear();
    for (int i = 0; i < N; i++) begin
      phy.batch_add(8'h01, 16'(16'h0018 + i), 0);
      phy.batch_add(8'h01, 16'(16'h0030 + i), 0);
    end
    phy.batch_add(8'h01, 16'h0039, 0);
    phy.batch_add(8'h01, 16'h003C, 0);
    phy.batch_run();
    for (int k = 0; k < 2 * N + 2; k++) values[k] = phy.batch_data[k];
  endtask

  // Write CONTROL in slot n0 + 5 of epoch e0 and check the merged frames
  // of e0 + 1, the first epoch whose results the crates return. Each
  // crate's key 0x03 goes out a few slots after the write, well before
  // frame n0 + E.
  longint enable_latency_ps;

  task automatic enable_and_check(logic [31:0] control, longint e0, string when);
    longint n0;
    longint e1;
    longint n1;
    logic [31:0] losses_before[2 * N + 2];
    logic [31:0] losses_after[2 * N + 2];
    logic [47:0] care;
    logic [47:0] expected;
    bit group2;
    group2 = control[2];
    n0 = reference.result_frame(e0);
    e1 = e0 + 1;
    n1 = reference.result_frame(e1);
    read_loss_counters(losses_before);
    if (reference.current_slot() > n0)
      fail($sformatf("%s: epoch %0d result frame %0d already past before the write", when, e0, n0));
    while ($time < reference.slot_start(n0 + 5) + SLOT_PS / 2 - enable_latency_ps) #(1000);
    for (int i = 0; i < N; i++) watched_seen[i] = '{0, 0};
    watched_epoch = e1;
    reference.enable_merge_checks(e1);
    reference.set_group2(group2, e1, e1);
    write(16'h0003, control);
`ifndef HUB_NETLIST
    $display("%0t INFO %s: CONTROL %0h taken in slot %0d tick %0d, n0 + %0d for epoch %0d", $time, when, control,
             enable_slot, enable_tick, enable_slot - n0, e0);
    if (enable_slot < n0 + 5 || enable_slot > n0 + 8)
      fail($sformatf("%s: CONTROL taken in slot %0d, not in n0 + 5 to n0 + 8 of epoch %0d", when, enable_slot, e0));
`endif
    while (reference.current_slot() < n1 + 8) #(SLOT_PS);

    // Merged frames of e1 on every port, with crate 0's subscribed bits
    for (int g = 0; g < (group2 ? 2 : 1); g++) begin
      string masks;
      bit masks_right;
      masks = "";
      masks_right = 1;
      for (int i = 0; i < N; i++) begin
        masks = {masks, watched_seen[i][g] ? $sformatf(" %02h", watched_mask[i][g]) : " --"};
        if (!watched_seen[i][g] || watched_mask[i][g] != 8'hFF) masks_right = 0;
      end
      $display("%0t INFO %s: masks of group %0d for epoch %0d on crates 0 to 7:%s", $time, when, g + 1, e1, masks);
      if (!masks_right)
        fail($sformatf("%s: merged frames of group %0d for epoch %0d carry masks%s on crates 0 to 7, expected ff on each",
                       when, g + 1, e1, masks));
      expected = reference.expected_payload(enable_selects[g], e1, g, 8'hFF, 8'h00, care);
      if (!watched_seen[0][g] || care != 48'hFFFF_FFFF_FFFF || watched_payload[0][g] != expected)
        fail($sformatf("%s: crate 0 merged frame of group %0d for epoch %0d carries %012h, expected %012h (known bits %012h)",
                       when, g + 1, e1, watched_payload[0][g], expected, care));
    end
    watched_epoch = -1;

    // No result counted early, no source counted absent
    read_loss_counters(losses_after);
    for (int k = 0; k < 2; k++) begin
      string names[2] = '{"ABSENT_COUNT", "EARLY_COUNT"};
      string growth;
      bit grown;
      growth = "";
      grown = 0;
      for (int i = 0; i < N; i++) begin
        growth = {growth, $sformatf(" %0d", losses_after[2 * i + k] - losses_before[2 * i + k])};
        if (losses_after[2 * i + k] != losses_before[2 * i + k]) grown = 1;
      end
      if (grown)
        fail($sformatf("%s: %s grew by%s on crates 0 to 7, expected 0", when, names[k], growth));
    end
    if (losses_after[2 * N] != losses_before[2 * N])
      fail($sformatf("%s: G2_ABSENT_COUNT grew by %0d", when, losses_after[2 * N] - losses_before[2 * N]));
    if (losses_after[2 * N + 1] != losses_before[2 * N + 1])
      fail($sformatf("%s: G2_EARLY_COUNT grew by %0d", when, losses_after[2 * N + 1] - losses_before[2 * N + 1]));
  endtask

  // Results enabled after results have been off since the time base
  // started, at E = 16 from an origin taken while the links train, and
  // enabled again after more than 7 epochs off
  task automatic test_results_enable();
    logic [31:0] first_control;
    logic [31:0] second_control;
    longint e0;
    first_control = 32'(plusarg_long("first_control", 2));
    second_control = 32'(plusarg_long("second_control", 6));
    // A one-write datagram reaches the time base about 2,064 ns after it
    // is sent, so it is sent that long before the middle of slot n0 + 5
    enable_latency_ps = plusarg_long("enable_latency_ps", 2_064_000);
    reach_hub();
    write(16'h0004, 32'(epoch_length_setting));
    write_asymmetries();
    write_crate0_selects();
    wait_links_up(8'hFF);
    go_live();
    while (reference.epoch_length != longint'(epoch_length_setting) || reference.current_epoch() < 0) #(SLOT_PS);
    phy.batch_clear();
    phy.batch_add(8'h02, 16'h0010, 32'(reference.current_epoch() + 1));
    phy.batch_add(8'h02, 16'h0011, 0);
    phy.batch_add(8'h02, 16'h0012, 1);
    phy.batch_run();

    e0 = reference.current_epoch() + 1;
    if (e0 < 10) e0 = 10;
    enable_and_check(first_control, e0, "first enable");

    // Off for more than 7 epochs past the last release
    reference.merge_checks = 0;
    write(16'h0003, 0);
    e0 = reference.current_epoch() + 8;
    enable_and_check(second_control, e0, "enable after 8 epochs off");
  endtask
  // ======== End of results enable ========

  // Run and verdict
  initial begin
    #2;
    case (test_name)
      "basic": test_basic();
      "triggers": test_triggers();
      "reserved_slots": test_reserved_slots();
      "resets": test_resets();
      "faults": test_faults();
      "subscription": test_subscription();
      "drift": test_drift();
      "full_rate": test_full_rate();
      "upstream_resets": test_upstream_resets();
      "parent_loss": test_parent_loss();
      "parent_drift": test_parent_drift();
      "sequencer_slots": test_sequencer_slots();
      "sequencer_blocked": test_sequencer_blocked();
      "retrain_alone": test_retrain_alone();
      "reset_state": test_reset_state();
      "link_reset_state": test_link_reset_state();
      "history": test_history();
      "mdio": test_mdio();
      "restart_flush": test_restart_flush();
      "origin_retrain": test_origin_retrain();
      "slot_wrap": test_slot_wrap();
      "group2": test_group2();
      "group2_faults": test_group2_faults();
      "group2_commit": test_group2_commit();
      "group2_enable": test_group2_enable();
      "group2_resets": test_group2_resets();
      "group2_restart": test_group2_restart();
      "group2_link_drop": test_group2_link_drop();
      "group2_drift": test_group2_drift();
      "group2_full_rate": test_group2_full_rate();
      "results_enable": test_results_enable();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  task automatic finish_test();
    int unsigned total;
    for (int i = 0; i < N; i++) begin
      $display("RESULT crate %0d crate_errors=%0d hub_out_frames=%0d hub_in_bad=%0d", i, crate_error_count[i],
               reference.tx_frames[i], reference.rx_frame_errors[i]);
    end
    reference.report();
    for (int i = 0; i < N; i++)
      if (live_links[i] && crate_error_count[i] != 0)
        fail($sformatf("crate %0d model counted %0d receive errors", i, crate_error_count[i]));
    for (int i = 0; i < N; i++)
      if (resume_mismatch_count[i] != 0)
        fail($sformatf("crate %0d: %0d times the first frame after a reset did not open with negative running disparity",
                       i, resume_mismatch_count[i]));
    if (reference.merged_epochs == 0 && test_name != "unknown")
      fail("no merged frame was checked");
    total = bench_errors + reference.errors + phy.errors;
    $display("SIMTIME %0d us", $time / 1_000_000);
    if (total == 0) $display("TEST PASS %s", test_name);
    else $display("TEST FAIL %s errors=%0d", test_name, total);
    $finish;
  endtask

  initial begin
    #1;
    #(longint'(timeout_us) * 1_000_000);
    fail($sformatf("simulation time-out at %0d us", timeout_us));
    $display("SIMTIME %0d us", $time / 1_000_000);
    $display("TEST FAIL %s time-out", test_name);
    $finish;
  end

endmodule
