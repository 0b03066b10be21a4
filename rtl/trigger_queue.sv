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
    output logic [95:0] head_data
);

  localparam int AW = $clog2(DEPTH);

  logic [95:0] entries [DEPTH];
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

  assign read_plus = read_index + (AW + 1)'(1);
  assign write_next = write_index + ((push && !full) ? (AW + 1)'(1) : '0);
  assign read_next = read_index + ((pop && head_visible) ? (AW + 1)'(1) : '0);
  assign read_mark_next = slot_end ? read_index : read_mark;
  assign mark_visible_next = slot_end ? mark_recent : mark_visible;

  always_ff @(posedge clk)
    if (push && !full)
      entries[write_index[AW-1:0]] <= push_data;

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
      full <= (write_next - read_mark_next) == (AW + 1)'(DEPTH);
      // Both outcomes are compared before the pop is known, which keeps
      // the read adder off the path from the scheduler's pick
      head_visible <= (pop && head_visible) ? read_plus != mark_visible_next
                                            : read_index != mark_visible_next;
      if (slot_end)
        mark_recent <= write_next;
    end
  end
  assign head_data = entries[read_index[AW-1:0]];

endmodule

`default_nettype wire
