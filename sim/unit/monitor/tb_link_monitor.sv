// Link monitor: status words, totals, last good delays, history and settings
`timescale 1ps/1ps

module tb_link_monitor;
  import hub_pkg::*;

  localparam int LINKS = MONITOR_LINKS;
  localparam int KINDS = EVENT_KINDS;
  localparam time TICK = 8000;

  // Clocks, clk_sys edges midway between clk_link edges on either parity
  logic clk_link = 1'b0;
  logic clk_sys = 1'b0;
  logic rst_link_set = 1'b1;
  logic rst_sys = 1'b1;
  int   sys_phase;
  string plant;
  bit   burst_run;

  initial begin
    if (!$value$plusargs("sys_phase=%d", sys_phase)) sys_phase = 0;
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    burst_run = $test$plusargs("burst");
  end

  always #4000 clk_link = ~clk_link;

  initial begin
    #1;
    #(sys_phase != 0 ? 8000 : 0);
    forever #8000 clk_sys = ~clk_sys;
  end

  // rst_link as clock_reset makes it: an asynchronous set, then the middle
  // flop, which every link of the monitor takes with the set, and the
  // release flop. +plant=late_release hands link 3 the release instead of
  // the middle flop, so its copies let go a tick late.
  logic rst_link_ahead = 1'b1;
  logic rst_link = 1'b1;
  logic [LINKS-1:0] monitor_ahead;
  logic [LINKS-1:0] monitor_set;

  always @(posedge clk_link or posedge rst_link_set)
    if (rst_link_set) begin
      rst_link_ahead <= 1'b1;
      rst_link <= 1'b1;
    end else begin
      rst_link_ahead <= 1'b0;
      rst_link <= rst_link_ahead;
    end

  for (genvar l = 0; l < LINKS; l++) begin : g_reset
    assign monitor_ahead[l] = plant == "late_release" && l == 3 ? rst_link : rst_link_ahead;
    assign monitor_set[l] = rst_link_set;
  end

  // Time base stand-in
  logic [47:0] tick = '0;
  logic [47:0] time_tick = '0;

  always @(posedge clk_link)
    tick <= rst_link ? '0 : tick + 48'd1;

  always @(posedge clk_sys)
    time_tick <= tick;

  // Ports: status register, status words and the copy on the way
  link_status_t status [LINKS];
  link_status_t status_q [LINKS];
  link_report_t report_port [LINKS];
  link_report_t link_report [LINKS];
  logic [KINDS-1:0] event_drive [LINKS];
  link_event_t  link_events [LINKS];
  link_config_t link_config [LINKS];
  logic [LINKS-1:0] links_up;

  for (genvar l = 0; l < LINKS; l++) begin : g_port
    always @(posedge clk_link) begin
      status_q[l] <= rst_link ? '0 : status[l];
      link_report[l] <= report_port[l];
      link_events[l] <= rst_link ? '0 : {event_drive[l][0], event_drive[l][1], event_drive[l][2], event_drive[l][3],
                                          event_drive[l][4], event_drive[l][5], event_drive[l][6], event_drive[l][7],
                                          event_drive[l][8]};
    end

    link_report reporter (.clk_link, .rst_link, .status(status_q[l]), .report(report_port[l]));
  end

  logic         results_enable = 1'b0;
  logic         group2_enable = 1'b0;
  logic         clear_counters = 1'b0;
  logic         reg_select;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_unmapped;

  assign reg_select = reg_addr >= 16'h0100 && reg_addr <= 16'h03FF;

  link_monitor dut (
      .tick_parity({(LINKS + 1){tick[0]}}),
      .link_config_update(1'b0),
      .rst_link_ahead(monitor_ahead),
      .rst_link_set(monitor_set),
      .*
  );

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  // Release flops
  // Every copy of rst_link in the monitor must equal rst_link in every
  // tick, in reset, at each release and running
  int release_ticks = 0;
  int release_reset_ticks = 0;
  int release_edges = 0;
  int release_mismatches = 0;
  logic release_previous = 1'b1;

  always @(negedge clk_link) begin
    release_ticks++;
    if (rst_link) release_reset_ticks++;
    if (release_previous && !rst_link) release_edges++;
    release_previous = rst_link;
    if ({dut.count_reset, dut.config_reset} !== {(2 * LINKS){rst_link}}) begin
      if (release_mismatches == 0)
        check(1'b0, $sformatf("release flops %b %b differ from rst_link %b at tick %0d",
                              dut.count_reset, dut.config_reset, rst_link, release_ticks));
      release_mismatches++;
    end
  end

  // Register access
  time request_time;

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output bit unmapped);
    int cycles;
    @(negedge clk_sys);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    @(posedge clk_sys);
    request_time = $time;
    @(negedge clk_sys);
    reg_req = 1'b0;
    cycles = -1;
    rdata = '0;
    unmapped = 1'b1;
    for (int i = 1; i <= 16; i++) begin
      if (reg_ack) begin
        cycles = i;
        rdata = reg_rdata;
        unmapped = reg_unmapped;
        break;
      end
      @(negedge clk_sys);
    end
    check(cycles > 0, $sformatf("access to 0x%04h acknowledged within 16 cycles", addr));
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] value);
    bit unmapped;
    access(1'b0, addr, '0, value, unmapped);
    check(!unmapped, $sformatf("read of 0x%04h mapped", addr));
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] value;
    bit unmapped;
    access(1'b1, addr, data, value, unmapped);
    check(!unmapped, $sformatf("write to 0x%04h mapped", addr));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read(addr, value);
    check(value == expected, $sformatf("%s: read 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  function automatic logic [15:0] link_register(input int link, input int offset);
    return 16'(link == PARENT_LINK ? 32'h0200 + offset : 32'h0100 + 32'h20 * link + offset);
  endfunction

  task automatic wait_ticks(input int count);
    repeat (count) @(posedge clk_link);
  endtask

  // Events
  // Each pulse is kept with the time at which the port gave it. A read must
  // include every pulse given at least 16 ticks before its request and
  // none given after the request.
  bit  events_on = 1'b0;
  int  event_percent = 5;
  localparam int EVENT_ROOM = 4096;
  time event_times [LINKS*KINDS][EVENT_ROOM];
  int  event_count [LINKS*KINDS];
  time clear_time = 0;
  logic [KINDS-1:0] forced_pulses [LINKS];
  bit  burst_checks = 1'b0;

  for (genvar l = 0; l < LINKS; l++) begin : g_events
    int burst = 0;
    int burst_kind = 0;

    always @(posedge clk_link) begin
      logic [KINDS-1:0] pulses;
      pulses = '0;
      if (events_on && !rst_link) begin
        for (int k = 0; k < KINDS; k++)
          if ($urandom_range(99) < event_percent) pulses[k] = 1'b1;
        if (burst == 0 && $urandom_range(199) == 0) begin
          burst = 4;
          burst_kind = $urandom_range(KINDS - 1);
        end
        if (burst > 0) begin
          pulses[burst_kind] = 1'b1;
          burst--;
        end
      end
      if (!rst_link) pulses |= forced_pulses[l];
      event_drive[l] <= pulses;
      for (int k = 0; k < KINDS; k++)
        if (pulses[k] && event_count[l * KINDS + k] < EVENT_ROOM) begin
          event_times[l * KINDS + k][event_count[l * KINDS + k]] = $time;
          event_count[l * KINDS + k]++;
        end
    end
  end

  function automatic int events_between(input int link, input int kind, input time from_time, input time to_time);
    int count = 0;
    for (int i = 0; i < event_count[link * KINDS + kind]; i++)
      if (event_times[link * KINDS + kind][i] > from_time && event_times[link * KINDS + kind][i] <= to_time)
        count++;
    return count;
  endfunction

  task automatic check_total(input int link, input int kind);
    logic [31:0] value;
    int low;
    int high;
    read(link_register(link, 16 + kind), value);
    low = events_between(link, kind, clear_time, request_time - 16 * TICK);
    high = events_between(link, kind, clear_time > 16 * TICK ? clear_time - 16 * TICK : 0, request_time - 1);
    if (plant == "total" && link == 1 && kind == 2) begin
      low = high + 1;
      high = low;
    end
    if (plant == "burst" && burst_checks && link == 1 && kind == 0) begin
      low = high + 1;
      high = low;
    end
    check(value >= 32'(low) && value <= 32'(high),
          $sformatf("link %0d total %0d reads %0d, expected %0d to %0d", link, kind, value, low, high));
  endtask

  // Pulses on every tick, far above the rate of any port, must all be
  // counted: first one kind of one link alone, then every kind of every
  // link while the host reads totals without a break, which holds up the
  // sweep. Each burst is read once it has ended, when the bounds of a read
  // meet.
  task automatic burst_phase();
    logic [31:0] value;
    clear_totals();
    burst_checks = 1'b1;
    @(posedge clk_link);
    forced_pulses[1][0] = 1'b1;
    wait_ticks(300);
    forced_pulses[1][0] = 1'b0;
    wait_ticks(40);
    check_total(1, 0);
    for (int k = 1; k < KINDS; k++)
      check_total(1, k);
    $display("one kind on 300 consecutive ticks: %0d events given", events_between(1, 0, clear_time, $time));

    @(posedge clk_link);
    for (int l = 0; l < LINKS; l++) forced_pulses[l] = '1;
    fork
      wait_ticks(600);
      forever begin
        read(link_register($urandom_range(LINKS - 1), 16 + $urandom_range(KINDS - 1)), value);
      end
    join_any
    disable fork;
    for (int l = 0; l < LINKS; l++) forced_pulses[l] = '0;
    wait_ticks(40);
    for (int l = 0; l < LINKS; l++)
      for (int k = 0; k < KINDS; k++)
        check_total(l, k);
    $display("every kind of every link on 600 consecutive ticks under host reads: %0d events given to link 1, kind 0",
             events_between(1, 0, clear_time, $time));
    burst_checks = 1'b0;
  endtask

  // A read whose visit follows the sweep's visit of the same total, so that
  // the answer must come from the sum being written
  int bypass_reads = 0;

  always @(posedge clk_sys)
    if (dut.event_totals.write_host && dut.event_totals.write_bypass) bypass_reads++;

  // A read after a clear of a total that the sweep has not yet written
  int stale_reads = 0;

  always @(posedge clk_sys)
    if (dut.event_totals.write_host && dut.event_totals.write_stale) stale_reads++;

  task automatic check_total_behind_sweep(input int link, input int kind);
    @(negedge clk_sys);
    while (int'(dut.event_totals.sweep) != (link * KINDS + kind + LINKS * KINDS - 1) % (LINKS * KINDS))
      @(negedge clk_sys);
    check_total(link, kind);
  endtask

  task automatic clear_totals();
    @(negedge clk_sys);
    clear_counters = 1'b1;
    @(posedge clk_sys);
    clear_time = $time;
    @(negedge clk_sys);
    clear_counters = 1'b0;
  endtask

  // Status changes
  task automatic bring_up(input int link, input int round_trip, input int one_way, input int centre, input int width);
    link_status_t s;
    s = status[link];
    s.state = LS_UP;
    s.up = 1'b1;
    s.round_trip = 24'(round_trip);
    s.one_way = 24'(one_way);
    s.centre_tap = 7'(centre);
    s.taps_per_bit = 8'd80;
    s.eye_width = 8'(width);
    s.return_delay = 9'd200;
    status[link] = s;
  endtask

  task automatic set_eye(input int link, input int centre, input int width);
    link_status_t s;
    s = status[link];
    s.centre_tap = 7'(centre);
    s.eye_width = 8'(width);
    status[link] = s;
  endtask

  task automatic drop(input int link);
    link_status_t s;
    s = status[link];
    s.state = LS_TAP_SCAN;
    s.up = 1'b0;
    s.last_round_trip = s.round_trip;
    s.last_one_way = s.one_way;
    s.round_trip = '0;
    s.one_way = '0;
    status[link] = s;
  endtask

  // History entry check
  task automatic check_entry(input int link, input int age, input int count, input int round_trip,
                             input int asymmetry, input int centre, input int width,
                             input longint changed_tick, input string what);
    logic [31:0] value;
    logic [47:0] entry_tick;
    longint      one_way;
    write(16'h0220, 32'(age << 8 | link));
    read(16'h0221, value);
    entry_tick[31:0] = value;
    read(16'h0222, value);
    entry_tick[47:32] = value[15:0];
    check(value[31:16] == 16'(count), $sformatf("%s: count %0d, expected %0d", what, value[31:16], count));
    check(longint'(entry_tick) >= changed_tick - 1 && longint'(entry_tick) <= changed_tick + 128,
          $sformatf("%s: tick %0d, round trip changed at tick %0d", what, entry_tick, changed_tick));
    read(16'h0223, value);
    check(value == 32'(round_trip), $sformatf("%s: round trip %0d, expected %0d", what, value, round_trip));
    one_way = (longint'(round_trip) + longint'(asymmetry)) >>> 1;
    if (plant == "history") one_way++;
    read(16'h0224, value);
    check(value == 32'(24'(one_way)), $sformatf("%s: one way %0d, expected %0d", what, value, one_way));
    read(16'h0225, value);
    check(value == {8'd0, 8'(width), 9'd0, 7'(centre)}, $sformatf("%s: eye %06h", what, value));
  endtask

  task automatic check_empty(input int link, input int age, input string what);
    logic [31:0] value;
    write(16'h0220, 32'(age << 8 | link));
    for (int a = 16'h0221; a <= 16'h0225; a++) begin
      read(16'(a), value);
      check(value == 0, $sformatf("%s: 0x%04h reads %08h", what, a, value));
    end
  endtask

  // Age of a status word: reads after a change must show it within 48 ticks
  task automatic check_age(input int link);
    logic [31:0] value;
    time changed;
    time oldest;
    int bound;
    link_status_t s;
    bound = plant == "age" ? 8 : 48;
    s = status[link];
    @(posedge clk_link);
    s.return_delay = s.return_delay + 9'd1;
    status[link] = s;
    changed = $time;
    oldest = 0;
    repeat (40) begin
      read(link_register(link, 7), value);
      if (value[8:0] != s.return_delay) oldest = request_time - changed;
      else if (request_time - changed > oldest + 60 * TICK) break;
    end
    $display("link %0d status word seen old up to %0d ticks after the change", link, oldest / TICK);
    check(oldest < bound * TICK, $sformatf("link %0d status word older than %0d ticks", link, bound));
  endtask

  initial begin
    logic [31:0] value;
    bit unmapped;
    longint changed [4];
    int asymmetry;
    logic [LINKS-1:0] up_before_reset;

    for (int l = 0; l < LINKS; l++) begin
      status[l] = '0;
      event_drive[l] = '0;
      forced_pulses[l] = '0;
    end
    for (int i = 0; i < LINKS * KINDS; i++)
      event_count[i] = 0;

    // No answer in reset
    #100000;
    @(posedge clk_link) rst_link_set <= 1'b0;
    @(negedge rst_link);
    @(posedge clk_sys) rst_sys <= 1'b0;

    // Settings and defaults, first access right after reset
    read_expect(link_register(0, 1), 32'h1, "LINK_CONTROL default in the first access");
    read_expect(link_register(8, 2), 32'h0, "parent ASYMMETRY default");
    access(1'b0, 16'h010E, '0, value, unmapped);
    check(unmapped, "offset 0x0E unmapped");
    access(1'b0, 16'h021F, '0, value, unmapped);
    check(unmapped, "parent offset 0x1F unmapped");
    access(1'b0, 16'h0226, '0, value, unmapped);
    check(unmapped, "0x0226 unmapped");
    access(1'b0, 16'h03FF, '0, value, unmapped);
    check(unmapped, "0x03FF unmapped");

    write(link_register(4, 2), 32'h0000_FFF0);
    read_expect(link_register(4, 2), 32'hFFFF_FFF0, "ASYMMETRY sign");
    write(link_register(8, 2), 32'h0000_0030);
    results_enable = 1'b1;
    group2_enable = 1'b1;
    wait_ticks(8);
    begin
      link_config_t seen;
      int pulses;
      seen = link_config[4];
      check(seen.asymmetry == 16'hFFF0 && seen.results_enable && seen.group2_enable && seen.enable,
            "crate 4 settings in clk_link");
      read_expect(link_register(4, 1), 32'h301, "LINK_CONTROL with both enables");
      read_expect(link_register(8, 1), 32'h1, "parent LINK_CONTROL without the crate enables");
      seen = link_config[8];
      check(seen.asymmetry == 16'h0030, "parent settings in clk_link");
      write(link_register(2, 1), 32'h3);
      pulses = 0;
      repeat (30) begin
        @(posedge clk_link);
        seen = link_config[2];
        pulses += int'(seen.retrain);
      end
      check(pulses == 1, $sformatf("retrain gave %0d pulses", pulses));
      write(link_register(2, 1), 32'h0);
      wait_ticks(8);
      seen = link_config[2];
      check(!seen.enable, "enable cleared");
      read_expect(link_register(2, 1), 32'h300, "LINK_CONTROL reads the enables and not the retrain");
      group2_enable = 1'b0;
      write(link_register(2, 1), 32'h1);
      wait_ticks(8);
      seen = link_config[7];
      check(seen.results_enable && !seen.group2_enable, "group 2 off in clk_link");
      read_expect(link_register(2, 1), 32'h101, "LINK_CONTROL with results alone");
    end

    // Status words and the up bits
    begin
      link_status_t s;
      s = status[5];
      s.last_round_trip = 24'd777;
      s.last_one_way = 24'd388;
      status[5] = s;
    end
    bring_up(5, 2450, 1225, 60, 40);
    bring_up(8, 1000, 520, 70, 42);
    wait_ticks(60);
    read_expect(link_register(5, 0), 32'h0000_0107, "LINK_STATE of crate 5");
    read_expect(link_register(5, 3), 32'd2450, "ROUND_TRIP of crate 5");
    read_expect(link_register(5, 8), {8'd40, 8'd80, 1'b0, 7'd60}, "EYE of crate 5");
    read_expect(link_register(5, 5), 32'd777, "LAST_GOOD_ROUND_TRIP is the port's before any drop");
    read_expect(link_register(8, 3), 32'd1000, "parent ROUND_TRIP");
    check(links_up == 9'h120, $sformatf("links up %03h", links_up));
    check_age(5);
    check_age(8);

    // Totals under random events, on consecutive ticks too
    events_on = 1'b1;
    wait_ticks(400);
    for (int l = 0; l < LINKS; l++)
      for (int k = 0; k < KINDS; k++)
        check_total(l, k);
    wait_ticks(200);
    clear_totals();
    for (int k = 0; k < KINDS; k++)
      check_total(0, k);
    for (int k = 0; k < KINDS; k++)
      check_total(8, k);
    check(stale_reads >= 9, $sformatf("%0d reads came before the sweep's write, expected at least 9", stale_reads));
    wait_ticks(300);
    for (int l = 0; l < LINKS; l++)
      for (int k = 0; k < KINDS; k++)
        check_total(l, k);
    for (int i = 0; i < 6; i++)
      check_total_behind_sweep(i + 2, 8 - i);
    check(bypass_reads >= 6, $sformatf("%0d reads took the sum being written, expected at least 6", bypass_reads));

    // Last good delays across a drop and a retrain
    drop(5);
    wait_ticks(60);
    read_expect(link_register(5, 5), 32'd2450, "LAST_GOOD_ROUND_TRIP after the drop");
    read_expect(link_register(5, 6), 32'd1225, "LAST_GOOD_ONE_WAY after the drop");
    check(links_up == 9'h100, $sformatf("links up %03h after the drop", links_up));
    bring_up(5, 2466, 1233, 58, 40);
    wait_ticks(60);
    read_expect(link_register(5, 3), 32'd2466, "ROUND_TRIP after the retrain");
    read_expect(link_register(5, 5), plant == "last_good" ? 32'd2466 : 32'd2450,
                "LAST_GOOD_ROUND_TRIP after the retrain");
    read_expect(link_register(5, 6), 32'd1225, "LAST_GOOD_ONE_WAY after the retrain");

    // History: an entry at each training and at each change of round trip
    asymmetry = -16;
    write(link_register(3, 2), 32'(asymmetry));
    read_expect(link_register(3, 25), 32'd0, "HISTORY_COUNT before training");
    check_empty(3, 0, "no entry before training");
    set_eye(3, 50, 38);
    wait_ticks(40);
    @(posedge clk_link);
    bring_up(3, 3001, 0, 50, 38);
    changed[0] = longint'(tick);
    wait_ticks(80);
    set_eye(3, 52, 39);
    wait_ticks(40);
    @(posedge clk_link);
    bring_up(3, 3017, 0, 52, 39);
    changed[1] = longint'(tick);
    wait_ticks(80);
    read_expect(link_register(3, 25), 32'd2, "HISTORY_COUNT after two measurements");
    check_entry(3, 0, 2, 3017, asymmetry, 52, 39, changed[1], "newest entry");
    check_entry(3, 1, 1, 3001, asymmetry, 50, 38, changed[0], "first entry");
    check_empty(3, 2, "age beyond the entries");
    check_empty(12, 0, "link number above 8");
    drop(3);
    wait_ticks(80);
    @(posedge clk_link);
    bring_up(3, 3017, 0, 52, 39);
    changed[2] = longint'(tick);
    wait_ticks(80);
    check_entry(3, 0, 3, 3017, asymmetry, 52, 39, changed[2], "entry after a retrain with the same delay");

    // Twenty measurements on the parent link keep the last 16
    for (int i = 0; i < 20; i++) begin
      @(posedge clk_link);
      bring_up(8, 1000 + 2 * i + 1, 520, 70, 42);
      changed[3] = longint'(tick);
      wait_ticks(40);
    end
    wait_ticks(60);
    read_expect(link_register(8, 25), 32'd21, "parent HISTORY_COUNT");
    check_entry(8, 0, 21, 1039, 48, 70, 42, changed[3], "parent newest entry");
    write(16'h0220, 32'h0F08);
    read(16'h0222, value);
    check(value[31:16] == 16'd6, $sformatf("parent oldest entry has count %0d", value[31:16]));
    read_expect(16'h0220, 32'h0F08, "HISTORY_SELECT reads back");

    // clk_link reset alone: totals, last good delays and history stay
    events_on = 1'b0;
    wait_ticks(40);
    for (int k = 0; k < KINDS; k++)
      check_total(2, k);
    up_before_reset = links_up;
    check(up_before_reset != '0, "links up before the clk_link reset");
    rst_link_set <= 1'b1;
    for (int l = 0; l < LINKS; l++) status[l] = '0;
    wait_ticks(20);
    // STATUS shows these bits, and a link must read down while its
    // crossing delivers nothing
    check(links_up == (plant == "status_in_reset" ? up_before_reset : '0),
          $sformatf("links up %03h during a clk_link reset, %03h before it", links_up, up_before_reset));
    // The drop has moved the live ROUND_TRIP slot, and no word has come since
    read_expect(link_register(5, 3), 32'd2466, "ROUND_TRIP during a clk_link reset");
    wait_ticks(10);
    rst_link_set <= 1'b0;
    wait_ticks(80);
    for (int k = 0; k < KINDS; k++)
      check_total(2, k);
    read_expect(link_register(5, 5), 32'd2466, "LAST_GOOD_ROUND_TRIP across a clk_link reset");
    read_expect(link_register(5, 6), 32'd1233, "LAST_GOOD_ONE_WAY across a clk_link reset");
    read_expect(link_register(8, 25), 32'd21, "parent HISTORY_COUNT across a clk_link reset");
    read_expect(link_register(4, 2), 32'hFFFF_FFF0, "ASYMMETRY across a clk_link reset");
    begin
      link_config_t seen;
      seen = link_config[4];
      check(seen.asymmetry == 16'hFFF0, "crate 4 asymmetry in clk_link after its reset");
    end
    bring_up(5, 2482, 1241, 57, 40);
    events_on = 1'b1;
    wait_ticks(300);
    for (int k = 0; k < KINDS; k++)
      check_total(5, k);
    read_expect(link_register(5, 5), 32'd2466, "LAST_GOOD_ROUND_TRIP after retraining from the reset");

    // clk_sys reset alone
    events_on = 1'b0;
    @(posedge clk_sys) rst_sys <= 1'b1;
    repeat (4) @(posedge clk_sys);
    rst_sys <= 1'b0;
    clear_time = $time;
    read_expect(link_register(5, 3), 32'd2482, "ROUND_TRIP in the first access after a clk_sys reset");
    read_expect(link_register(4, 2), 32'd0, "ASYMMETRY default after a clk_sys reset");
    read_expect(link_register(8, 25), 32'd0, "HISTORY_COUNT after a clk_sys reset");
    check_empty(8, 0, "parent history after a clk_sys reset");
    for (int k = 0; k < KINDS; k++)
      check_total(6, k);

    if (burst_run) burst_phase();

    $display("release flops compared with rst_link on %0d ticks, %0d of them in reset, %0d releases: %0d differ",
             release_ticks, release_reset_ticks, release_edges, release_mismatches);
    check(release_edges >= 2 && release_reset_ticks > 0, "release flops seen in reset and at two releases");

    if (errors == 0)
      $display("PASS tb_link_monitor");
    else
      $display("FAIL tb_link_monitor: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_link_monitor: time-out");
    $finish;
  end

endmodule
