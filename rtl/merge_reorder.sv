// Reorder bank of one crate: eight entries per result group, indexed by
// group and epoch modulo 8. A result is taken only if its epoch lies in its
// group's window, from the group's next epoch to release up to 7 ahead, and
// its entry is free. Until the first release of a group after reset that
// group is not synced and drops every result uncounted. The entry keeps the
// full epoch, and a release takes the entry only when that epoch matches
// exactly. The released payload is held as this crate's crossbar source
// until the next release. The epoch comparisons are made a cycle ahead, on
// the engine's input, against the bounds that will hold when the result
// reaches the bank.
`default_nettype none
module merge_reorder
  import hub_pkg::*;
(
  input  logic        clk_sys,
  input  logic        rst_sys,
  input  logic        clear_counters,

  input  logic        result_valid,
  input  logic        result_group,
  input  logic [39:0] result_epoch,
  input  logic [47:0] result_payload,

  input  logic        incoming_group,
  input  logic [47:0] incoming_epoch,
  input  logic [39:0] next_epoch_ahead [RESULT_GROUPS],
  input  logic [39:0] release_next_ahead,
  input  logic        release_ahead,
  input  logic        release_group_ahead,
  input  logic [2:0]  release_index_ahead,

  input  logic [RESULT_GROUPS-1:0] synced,
  input  logic        window_lost,
  input  logic        empty,
  input  logic        release_now,
  input  logic        release_group,
  input  logic [2:0]  release_index,
  input  logic        release_in_window,
  input  logic [7:0]  release_clear,

  input  logic        release_check,
  input  logic        release_check_group,
  input  logic [39:0] release_epoch,

  output logic        source_present,
  output logic [47:0] source_payload,

  output logic [15:0] absent_count,
  output logic [15:0] late_count,
  output logic [15:0] duplicate_count,
  output logic [15:0] early_count,
  output logic [3:0]  group2_events
);

  // One entry per epoch of the window and group
  localparam int WINDOW = EARLY_EPOCH_LIMIT + 1;
  localparam int INDEX_BITS = $clog2(WINDOW);
  localparam int ENTRIES = RESULT_GROUPS * WINDOW;

  logic [ENTRIES-1:0] valid;
  logic [87:0]        entries [ENTRIES];
  logic [INDEX_BITS:0] entry;

  assign entry = {result_group, result_epoch[INDEX_BITS-1:0]};

  // Classification. Epochs compare modulo 2^40, by the sign of their
  // difference. In a release cycle the whole window of the released group
  // has already moved past the released epoch, so a result for e + 8 is
  // written to the entry that the release reads and empties in that cycle.
  // The read takes the entry as it was before the write, and the write wins
  // over the clear.
  // Both differences are taken a cycle early, on the result as it enters
  // the engine's input register and on the bounds of the cycle after, which
  // keeps the 40-bit carry chains out of the path to the valid bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] offset, release_offset;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        upper_set, behind, beyond;
  logic        same_group, is_late, is_early, in_window;
  logic        emptied, held, accept;

  assign offset         = incoming_epoch[39:0] - next_epoch_ahead[incoming_group];
  assign release_offset = incoming_epoch[39:0] - release_next_ahead;

  always_ff @(posedge clk_sys) begin
    upper_set <= |incoming_epoch[47:40];
    if (release_ahead && release_group_ahead == incoming_group) begin
      behind <= release_offset[39];
      beyond <= release_offset[39:INDEX_BITS] != '0;
    end else begin
      behind <= offset[39];
      beyond <= offset[39:INDEX_BITS] != '0;
    end
  end

  assign same_group = release_now && release_group == result_group;
  assign is_late    = !upper_set && behind;
  assign is_early   = !is_late && (upper_set || beyond || (window_lost && release_group == result_group));
  assign in_window  = synced[result_group] && !is_late && !is_early;

  assign emptied = same_group && release_clear[result_epoch[INDEX_BITS-1:0]];
  assign held    = valid[entry] && !emptied;
  assign accept  = result_valid && in_window && !held;

  // Entry write
  // The RAM address is the entry with its bits folded into each other.
  // Straight from the input register, a write address bit missed hold on
  // one seed, so every write address bit goes through a LUT. The release
  // reads with the same folding.
  function automatic logic [3:0] ram_address(input logic [3:0] index);
    return {index[3] ^ index[2], index[2] ^ index[1], index[1] ^ index[0],
            index[2] ^ index[1] ^ index[0]};
  endfunction

  always_ff @(posedge clk_sys) begin
    if (accept)
      entries[ram_address(entry)] <= {result_epoch, result_payload};
  end

  logic [ENTRIES-1:0] cleared;

  always_comb begin
    cleared = '0;
    if (release_now)
      cleared[WINDOW*release_group +: WINDOW] = release_clear;
  end

  always_ff @(posedge clk_sys) begin
    if (rst_sys || empty)
      valid <= '0;
    else
      valid <= (valid & ~cleared) | (ENTRIES'(accept) << entry);
  end

  // Release read
  // The entry is read in every cycle and used only in the cycle after a
  // release, so the release strobe does not have to enable 90 flops per bank.
  logic [3:0]  read_address;
  logic        held_hit;
  logic [39:0] held_epoch;
  logic [47:0] held_payload;

  always_ff @(posedge clk_sys) begin
    if (rst_sys)
      held_hit <= 1'b0;
    else
      held_hit <= release_in_window && valid[{release_group, release_index}];
  end

  always_ff @(posedge clk_sys) begin
    read_address <= ram_address({release_group_ahead, release_index_ahead});
    {held_epoch, held_payload} <= entries[read_address];
  end

  // Epoch check and source snapshot
  logic present;
  assign present = held_hit && held_epoch == release_epoch;

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      source_present <= 1'b0;
      source_payload <= '0;
    end else if (release_check) begin
      source_present <= present;
      source_payload <= present ? held_payload : '0;
    end
  end

  // Counters of both groups
  logic absent_event, late_event, duplicate_event, early_event;

  assign absent_event    = release_check && !present;
  assign late_event      = result_valid && synced[result_group] && is_late;
  assign duplicate_event = result_valid && in_window && held;
  assign early_event     = result_valid && synced[result_group] && is_early;

  merge_counter #(.WIDTH(16)) absent_counter (
    .clk_sys, .rst_sys, .clear(clear_counters),
    .increment(absent_event), .count(absent_count)
  );

  merge_counter #(.WIDTH(16)) late_counter (
    .clk_sys, .rst_sys, .clear(clear_counters),
    .increment(late_event), .count(late_count)
  );

  merge_counter #(.WIDTH(16)) duplicate_counter (
    .clk_sys, .rst_sys, .clear(clear_counters),
    .increment(duplicate_event), .count(duplicate_count)
  );

  merge_counter #(.WIDTH(16)) early_counter (
    .clk_sys, .rst_sys, .clear(clear_counters),
    .increment(early_event), .count(early_count)
  );

  // Group-2 events for the engine-wide counters
  assign group2_events = {absent_event && release_check_group,
                          late_event && result_group,
                          duplicate_event && result_group,
                          early_event && result_group};

endmodule

`default_nettype wire
