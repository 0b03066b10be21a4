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
  wire  clk_ref = cleaner_out & reference_enable;

  initial begin
    clk_local = 1'b0;
    reference_enable = 1'b1;
    #3100;
    forever #4000 clk_local = ~clk_local;
  end

  model_cleaner cleaner (
      .clk_local(clk_local),
      .clk_parent(1'b0),
      .select(cleaner_select),
      .clk_out(cleaner_out),
      .lock(cleaner_lock),
      .holdover(cleaner_holdover)
  );

  initial begin
    cleaner.lock_delay_ps = plusarg_long("cleaner_lock_ps", 4_000_000);
    cleaner.phase_ps = plusarg_long("cleaner_phase_ps", 1500);
  end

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
  wire         up_ptxd_unused;
  wire         phy_mdc_unused;
  wire [3:0]   led;
  /* verilator lint_on UNUSEDSIGNAL */

  hub_top dut (
      .clk_ref(clk_ref),
      .crate_fclk(crate_fclk),
      .crate_txd(crate_txd),
      .crate_rxd(crate_rxd),
      .up_pclk(1'b0),
      .up_prxd(1'b0),
      .up_ptxd(up_ptxd_unused),
      .rgmii_txc(rgmii_txc),
      .rgmii_tx_ctl(rgmii_tx_ctl),
      .rgmii_txd(rgmii_txd),
      .rgmii_rxc(rgmii_rxc),
      .rgmii_rx_ctl(rgmii_rx_ctl),
      .rgmii_rxd(rgmii_rxd),
      .phy_mdc(phy_mdc_unused),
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
    if ($test$plusargs("plant=latency")) reference.latency_plant_ps = 4000;
    if ($test$plusargs("plant=grid")) reference.grid_tolerance_ps = -1;
    if ($test$plusargs("plant=receive_delay")) reference.receive_delay_plant_ps = 2000;
    if ($test$plusargs("plant=spread")) reference.latency_spread_plant_ps = 1;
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

  always @(negedge dut.clk_sys)
    if (dut.rst_sys_copy !== {$bits(dut.rst_sys_copy){dut.rst_sys_copy[0]}})
      fail($sformatf("rst_sys copies differ: %b", dut.rst_sys_copy));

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
  real         cable_now_ps[N];
  longint      expected_round_trip_ps[N];
  longint      expected_one_way_ps[N];
  event        reference_tick;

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
      hub_out.expect_types = model_pkg::EXPECT_HUB_TO_CRATE;
      hub_in.expect_types = model_pkg::EXPECT_CRATE_TO_HUB;
      hub_out.keep_limit = 4;
      hub_in.keep_limit = 4;
      if (plant == "resume_disparity") hub_out.resume_comma = 10'b1100000101;
    end

    always @(line_reset_event)
      hub_out.resync(1);

    always @(hub_out.frame_event) begin
      cable_now_ps[i] = txd_cable.current_delay_ps();
      reference.cable_down_ps[i] = longint'(cable_now_ps[i]);
      reference.hub_frame(to_pin_frame(i, hub_out.last_frame));
    end

    always @(hub_in.frame_event)
      reference.crate_frame(to_pin_frame(i, hub_in.last_frame));

    always @(posedge fire)
      fire_log[i].push_back($time);

    assign crate_error_count[i] = crate.errors;
    assign resume_mismatch_count[i] = hub_out.resume_mismatches;
    assign crate_late_triggers[i] = crate.late_triggers;

    always @(apply_event) begin
      if (apply_crate == i) begin
        case (apply_kind)
          APPLY_CORRUPT: crate.fault_corrupt_result(apply_value);
          APPLY_DROP: crate.fault_drop_result(apply_value);
          APPLY_DUPLICATE: crate.fault_far_ahead_result(apply_value, apply_extra);
          APPLY_LATE: crate.fault_late_result(apply_value);
          APPLY_AHEAD: crate.fault_far_ahead_result(apply_value, apply_extra);
          APPLY_MUTE: crate.link_drop(apply_value);
          APPLY_DRIFT: begin
            rxd_cable.set_drift(real'(apply_value));
            if (apply_value != 0) reference.set_drifting(i);
          end
          APPLY_CLEAR_LOGS: crate.clear_logs();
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

  // The commit epoch is taken from hub time at the pins, far enough ahead
  // for the datagram to land before that epoch is released.
  task automatic commit_table(int margin, output longint commit);
    commit = reference.current_epoch() + longint'(margin);
    reference.set_table(table_entries, commit);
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

  task automatic check_commit(longint commit);
    logic [31:0] value;
    read(16'h0012, value);
    if (value[0]) fail($sformatf("SUB_COMMIT %08h still pending after epoch %0d", value, commit));
    read(16'h0013, value);
    if (value != 32'(commit)) fail($sformatf("SUB_ACTIVE_EPOCH %0d, commit was %0d", value, commit));
  endtask

  // Results on, with merge checks from a safe epoch
  task automatic enable_results();
    write(16'h0003, 32'h2);
    wait_us(1);
    reference.enable_merge_checks(reference.current_epoch() + 3);
    $display("%0t INFO merge checks from epoch %0d", $time, reference.current_epoch() + 3);
  endtask

  task automatic run_epochs(int count);
    #(longint'(count) * reference.epoch_length * SLOT_PS);
  endtask

  // Counter snapshots
  logic [31:0] counters_before[N][6];
  logic [31:0] counters_after[N][6];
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
    snapshot_time[which] = $time;
    phy.batch_run();
    for (int i = 0; i < N; i++)
      for (int k = 0; k < 6; k++)
        if (which == 0) counters_before[i][k] = phy.batch_data[6 * i + k];
        else counters_after[i][k] = phy.batch_data[6 * i + k];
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
  endtask

  // Triggers
  longint trigger_fire_bits[$];

  // The high words are written once, so each trigger costs three writes
  task automatic send_triggers(int count, longint lead_bits, longint spacing_bits);
    longint fire;
    int in_batch;
    in_batch = 0;
    fire = (longint'(($time - reference.t0_ps) / BIT_PS)) + lead_bits;
    phy.batch_clear();
    phy.batch_add(8'h02, 16'h0041, 32'(fire >> 32));
    phy.batch_add(8'h02, 16'h0043, 32'(seed));
    for (int k = 0; k < count; k++) begin
      fire = (longint'(($time - reference.t0_ps) / BIT_PS)) + lead_bits + spacing_bits * k;
      trigger_fire_bits.push_back(fire);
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

  // Every crate fires every trigger within one bit of the hub instant
  task automatic check_fires(logic [7:0] which);
    longint instant;
    longint earliest;
    longint latest;
    longint worst;
    bit found;
    worst = 0;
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
      if (latest - earliest > BIT_PS)
        fail($sformatf("trigger for bit %0d fired across %0d ps", trigger_fire_bits[t], latest - earliest));
    end
    $display("RESULT triggers=%0d worst_fire_offset_ps=%0d", trigger_fire_bits.size(), worst);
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

  // The release happens while the first access is on the wire, so that the
  // hub sees a request in the first cycles after the reset ends.
  task automatic domain_reset(int domain);
    if (domain != 2) reference.hold = 1;
    case (domain)
      0: force dut.rst_sys = 1'b1;
      // clk_link goes through the release path of clock_reset, so that
      // rst_link ends on the tick parity as it does after a start
      1: begin
        force dut.clocks.link_sync = 2'b11;
        force dut.clocks.link_gate = 1'b1;
        -> line_reset_event;
      end
      default: force dut.rst_rgmii_rx = 1'b1;
    endcase
    #700_000;
    fork
      begin
        #300_000;
        release dut.rst_sys;
        release dut.clocks.link_sync;
        release dut.clocks.link_gate;
        release dut.rst_rgmii_rx;
        if (domain == 1) -> line_reset_event;
        // The frame cut by the reset ends at the first comma after it
        #(2 * SLOT_PS);
        if (domain == 0) reference.stop_merge();
        if (domain == 1) reference.restart();
        reference.hold = 0;
      end
    join_none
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
    // The return cables of crates 0, 3 and 6 lengthen and those of 1, 4
    // and 7 shorten. The rate is in ps per us and must stay below what one
    // tap per align window can follow.
    for (int i = 0; i < N; i += 3) apply(i, APPLY_DRIFT, drift_rate, 0);
    for (int i = 1; i < N; i += 3) apply(i, APPLY_DRIFT, -drift_rate, 0);
    #((drift_ps * 1_000_000) / (drift_rate > 0 ? drift_rate : 1));
    for (int i = 0; i < N; i++) apply(i, APPLY_DRIFT, 0, 0);
    run_epochs(4);
    snapshot(1);
    check_counters(~live_links);
    write_asymmetry = 0;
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
