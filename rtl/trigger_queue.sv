// Trigger queue of the send scheduler, with a head that shows only older entries
// and a fill level counted from the start of the slot
`default_nettype none
module trigger_queue #(
    parameter int DEPTH = 16
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        slot_end,

    input  logic        push,
    input  logic [95:0] push_data,
    output logic        full,

    input  logic        pop,
    output logic        head_visible,
    output logic [47:0] head_time,
    output logic [47:0] head_code
);

  localparam int AW = $clog2(DEPTH);

  logic [47:0] entry_times [DEPTH];
  logic [47:0] entry_codes [DEPTH];
  logic [AW:0] write_index;
  logic [AW:0] read_index;
  logic [AW:0] read_mark;
  logic [AW:0] write_next;
  logic [AW:0] mark_recent;
  logic [AW:0] mark_visible;

  // Room freed during a slot is used from the next slot on, so whether a
  // trigger fits never depends on the tick of a pop. The flag is worked
  // out a cycle ahead.
  logic [AW:0] read_mark_next;
  logic [AW:0] read_next;
  logic [AW:0] mark_visible_next;
  logic [AW:0] read_plus;
  logic [AW:0] write_plus;
  logic        accept;
  logic        full_kept_mark;
  logic        full_kept_read;
  logic        full_pushed_mark;
  logic        full_pushed_read;
  logic        full_next;

  assign accept = push && !full;
  assign read_plus = read_index + (AW + 1)'(1);
  assign write_plus = write_index + (AW + 1)'(1);
  assign write_next = accept ? write_plus : write_index;

  // Next full flag
  // All four outcomes of this tick's push and slot end are compared from
  // the pointers alone, which keeps the write carry chain out of the loop
  // through full.
  // A push is taken as one entry less room, so that both fills come from
  // one subtraction each and not behind write_plus.
  logic [AW:0] mark_fill;
  logic [AW:0] read_fill;

  assign mark_fill = write_index - read_mark;
  assign read_fill = write_index - read_index;
  assign full_kept_mark = mark_fill == (AW + 1)'(DEPTH);
  assign full_kept_read = read_fill == (AW + 1)'(DEPTH);
  assign full_pushed_mark = mark_fill == (AW + 1)'(DEPTH - 1);
  assign full_pushed_read = read_fill == (AW + 1)'(DEPTH - 1);

  always_comb
    case ({accept, slot_end})
      2'b00:   full_next = full_kept_mark;
      2'b01:   full_next = full_kept_read;
      2'b10:   full_next = full_pushed_mark;
      default: full_next = full_pushed_read;
    endcase
  assign read_next = read_index + ((pop && head_visible) ? (AW + 1)'(1) : '0);
  assign read_mark_next = slot_end ? read_index : read_mark;
  assign mark_visible_next = slot_end ? mark_recent : mark_visible;

  always_ff @(posedge clk)
    if (accept) begin
      entry_times[write_index[AW-1:0]] <= push_data[95:48];
      entry_codes[write_index[AW-1:0]] <= push_data[47:0];
    end

  // An entry pushed in slot p is visible from the start of slot p + 2, so
  // the send slot of a trigger never depends on the tick it arrived in.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      read_mark <= '0;
      full <= 1'b0;
      mark_recent <= '0;
      mark_visible <= '0;
      head_visible <= 1'b0;
    end else begin
      write_index <= write_next;
      read_index <= read_next;
      read_mark <= read_mark_next;
      mark_visible <= mark_visible_next;
      full <= full_next;
      // Both outcomes are compared before the pop is known, which keeps
      // the read adder off the path from the scheduler's pick
      head_visible <= (pop && head_visible) ? read_plus != mark_visible_next
                                            : read_index != mark_visible_next;
      if (slot_end)
        mark_recent <= write_next;
    end
  end
  assign head_code = entry_codes[read_index[AW-1:0]];

  // Head time
  // The scheduler compares the head's time through a 48-bit carry chain,
  // which was its slowest path while it sat behind the read multiplexer and
  // the read pointer's fanout. Both times the head can take next are
  // registered instead, the entry at read_index and the one after it, each
  // with the push bypassed in when it writes there, and the registered pop
  // picks one. Selecting before the registers would put the pop in front of
  // 48 flops, which is slower still. head_time equals the entry at
  // read_index on every tick after a reset of two ticks or more, which the
  // testbench checks.
  //
  // The two registers are kept hierarchies, because Yosys otherwise folds
  // them into the distributed RAM as registered read addresses, which puts
  // the read back in front of the compare.
  logic        head_stepped;
  logic [47:0] stay_time;
  logic [47:0] step_time;

  replica_register #(.W(48)) stay_register (
      .clk,
      .d  (accept && write_index[AW-1:0] == read_index[AW-1:0] ? push_data[95:48]
                                                               : entry_times[read_index[AW-1:0]]),
      .q  (stay_time)
  );

  replica_register #(.W(48)) step_register (
      .clk,
      .d  (accept && write_index[AW-1:0] == read_plus[AW-1:0] ? push_data[95:48]
                                                              : entry_times[read_plus[AW-1:0]]),
      .q  (step_time)
  );

  always_ff @(posedge clk)
    head_stepped <= pop && head_visible;

  assign head_time = head_stepped ? step_time : stay_time;

endmodule

`default_nettype wire
