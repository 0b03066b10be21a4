// Reorder bank of one crate: eight entries indexed by epoch modulo 8.
// A result is taken only if its epoch lies in the window from the next epoch
// to release up to 7 ahead and its entry is free. Until the first release
// after reset the bank is not synced and drops every result uncounted. The entry keeps the full
// epoch, and a release takes the entry only when that epoch matches exactly.
// The released payload is held as this crate's crossbar source until the next
// release. The epoch comparisons are made a cycle ahead, on the engine's input,
// against the bounds that will hold when the result reaches the bank.
`default_nettype none
module merge_reorder
  import hub_pkg::*;
(
  input  logic        clk_sys,
  input  logic        rst_sys,
  input  logic        clear_counters,

  input  logic        result_valid,
  input  logic [39:0] result_epoch,
  input  logic [47:0] result_payload,

  input  logic [47:0] incoming_epoch,
  input  logic [39:0] next_epoch_ahead,
  input  logic [39:0] release_next_ahead,
  input  logic        release_ahead,

  input  logic        synced,
  input  logic        window_lost,
  input  logic        empty,
  input  logic        release_now,
  input  logic [2:0]  release_index,
  input  logic        release_in_window,
  input  logic [7:0]  release_clear,

  input  logic        release_check,
  input  logic [39:0] release_epoch,

  output logic        source_present,
  output logic [47:0] source_payload,

  output logic [15:0] absent_count,
  output logic [15:0] late_count,
  output logic [15:0] duplicate_count,
  output logic [15:0] early_count
);

  // One entry per epoch of the window, so the entry index is the low bits
  localparam int ENTRIES = EARLY_EPOCH_LIMIT + 1;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0] valid;
  logic [87:0]        entries [ENTRIES];

  // Classification. Epochs compare modulo 2^40, by the sign of their
  // difference. In a release cycle the whole window has already moved past
  // the released epoch, so a result for e + 8 is written to the entry that
  // the release reads and empties in that cycle. The read takes the entry
  // as it was before the write, and the write wins over the clear.
  // Both differences are taken a cycle early, on the result as it enters
  // the engine's input register and on the bounds of the cycle after, which
  // keeps the 40-bit carry chains out of the path to the valid bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] offset, release_offset;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        upper_set, behind, beyond;
  logic        is_late, is_early, in_window;
  logic        emptied, held, accept;

  assign offset         = incoming_epoch[39:0] - next_epoch_ahead;
  assign release_offset = incoming_epoch[39:0] - release_next_ahead;

  always_ff @(posedge clk_sys) begin
    upper_set <= |incoming_epoch[47:40];
    behind    <= release_ahead ? release_offset[39] : offset[39];
    beyond    <= release_ahead ? release_offset[39:INDEX_BITS] != '0
                               : offset[39:INDEX_BITS] != '0;
  end

  assign is_late     = !upper_set && behind;
  assign is_early    = !is_late && (upper_set || beyond || window_lost);
  assign in_window   = synced && !is_late && !is_early;

  assign emptied = release_now && release_clear[result_epoch[INDEX_BITS-1:0]];
  assign held    = valid[result_epoch[INDEX_BITS-1:0]] && !emptied;
  assign accept = result_valid && in_window && !held;

  // Entry write
  always_ff @(posedge clk_sys) begin
    if (accept)
      entries[result_epoch[INDEX_BITS-1:0]] <= {result_epoch, result_payload};
  end

  always_ff @(posedge clk_sys) begin
    if (rst_sys || empty)
      valid <= '0;
    else
      valid <= (release_now ? valid & ~release_clear : valid) |
               (ENTRIES'(accept) << result_epoch[INDEX_BITS-1:0]);
  end

  // Release read
  // The entry is read in every cycle and used only in the cycle after a
  // release, so the release strobe does not have to enable 90 flops per bank.
  logic        held_hit;
  logic [39:0] held_epoch;
  logic [47:0] held_payload;

  always_ff @(posedge clk_sys) begin
    if (rst_sys)
      held_hit <= 1'b0;
    else
      held_hit <= release_in_window && valid[release_index];
  end

  always_ff @(posedge clk_sys)
    {held_epoch, held_payload} <= entries[release_index];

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

  // Counters
  merge_counter #(.WIDTH(16)) absent_counter (
    .clk_sys, .rst_sys, .clear(clear_counters),
    .increment(release_check && !present), .count(absent_count)
  );

  merge_counter #(.WIDTH(16)) late_counter (
    .clk_sys, .rst_sys, .clear(clear_counters),
    .increment(result_valid && synced && is_late), .count(late_count)
  );

  merge_counter #(.WIDTH(16)) duplicate_counter (
    .clk_sys, .rst_sys, .clear(clear_counters),
    .increment(result_valid && in_window && held), .count(duplicate_count)
  );

  merge_counter #(.WIDTH(16)) early_counter (
    .clk_sys, .rst_sys, .clear(clear_counters),
    .increment(result_valid && synced && is_early), .count(early_count)
  );

endmodule

`default_nettype wire
