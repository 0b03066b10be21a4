// Alignment and merge engine.
// Results from the eight crates wait in per-crate reorder banks until the time
// base releases their epoch. A release snapshots every crate's entry for that
// epoch, then scans the active subscription bank for 12 cycles through the
// bit-select crossbars. All eight merged frames leave together exactly 16
// cycles after the release, whatever arrived. Both result groups share this
// pipeline: each release names its group, and the group selects the entries,
// the window and the subscription tables that it uses. A release that is
// not live, sent while results are disabled, only moves its group's window.
`default_nettype none
module merge_engine
  import hub_pkg::*;
(
  input  logic        clk_sys,
  input  logic        rst_sys,

  input  logic        result_valid   [NUM_CRATES],
  input  logic        result_group   [NUM_CRATES],
  input  logic [47:0] result_epoch   [NUM_CRATES],
  input  logic [47:0] result_payload [NUM_CRATES],

  input  logic        release_valid,
  input  logic        release_group,
  input  logic        release_live,
  input  logic [39:0] release_epoch,
  input  logic        epoch_restart,

  output logic        merged_valid,
  output logic        merged_group,
  output logic        merged_send  [NUM_CRATES],
  output logic [95:0] merged_frame [NUM_CRATES],
  output logic [39:0] released_epoch,

  input  logic        clear_counters,

  input  logic        reg_select,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_unmapped
);

  // A release takes one cycle in the input register, 12 scan steps and
  // three cycles of table read and multiplexer pipeline, so its frames
  // appear 16 cycles after it.
  localparam int SCAN_STEPS = 12;
  localparam int INDEX_BITS = $clog2(EARLY_EPOCH_LIMIT + 1);
  localparam int RELEASE_SPACING = SCAN_STEPS;

  // Result input register
  logic        result_valid_a   [NUM_CRATES];
  logic        result_group_a   [NUM_CRATES];
  logic [39:0] result_epoch_a   [NUM_CRATES];
  logic [47:0] result_payload_a [NUM_CRATES];

  always_ff @(posedge clk_sys) begin
    for (int crate = 0; crate < NUM_CRATES; crate++) begin
      result_valid_a[crate]   <= !rst_sys && result_valid[crate];
      result_group_a[crate]   <= result_group[crate];
      result_epoch_a[crate]   <= result_epoch[crate][39:0];
      result_payload_a[crate] <= result_payload[crate];
    end
  end

  // Commit state
  logic [39:0] commit_epoch;
  logic        commit_pending;
  logic        active_bank;
  logic [31:0] active_epoch;

  // Release input stage. Each group has its own window.
  logic [RESULT_GROUPS-1:0] synced;
  logic [39:0] next_epoch [RESULT_GROUPS];
  logic [3:0]  release_guard;
  logic        release_accept;
  logic        release_ahead;
  logic [39:0] release_next_ahead;
  logic [39:0] next_epoch_ahead [RESULT_GROUPS];
  logic [39:0] release_base;
  logic [39:0] release_offset;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] commit_offset;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        release_in_window;
  logic [7:0]  release_clear;

  // A release closer than 12 cycles to the previous one would overrun the
  // scan, so it is ignored. The time base sends them at least 20 apart. The
  // window values below are taken one cycle early, which relies on no
  // release or restart being in stage A.
  assign release_accept = release_valid && release_guard == 0;
  assign release_ahead  = !rst_sys && release_accept;

  // Epochs compare modulo 2^40, by the sign of their difference
  assign release_base       = next_epoch[release_group];
  assign release_offset     = release_epoch - release_base;
  assign release_next_ahead = release_epoch + 1'b1;
  assign release_in_window  = synced[release_group] && release_offset[39:INDEX_BITS] == '0;
  assign commit_offset      = release_epoch - commit_epoch;

  // Every epoch of the released group from its next one up to the released
  // one leaves the window. A release outside the window empties the group.
  always_comb begin
    for (int index = 0; index < 8; index++)
      release_clear[index] = !release_in_window ||
                             3'(index - int'(release_base[2:0])) <= release_offset[2:0];
  end

  logic        release_a;
  logic        live_a;
  logic        release_group_a;
  logic [39:0] release_epoch_a;
  logic [39:0] release_next_a;
  logic        release_in_window_a;
  logic [7:0]  release_clear_a;
  logic        release_reached_a;
  logic        restart_a;

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      release_a     <= 1'b0;
      live_a        <= 1'b0;
      restart_a     <= 1'b0;
      release_guard <= '0;
    end else begin
      release_a     <= release_accept;
      live_a        <= release_accept && release_live;
      restart_a     <= epoch_restart;
      release_guard <= release_accept ? 4'(RELEASE_SPACING - 1)
                                      : release_guard - 4'(release_guard != 0);
    end
    release_group_a     <= release_group;
    release_epoch_a     <= release_epoch;
    release_next_a      <= release_next_ahead;
    release_in_window_a <= release_in_window;
    release_clear_a     <= release_clear;
    release_reached_a   <= !commit_offset[39];
  end

  // Release cycle (stage A). The bank swap is decided here, on the commit
  // state of this cycle. Only a live group-1 release can swap, so the
  // group-2 release of an epoch, which follows its group-1 release by a
  // slot, scans the bank that the group-1 release chose. Every release moves
  // the window, and only a live one goes on to stage B and the scan.
  logic        window_lost;
  logic        release_swap;

  assign window_lost  = release_a && !release_in_window_a;
  assign release_swap = live_a && !release_group_a && commit_pending && release_reached_a;

  // A restart of the numbering empties both groups, and epoch 0 is next in
  // each. The banks compare incoming results against next_epoch_ahead, the
  // value that next_epoch takes at this edge.
  always_comb begin
    for (int group = 0; group < RESULT_GROUPS; group++)
      if (rst_sys || restart_a)
        next_epoch_ahead[group] = '0;
      else if (release_a && release_group_a == 1'(group))
        next_epoch_ahead[group] = release_next_a;
      else
        next_epoch_ahead[group] = next_epoch[group];
  end

  always_ff @(posedge clk_sys) begin
    for (int group = 0; group < RESULT_GROUPS; group++)
      next_epoch[group] <= next_epoch_ahead[group];
    if (rst_sys) begin
      synced         <= '0;
      released_epoch <= '0;
    end else if (restart_a) begin
      synced         <= '1;
    end else if (release_a) begin
      synced[release_group_a] <= 1'b1;
      if (live_a && !release_group_a)
        released_epoch <= release_epoch_a;
    end
  end

  // Release stages B and C
  logic        release_b, release_c;
  logic        release_group_b, release_group_c;
  logic        swap_b;
  logic [39:0] release_epoch_b, release_epoch_c;

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      release_b <= 1'b0;
      release_c <= 1'b0;
      swap_b    <= 1'b0;
    end else begin
      release_b <= live_a;
      release_c <= release_b;
      swap_b    <= release_swap;
    end
    release_group_b <= release_group_a;
    release_group_c <= release_group_b;
    release_epoch_b <= release_epoch_a;
    release_epoch_c <= release_epoch_b;
  end

  // Reorder banks
  logic [NUM_CRATES-1:0] source_present;
  logic [47:0]           source_payload [NUM_CRATES];
  logic [383:0]          sources;
  logic [15:0]           absent_count    [NUM_CRATES];
  logic [15:0]           late_count      [NUM_CRATES];
  logic [15:0]           duplicate_count [NUM_CRATES];
  logic [15:0]           early_count     [NUM_CRATES];
  logic [3:0]            group2_events   [NUM_CRATES];

  for (genvar crate = 0; crate < NUM_CRATES; crate++) begin : g_reorder
    merge_reorder reorder (
      .clk_sys,
      .rst_sys,
      .clear_counters,
      .result_valid        (result_valid_a[crate]),
      .result_group        (result_group_a[crate]),
      .result_epoch        (result_epoch_a[crate]),
      .result_payload      (result_payload_a[crate]),
      .incoming_group      (result_group[crate]),
      .incoming_epoch      (result_epoch[crate]),
      .next_epoch_ahead,
      .release_next_ahead,
      .release_ahead,
      .release_group_ahead (release_group),
      .release_index_ahead (release_epoch[2:0]),
      .synced,
      .window_lost,
      .empty               (restart_a),
      .release_now         (release_a),
      .release_group       (release_group_a),
      .release_index       (release_epoch_a[2:0]),
      .release_in_window   (release_in_window_a),
      .release_clear       (release_clear_a),
      .release_check       (release_b),
      .release_check_group (release_group_b),
      .release_epoch       (release_epoch_b),
      .source_present      (source_present[crate]),
      .source_payload      (source_payload[crate]),
      .absent_count        (absent_count[crate]),
      .late_count          (late_count[crate]),
      .duplicate_count     (duplicate_count[crate]),
      .early_count         (early_count[crate]),
      .group2_events       (group2_events[crate])
    );

    assign sources[48*crate +: 48] = source_payload[crate];
  end

  // Scan sequencer
  logic       scan_running;
  logic [3:0] scan_step;
  logic       scan_group;
  logic       scan_bank;
  logic       scan_valid_0, scan_last_0;
  logic [5:0] scan_address;
  logic       release_bank;

  assign release_bank = active_bank ^ release_swap;
  assign scan_valid_0 = live_a || scan_running;
  assign scan_last_0  = scan_running && scan_step == 4'(SCAN_STEPS - 1);
  assign scan_address = live_a ? {release_group_a, release_bank, 4'd0}
                               : {scan_group, scan_bank, scan_step};

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      scan_running <= 1'b0;
      scan_step    <= '0;
    end else if (live_a) begin
      scan_running <= 1'b1;
      scan_step    <= 4'd1;
    end else if (scan_running) begin
      scan_running <= !scan_last_0;
      scan_step    <= scan_step + 1'b1;
    end
    if (live_a) begin
      scan_group <= release_group_a;
      scan_bank  <= release_bank;
    end
  end

  // Scan pipeline tags: table read, select register, first multiplexer
  logic [2:0] scan_valid_pipe, scan_last_pipe;

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      scan_valid_pipe <= '0;
      scan_last_pipe  <= '0;
    end else begin
      scan_valid_pipe <= {scan_valid_pipe[1:0], scan_valid_0};
      scan_last_pipe  <= {scan_last_pipe[1:0], scan_last_0};
    end
  end

  // Register bus request
  logic        request;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge clk_sys) begin
    request <= !rst_sys && reg_select && reg_req;
    if (reg_select && reg_req) begin
      request_write <= reg_write;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // Address decode
  logic       table_hit, table_active, table_group;
  logic [2:0] table_crate;
  logic [5:0] table_bit;
  logic       write_now;

  assign table_hit    = request_addr[15:12] == 4'h1 && !request_addr[9] &&
                        request_addr[5:0] < 6'd48;
  assign table_active = request_addr[11];
  assign table_group  = request_addr[10];
  assign table_crate  = request_addr[8:6];
  assign table_bit    = request_addr[5:0];
  assign write_now    = request && request_write && !rst_sys;

  localparam logic [15:0] ADDR_COMMIT_EPOCH_LO = 16'h0010;
  localparam logic [15:0] ADDR_COMMIT_EPOCH_HI = 16'h0011;
  localparam logic [15:0] ADDR_COMMIT          = 16'h0012;
  localparam logic [15:0] ADDR_ACTIVE_EPOCH    = 16'h0013;
  localparam logic [15:0] ADDR_WRITE_REJECTS   = 16'h0014;
  localparam logic [15:0] ADDR_GROUP2_SHADOW   = 16'h0015;
  localparam logic [15:0] ADDR_GROUP2_ACTIVE   = 16'h0016;
  localparam logic [15:0] ADDR_RELEASE_COUNT   = 16'h0038;
  localparam logic [15:0] ADDR_GROUP2_ABSENT   = 16'h0039;
  localparam logic [15:0] ADDR_GROUP2_LATE     = 16'h003A;
  localparam logic [15:0] ADDR_GROUP2_DUPLICATE = 16'h003B;
  localparam logic [15:0] ADDR_GROUP2_EARLY    = 16'h003C;

  // Shadow writes
  logic table_write, shadow_write, group2_write, table_reject;

  assign shadow_write = write_now && ((table_hit && !table_active) ||
                                      request_addr == ADDR_GROUP2_SHADOW);
  assign table_write  = shadow_write && table_hit && !commit_pending;
  assign group2_write = shadow_write && !table_hit && !commit_pending;
  assign table_reject = shadow_write && commit_pending;

  // Commit. A register write reaches this logic a cycle after the ports, so
  // the swap is applied at stage B, which keeps the commit pending through
  // the swap cycle as seen at the ports. An arming write in stage A or B has
  // no effect, and a shadow write there is refused.
  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      commit_epoch   <= '0;
      commit_pending <= 1'b0;
    end else begin
      if (write_now && request_addr == ADDR_COMMIT_EPOCH_LO)
        commit_epoch[31:0] <= request_wdata;
      if (write_now && request_addr == ADDR_COMMIT_EPOCH_HI)
        commit_epoch[39:32] <= request_wdata[7:0];

      if (swap_b)
        commit_pending <= 1'b0;
      else if (write_now && request_addr == ADDR_COMMIT && request_wdata[0])
        commit_pending <= 1'b1;
    end
  end

  // The active bank, its first epoch and the group-2 subscribe bits survive
  // a clk_sys reset, like the tables they describe.
  logic [NUM_CRATES-1:0] group2_subscribe [2];

  initial begin
    active_bank  = 1'b0;
    active_epoch = '0;
    group2_subscribe[0] = '0;
    group2_subscribe[1] = '0;
  end

  always_ff @(posedge clk_sys) begin
    if (!rst_sys && swap_b) begin
      active_bank  <= ~active_bank;
      active_epoch <= release_epoch_b[31:0];
    end
    if (group2_write)
      group2_subscribe[~active_bank] <= request_wdata[NUM_CRATES-1:0];
  end

  // Crossbars
  logic [47:0] merged_payload [NUM_CRATES];

  for (genvar crate = 0; crate < NUM_CRATES; crate++) begin : g_crossbar
    merge_crossbar #(.CRATE(crate)) crossbar (
      .clk_sys,
      .rst_sys,
      .table_write         (table_write && table_crate == 3'(crate)),
      .table_write_address ({table_group, ~active_bank, table_bit[5:2]}),
      .table_write_lane    (table_bit[1:0]),
      .table_write_index   (request_wdata[8:0]),
      .scan_address,
      .sources,
      .merge_valid         (scan_valid_pipe[2]),
      .merge_last          (scan_last_pipe[2]),
      .payload             (merged_payload[crate])
    );
  end

  // Frame header. The mask, epoch, group and send bits are copied at stage
  // C, because a release 12 cycles later reloads the reorder snapshot and
  // the scan group before this frame leaves. Every crate is sent a group-1
  // frame, and a group-2 frame if it is subscribed in the scanned bank.
  logic [NUM_CRATES-1:0] scan_mask, merged_mask;
  logic [39:0]           scan_epoch, merged_epoch;
  logic                  scan_frame_group;
  logic [NUM_CRATES-1:0] scan_send;

  always_ff @(posedge clk_sys) begin
    if (release_c) begin
      scan_mask        <= source_present;
      scan_epoch       <= release_epoch_c;
      scan_frame_group <= release_group_c;
      scan_send        <= release_group_c ? group2_subscribe[scan_bank] : '1;
    end
  end

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      merged_valid <= 1'b0;
      merged_group <= 1'b0;
      merged_mask  <= '0;
      merged_epoch <= '0;
      for (int crate = 0; crate < NUM_CRATES; crate++)
        merged_send[crate] <= 1'b0;
    end else begin
      merged_valid <= scan_last_pipe[2];
      if (scan_last_pipe[2]) begin
        merged_group <= scan_frame_group;
        merged_mask  <= scan_mask;
        merged_epoch <= scan_epoch;
        for (int crate = 0; crate < NUM_CRATES; crate++)
          merged_send[crate] <= scan_send[crate];
      end
    end
  end

  always_comb begin
    for (int crate = 0; crate < NUM_CRATES; crate++)
      merged_frame[crate] = {merged_mask, merged_epoch, merged_payload[crate]};
  end

  // Readback copy of both groups and banks, so that host reads never wait
  // for a scan. A table write reads its own address in the same cycle, and
  // that data is dropped because writes return 0.
  (* ram_style = "block", no_rw_check *)
  logic [8:0] mirror_ram [2048];

  initial begin
    for (int address = 0; address < 2048; address++)
      mirror_ram[address] = address % 64 < 48
          ? 9'(48 * ((address / 64) % 8) + address % 64) : 9'd384;
  end

  logic [10:0] mirror_read_address;
  logic [8:0]  mirror_data;

  assign mirror_read_address = {table_group, table_active ? active_bank : ~active_bank,
                                table_crate, table_bit};

  always_ff @(posedge clk_sys) begin
    if (table_write)
      mirror_ram[{table_group, ~active_bank, table_crate, table_bit}] <= request_wdata[8:0];
    mirror_data <= mirror_ram[mirror_read_address];
  end

  // Counters
  logic [15:0] write_reject_count;
  logic [31:0] release_count;

  merge_counter #(.WIDTH(16)) write_reject_counter (
    .clk_sys, .rst_sys, .clear(clear_counters),
    .increment(table_reject), .count(write_reject_count)
  );

  merge_counter release_counter (
    .clk_sys, .rst_sys, .clear(clear_counters),
    .increment(live_a && !release_group_a), .count(release_count)
  );

  // Group-2 counters, each advanced by the number of crates with the event
  // in the cycle
  localparam int STEP_BITS = $clog2(NUM_CRATES + 1);

  logic [15:0]          group2_count [4];
  logic [STEP_BITS-1:0] group2_step  [4];

  always_comb begin
    for (int kind = 0; kind < 4; kind++) begin
      group2_step[kind] = '0;
      for (int crate = 0; crate < NUM_CRATES; crate++)
        group2_step[kind] += STEP_BITS'(group2_events[crate][kind]);
    end
  end

  for (genvar kind = 0; kind < 4; kind++) begin : g_group2_counter
    merge_counter #(.WIDTH(16), .STEP_WIDTH(STEP_BITS)) counter (
      .clk_sys, .rst_sys, .clear(clear_counters),
      .increment(group2_step[kind]), .count(group2_count[kind])
    );
  end

  // Read data
  logic        read_stage, read_write;
  logic [15:0] read_addr;
  logic [31:0] read_data;
  logic        read_mapped;

  always_ff @(posedge clk_sys) begin
    read_stage <= request && !rst_sys;
    read_write <= request_write;
    read_addr  <= request_addr;
  end

  always_comb begin
    read_data   = '0;
    read_mapped = 1'b1;
    if (read_addr[15:12] == 4'h1 && !read_addr[9] && read_addr[5:0] < 6'd48)
      read_data = 32'(mirror_data);
    else if (read_addr >= 16'h0018 && read_addr < 16'h0038)
      case (read_addr[5:3])
        3'd3:    read_data = 32'(absent_count[read_addr[2:0]]);
        3'd4:    read_data = 32'(late_count[read_addr[2:0]]);
        3'd5:    read_data = 32'(duplicate_count[read_addr[2:0]]);
        default: read_data = 32'(early_count[read_addr[2:0]]);
      endcase
    else
      case (read_addr)
        ADDR_COMMIT_EPOCH_LO: read_data = commit_epoch[31:0];
        ADDR_COMMIT_EPOCH_HI: read_data = 32'(commit_epoch[39:32]);
        ADDR_COMMIT:          read_data = {30'd0, active_bank, commit_pending};
        ADDR_ACTIVE_EPOCH:    read_data = active_epoch;
        ADDR_WRITE_REJECTS:   read_data = 32'(write_reject_count);
        ADDR_GROUP2_SHADOW:   read_data = 32'(group2_subscribe[~active_bank]);
        ADDR_GROUP2_ACTIVE:   read_data = 32'(group2_subscribe[active_bank]);
        ADDR_RELEASE_COUNT:   read_data = release_count;
        ADDR_GROUP2_ABSENT:   read_data = 32'(group2_count[3]);
        ADDR_GROUP2_LATE:     read_data = 32'(group2_count[2]);
        ADDR_GROUP2_DUPLICATE: read_data = 32'(group2_count[1]);
        ADDR_GROUP2_EARLY:    read_data = 32'(group2_count[0]);
        default:              read_mapped = 1'b0;
      endcase
  end

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      reg_ack      <= 1'b0;
      reg_rdata    <= '0;
      reg_unmapped <= 1'b0;
    end else begin
      reg_ack      <= read_stage;
      reg_rdata    <= read_stage && !read_write ? read_data : '0;
      reg_unmapped <= read_stage && !read_mapped;
    end
  end

endmodule

`default_nettype wire
