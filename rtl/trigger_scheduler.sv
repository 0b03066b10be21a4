// Send scheduler for table and register triggers.
//
// Triggers wait in two queues, one for the schedule tables and one for the
// trigger registers. During each slot we first drop every head that can no
// longer make its fire time, then give the next slot, if it is free, to the
// head that fires first. The winner reaches the ports at tick 29, early
// enough for their slot decision at tick 33, and since we hand over at most
// one trigger per slot the ports' own queues never hold more than one.
// Every compare is registered, so a queue drops at most one head every
// second tick, 13 in a slot.
`default_nettype none
module trigger_scheduler #(
    parameter int TABLE_DEPTH = 16,
    parameter int REGISTER_DEPTH = 4
) (
    input  logic        clk_link,
    input  logic        rst_link,

    input  logic [45:0] tick,
    input  logic [5:0]  slot_tick,
    input  logic        next_slot_free,

    input  logic        table_valid,
    input  logic [47:0] table_time,
    input  logic [47:0] table_code,

    input  logic        register_valid,
    input  logic [47:0] register_time,
    input  logic [47:0] register_code,

    output logic        trigger_valid,
    output logic [47:0] trigger_time,
    output logic [47:0] trigger_code,

    // Events of the slot just ended, held for one slot
    output logic        summary_table_sent,
    output logic        summary_register_sent,
    output logic [4:0]  summary_table_missed,
    output logic [4:0]  summary_register_missed,
    output logic [47:0] summary_missed_time
);

  localparam int LAST_DROP_TICK = 26;
  localparam int PICK_TICK = 28;
  localparam int SLOT_END_TICK = 39;

  // Phase strobes, decoded a tick early
  logic slot_end;
  logic drop_window;
  logic pick;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      slot_end <= 1'b0;
      drop_window <= 1'b0;
      pick <= 1'b0;
    end else begin
      slot_end <= slot_tick == 6'(SLOT_END_TICK - 1);
      drop_window <= slot_tick < 6'(LAST_DROP_TICK);
      pick <= slot_tick == 6'(PICK_TICK - 1) && next_slot_free;
    end
  end

  // Earliest fire time still allowed: the start of slot s + 2, in bits
  logic [47:0] deadline;

  always_ff @(posedge clk_link)
    if (slot_tick == 6'd0)
      deadline <= {tick + 46'd120, 2'b00};

  // Queues
  logic        table_full, table_visible, table_pop;
  logic [47:0] table_head_time, table_head_code;
  logic        register_full, register_visible, register_pop;
  logic [47:0] register_head_time, register_head_code;

  trigger_queue #(.DEPTH(TABLE_DEPTH)) table_queue (
      .clk(clk_link), .rst(rst_link), .slot_end,
      .push(table_valid), .push_data({table_time, table_code}), .full(table_full),
      .pop(table_pop), .head_visible(table_visible), .head_time(table_head_time),
      .head_code(table_head_code)
  );

  trigger_queue #(.DEPTH(REGISTER_DEPTH)) register_queue (
      .clk(clk_link), .rst(rst_link), .slot_end,
      .push(register_valid), .push_data({register_time, register_code}), .full(register_full),
      .pop(register_pop), .head_visible(register_visible), .head_time(register_head_time),
      .head_code(register_head_code)
  );

  // Heads that are too late, and the pick
  // Times are compared by their difference modulo 2^48
  function automatic logic earlier(input logic [47:0] time_a, input logic [47:0] time_b);
    logic signed [47:0] difference;
    difference = time_a - time_b;
    return difference < 0;
  endfunction

  // The late flags describe the heads of the cycle before. A head is
  // dropped only in a cycle after one without a pop, so the flag belongs
  // to it, and no pop follows tick 26, so the flags are current at the
  // pick.
  logic        table_late, register_late;
  logic        table_popped, register_popped;
  logic        table_first;
  logic        table_drop, register_drop;
  logic        table_ready, register_ready;
  logic        take_table, take_register;

  // Order of the two heads
  // The difference is formed in 24-bit halves side by side, the upper one
  // for both values of the lower half's borrow, so that no carry chain in
  // front of table_first is longer than 24 bits.
  logic low_borrow;
  logic high_earlier;
  logic high_earlier_borrowed;

  assign low_borrow = register_head_time[23:0] < table_head_time[23:0];
  assign high_earlier = $signed(register_head_time[47:24] - table_head_time[47:24]) < 24'sd0;
  assign high_earlier_borrowed = $signed(register_head_time[47:24] + ~table_head_time[47:24]) < 24'sd0;

  always_ff @(posedge clk_link) begin
    table_late <= earlier(table_head_time, deadline);
    register_late <= earlier(register_head_time, deadline);
    table_first <= !(low_borrow ? high_earlier_borrowed : high_earlier);
    table_popped <= table_pop;
    register_popped <= register_pop;
  end

  assign table_drop = drop_window && table_visible && table_late && !table_popped;
  assign register_drop = drop_window && register_visible && register_late && !register_popped;

  assign table_ready = table_visible && !table_late;
  assign register_ready = register_visible && !register_late;
  assign take_table = pick && table_ready && (!register_ready || table_first);
  assign take_register = pick && register_ready && (!table_ready || !table_first);

  assign table_pop = table_drop || take_table;
  assign register_pop = register_drop || take_register;

  always_ff @(posedge clk_link) begin
    if (rst_link)
      trigger_valid <= 1'b0;
    else
      trigger_valid <= take_table || take_register;
    if (take_register) begin
      trigger_time <= register_head_time;
      trigger_code <= register_head_code;
    end else if (take_table) begin
      trigger_time <= table_head_time;
      trigger_code <= table_head_code;
    end
  end

  // Misses of this slot
  logic       table_overflow, register_overflow;
  logic       table_missed_now, register_missed_now;
  logic [4:0] table_missed_count, register_missed_count;
  logic [4:0] table_missed_next, register_missed_next;
  logic       table_sent, register_sent;
  logic [47:0] missed_time;
  logic [47:0] missed_time_next;

  assign table_overflow = table_valid && table_full;
  assign register_overflow = register_valid && register_full;
  assign table_missed_now = table_overflow || table_drop;
  assign register_missed_now = register_overflow || register_drop;

  // A drop and an overflow of one queue in the same tick count as two
  assign table_missed_next = table_missed_count + 5'(table_overflow) + 5'(table_drop);
  assign register_missed_next = register_missed_count + 5'(register_overflow) + 5'(register_drop);

  always_comb begin
    missed_time_next = missed_time;
    if (register_drop)
      missed_time_next = register_head_time;
    if (register_overflow)
      missed_time_next = register_time;
    if (table_drop)
      missed_time_next = table_head_time;
    if (table_overflow)
      missed_time_next = table_time;
  end

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      table_missed_count <= '0;
      register_missed_count <= '0;
      table_sent <= 1'b0;
      register_sent <= 1'b0;
      summary_table_sent <= 1'b0;
      summary_register_sent <= 1'b0;
      summary_table_missed <= '0;
      summary_register_missed <= '0;
    end else if (slot_end) begin
      summary_table_sent <= table_sent;
      summary_register_sent <= register_sent;
      summary_table_missed <= table_missed_next;
      summary_register_missed <= register_missed_next;
      summary_missed_time <= missed_time_next;
      table_missed_count <= '0;
      register_missed_count <= '0;
      table_sent <= 1'b0;
      register_sent <= 1'b0;
    end else begin
      table_missed_count <= table_missed_next;
      register_missed_count <= register_missed_next;
      table_sent <= table_sent || take_table;
      register_sent <= register_sent || take_register;
    end
    if (table_missed_now || register_missed_now)
      missed_time <= missed_time_next;
  end

endmodule

`default_nettype wire
