`timescale 1ps/1ps
// Frame history capture against a cycle model of its capture rules
module tb_history;
  import hub_pkg::*;

  localparam int DEPTH = 6144;
  localparam int SLOT_CYCLES = 20;

  logic clk_sys = 1'b0;
  logic rst_sys = 1'b1;

  always #8000 clk_sys = ~clk_sys;

  // Inputs
  logic [42:0] time_tick = '0;
  logic        result_valid [NUM_CRATES];
  logic        result_group [NUM_CRATES];
  logic [47:0] result_epoch [NUM_CRATES];
  logic [47:0] result_payload [NUM_CRATES];
  logic        merged_valid = 1'b0;
  logic        merged_group = 1'b0;
  logic        merged_send [NUM_CRATES];
  logic [95:0] merged_frame [NUM_CRATES];
  logic        trigger_valid = 1'b0;
  logic [31:0] trigger_code = '0;
  logic        clear_counters = 1'b0;

  logic        reg_select = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_unmapped;

  history_capture dut (
    .clk_sys, .rst_sys, .time_tick,
    .result_valid, .result_group, .result_epoch, .result_payload,
    .merged_valid, .merged_group, .merged_send, .merged_frame,
    .trigger_valid, .trigger_code, .clear_counters,
    .reg_select, .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_unmapped
  );

  // Planted wrong expectations, each of which must make the run fail
  string plant;

  initial
    if (!$value$plusargs("plant=%s", plant)) plant = "";

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 20)
        $display("%0t ps FAIL %s", $time, message);
    end
  endtask

  // Traffic
  // Results come at RESULT_CYCLE of every slot and merged frames at
  // MERGED_CYCLE of every MERGED_EVERY-th slot, from the crates in the
  // enable masks. Groups are random, and about one merged frame in four is
  // not sent, as for a crate not subscribed to group 2.
  int          result_cycle = 14;
  int          merged_cycle = 12;
  int          merged_every = 1;
  logic [7:0]  result_enable = '0;
  logic [7:0]  merged_enable = '0;
  logic [7:0]  burst_enable = '0;
  longint      cycle = 0;

  function automatic logic [47:0] random48();
    return {16'($urandom), $urandom};
  endfunction

  always @(posedge clk_sys) begin
    cycle <= cycle + 1;
    time_tick <= time_tick + 43'd2;
    merged_group <= 1'($urandom);
    for (int crate = 0; crate < NUM_CRATES; crate++) begin
      result_valid[crate] <= (result_enable[crate] && (cycle + 1) % SLOT_CYCLES == result_cycle)
                             || burst_enable[crate];
      result_group[crate] <= 1'($urandom);
      merged_send[crate] <= $urandom_range(3) != 0;
      result_epoch[crate] <= random48();
      result_payload[crate] <= random48();
    end
    merged_valid <= merged_enable != '0 && (cycle + 1) % SLOT_CYCLES == merged_cycle
                    && ((cycle + 1) / SLOT_CYCLES) % merged_every == 0;
    begin
      logic [47:0] header;
      header = random48();
      for (int crate = 0; crate < NUM_CRATES; crate++)
        merged_frame[crate] <= {header, random48()};
    end
  end

  // Model of the capture rules
  typedef struct packed {
    logic        kind;
    logic [2:0]  crate;
    logic        group;
    logic [42:0] time_value;
    logic [95:0] fields;
  } entry_t;

  entry_t     model_queue [$];
  entry_t     model_written [$];
  logic [1:0] model_state = 2'd0;
  bit         model_accepting = 0;
  bit         model_wrap = 0;
  bit         model_stop_on_trigger = 0;
  logic [15:0] model_select = '0;
  logic [31:0] model_value = '0;
  logic [31:0] model_mask = '0;
  int unsigned model_limit = 0;
  int unsigned model_post = 0;
  int unsigned model_total = 0;
  int unsigned model_held = 0;
  bit         model_trigger_seen = 0;
  int unsigned model_trigger_entry = 0;
  int unsigned model_post_end = 0;
  logic [7:0] model_capture = '0;
  int unsigned model_base = 0;

  always @(posedge clk_sys) begin
    bit count_end;
    bit queue_was_empty;
    bit match;
    count_end = 0;
    queue_was_empty = model_queue.size() == 0;
    match = trigger_valid && ((trigger_code ^ model_value) & model_mask) == '0;

    if (rst_sys) begin
      model_queue.delete();
      model_state = 2'd0;
      model_accepting = 0;
      model_total = 0;
      model_held = 0;
      model_capture = '0;
    end else begin
      // One write per cycle, oldest first
      if (model_state == 2'd2 && model_queue.size() != 0) begin
        model_written.push_back(model_queue.pop_front());
        model_total++;
        if (model_held < DEPTH)
          model_held++;
        if ((model_limit != 0 && model_total == model_limit) || (!model_wrap && model_held == DEPTH)
            || (model_trigger_seen && model_total == model_post_end))
          count_end = 1;
      end

      if (model_state == 2'd2 && model_accepting && model_stop_on_trigger && !model_trigger_seen && match) begin
        model_trigger_seen = 1;
        model_trigger_entry = model_total;
        model_post_end = model_total + model_post;
        if (model_post == 0)
          count_end = 1;
      end

      // Arrivals: results before merged frames, each in crate order
      if (model_accepting) begin
        for (int crate = 0; crate < NUM_CRATES; crate++)
          if (result_valid[crate] && model_select[crate])
            model_queue.push_back({1'b0, 3'(crate), result_group[crate], time_tick, result_epoch[crate],
                                   result_payload[crate]});
        for (int crate = 0; crate < NUM_CRATES; crate++)
          if (merged_valid && (merged_send[crate] || plant == "send") && model_select[8 + crate])
            model_queue.push_back({1'b1, 3'(crate), merged_group, time_tick, merged_frame[crate]});
      end

      if (dut.arm) begin
        model_queue.delete();
        model_written.delete();
        model_state = dut.control[1] ? 2'd1 : 2'd2;
        model_accepting = !dut.control[1];
        model_wrap = dut.control[0];
        model_stop_on_trigger = dut.control[2];
        model_select = dut.select;
        model_value = dut.trigger_value;
        model_mask = dut.trigger_mask;
        model_limit = dut.limit;
        model_post = dut.post_count;
        model_total = 0;
        model_held = 0;
        model_trigger_seen = 0;
        model_trigger_entry = 0;
        model_capture = model_capture + 8'd1;
      end else begin
        if (model_state == 2'd1 && match) begin
          model_state = 2'd2;
          model_accepting = 1;
        end
        if (count_end) begin
          model_state = 2'd3;
          model_accepting = 0;
          model_queue.delete();
        end else if (dut.stop && model_state == 2'd1) begin
          model_state = 2'd3;
        end else if (dut.stop && model_state == 2'd2) begin
          model_accepting = 0;
        end else if (model_state == 2'd2 && !model_accepting && queue_was_empty) begin
          model_state = 2'd3;
        end
      end
    end
  end

  // Register access, one at a time as the host port does it
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output logic unmapped);
    int waited;
    @(posedge clk_sys);
    reg_select <= 1'b1;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    @(posedge clk_sys);
    reg_req <= 1'b0;
    waited = 1;
    while (!reg_ack) begin
      @(posedge clk_sys);
      waited++;
      if (waited > 16) begin
        check(0, $sformatf("no acknowledge for 0x%04h within 16 cycles", address));
        break;
      end
    end
    rdata = reg_rdata;
    unmapped = reg_unmapped;
    reg_select <= 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic unmapped;
    access(1'b1, address, data, rdata, unmapped);
    check(!unmapped, $sformatf("write to 0x%04h answered unmapped", address));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic unmapped;
    access(1'b0, address, '0, data, unmapped);
    check(!unmapped, $sformatf("read of 0x%04h answered unmapped", address));
  endtask

  // Read the snapshot's five words
  // The model's total as the last DATA4 read started, which is no later
  // than the load of the next entry
  int unsigned total_at_advance;

  task automatic read_snapshot(output logic valid, output logic [7:0] capture, output entry_t entry);
    logic [31:0] word [5];
    for (int i = 0; i < 5; i++) begin
      if (i == 4)
        total_at_advance = model_total;
      read_register(16'h0511 + 16'(i), word[i]);
    end
    valid = word[0][31];
    capture = word[0][23:16];
    entry.kind = word[0][28];
    entry.crate = word[0][26:24];
    entry.group = word[0][29];
    entry.time_value = {word[0][10:0], word[1]};
    check(word[0][30] == 1'b0 && word[0][27] == 1'b0 && word[0][15:11] == '0,
          $sformatf("HIST_DATA0 0x%08h has unused bits set", word[0]));
    entry.fields = {word[2][31:16], word[3], word[2][15:0], word[4]};
  endtask

  // Compare entry n, loaded at model total total_before, with the model.
  // A valid entry must match. An invalid one is allowed only if it had not
  // been written when the load started, or was among the two oldest of a
  // full history.
  int invalid_seen;

  task automatic compare_entry(input int unsigned n, input int unsigned total_before, input logic valid,
                               input logic [7:0] capture, input entry_t entry);
    entry_t expected;
    int unsigned oldest;
    oldest = model_total - model_held;
    check(capture == model_capture, $sformatf("entry %0d has capture number %0d, not %0d", n, capture,
          model_capture));
    if (valid) begin
      check(n < model_total && n >= oldest, $sformatf("entry %0d valid outside %0d to %0d", n, oldest,
            model_total));
      if (n < model_total && n >= oldest) begin
        expected = model_written[n];
        if (plant == "time")
          expected.time_value = expected.time_value + 43'd1;
        if (plant == "group" && expected.kind)
          expected.group = !expected.group;
        check(entry == expected, $sformatf("entry %0d is %h, expected %h", n, entry, expected));
      end
    end else begin
      invalid_seen++;
      check(n >= total_before || n < oldest + 2, $sformatf("entry %0d invalid, held %0d to %0d", n,
            oldest, model_total));
      check(entry == '0, $sformatf("invalid entry %0d has data %h", n, entry));
    end
  endtask

  // Read entries first to first + count - 1 by the auto-advance
  task automatic read_entries(input int unsigned first, input int unsigned count);
    logic valid;
    logic [7:0] capture;
    entry_t entry;
    int unsigned total_before;
    total_before = model_total;
    write_register(16'h0510, first);
    for (int unsigned n = first; n < first + count; n++) begin
      read_snapshot(valid, capture, entry);
      compare_entry(n, total_before, valid, capture, entry);
      total_before = total_at_advance;
    end
  endtask

  task automatic arm(input logic [2:0] control, input logic [15:0] select, input int unsigned limit,
                     input int unsigned post, input logic [31:0] value, input logic [31:0] mask);
    write_register(16'h0500, 32'(control));
    write_register(16'h0503, 32'(select));
    write_register(16'h0506, limit);
    write_register(16'h0507, post);
    write_register(16'h0504, value);
    write_register(16'h0505, mask);
    write_register(16'h0501, 32'h1);
    repeat (2) @(posedge clk_sys);
  endtask

  task automatic fire_trigger(input logic [31:0] code);
    @(posedge clk_sys);
    trigger_valid <= 1'b1;
    trigger_code <= code;
    @(posedge clk_sys);
    trigger_valid <= 1'b0;
  endtask

  task automatic wait_done(input int limit_cycles);
    int waited;
    waited = 0;
    while (model_state != 2'd3 && waited < limit_cycles) begin
      @(posedge clk_sys);
      waited++;
    end
    repeat (3) @(posedge clk_sys);
  endtask

  // Status against the model
  task automatic check_status(input string label);
    logic [31:0] value;
    read_register(16'h0502, value);
    check(value[1:0] == model_state && value[15:8] == model_capture,
          $sformatf("%s: status 0x%08h, model state %0d capture %0d", label, value, model_state, model_capture));
    read_register(16'h0508, value);
    check(value == model_total, $sformatf("%s: HIST_TOTAL %0d, model %0d", label, value, model_total));
    read_register(16'h0509, value);
    check(value == model_held, $sformatf("%s: HIST_HELD %0d, model %0d", label, value, model_held));
    read_register(16'h050B, value);
    check(value == 0, $sformatf("%s: HIST_DROPS %0d", label, value));
  endtask

  logic [31:0] value;
  logic        unmapped;
  logic        valid;
  logic [7:0]  capture;
  entry_t      entry;

  initial begin
    invalid_seen = 0;
    for (int crate = 0; crate < NUM_CRATES; crate++) begin
      result_valid[crate] = 1'b0;
      result_group[crate] = 1'b0;
      merged_send[crate] = 1'b0;
    end
    time_tick = 43'h7FF_FFF0_0000;
    repeat (5) @(posedge clk_sys);
    rst_sys <= 1'b0;
    repeat (3) @(posedge clk_sys);

    // Defaults and an empty history
    read_register(16'h0503, value);
    check(value == 32'hFFFF, $sformatf("HIST_SELECT default 0x%08h", value));
    check_status("after reset");
    write_register(16'h0510, 32'd5);
    read_snapshot(valid, capture, entry);
    check(!valid && entry == '0, "an entry of an empty history loads as valid");
    read_register(16'h0510, value);
    check(value == 6, $sformatf("HIST_READ_ENTRY %0d after one walk", value));
    access(1'b0, 16'h0520, '0, value, unmapped);
    check(unmapped, "0x0520 answered as mapped");

    // Full rate, stop when full, read out while capturing. Merged frames
    // arrive two cycles ahead of the results, so the results queue behind
    // them.
    result_enable = 8'hFF;
    merged_enable = 8'hFF;
    arm(3'b000, 16'hFFFF, 0, 0, 0, 0);
    repeat (200) @(posedge clk_sys);
    read_entries(0, 300);
    wait_done(20 * DEPTH);
    check_status("full rate, full");
    read_entries(0, DEPTH);
    read_entries(DEPTH - 2, 4);
    $display("full rate: %0d entries, %0d invalid loads", model_total, invalid_seen);

    // Results and merged frames in the same cycle, with an entry limit
    merged_cycle = 14;
    arm(3'b000, 16'hFFFF, 1000, 0, 0, 0);
    wait_done(20 * 1000);
    check_status("same cycle, limit");
    check(model_total == (plant == "limit" ? 1001 : 1000), $sformatf("limit capture ended at %0d", model_total));
    read_entries(0, 1000);

    // Wrap, stop on a trigger, read out while the history wraps
    merged_cycle = 12;
    arm(3'b101, 16'hFFFF, 0, 100, 32'h0000_0A00, 32'h0000_FF00);
    repeat (20 * 500) @(posedge clk_sys);
    fire_trigger(32'h0000_0B00);
    repeat (20 * 200) @(posedge clk_sys);
    invalid_seen = 0;
    read_entries(model_total - model_held, 10);
    read_entries(model_total - 5, 10);
    $display("wrapping: %0d invalid loads near the ends", invalid_seen);
    fire_trigger(32'h1234_0A55);
    wait_done(20 * 200);
    check_status("wrap, stop trigger");
    read_register(16'h050A, value);
    check(value == model_trigger_entry && model_total == model_trigger_entry + 100,
          $sformatf("trigger entry %0d, model %0d, total %0d", value, model_trigger_entry, model_total));
    read_register(16'h0502, value);
    check(value[2] && value[3], $sformatf("wrapped and trigger flags not both set, status 0x%08h", value));
    read_entries(model_total - model_held, model_held);

    // Start on a trigger, a few crates selected, stop by command
    arm(3'b010, 16'h0422, 0, 0, 32'h0000_0007, 32'h0000_000F);
    repeat (100) @(posedge clk_sys);
    fire_trigger(32'h0000_0006);
    repeat (100) @(posedge clk_sys);
    check_status("armed");
    fire_trigger(32'hFFFF_FFF7);
    repeat (20 * 50 + 7) @(posedge clk_sys);
    write_register(16'h0501, 32'h2);
    wait_done(100);
    check_status("start trigger, stopped");
    read_entries(0, model_total);

    // A new arm while capture runs
    arm(3'b001, 16'hFFFF, 0, 0, 0, 0);
    repeat (20 * 30 + 3) @(posedge clk_sys);
    write_register(16'h0510, 32'd2);
    arm(3'b000, 16'hFFFF, 0, 0, 0, 0);
    read_snapshot(valid, capture, entry);
    check(valid && capture == model_capture - 8'd1, "a snapshot loaded before an arm changed");
    repeat (20 * 30) @(posedge clk_sys);
    write_register(16'h0501, 32'h2);
    wait_done(100);
    check_status("re-armed, stopped");
    read_entries(0, model_total);

    // Drops: eight sources that deliver every cycle, and the counter clear
    result_enable = '0;
    merged_enable = '0;
    arm(3'b001, 16'hFFFF, 0, 0, 0, 0);
    burst_enable = 8'hFF;
    repeat (50) @(posedge clk_sys);
    burst_enable = '0;
    read_register(16'h050B, value);
    check(value != 0, "no drops counted with every source delivering every cycle");
    @(posedge clk_sys) clear_counters <= 1'b1;
    @(posedge clk_sys) clear_counters <= 1'b0;
    read_register(16'h050B, value);
    check(value == 0, "HIST_DROPS not cleared");

    // Reset in the middle of a capture
    result_enable = 8'hFF;
    merged_enable = 8'hFF;
    arm(3'b000, 16'hFFFF, 0, 0, 0, 0);
    repeat (300) @(posedge clk_sys);
    rst_sys <= 1'b1;
    repeat (2) @(posedge clk_sys);
    rst_sys <= 1'b0;
    repeat (2) @(posedge clk_sys);
    check_status("after a reset in a capture");
    write_register(16'h0510, 32'd0);
    read_snapshot(valid, capture, entry);
    check(!valid, "an entry is readable after reset");

    $display("history unit test: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("PASS history");
    else
      $display("FAIL history, %0d errors", errors);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL history test timed out");
    $finish;
  end

endmodule
