// Self-checking unit test of merge_engine against a behavioural reference,
// both result groups
module merge_engine_tb;
  import hub_pkg::*;

  localparam int LATENCY = 16;
  localparam int SLOT_CYCLES = 20;

  int unsigned seed = 1;
  int          epochs = 600;
  int          errors = 0;
  int          cycle = 0;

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

  // Fixed latency. A frame leaves exactly 16 cycles after every release
  // that no reset has cut short, and never otherwise.
  logic [LATENCY:1] release_line = '0;

  always @(posedge clk_sys)
    release_line <= rst_sys ? '0 : {release_line[LATENCY-1:1], release_valid};

  property fixed_latency;
    @(posedge clk_sys) merged_valid == release_line[LATENCY];
  endproperty

  assert property (fixed_latency)
    else begin
      errors++;
      $display("ERROR: merged_valid %b, release %0d cycles earlier %b", merged_valid, LATENCY,
             release_line[LATENCY]);
    end

  // Reference state
  logic        model_synced [2];
  logic [39:0] model_next [2];
  logic [47:0] model_held [NUM_CRATES][logic [40:0]];
  int unsigned model_absent [NUM_CRATES], model_late [NUM_CRATES];
  int unsigned model_duplicate [NUM_CRATES], model_early [NUM_CRATES];
  int unsigned model_group2 [4];
  int unsigned model_releases, model_rejects;
  logic [8:0]  model_table [2][2][NUM_CRATES][48];
  logic [7:0]  model_subscribe [2];
  logic        model_active, model_pending;
  logic [39:0] model_commit_epoch;
  logic [31:0] model_active_epoch;

  typedef struct packed {
    int          due;
    logic        group;
    logic [7:0]  send;
    logic [7:0]  mask;
    logic [39:0] epoch;
    logic [383:0] payload;
    logic [383:0] other_payload;
  } frame_t;

  frame_t expected [$];
  int frames_checked = 0, frames_differing_banks = 0, swaps_seen = 0;
  int group2_frames = 0, group2_sends_differing = 0;

  function automatic void model_reset();
    model_synced = '{1'b0, 1'b0};
    model_next = '{40'd0, 40'd0};
    model_group2 = '{0, 0, 0, 0};
    for (int c = 0; c < NUM_CRATES; c++) begin
      model_held[c].delete();
      model_absent[c] = 0; model_late[c] = 0; model_duplicate[c] = 0; model_early[c] = 0;
    end
    model_releases = 0;
    model_rejects = 0;
    model_pending = 1'b0;
    model_commit_epoch = '0;
  endfunction

  function automatic logic [383:0] build_payload(logic [47:0] sources [NUM_CRATES],
                                                 logic [7:0] mask, logic bank, logic group);
    logic [383:0] payload = '0;
    for (int c = 0; c < NUM_CRATES; c++)
      for (int j = 0; j < 48; j++) begin
        int s = int'(model_table[bank][group][c][j]);
        if (s < 384 && mask[s / 48])
          payload[48*c + j] = sources[s / 48][s % 48];
      end
    return payload;
  endfunction

  // Only a group-1 release can swap the banks
  function automatic void model_release(logic group, logic [39:0] epoch, int now);
    logic [47:0] sources [NUM_CRATES];
    logic [7:0]  mask = '0;
    logic        bank;
    frame_t      frame;
    logic [39:0] offset = epoch - model_next[group];
    logic [39:0] commit_offset = epoch - model_commit_epoch;
    logic        in_window = model_synced[group] && offset <= 40'(EARLY_EPOCH_LIMIT);

    if (!group && model_pending && !commit_offset[39]) begin
      model_active = ~model_active;
      model_pending = 1'b0;
      model_active_epoch = epoch[31:0];
      swaps_seen++;
    end
    bank = model_active;

    for (int c = 0; c < NUM_CRATES; c++) begin
      sources[c] = '0;
      if (model_held[c].exists({group, epoch})) begin
        mask[c] = 1'b1;
        sources[c] = model_held[c][{group, epoch}];
      end else begin
        model_absent[c]++;
        if (group) model_group2[0]++;
      end

      // Epochs of the group up to this one leave the window, or all of
      // them if the release lies outside it
      begin
        logic [40:0] gone [$];
        foreach (model_held[c][k])
          if (k[40] == group && (!in_window || k[39:0] - model_next[group] <= offset)) gone.push_back(k);
        foreach (gone[k]) model_held[c].delete(gone[k]);
      end
    end

    frame.due = now + LATENCY;
    frame.group = group;
    frame.send = group ? model_subscribe[bank] : 8'hFF;
    frame.mask = mask;
    frame.epoch = epoch;
    frame.payload = build_payload(sources, mask, bank, group);
    frame.other_payload = build_payload(sources, mask, ~bank, group);
    expected.push_back(frame);
    model_next[group] = epoch + 1;
    model_synced[group] = 1'b1;
    if (!group) model_releases++;
  endfunction

  function automatic void model_restart();
    for (int c = 0; c < NUM_CRATES; c++)
      model_held[c].delete();
    model_next = '{40'd0, 40'd0};
    model_synced = '{1'b1, 1'b1};
  endfunction

  // In a release cycle the whole window has already moved past the released
  // epoch. The release is modelled first, so that its entry is read and
  // emptied before a result for e + 8 is written to it.
  logic        cycle_synced [2], cycle_window_lost [2];
  logic [39:0] cycle_late_bound [2], cycle_window_base [2];

  function automatic void model_result(int c, logic group, logic [47:0] epoch, logic [47:0] payload);
    logic [39:0] late_offset = epoch[39:0] - cycle_late_bound[group];
    logic [39:0] offset = epoch[39:0] - cycle_window_base[group];
    if (!cycle_synced[group])
      return;
    if (epoch[47:40] == 0 && late_offset[39]) begin
      model_late[c]++;
      if (group) model_group2[1]++;
    end else if (epoch[47:40] != 0 || offset > 40'(EARLY_EPOCH_LIMIT) || cycle_window_lost[group]) begin
      model_early[c]++;
      if (group) model_group2[3]++;
    end else if (model_held[c].exists({group, epoch[39:0]})) begin
      model_duplicate[c]++;
      if (group) model_group2[2]++;
    end else
      model_held[c][{group, epoch[39:0]}] = payload;
  endfunction

  // Frame monitor
  always @(negedge clk_sys) begin
    if (!rst_sys && expected.size() != 0 && expected[0].due < cycle) begin
      errors++;
      $display("ERROR: cycle %0d: merged frame for epoch %0d missing", cycle, expected[0].epoch);
      void'(expected.pop_front());
    end
    if (merged_valid) begin
      if (expected.size() == 0 || expected[0].due != cycle) begin
        errors++;
        $display("ERROR: cycle %0d: unexpected merged frame", cycle);
      end else begin
        automatic frame_t frame = expected.pop_front();
        automatic logic [383:0] seen;
        if (merged_group !== frame.group) begin
          errors++;
          $display("ERROR: cycle %0d: merged_group %b, expected %b", cycle, merged_group, frame.group);
        end
        for (int c = 0; c < NUM_CRATES; c++) begin
          seen[48*c +: 48] = merged_frame[c][47:0];
          if (merged_send[c] !== frame.send[c]) begin
            errors++;
            $display("ERROR: cycle %0d: group-%0d epoch %0d crate %0d merged_send %b, expected %b", cycle,
                     frame.group + 1, frame.epoch, c, merged_send[c], frame.send[c]);
          end
          if (merged_frame[c][95:48] != {frame.mask, frame.epoch}) begin
            errors++;
            $display("ERROR: cycle %0d: crate %0d timestamp %h, expected %h", cycle, c,
                   merged_frame[c][95:48], {frame.mask, frame.epoch});
          end
        end
        if (seen != frame.payload) begin
          errors++;
          if (seen != frame.other_payload)
            $display("ERROR: cycle %0d: epoch %0d payload %h, expected %h (matches neither bank)",
                   cycle, frame.epoch, seen, frame.payload);
          else
            $display("ERROR: cycle %0d: epoch %0d built from the wrong bank", cycle, frame.epoch);
        end
        if (frame.payload != frame.other_payload)
          frames_differing_banks++;
        if (frame.group) begin
          group2_frames++;
          if (frame.send != 8'hFF && frame.send != 8'h00) group2_sends_differing++;
        end
        frames_checked++;
      end
    end
  end

  // Traffic plan, built ahead so that register accesses can keep clear
  // of releases. Group-2 releases follow their group-1 release by a slot.
  typedef struct packed {
    logic        valid;
    logic        group;
    logic [47:0] epoch;
    logic [47:0] payload;
  } result_t;

  result_t     plan_result [longint];
  logic [40:0] plan_release [int];
  bit          plan_restart [int];
  int          reset_start = -1, reset_end = -1;

  function automatic logic [47:0] random48();
    return {16'($urandom), $urandom};
  endfunction

  function automatic void place_result(int first, int last, int c, logic group, logic [47:0] epoch);
    int span = last - first + 1;
    int start = first + int'($urandom_range(span - 1));
    for (int k = 0; k < span; k++) begin
      int at = first + (start - first + k) % span;
      longint key = longint'(at) * NUM_CRATES + longint'(c);
      if (!plan_result.exists(key)) begin
        plan_result[key] = {1'b1, group, epoch, random48()};
        return;
      end
    end
  endfunction

  function automatic bit release_near(int at, int lead, int lag);
    for (int k = at - lead; k <= at + lag; k++)
      if (plan_release.exists(k)) return 1'b1;
    return 1'b0;
  endfunction

  int last_release_cycle;

  // Results of one group for the release at 'at', from the cycles after
  // 'previous'
  function automatic void place_results(int previous, int at, logic group, logic [39:0] epoch);
    for (int c = 0; c < NUM_CRATES; c++) begin
      int kind = int'($urandom_range(99));
      if (kind < 70)
        place_result(previous + 1, at - 2, c, group, {8'd0, epoch});
      else if (kind < 78) begin
      end else if (kind < 84) begin
        place_result(previous + 1, at - 2, c, group, {8'd0, epoch});
        place_result(previous + 1, at - 2, c, group, {8'd0, epoch});
      end else if (kind < 88)
        place_result(at, at + 4, c, group, {8'd0, epoch});
      else if (kind < 90) begin
        // In the release cycle itself: late for this epoch, but already
        // inside the window for the one 8 ahead
        longint key = longint'(at) * NUM_CRATES + longint'(c);
        plan_result[key] = {1'b1, group, 8'd0, $urandom_range(1) ? epoch : epoch + 40'd8, random48()};
      end else if (kind < 94)
        place_result(previous + 1, at - 2, c, group, {8'd0, epoch + 40'($urandom_range(1, 7))});
      else if (kind < 97)
        place_result(previous + 1, at - 2, c, group, {8'd0, epoch + 40'($urandom_range(8, 12))});
      else if (kind < 98)
        place_result(previous + 1, at - 2, c, group, {8'($urandom_range(1, 255)), epoch});
      else
        place_result(previous + 1, at - 2, c, group, {8'd0, epoch - 40'($urandom_range(1, 20))});
    end
  endfunction

  task automatic build_plan();
    int at = 40;
    // The numbering wraps at 2^40 early in the run
    logic [39:0] epoch = 40'hFF_FFFF_FF00 + 40'($urandom_range(150));
    int spacings [7] = '{12, 13, 16, 20, 20, 40, 80};
    bit previous_group2 = 1'b0;
    for (int n = 0; n < epochs; n++) begin
      int previous = at;
      int first, second;
      bit group1 = 1'b1, group2 = 1'b1;
      int kind = int'($urandom_range(99));

      // Epochs without group 2 keep the release-1 spacings, including the
      // close ones. Some epochs lose one release (results enabled or
      // disabled between the two ticks).
      if (kind < 15) group2 = 1'b0;
      else if (kind < 18) group1 = 1'b0;
      at += group2 || previous_group2 ? 20 + 20 * int'($urandom_range(2)) : spacings[$urandom_range(6)];
      previous_group2 = group2;

      // Occasional skipped epochs, and one restart of the numbering as
      // after an epoch length change
      if ($urandom_range(49) == 0) epoch += 40'($urandom_range(1, 3));
      if (n == epochs / 2) begin
        epoch = '0;
        plan_restart[previous + 1] = 1'b1;
        previous += 1;
      end

      first = at;
      second = at + SLOT_CYCLES;
      if (group1) begin
        plan_release[first] = {1'b0, epoch};
        place_results(previous, first, 1'b0, epoch);
      end
      if (group2) begin
        plan_release[second] = {1'b1, epoch};
        // from the group-1 release cycle on, where a group-2 result is taken
        place_results(group1 ? first - 1 : previous, second, 1'b1, epoch);
        at = second;
      end

      // A mid-traffic reset between the two releases of an epoch soon after
      // the numbering restart, so that results for the next few epochs
      // arrive before the banks are synced
      if (n >= epochs / 2 + 2 && reset_start < 0 && group1 && group2) begin
        reset_start = first + 6;
        reset_end = reset_start + 3;
        for (int k = reset_start - 2; k <= reset_end + 2; k++)
          for (int c = 0; c < NUM_CRATES; c++)
            plan_result.delete(longint'(k) * NUM_CRATES + longint'(c));
      end
      epoch++;
    end
    last_release_cycle = at;
    if (reset_start < 0) begin
      errors++;
      $display("ERROR: no epoch with both releases to place the reset in");
    end
  endtask

  // Traffic driver
  initial begin
    for (int c = 0; c < NUM_CRATES; c++) begin
      result_valid[c] = 1'b0;
      result_group[c] = 1'b0;
      result_epoch[c] = '0;
      result_payload[c] = '0;
    end
  end

  task automatic drive_traffic();
    while (cycle <= last_release_cycle + 10) begin
      @(negedge clk_sys);
      rst_sys = cycle >= reset_start && cycle <= reset_end;
      if (cycle == reset_start) begin
        model_reset();
        while (expected.size() != 0 && expected[$].due > cycle)
          void'(expected.pop_back());
      end

      release_valid = plan_release.exists(cycle);
      release_group = release_valid ? plan_release[cycle][40] : 1'($urandom);
      release_epoch = release_valid ? plan_release[cycle][39:0] : 40'($urandom);
      epoch_restart = plan_restart.exists(cycle);
      for (int g = 0; g < 2; g++) begin
        cycle_synced[g] = model_synced[g];
        cycle_window_base[g] = model_next[g];
        cycle_late_bound[g] = model_next[g];
        cycle_window_lost[g] = 1'b0;
      end
      if (release_valid && !rst_sys) begin
        logic [39:0] offset = release_epoch - model_next[release_group];
        cycle_late_bound[release_group] = release_epoch + 1;
        cycle_window_base[release_group] = release_epoch + 1;
        cycle_window_lost[release_group] = !model_synced[release_group] || offset > 40'(EARLY_EPOCH_LIMIT);
        model_release(release_group, release_epoch, cycle);
      end

      for (int c = 0; c < NUM_CRATES; c++) begin
        longint key = longint'(cycle) * NUM_CRATES + longint'(c);
        if (plan_result.exists(key)) begin
          result_valid[c] = 1'b1;
          result_group[c] = plan_result[key].group;
          result_epoch[c] = plan_result[key].epoch;
          result_payload[c] = plan_result[key].payload;
          if (!rst_sys)
            model_result(c, result_group[c], result_epoch[c], result_payload[c]);
        end else begin
          // Idle inputs carry plausible epochs, which must be ignored
          result_valid[c] = 1'b0;
          result_group[c] = 1'($urandom);
          result_epoch[c] = $urandom_range(1) ? {8'd0, model_next[0] + 40'($urandom_range(6)) - 40'd3}
                                              : random48();
          result_payload[c] = random48();
        end
      end
      if (epoch_restart && !rst_sys)
        model_restart();
    end
    @(negedge clk_sys);
    release_valid = 1'b0;
    epoch_restart = 1'b0;
    for (int c = 0; c < NUM_CRATES; c++) result_valid[c] = 1'b0;
  endtask

  // Register bus. Every acknowledge must answer a request of ours.
  int requests_issued = 0, acks_seen = 0;

  always @(negedge clk_sys)
    if (reg_ack) acks_seen++;

  task automatic reg_access(input logic write, input logic [15:0] addr,
                            input logic [31:0] wdata, input bit check,
                            input bit in_traffic);
    int start;
    logic [31:0] expect_data;
    logic expect_unmapped;

    // A release two cycles before to three after the request could see or
    // miss it, so the reference would not know the order
    if (in_traffic)
      do @(negedge clk_sys);
      while (release_near(cycle, 2, 3) ||
             (cycle >= reset_start - 2 && cycle <= reset_end + 1));
    reg_select = 1'b1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    start = cycle;
    requests_issued++;
    model_register(write, addr, wdata);
    model_read(addr, expect_data, expect_unmapped);
    @(negedge clk_sys);
    reg_req = 1'b0;
    reg_select = 1'b0;
    while (!reg_ack) begin
      if (cycle - start > 16) begin
        errors++;
        $display("ERROR: register 0x%h: no acknowledge within 16 cycles", addr);
        return;
      end
      @(negedge clk_sys);
    end
    if (check && (reg_rdata !== expect_data || reg_unmapped !== expect_unmapped)) begin
      errors++;
      $display("ERROR: register 0x%h read %h unmapped %b, expected %h unmapped %b",
             addr, reg_rdata, reg_unmapped, expect_data, expect_unmapped);
    end
  endtask

  function automatic void model_read(logic [15:0] addr, output logic [31:0] data,
                                     output logic unmapped);
    data = '0;
    unmapped = 1'b0;
    if (addr[15:12] == 4'h1 && addr[9] == 0 && addr[5:0] < 48)
      data = 32'(model_table[addr[11] ? model_active : ~model_active][addr[10]][addr[8:6]][addr[5:0]]);
    else if (addr >= 16'h0018 && addr < 16'h0020) data = model_absent[addr[2:0]];
    else if (addr >= 16'h0020 && addr < 16'h0028) data = model_late[addr[2:0]];
    else if (addr >= 16'h0028 && addr < 16'h0030) data = model_duplicate[addr[2:0]];
    else if (addr >= 16'h0030 && addr < 16'h0038) data = model_early[addr[2:0]];
    else
      case (addr)
        16'h0010: data = model_commit_epoch[31:0];
        16'h0011: data = 32'(model_commit_epoch[39:32]);
        16'h0012: data = {30'd0, model_active, model_pending};
        16'h0013: data = model_active_epoch;
        16'h0014: data = model_rejects;
        16'h0015: data = 32'(model_subscribe[~model_active]);
        16'h0016: data = 32'(model_subscribe[model_active]);
        16'h0038: data = model_releases;
        16'h0039: data = model_group2[0];
        16'h003A: data = model_group2[1];
        16'h003B: data = model_group2[2];
        16'h003C: data = model_group2[3];
        default:  unmapped = 1'b1;
      endcase
  endfunction

  function automatic void model_register(logic write, logic [15:0] addr, logic [31:0] wdata);
    if (!write) return;
    if (addr == 16'h0010) model_commit_epoch[31:0] = wdata;
    if (addr == 16'h0011) model_commit_epoch[39:32] = wdata[7:0];
    if (addr == 16'h0012 && wdata[0]) model_pending = 1'b1;
    if (addr[15:11] == 5'b00010 && addr[9] == 0 && addr[5:0] < 48) begin
      if (model_pending)
        model_rejects++;
      else
        model_table[~model_active][addr[10]][addr[8:6]][addr[5:0]] = wdata[8:0];
    end
    if (addr == 16'h0015) begin
      if (model_pending)
        model_rejects++;
      else
        model_subscribe[~model_active] = wdata[7:0];
    end
  endfunction

  task automatic check_read(input logic [15:0] addr, input bit in_traffic = 1'b1);
    reg_access(1'b0, addr, '0, 1'b1, in_traffic);
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] wdata,
                           input bit in_traffic = 1'b1);
    reg_access(1'b1, addr, wdata, 1'b0, in_traffic);
  endtask

  function automatic logic [15:0] table_addr(logic active, int c, int j, logic group = 1'b0);
    return 16'h1000 | (active ? 16'h0800 : 16'h0) | (group ? 16'h0400 : 16'h0) | 16'(64 * c + j);
  endfunction

  // Subscription changes during traffic
  task automatic change_subscriptions(int round);
    logic [39:0] commit_at;

    // New shadow table, with indexes above 383 and cross-crate picks
    for (int group = 0; group < 2; group++)
      for (int c = 0; c < NUM_CRATES; c++)
        for (int j = 0; j < 48; j++)
          write_reg(table_addr(0, c, j, 1'(group)), 32'($urandom_range(round == 0 ? 383 : 511)));
    write_reg(16'h0015, 32'($urandom_range(255)));
    check_read(16'h0015);
    check_read(16'h0016);
    for (int k = 0; k < 6; k++) begin
      int c = int'($urandom_range(7)), j = int'($urandom_range(47));
      check_read(table_addr(0, c, j, 1'(k % 2)));
      check_read(table_addr(1, c, j, 1'(k % 2)));
    end

    // Commit a few epochs ahead, or in the past on the last round
    commit_at = round == 2 && model_next[0] > 40'd3 ? model_next[0] - 40'd3
                                                    : model_next[0] + 40'($urandom_range(2, 6));
    write_reg(16'h0010, commit_at[31:0]);
    write_reg(16'h0011, 32'(commit_at[39:32]));
    write_reg(16'h0012, 32'd1);
    check_read(16'h0012);

    // Shadow writes while pending are refused
    while (model_pending) begin
      if ($urandom_range(3) == 0)
        write_reg(16'h0015, 32'($urandom_range(255)));
      else
        write_reg(table_addr(0, int'($urandom_range(7)), int'($urandom_range(47)), 1'($urandom)), 32'h1FF);
      check_read(16'h0012);
    end
    check_read(16'h0016);
    check_read(16'h0013);
    check_read(16'h0014);
    check_read(16'h0010);
    check_read(16'h0011);
  endtask

  logic [15:0] unmapped_probe [5] = '{16'h0017, 16'h003D, 16'h1030, 16'h1A00, 16'h1600};

  task automatic check_counters();
    for (int c = 0; c < NUM_CRATES; c++) begin
      check_read(16'h0018 + 16'(c), 1'b0);
      check_read(16'h0020 + 16'(c), 1'b0);
      check_read(16'h0028 + 16'(c), 1'b0);
      check_read(16'h0030 + 16'(c), 1'b0);
    end
    foreach (unmapped_probe[k])
      check_read(unmapped_probe[k], 1'b0);
    check_read(16'h0038, 1'b0);
    for (int k = 0; k < 4; k++)
      check_read(16'h0039 + 16'(k), 1'b0);
    check_read(16'h0014, 1'b0);
    if (released_epoch != model_next[0] - 1) begin
      errors++;
      $display("ERROR: released epoch %0d, expected %0d", released_epoch, model_next[0] - 1);
    end
  endtask

  task automatic register_script();
    // Default tables
    for (int k = 0; k < 8; k++) begin
      int c = int'($urandom_range(7)), j = int'($urandom_range(47));
      check_read(table_addr(1, c, j, 1'(k % 2)));
      check_read(table_addr(0, c, j, 1'(k % 2)));
    end

    for (int round = 0; round < 3; round++) begin
      while (cycle < (round + 1) * reset_start / 5) @(negedge clk_sys);
      change_subscriptions(round);
    end
    if (cycle >= reset_start - 2) begin
      errors++;
      $display("ERROR: subscription rounds ran into the reset at cycle %0d", reset_start);
    end

    // Requests during reset, the last reset cycle included, are dropped,
    // and one in the first cycle after reset is served
    while (cycle < reset_start) @(negedge clk_sys);
    while (cycle <= reset_end) begin
      reg_select = 1'b1;
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = 16'h0010;
      reg_wdata = 32'h1234_5678;
      @(negedge clk_sys);
    end
    reg_select = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    check_read(16'h0010, 1'b0);
    check_read(16'h0012, 1'b0);
  endtask

  // Register accesses run beside the traffic
  bit traffic_started = 1'b0, script_done = 1'b0;

  initial begin
    wait (traffic_started);
    register_script();
    script_done = 1'b1;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("epochs=%d", epochs)) epochs = 600;
    void'($urandom(seed));
    model_active = 1'b0;
    model_active_epoch = '0;
    for (int b = 0; b < 2; b++) begin
      model_subscribe[b] = '0;
      for (int g = 0; g < 2; g++)
        for (int c = 0; c < NUM_CRATES; c++)
          for (int j = 0; j < 48; j++)
            model_table[b][g][c][j] = 9'(48 * c + j);
    end
    model_reset();
    build_plan();

    repeat (4) @(negedge clk_sys);
    rst_sys = 1'b0;

    traffic_started = 1'b1;
    drive_traffic();
    wait (script_done);

    repeat (LATENCY + 4) @(negedge clk_sys);
    for (int c = 0; c < NUM_CRATES; c++)
      $display("crate %0d: absent %0d late %0d duplicate %0d early %0d since reset",
               c, model_absent[c], model_late[c], model_duplicate[c], model_early[c]);
    $display("group 2: absent %0d late %0d duplicate %0d early %0d since reset",
             model_group2[0], model_group2[1], model_group2[2], model_group2[3]);
    check_counters();

    // Clear
    @(negedge clk_sys);
    clear_counters = 1'b1;
    @(negedge clk_sys);
    clear_counters = 1'b0;
    for (int c = 0; c < NUM_CRATES; c++) begin
      model_absent[c] = 0; model_late[c] = 0; model_duplicate[c] = 0; model_early[c] = 0;
    end
    model_group2 = '{0, 0, 0, 0};
    model_releases = 0;
    model_rejects = 0;
    check_counters();

    repeat (2) @(negedge clk_sys);
    if (acks_seen != requests_issued) begin
      errors++;
      $display("ERROR: %0d acknowledges for %0d requests", acks_seen, requests_issued);
    end
    if (expected.size() != 0) begin
      errors++;
      $display("ERROR: %0d merged frames never appeared", expected.size());
    end
    if (swaps_seen < 3 || frames_differing_banks == 0 || frames_checked < epochs / 2 ||
        group2_frames < epochs / 2 || group2_sends_differing == 0) begin
      errors++;
      $display("ERROR: weak run: %0d swaps, %0d frames, %0d with differing banks, %0d of group 2",
             swaps_seen, frames_checked, frames_differing_banks, group2_frames);
    end

    $display("seed %0d: %0d frames checked (%0d of group 2), %0d where the banks differ, %0d swaps",
             seed, frames_checked, group2_frames, frames_differing_banks, swaps_seen);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  // Stop after a screenful of errors
  always @(errors)
    if (errors >= 20) begin
      $display("FAIL: stopped after %0d errors", errors);
      $finish;
    end

  // Time-out
  initial begin
    #50ms;
    $display("FAIL: time-out");
    $fatal(1, "time-out");
  end

endmodule
