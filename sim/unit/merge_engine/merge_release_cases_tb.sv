// Directed release-cycle cases of merge_engine: results for e + 8 and
// SUB_COMMIT writes around a swapping release
module merge_release_cases_tb;
  import hub_pkg::*;

  localparam int LATENCY = 16;
  localparam int SPACING = 20;

  int    errors = 0;
  int    cycle = 0;
  string plant;
  string test_case;

  // DUT
  logic        clk_sys = 1'b0;
  logic        rst_sys = 1'b1;
  logic        result_valid   [NUM_CRATES];
  logic        result_group   [NUM_CRATES] = '{default: 1'b0};
  logic [47:0] result_epoch   [NUM_CRATES];
  logic [47:0] result_payload [NUM_CRATES];
  logic        release_valid = 1'b0;
  logic        release_group = 1'b0;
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

  // Merged frames by epoch
  logic [7:0]  seen_mask [logic [39:0]];
  logic [47:0] seen_payload [logic [39:0]][NUM_CRATES];

  always @(posedge clk_sys)
    if (merged_valid) begin
      seen_mask[merged_frame[0][87:48]] = merged_frame[0][95:88];
      for (int c = 0; c < NUM_CRATES; c++)
        seen_payload[merged_frame[0][87:48]][c] = merged_frame[c][47:0];
    end

  // Inputs are set after a falling edge and hold for the next rising edge
  task automatic step();
    @(negedge clk_sys);
    release_valid = 1'b0;
    reg_select = 1'b0;
    reg_req = 1'b0;
    for (int c = 0; c < NUM_CRATES; c++) result_valid[c] = 1'b0;
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  function automatic void put_release(logic [39:0] epoch);
    release_valid = 1'b1;
    release_epoch = epoch;
  endfunction

  function automatic void put_result(int crate, logic [39:0] epoch, logic [47:0] payload);
    result_valid[crate] = 1'b1;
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

  function automatic logic [47:0] payload_of(int crate, logic [39:0] epoch, int copy);
    return {8'(crate), 8'(copy), epoch[31:0]} ^ 48'hA5C3_0F96_5A3C;
  endfunction

  // One ordinary epoch: every crate's result, then its release
  task automatic ordinary_epoch(logic [39:0] epoch);
    for (int c = 0; c < NUM_CRATES; c++) put_result(c, epoch, payload_of(c, epoch, 0));
    steps(SPACING - 8);
    put_release(epoch);
    step();
    steps(7);
  endtask

  task automatic expect_frame(logic [39:0] epoch, logic [7:0] mask, int source_of [NUM_CRATES],
                              int copy [NUM_CRATES], string what);
    if (!seen_mask.exists(epoch)) begin
      fail($sformatf("%s: no merged frame for epoch %0d", what, epoch));
      return;
    end
    if (seen_mask[epoch] != mask)
      fail($sformatf("%s: epoch %0d mask %02h, expected %02h", what, epoch, seen_mask[epoch], mask));
    for (int c = 0; c < NUM_CRATES; c++)
      if (seen_payload[epoch][c] != payload_of(source_of[c], epoch, copy[source_of[c]]))
        fail($sformatf("%s: epoch %0d crate %0d payload %012h, expected crate %0d's copy %0d",
                       what, epoch, c, seen_payload[epoch][c], source_of[c], copy[source_of[c]]));
  endtask

  function automatic void own_sources(output int source_of [NUM_CRATES]);
    for (int c = 0; c < NUM_CRATES; c++) source_of[c] = c;
  endfunction

  // Results for e + 8 in the release cycle of e, from every crate
  task automatic results_beside_release();
    logic [39:0] base = 40'd3;
    logic [31:0] value;
    int source_of [NUM_CRATES];
    int first [NUM_CRATES];
    int kept [NUM_CRATES];
    own_sources(source_of);
    for (int c = 0; c < NUM_CRATES; c++) begin
      first[c] = 0;
      kept[c] = plant == "second_copy" ? 2 : 1;
    end

    for (logic [39:0] e = 1; e < base; e++) ordinary_epoch(e);

    // Release of the base epoch with every crate's e + 8 beside it
    for (int c = 0; c < NUM_CRATES; c++) put_result(c, base, payload_of(c, base, 0));
    steps(SPACING - 8);
    put_release(base);
    for (int c = 0; c < NUM_CRATES; c++) put_result(c, base + 8, payload_of(c, base + 8, 1));
    step();
    steps(7);

    // A second copy of e + 8 must be a duplicate
    for (logic [39:0] e = base + 1; e < base + 8; e++) begin
      ordinary_epoch(e);
      if (e == base + 3) begin
        for (int c = 0; c < NUM_CRATES; c++) put_result(c, base + 8, payload_of(c, base + 8, 2));
        step();
      end
    end
    steps(SPACING - 8);
    put_release(base + 8);
    step();
    steps(LATENCY + 4);

    expect_frame(base, 8'hFF, source_of, first, "release beside e + 8");
    expect_frame(base + 8, 8'hFF, source_of, kept, "e + 8 accepted in the release cycle of e");
    for (int c = 0; c < NUM_CRATES; c++) begin
      read(16'h0028 + 16'(c), value);
      if (value != 1) fail($sformatf("crate %0d: DUPLICATE_COUNT %0d, expected 1", c, value));
      read(16'h0030 + 16'(c), value);
      if (value != 0) fail($sformatf("crate %0d: EARLY_COUNT %0d, expected 0", c, value));
      read(16'h0020 + 16'(c), value);
      if (value != 0) fail($sformatf("crate %0d: LATE_COUNT %0d, expected 0", c, value));
    end
    $display("results for e + 8 beside the release of %0d: done", base);
  endtask

  // Commit around a swapping release. A SUB_COMMIT write in the release
  // cycle or the cycle after it must be ignored. One two cycles after the
  // strobe arms a commit whose epoch has passed, which the next release
  // takes, so the bench can see a second arming.
  task automatic commit_case(int offset);
    logic [39:0] commit = 40'd14;
    logic [31:0] value;
    int source_old [NUM_CRATES];
    int source_new [NUM_CRATES];
    int copies [NUM_CRATES];
    bit swaps_back;
    own_sources(source_old);
    own_sources(source_new);
    for (int c = 0; c < NUM_CRATES; c++) copies[c] = 0;
    source_new[0] = 1;
    swaps_back = offset >= 2;
    if (plant == "arm_taken" && offset < 2) swaps_back = 1;
    if (plant == "arm_ignored" && offset == 2) swaps_back = 0;

    for (logic [39:0] e = 1; e < 12; e++) ordinary_epoch(e);

    // Crate 0 takes crate 1's bits in the shadow bank
    for (int j = 0; j < 48; j++) write(16'h1000 + 16'(j), 32'(48 + j));
    write(16'h0010, commit[31:0]);
    write(16'h0011, 32'(commit[39:32]));
    write(16'h0012, 32'd1);
    read(16'h0012, value);
    if (value != 32'd1) fail($sformatf("SUB_COMMIT %08h after arming, expected pending on bank 0", value));
    for (logic [39:0] e = 12; e < commit; e++) ordinary_epoch(e);

    // The swapping release, with the write at the chosen offset
    for (int c = 0; c < NUM_CRATES; c++) put_result(c, commit, payload_of(c, commit, 0));
    steps(SPACING - 8);
    put_release(commit);
    for (int k = 0; k <= offset; k++) begin
      if (k == offset) put_request(1'b1, 16'h0012, 32'd1);
      step();
    end
    steps(8);
    for (logic [39:0] e = commit + 1; e < commit + 4; e++) ordinary_epoch(e);
    steps(LATENCY + 4);

    read(16'h0012, value);
    if (value[0] != 1'b0)
      fail($sformatf("write at offset %0d: SUB_COMMIT %08h still pending", offset, value));
    if (value[1] != !swaps_back)
      fail($sformatf("write at offset %0d: active bank %0d, expected %0d", offset, value[1], !swaps_back));
    read(16'h0013, value);
    if (value != (swaps_back ? commit[31:0] + 1 : commit[31:0]))
      fail($sformatf("write at offset %0d: SUB_ACTIVE_EPOCH %0d, expected %0d", offset, value,
                     swaps_back ? commit + 1 : commit));

    expect_frame(commit - 1, 8'hFF, source_old, copies, $sformatf("offset %0d, before the commit", offset));
    expect_frame(commit, 8'hFF, source_new, copies, $sformatf("offset %0d, commit epoch", offset));
    for (int k = 1; k < 4; k++)
      expect_frame(commit + k, 8'hFF, swaps_back ? source_old : source_new, copies,
                   $sformatf("offset %0d, commit epoch + %0d", offset, k));
    $display("SUB_COMMIT %0d cycles after the strobe of the swapping release of %0d: %s expected", offset,
             commit, swaps_back ? "a second swap" : "no effect");
  endtask

  initial begin
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    if (!$value$plusargs("case=%s", test_case)) test_case = "";
    for (int c = 0; c < NUM_CRATES; c++) begin
      result_valid[c] = 1'b0;
      result_epoch[c] = '0;
      result_payload[c] = '0;
    end
    steps(4);
    rst_sys = 1'b0;
    steps(4);

    // The first release after reset only puts the engine in step
    put_release(40'd0);
    step();
    steps(SPACING);

    if (test_case == "e_plus_8") results_beside_release();
    else if (test_case == "commit_0") commit_case(0);
    else if (test_case == "commit_1") commit_case(1);
    else if (test_case == "commit_2") commit_case(2);
    else fail($sformatf("unknown case '%s'", test_case));

    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
