// Directed release-cycle cases of merge_engine for both result groups
module merge_release_cases_tb;
  import hub_pkg::*;

  localparam int LATENCY = 16;
  localparam int SPACING = 20;
  localparam int EPOCH_CYCLES = 2 * SPACING;

  int    errors = 0;
  int    cycle = 0;
  string plant;
  string test_case;
  int    offset;

  // DUT
  logic        clk_sys = 1'b0;
  logic        rst_sys = 1'b1;
  logic        result_valid   [NUM_CRATES];
  logic        result_group   [NUM_CRATES];
  logic [47:0] result_epoch   [NUM_CRATES];
  logic [47:0] result_payload [NUM_CRATES];
  logic        release_valid = 1'b0;
  logic        release_group = 1'b0;
  logic        release_live = 1'b1;
  logic [39:0] release_epoch = '0;
  logic        epoch_restart = 1'b0;
  logic        merged_valid;
  logic        merged_group;
  logic        merged_send  [NUM_CRATES];
  logic [95:0] merged_frame [NUM_CRATES];
  logic [39:0] released_epoch;
  logic        clear_counters = 1'b0;
  logic        reg_select = 1'b0, reg_req = 1'b0, reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack, reg_unmapped;
  logic [31:0] reg_rdata;

  merge_engine dut (.*);

  always #8 clk_sys = ~clk_sys;

  always @(posedge clk_sys) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    $display("ERROR: cycle %0d: %s", cycle, message);
  endfunction

  // Fixed latency. Every release that no reset cuts gives exactly one
  // frame of its group 16 cycles later, and nothing else leaves.
  logic [LATENCY:1] release_line = '0;
  logic [LATENCY:1] group_line = '0;

  always @(posedge clk_sys) begin
    release_line <= rst_sys ? '0 : {release_line[LATENCY-1:1], release_valid};
    group_line   <= {group_line[LATENCY-1:1], release_group};
  end

  always @(negedge clk_sys) begin
    if (merged_valid !== release_line[LATENCY])
      fail($sformatf("merged_valid %b, release %0d cycles earlier %b", merged_valid, LATENCY,
                     release_line[LATENCY]));
    else if (merged_valid && merged_group !== group_line[LATENCY])
      fail($sformatf("merged_group %b, released group %b", merged_group, group_line[LATENCY]));
  end

  // Merged frames by group and epoch
  typedef logic [40:0] frame_key_t;
  logic [7:0]  seen_mask [frame_key_t];
  logic [7:0]  seen_send [frame_key_t];
  logic [47:0] seen_payload [frame_key_t][NUM_CRATES];
  int          seen_count [frame_key_t];

  function automatic frame_key_t key_of(int group, logic [39:0] epoch);
    return {1'(group), epoch};
  endfunction

  always @(posedge clk_sys)
    if (merged_valid && !rst_sys) begin
      automatic frame_key_t key = {merged_group, merged_frame[0][87:48]};
      seen_count[key] = seen_count.exists(key) ? seen_count[key] + 1 : 1;
      seen_mask[key] = merged_frame[0][95:88];
      for (int c = 0; c < NUM_CRATES; c++) begin
        seen_payload[key][c] = merged_frame[c][47:0];
        seen_send[key][c] = merged_send[c];
        if (merged_frame[c][95:48] != merged_frame[0][95:48])
          fail($sformatf("crate %0d timestamp %012h differs from crate 0's", c, merged_frame[c][95:48]));
      end
    end

  // Register answers, for accesses that do not wait for them
  logic [31:0] last_answer;
  int          answers = 0;

  always @(posedge clk_sys)
    if (reg_ack) begin
      last_answer <= reg_rdata;
      answers <= answers + 1;
    end

  // Inputs are set after a falling edge and hold for the next rising edge
  task automatic step();
    @(negedge clk_sys);
    release_valid = 1'b0;
    epoch_restart = 1'b0;
    reg_select = 1'b0;
    reg_req = 1'b0;
    for (int c = 0; c < NUM_CRATES; c++) result_valid[c] = 1'b0;
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  function automatic void put_release(int group, logic [39:0] epoch);
    release_valid = 1'b1;
    release_group = 1'(group);
    release_epoch = epoch;
  endfunction

  function automatic void put_result(int crate, int group, logic [39:0] epoch, logic [47:0] payload);
    result_valid[crate] = 1'b1;
    result_group[crate] = 1'(group);
    result_epoch[crate] = {8'd0, epoch};
    result_payload[crate] = payload;
  endfunction

  function automatic void put_request(logic write, logic [15:0] address, logic [31:0] data);
    reg_select = 1'b1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
  endfunction

  task automatic read(logic [15:0] address, output logic [31:0] data);
    put_request(1'b0, address, '0);
    step();
    repeat (8) begin
      if (reg_ack) break;
      step();
    end
    if (!reg_ack) fail($sformatf("no answer from register %04h", address));
    data = reg_rdata;
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    put_request(1'b1, address, data);
    step();
    repeat (8) begin
      if (reg_ack) break;
      step();
    end
    if (!reg_ack) fail($sformatf("no answer to the write of register %04h", address));
    ignored = reg_rdata;
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    read(address, data);
    if (data != value) fail($sformatf("%s: register %04h reads %0d, expected %0d", what, address, data, value));
  endtask

  function automatic logic [47:0] payload_of(int crate, logic [39:0] epoch, int copy);
    return {8'(crate), 8'(copy), epoch[31:0]} ^ 48'hA5C3_0F96_5A3C;
  endfunction

  // Group-2 results carry their own pattern, so a frame built from the
  // wrong group shows
  function automatic logic [47:0] payload_g(int crate, int group, logic [39:0] epoch, int copy);
    return group == 0 ? payload_of(crate, epoch, copy)
                      : payload_of(crate, epoch, copy) ^ 48'h3C3C_C3C3_6969;
  endfunction

  // Plan of inputs, by cycle relative to the start of the run
  typedef struct packed {
    logic        group;
    logic [39:0] epoch;
    logic [47:0] payload;
  } planned_result_t;

  planned_result_t plan_result [int];
  logic [40:0]     plan_release [int];
  bit              plan_restart [int];
  bit              plan_reset [int];
  logic [48:0]     plan_request [int];

  function automatic void clear_plan();
    plan_result.delete();
    plan_release.delete();
    plan_restart.delete();
    plan_reset.delete();
    plan_request.delete();
  endfunction

  function automatic void plan_put_result(int at, int crate, int group, logic [39:0] epoch, int copy);
    plan_result[at * NUM_CRATES + crate] = {1'(group), epoch, payload_g(crate, group, epoch, copy)};
  endfunction

  function automatic void plan_drop_result(int at, int crate);
    plan_result.delete(at * NUM_CRATES + crate);
  endfunction

  // One ordinary epoch from base: group-1 results 8 cycles before its
  // release, group-2 results 8 cycles after it, group-2 release a slot later
  function automatic void plan_epoch(int base, logic [39:0] epoch);
    for (int c = 0; c < NUM_CRATES; c++) begin
      plan_put_result(base - 8, c, 0, epoch, 0);
      plan_put_result(base + 8, c, 1, epoch, 0);
    end
    plan_release[base] = {1'b0, epoch};
    plan_release[base + SPACING] = {1'b1, epoch};
  endfunction

  function automatic void plan_write(int at, logic [15:0] address, logic [31:0] data);
    plan_request[at] = {1'b1, address, data};
  endfunction

  function automatic void plan_read(int at, logic [15:0] address);
    plan_request[at] = {1'b0, address, 32'd0};
  endfunction

  task automatic run_plan(int first, int last);
    for (int at = first; at <= last; at++) begin
      rst_sys = plan_reset.exists(at);
      for (int c = 0; c < NUM_CRATES; c++)
        if (plan_result.exists(at * NUM_CRATES + c))
          put_result(c, plan_result[at * NUM_CRATES + c].group, plan_result[at * NUM_CRATES + c].epoch,
                     plan_result[at * NUM_CRATES + c].payload);
      if (plan_release.exists(at)) put_release(int'(plan_release[at][40]), plan_release[at][39:0]);
      if (plan_restart.exists(at)) epoch_restart = 1'b1;
      if (plan_request.exists(at))
        put_request(plan_request[at][48], plan_request[at][47:32], plan_request[at][31:0]);
      step();
    end
    rst_sys = 1'b0;
  endtask

  // Last cycle of a plan whose last epoch is k, with its frames out
  function automatic int end_of(logic [39:0] k);
    return EPOCH_CYCLES * int'(k - 3) + SPACING + LATENCY + 4;
  endfunction

  // Frame checks. A source is the crate whose result fills a crate's
  // payload, -1 for none (payload 0).
  typedef int sources_t [NUM_CRATES];

  function automatic sources_t own_sources();
    sources_t s;
    for (int c = 0; c < NUM_CRATES; c++) s[c] = c;
    return s;
  endfunction

  function automatic void expect_frame(int group, logic [39:0] epoch, logic [7:0] mask, logic [7:0] send,
                                       sources_t source_of, int copy, string what);
    frame_key_t key = key_of(group, epoch);
    if (!seen_mask.exists(key)) begin
      fail($sformatf("%s: no group-%0d merged frame for epoch %0d", what, group + 1, epoch));
      return;
    end
    if (seen_count[key] != 1)
      fail($sformatf("%s: %0d group-%0d merged frames for epoch %0d", what, seen_count[key], group + 1, epoch));
    if (seen_mask[key] != mask)
      fail($sformatf("%s: group-%0d epoch %0d mask %02h, expected %02h", what, group + 1, epoch,
                     seen_mask[key], mask));
    if (seen_send[key] != send)
      fail($sformatf("%s: group-%0d epoch %0d send bits %02h, expected %02h", what, group + 1, epoch,
                     seen_send[key], send));
    for (int c = 0; c < NUM_CRATES; c++) begin
      logic [47:0] expected = '0;
      if (source_of[c] >= 0 && mask[source_of[c]])
        expected = payload_g(source_of[c], group, epoch, copy);
      if (seen_payload[key][c] != expected)
        fail($sformatf("%s: group-%0d epoch %0d crate %0d payload %012h, expected %012h", what, group + 1,
                       epoch, c, seen_payload[key][c], expected));
    end
  endfunction

  function automatic void expect_no_frame(int group, logic [39:0] epoch, string what);
    if (seen_mask.exists(key_of(group, epoch)))
      fail($sformatf("%s: unexpected group-%0d merged frame for epoch %0d", what, group + 1, epoch));
  endfunction

  // Subscription tables. The active bank gets own-source selects for both
  // groups and every crate subscribed to group 2. The shadow bank is then
  // the one given here: crate 0 takes crate 1's bits in both groups, the
  // others their own, and the group-2 subscribe bits are send_new.
  logic [7:0] send_old, send_new;
  logic       start_bank;

  task automatic write_tables(bit crossed);
    for (int c = 0; c < NUM_CRATES; c++)
      for (int j = 0; j < 48; j++) begin
        int source = (crossed && c == 0) ? 48 + j : 48 * c + j;
        write(16'h1000 + 16'(64 * c + j), 32'(source));
        write(16'h1400 + 16'(64 * c + j), 32'(source));
      end
  endtask

  task automatic commit_now(logic [39:0] epoch);
    write(16'h0010, epoch[31:0]);
    write(16'h0011, 32'(epoch[39:32]));
    write(16'h0012, 32'd1);
  endtask

  // After reset: both groups come in step at their first release, then
  // the tables are set, and the epoch after start_epoch is the first with
  // the set bank. Returns with the shadow bank loaded with the cross
  // tables and nothing pending.
  task automatic start(logic [39:0] start_epoch);
    logic [31:0] value;
    send_old = 8'hFF;
    send_new = 8'h0F;
    write_tables(1'b0);
    write(16'h0015, 32'(send_old));
    commit_now(start_epoch);
    clear_plan();
    plan_release[0] = {1'b0, start_epoch};
    plan_release[SPACING] = {1'b1, start_epoch};
    run_plan(0, EPOCH_CYCLES + LATENCY);
    read(16'h0012, value);
    if (value[0] != 1'b0) fail("start: commit still pending after the first release");
    start_bank = value[1];
    expect_register(16'h0016, 32'(send_old), "start: SUB_GROUP2_ACTIVE");
    write_tables(1'b1);
    write(16'h0015, 32'(send_new));
    expect_register(16'h0015, 32'(send_new), "start: SUB_GROUP2_SHADOW");
    @(negedge clk_sys);
    clear_counters = 1'b1;
    @(negedge clk_sys);
    clear_counters = 1'b0;
  endtask

  function automatic sources_t cross_sources();
    sources_t s = own_sources();
    s[0] = 1;
    return s;
  endfunction

  // Results of one group around both releases of epoch e. Crate c's result
  // comes first + c cycles after the group-1 release strobe, the group-2
  // strobe being 20 cycles after it. A group-1 result is taken only before
  // the group-1 strobe, a group-2 result only before the group-2 strobe,
  // the group-1 release cycle included.
  task automatic around_case(int group, int first);
    logic [39:0] e = 40'd5;
    logic [7:0] mask = '0;
    logic [7:0] late = '0;
    start(40'd2);
    clear_plan();
    for (logic [39:0] k = 3; k <= e + 1; k++) plan_epoch(EPOCH_CYCLES * int'(k - 3), k);
    for (int c = 0; c < NUM_CRATES; c++) begin
      int base = EPOCH_CYCLES * int'(e - 3);
      int at = base + first + c;
      int limit = group == 0 ? 0 : SPACING;
      if (plant == "late_in_other_release" && group == 1) limit = 0;
      plan_drop_result(group == 0 ? base - 8 : base + 8, c);
      // the other group's result moves a cycle where the two would meet
      if (at == base + 8 || at == base - 8) begin
        plan_drop_result(at, c);
        plan_put_result(group == 0 ? base + 9 : base - 9, c, 1 - group, e, 0);
      end
      plan_put_result(at, c, group, e, 0);
      mask[c] = first + c < limit;
      late[c] = !mask[c];
    end
    run_plan(-8, end_of(e + 1));

    for (logic [39:0] k = 3; k <= e + 1; k++) begin
      expect_frame(0, k, (k == e && group == 0) ? mask : 8'hFF, 8'hFF, own_sources(), 0,
                   $sformatf("group-%0d results from %0d", group + 1, first));
      expect_frame(1, k, (k == e && group == 1) ? mask : 8'hFF, send_old, own_sources(), 0,
                   $sformatf("group-%0d results from %0d", group + 1, first));
    end
    for (int c = 0; c < NUM_CRATES; c++) begin
      expect_register(16'h0020 + 16'(c), 32'(late[c]), $sformatf("crate %0d LATE_COUNT", c));
      expect_register(16'h0018 + 16'(c), 32'(late[c]), $sformatf("crate %0d ABSENT_COUNT", c));
    end
    expect_register(16'h003A, group == 1 ? 32'($countones(late)) : 0, "G2_LATE_COUNT");
    expect_register(16'h0039, group == 1 ? 32'($countones(late)) : 0, "G2_ABSENT_COUNT");
    $display("group-%0d results %0d to %0d cycles after the group-1 release: done", group + 1, first,
             first + NUM_CRATES - 1);
  endtask

  // A group-2 result ahead of the group-1 result of the same crate and
  // epoch. Each goes to its own group's frame, and neither is a duplicate.
  // A second group-2 copy in the group-1 release cycle, or the cycle after
  // it, is a duplicate, and the first copy stays.
  task automatic group2_first_case();
    logic [39:0] e = 40'd4;
    start(40'd2);
    clear_plan();
    for (logic [39:0] k = 3; k <= e; k++) plan_epoch(EPOCH_CYCLES * int'(k - 3), k);
    for (int c = 0; c < NUM_CRATES; c++) begin
      int base = EPOCH_CYCLES * int'(e - 3);
      plan_drop_result(base - 8, c);
      plan_drop_result(base + 8, c);
      plan_put_result(base - 12, c, 1, e, 0);
      plan_put_result(base - 6, c, 0, e, 0);
      plan_put_result(base + c / 4, c, 1, e, 1);
    end
    run_plan(-8, end_of(e));
    expect_frame(0, e, 8'hFF, 8'hFF, own_sources(), 0, "group-2 result first");
    expect_frame(1, e, 8'hFF, send_old, own_sources(), 0, "group-2 result first");
    for (int c = 0; c < NUM_CRATES; c++)
      expect_register(16'h0028 + 16'(c), 1, $sformatf("crate %0d DUPLICATE_COUNT", c));
    expect_register(16'h003B, 8, "G2_DUPLICATE_COUNT");
    $display("group-2 results ahead of the group-1 results: done");
  endtask

  // Results for e + 8 in the release cycle of e, each group in its own
  // release cycle, and a second copy later, which is a duplicate
  task automatic plus_8_case();
    logic [39:0] e = 40'd3;
    int kept = plant == "second_copy" ? 2 : 1;
    start(40'd2);
    clear_plan();
    for (logic [39:0] k = 3; k <= e + 8; k++) plan_epoch(EPOCH_CYCLES * int'(k - 3), k);
    for (int c = 0; c < NUM_CRATES; c++) begin
      plan_put_result(0, c, 0, e + 8, 1);
      plan_put_result(SPACING, c, 1, e + 8, 1);
      plan_drop_result(EPOCH_CYCLES * 8 - 8, c);
      plan_drop_result(EPOCH_CYCLES * 8 + 8, c);
      plan_put_result(EPOCH_CYCLES * 3 + 4, c, 0, e + 8, 2);
      plan_put_result(EPOCH_CYCLES * 3 + 12, c, 1, e + 8, 2);
    end
    run_plan(-8, end_of(e + 8));
    for (int group = 0; group < 2; group++) begin
      expect_frame(group, e, 8'hFF, group == 0 ? 8'hFF : send_old, own_sources(), 0, "beside e + 8");
      expect_frame(group, e + 8, 8'hFF, group == 0 ? 8'hFF : send_old, own_sources(), kept,
                   "e + 8 accepted in the release cycle of e");
    end
    for (int c = 0; c < NUM_CRATES; c++) begin
      expect_register(16'h0028 + 16'(c), 2, $sformatf("crate %0d DUPLICATE_COUNT", c));
      expect_register(16'h0030 + 16'(c), 0, $sformatf("crate %0d EARLY_COUNT", c));
      expect_register(16'h0020 + 16'(c), 0, $sformatf("crate %0d LATE_COUNT", c));
    end
    expect_register(16'h003B, 8, "G2_DUPLICATE_COUNT");
    $display("results for e + 8 in both release cycles of %0d: done", e);
  endtask

  // Commit armed around a swapping group-1 release (release 1 cases)
  task automatic commit_case(int at);
    logic [39:0] commit = 40'd6;
    logic [31:0] value;
    bit swaps_back = at >= 2;
    if (plant == "arm_taken" && at < 2) swaps_back = 1;
    if (plant == "arm_ignored" && at == 2) swaps_back = 0;
    start(40'd2);
    write(16'h0010, commit[31:0]);
    write(16'h0011, 32'(commit[39:32]));
    write(16'h0012, 32'd1);
    clear_plan();
    for (logic [39:0] k = 3; k <= commit + 3; k++) plan_epoch(EPOCH_CYCLES * int'(k - 3), k);
    plan_write(EPOCH_CYCLES * int'(commit - 3) + at, 16'h0012, 32'd1);
    run_plan(-8, end_of(commit + 3));

    read(16'h0012, value);
    if (value[0] != 1'b0) fail($sformatf("write at %0d: SUB_COMMIT %08h still pending", at, value));
    if (value[1] != (swaps_back ? start_bank : !start_bank))
      fail($sformatf("write at %0d: active bank %0d, expected %0d", at, value[1],
                     swaps_back ? start_bank : !start_bank));
    expect_frame(0, commit - 1, 8'hFF, 8'hFF, own_sources(), 0, "before the commit");
    expect_frame(1, commit - 1, 8'hFF, send_old, own_sources(), 0, "before the commit");
    expect_frame(0, commit, 8'hFF, 8'hFF, cross_sources(), 0, "commit epoch");
    expect_frame(1, commit, 8'hFF, send_new, cross_sources(), 0, "commit epoch");
    for (logic [39:0] k = commit + 1; k <= commit + 3; k++) begin
      expect_frame(0, k, 8'hFF, 8'hFF, swaps_back ? own_sources() : cross_sources(), 0,
                   $sformatf("write at %0d, after the commit", at));
      expect_frame(1, k, 8'hFF, swaps_back ? send_old : send_new, swaps_back ? own_sources() : cross_sources(),
                   0, $sformatf("write at %0d, after the commit", at));
    end
    $display("SUB_COMMIT %0d cycles after the strobe of the swapping release of %0d: %s expected", at,
             commit, swaps_back ? "a second swap" : "no effect");
  endtask

  // Commit armed between the two releases of e, for e itself. The group-2
  // release never swaps, so both frames of e use the old bank and the
  // group-1 release of e + 1 takes the commit.
  task automatic commit_between_case(int at);
    logic [39:0] e = 40'd5;
    logic [31:0] value;
    bit g2_new = plant == "group2_swaps";
    start(40'd2);
    write(16'h0010, e[31:0]);
    write(16'h0011, 32'(e[39:32]));
    clear_plan();
    for (logic [39:0] k = 3; k <= e + 2; k++) plan_epoch(EPOCH_CYCLES * int'(k - 3), k);
    plan_write(EPOCH_CYCLES * int'(e - 3) + at, 16'h0012, 32'd1);
    run_plan(-8, end_of(e + 2));

    expect_frame(0, e, 8'hFF, 8'hFF, own_sources(), 0, $sformatf("commit armed %0d cycles after", at));
    expect_frame(1, e, 8'hFF, g2_new ? send_new : send_old, g2_new ? cross_sources() : own_sources(), 0,
                 $sformatf("commit armed %0d cycles after, group-2 bank", at));
    for (logic [39:0] k = e + 1; k <= e + 2; k++) begin
      expect_frame(0, k, 8'hFF, 8'hFF, cross_sources(), 0, $sformatf("commit armed %0d cycles after", at));
      expect_frame(1, k, 8'hFF, send_new, cross_sources(), 0, $sformatf("commit armed %0d cycles after", at));
    end
    read(16'h0012, value);
    if (value != {30'd0, !start_bank, 1'b0})
      fail($sformatf("commit armed %0d cycles after: SUB_COMMIT %08h, expected %08h", at, value,
                     {30'd0, !start_bank, 1'b0}));
    expect_register(16'h0013, 32'(e + 1), $sformatf("commit armed %0d cycles after: SUB_ACTIVE_EPOCH", at));
    $display("commit armed %0d cycles after the group-1 release of %0d: done", at, e);
  endtask

  // clk_sys reset for two cycles starting at cycles after the group-1
  // release of e, which swaps, and a register read in the first cycle after
  // it. The group-2 release of e and the group-1 release of e + 1 have every
  // source absent, both groups are in step from the group-2 release of
  // e + 1, and group 2 of e uses the bank that group 1 of e chose.
  task automatic reset_between_case(int at);
    logic [39:0] e = 40'd5;
    logic [31:0] value;
    int base = EPOCH_CYCLES * int'(e - 3);
    bit kept;
    sources_t after;
    logic [7:0] send;
    start(40'd2);
    commit_now(e);
    clear_plan();
    for (logic [39:0] k = 3; k <= e + 2; k++) plan_epoch(EPOCH_CYCLES * int'(k - 3), k);
    plan_reset[base + at] = 1'b1;
    plan_reset[base + at + 1] = 1'b1;
    plan_read(base + at + 2, 16'h0012);
    run_plan(-8, base + at + 1);
    value = answers;
    run_plan(base + at + 2, end_of(e + 2));
    if (answers != int'(value) + 1)
      fail($sformatf("reset at %0d: no answer to the read in the first cycle after reset", at));

    // The swap survives a reset after the swap cycle and is lost with one in it
    kept = last_answer[1] != start_bank;
    if (at == 1 && kept) fail("reset in the swap cycle: the swap was kept");
    if (at >= 3 && !kept) fail($sformatf("reset at %0d: the swap was lost", at));
    if (last_answer[0] != 1'b0) fail($sformatf("reset at %0d: a commit is pending after reset", at));
    if (plant == "reset_old_bank") kept = !kept;
    after = kept ? cross_sources() : own_sources();
    send = kept ? send_new : send_old;

    if (at > LATENCY)
      expect_frame(0, e, 8'hFF, 8'hFF, cross_sources(), 0, $sformatf("reset at %0d", at));
    else
      expect_no_frame(0, e, $sformatf("reset at %0d", at));
    expect_frame(1, e, 8'h00, send, after, 0, $sformatf("reset at %0d, group 2 of the same epoch", at));
    expect_frame(0, e + 1, 8'h00, 8'hFF, after, 0, $sformatf("reset at %0d, group 1 of the next epoch", at));
    expect_frame(1, e + 1, 8'hFF, send, after, 0, $sformatf("reset at %0d, group 2 of the next epoch", at));
    expect_frame(0, e + 2, 8'hFF, 8'hFF, after, 0, $sformatf("reset at %0d", at));
    expect_frame(1, e + 2, 8'hFF, send, after, 0, $sformatf("reset at %0d", at));
    for (int c = 0; c < NUM_CRATES; c++) begin
      expect_register(16'h0018 + 16'(c), 2, $sformatf("reset at %0d: crate %0d ABSENT_COUNT", at, c));
      expect_register(16'h0020 + 16'(c), 0, $sformatf("reset at %0d: crate %0d LATE_COUNT", at, c));
      expect_register(16'h0030 + 16'(c), 0, $sformatf("reset at %0d: crate %0d EARLY_COUNT", at, c));
    end
    expect_register(16'h0039, 8, $sformatf("reset at %0d: G2_ABSENT_COUNT", at));
    $display("clk_sys reset %0d cycles after the group-1 release of %0d: bank %s", at, e,
             kept ? "swapped" : "kept");
  endtask

  // Restart with entries of both groups held for epochs 4 and 5. The new
  // numbering must not merge them.
  task automatic restart_case();
    logic [39:0] last_old = 40'd3;
    int restart_at;
    logic [7:0] stale = plant == "restart_keeps_group2" ? 8'hFF : 8'h00;
    start(40'd2);
    clear_plan();
    plan_epoch(0, last_old);
    for (int c = 0; c < NUM_CRATES; c++)
      for (int group = 0; group < 2; group++) begin
        plan_put_result(12 + 2 * group, c, group, 40'd4, 3);
        plan_put_result(16 + 2 * group, c, group, 40'd5, 3);
      end
    restart_at = EPOCH_CYCLES + 20;
    plan_restart[restart_at] = 1'b1;
    for (logic [39:0] k = 0; k <= 5; k++) begin
      int base = restart_at + 40 + EPOCH_CYCLES * int'(k);
      plan_epoch(base, k);
      if (k >= 3)
        for (int c = 0; c < NUM_CRATES; c++) begin
          plan_drop_result(base - 8, c);
          plan_drop_result(base + 8, c);
        end
    end
    run_plan(-8, restart_at);

    // The new numbering uses the epoch numbers again
    seen_mask.delete();
    seen_send.delete();
    seen_payload.delete();
    seen_count.delete();
    run_plan(restart_at + 1, restart_at + 40 + EPOCH_CYCLES * 5 + SPACING + LATENCY + 4);
    for (logic [39:0] k = 0; k <= 5; k++) begin
      expect_frame(0, k, k < 3 ? 8'hFF : 8'h00, 8'hFF, own_sources(), k < 3 ? 0 : 3, "after restart");
      expect_frame(1, k, k < 3 ? 8'hFF : (k >= 4 ? stale : 8'h00), send_old, own_sources(), k < 3 ? 0 : 3,
                   "after restart");
    end
    $display("restart with entries of both groups held: done");
  endtask

  // Counters. Group-1 and group-2 events of every kind from chosen crates,
  // some in one cycle for several crates.
  task automatic counter_case();
    logic [39:0] e = 40'd4;
    int base = EPOCH_CYCLES * int'(e - 3);
    int absent [NUM_CRATES] = '{1, 1, 1, 1, 0, 0, 0, 0};
    int late [NUM_CRATES] = '{0, 0, 0, 0, 1, 1, 1, 0};
    int duplicate [NUM_CRATES] = '{1, 0, 0, 0, 0, 0, 1, 1};
    int early [NUM_CRATES] = '{0, 1, 1, 1, 1, 0, 0, 0};
    int g2_late = plant == "group2_count_once" ? 1 : 2;
    start(40'd2);
    clear_plan();
    for (logic [39:0] k = 3; k <= e + 1; k++) plan_epoch(EPOCH_CYCLES * int'(k - 3), k);

    // group 2 absent from crates 0 to 2, group 1 from crate 3
    for (int c = 0; c < 3; c++) plan_drop_result(base + 8, c);
    plan_drop_result(base - 8, 3);
    // group 2 late from crates 4 and 5 in one cycle, group 1 from crate 6
    plan_put_result(base + SPACING + 2, 4, 1, e, 1);
    plan_put_result(base + SPACING + 2, 5, 1, e, 1);
    plan_put_result(base + 2, 6, 0, e, 1);
    // group 2 duplicates from crates 6 and 7 in one cycle, group 1 from crate 0
    plan_put_result(base + 12, 6, 1, e, 1);
    plan_put_result(base + 12, 7, 1, e, 1);
    plan_put_result(base - 4, 0, 0, e, 1);
    // group 2 early from crates 1 to 3 in one cycle, group 1 from crate 4
    for (int c = 1; c < 4; c++) plan_put_result(base + 14, c, 1, e + 9, 1);
    plan_put_result(base - 2, 4, 0, e + 9, 1);
    run_plan(-8, end_of(e + 1));

    expect_frame(0, e, 8'hF7, 8'hFF, own_sources(), 0, "counters");
    expect_frame(1, e, 8'hF8, send_old, own_sources(), 0, "counters");
    for (int c = 0; c < NUM_CRATES; c++) begin
      expect_register(16'h0018 + 16'(c), 32'(absent[c]), $sformatf("crate %0d ABSENT_COUNT", c));
      expect_register(16'h0020 + 16'(c), 32'(late[c]), $sformatf("crate %0d LATE_COUNT", c));
      expect_register(16'h0028 + 16'(c), 32'(duplicate[c]), $sformatf("crate %0d DUPLICATE_COUNT", c));
      expect_register(16'h0030 + 16'(c), 32'(early[c]), $sformatf("crate %0d EARLY_COUNT", c));
    end
    expect_register(16'h0039, 3, "G2_ABSENT_COUNT");
    expect_register(16'h003A, 32'(g2_late), "G2_LATE_COUNT");
    expect_register(16'h003B, 2, "G2_DUPLICATE_COUNT");
    expect_register(16'h003C, 3, "G2_EARLY_COUNT");
    expect_register(16'h0038, 3, "RELEASE_COUNT");

    @(negedge clk_sys);
    clear_counters = 1'b1;
    @(negedge clk_sys);
    clear_counters = 1'b0;
    for (int c = 0; c < NUM_CRATES; c++)
      for (int k = 0; k < 4; k++)
        expect_register(16'h0018 + 16'(8 * k + c), 0, $sformatf("crate %0d counter %0d after clear", c, k));
    for (int k = 0; k < 4; k++)
      expect_register(16'h0039 + 16'(k), 0, $sformatf("G2 counter %0d after clear", k));
    $display("counters of both groups: done");
  endtask

  initial begin
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    if (!$value$plusargs("case=%s", test_case)) test_case = "";
    if (!$value$plusargs("at=%d", offset)) offset = 0;
    for (int c = 0; c < NUM_CRATES; c++) begin
      result_valid[c] = 1'b0;
      result_group[c] = 1'b0;
      result_epoch[c] = '0;
      result_payload[c] = '0;
    end
    steps(4);
    rst_sys = 1'b0;
    steps(4);

    if (test_case == "e_plus_8") plus_8_case();
    else if (test_case == "commit") commit_case(offset);
    else if (test_case == "group1_around") around_case(0, offset);
    else if (test_case == "group2_around") around_case(1, offset);
    else if (test_case == "group2_first") group2_first_case();
    else if (test_case == "commit_between") commit_between_case(offset);
    else if (test_case == "reset_between") reset_between_case(offset);
    else if (test_case == "restart") restart_case();
    else if (test_case == "counters") counter_case();
    else fail($sformatf("unknown case '%s'", test_case));

    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
