// Crate link transmitter: slot scheduler, trigger queue, CRC, 8b/10b encoder and gearing
//
// Every slot carries one frame. The frame for slot n is chosen at tick
// DECIDE_TICK of slot n - 1, after the merged frame has arrived, and its CRC
// is formed from the bytes as they pass to the encoder. A return-delay frame
// goes in the first slot that nothing of higher rank takes, and names the
// first frame F at least three on with neither F - 1 nor F a result frame.
// Two code groups are encoded in every five ticks and fed through a 20-bit
// shifter that hands out four bits per tick.
// TX_LEAD is the number of ticks between the tick count seen here and the
// bits of that tick leaving the pins.
`default_nettype none
module link_transmitter
  import hub_pkg::*;
  import link_code_pkg::*;
#(
  parameter int TX_LEAD = 2
) (
  input  logic        clk,
  input  logic        rst,

  /* verilator lint_off UNUSEDSIGNAL */
  input  port_time_t  port_time,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        merged_valid,
  input  logic        merged_group,
  input  logic [95:0] merged_frame,

  input  logic        trigger_enable,
  input  logic        trigger_valid,
  input  logic [47:0] trigger_time,
  input  logic [47:0] trigger_code,

  input  logic        align_all,
  input  logic        align_fill,
  input  logic        group2_enable,

  input  logic        delay_request,
  input  logic [8:0]  delay_value,
  output logic        delay_sent,
  output logic [2:0]  delay_distance,

  input  logic        sync_request,
  input  logic [15:0] sync_offset,
  input  logic [4:0]  sync_rounding,
  output logic        sync_sent,

  input  logic [2:0]  config_request,
  input  logic        config_training,
  input  logic [1:0]  config_results,
  output logic [2:0]  config_sent,

  input  logic        ping_request,
  input  logic [31:0] ping_sequence,
  output logic        ping_sent,
  output logic [39:0] ping_slot,

  output logic        decided,
  output logic        decided_align,

  output logic [3:0]  tx_word
);

  localparam int DECIDE_TICK = 33;

  initial begin
    // The type byte is picked at frame tick 37, which must follow the
    // decision at slot tick 33
    if (TX_LEAD < 1 || TX_LEAD > 3)
      $error("TX_LEAD must lie between 1 and 3");
  end

  // Slot arithmetic ahead of the decision
  // The sync time is the next slot's start with the offset to the parent,
  // both from the time base, plus the crate's one-way delay.
  logic [39:0] next_slot;
  logic [47:0] sync_time;
  logic [39:0] frame_slot;

  assign next_slot = port_time.next_slot;

  always_ff @(posedge clk)
    sync_time <= port_time.next_slot_time + {{32{sync_offset[15]}}, sync_offset};

  // Merged frame, held by the port's boundary register until the plan takes it
  logic        merged_pending;
  logic        decide;

  // Registered from the tick before, because it enables every bit of the
  // frame register
  always_ff @(posedge clk)
    decide <= port_time.slot_tick == 6'(DECIDE_TICK - 1);

  always_ff @(posedge clk) begin
    if (rst)
      merged_pending <= 1'b0;
    else if (merged_valid)
      merged_pending <= 1'b1;
    else if (decide)
      merged_pending <= 1'b0;
  end

  // Trigger queue
  logic [95:0] trigger_queue [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic        queue_push;

  assign queue_push = trigger_valid && trigger_enable && queue_count != 3'd4;

  always_ff @(posedge clk) begin
    if (queue_push)
      trigger_queue[queue_write] <= {trigger_time, trigger_code};
  end

  always_ff @(posedge clk) begin
    if (rst || !trigger_enable) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) queue_write <= queue_write + 2'd1;
      if (queue_pop)  queue_read  <= queue_read + 2'd1;
      queue_count <= queue_count + (queue_push ? 3'd1 : 3'd0) - (queue_pop ? 3'd1 : 3'd0);
    end
  end

  // Frame named by a return-delay frame
  // From the frame s that carries it, F is s + 3 unless s + 3 falls at
  // position 0, 1 or 2 of its epoch, and then position 3 of that epoch.
  // With p the position of s, that happens for E - p of 1 to 3, and F is
  // then s + 3 + E - p. Position and length change in the same tick, as a
  // slot starts or as an epoch length is accepted, so the difference always
  // pairs a position with its own length. A position at or past E, as before
  // the first origin, gives s + 3.
  logic [15:0] to_next_epoch;
  logic [39:0] delay_frame;

  always_ff @(posedge clk) begin
    to_next_epoch <= port_time.epoch_length - port_time.next_position;
    delay_distance <= (to_next_epoch[15:2] == 14'd0 && to_next_epoch[1:0] != 2'd0) ?
                      3'd3 + {1'b0, to_next_epoch[1:0]} : 3'd3;
  end

  // Align pair for a return-delay change
  // The pair is F - 1 and F. Decisions come once per slot, so the pair is
  // counted in decisions instead of comparing slot numbers, which kept a
  // 16-bit compare on the widely spread slot count.
  logic [2:0]  pair_countdown;
  logic        in_pair;

  // Group-1 result frames among the last six decided, bit k for the frame
  // decided k slots before the last, so bits 4 and 5 mark the coming slot
  // as n + 5 or n + 6. Neither takes a trigger. While group 2 is enabled,
  // n + 6 carries the group-2 merged frame or else an idle frame.
  logic [5:0]  result_history;
  logic        merged_slot;
  logic        idle_slot;

  always_ff @(posedge clk) begin
    if (rst)
      result_history <= 6'd0;
    else if (decide)
      result_history <= {result_history[4:0], port_time.next_result_slot};
  end

  assign merged_slot = result_history[4] || result_history[5];
  assign idle_slot = group2_enable && result_history[5];

  // Slot scheduler. Everything but the merged frame is planned two ticks
  // ahead, first the choice and then the frame, and the merged frame joins
  // the plan in the tick before the decision, so the decision only loads
  // the plan.
  frame_t      plan;
  frame_t      planned;
  logic        take_hub_align, take_trigger, take_delay, take_sync, take_config, take_ping;
  logic        nothing_taken, fill_align, fill_idle;
  logic        held;
  logic        select_trigger, select_delay, select_sync, select_config, select_ping, select_align;
  logic [2:0]  select_pick;
  logic        plan_trigger, plan_delay, plan_sync, plan_config, plan_ping;
  logic [2:0]  plan_config_pick;

  // Fields of the plan, each with its own one-hot select, so that the plan
  // is an AND-OR of the fields
  logic [6:0]  select_kind;
  logic        select_align_field, select_slot, select_epoch, select_training, select_results;

  always_comb begin
    take_hub_align = port_time.next_hub_align;
    held           = take_hub_align || idle_slot;
    take_trigger   = !held && !port_time.next_management && !merged_slot && queue_count != 3'd0;
    take_delay     = !held && !take_trigger && delay_request;
    take_sync      = !held && !take_trigger && !take_delay && sync_request;
    take_config    = !held && !take_trigger && !take_delay && !take_sync && config_request != 3'd0;
    take_ping      = !held && !take_trigger && !take_delay && !take_sync && !take_config && ping_request;
    nothing_taken  = !take_hub_align && !take_trigger && !take_delay && !take_sync && !take_config && !take_ping;
    fill_align     = nothing_taken && align_fill && !idle_slot;
    fill_idle      = nothing_taken && !(align_fill && !idle_slot);
  end

  // A return-delay frame names F and a ping the next slot itself, so both
  // take their slot field from one register. F is summed ahead, because the
  // choice of the return-delay frame comes late in the tick.
  always_ff @(posedge clk) begin
    delay_frame <= next_slot + {37'd0, delay_distance};
    frame_slot <= take_delay ? delay_frame : next_slot;
    select_trigger <= take_trigger;
    select_delay <= take_delay;
    select_sync <= take_sync;
    select_config <= take_config;
    select_ping <= take_ping;
    select_pick <= config_request[1] ? 3'b010 : config_request[0] ? 3'b001 : 3'b100;
    select_align <= port_time.next_align_request || in_pair ||
                    (align_all && !port_time.next_result_slot && !port_time.next_group2_result_slot);

    select_align_field <= take_hub_align ||
                          (align_fill && !held && !take_trigger && !take_delay && !take_sync && !take_config &&
                           !take_ping);
    select_slot <= take_delay || take_ping;
    select_epoch <= take_config && !config_request[1] && config_request[0];
    select_training <= take_config && config_request[1];
    select_results <= take_config && !config_request[1] && !config_request[0];
    // The take terms exclude each other, so the kind is an OR of them. As
    // an if-else chain it was seven LUTs deep, the deepest cone of the port.
    select_kind <= ({7{take_hub_align || fill_align}} & HT_ALIGN) | ({7{take_trigger}} & HT_TRIGGER) |
                   ({7{take_delay}} & HT_RETURN_DELAY) | ({7{take_sync}} & HT_SYNC) |
                   ({7{take_config}} & HT_CONFIG) | ({7{take_ping}} & HT_PING) | ({7{fill_idle}} & HT_IDLE);
  end

  // merged_next is what merged_pending will be at the decision. A merged
  // frame comes by tick 32, so the port's register already holds it here.
  logic merged_next;
  logic merged_out;

  assign merged_next = !rst && (merged_valid || merged_pending);
  assign merged_out = !merged_next;

  always_comb begin
    plan.align_request = select_align;
    plan.kind = merged_next ? (merged_group ? HT_MERGED_GROUP2 : HT_MERGED) : select_kind;
    plan.timestamp = (merged_frame[95:48] & {48{merged_next}}) |
                     (((ALIGN_FIELD & {48{select_align_field}}) |
                       (trigger_queue[queue_read][95:48] & {48{select_trigger}}) |
                       ({8'd0, frame_slot} & {48{select_slot}}) |
                       (sync_time & {48{select_sync}}) |
                       ({port_time.epoch_origin, CFG_EPOCH_LENGTH} & {48{select_epoch}}) |
                       ({40'd0, CFG_TRAINING} & {48{select_training}}) |
                       ({40'd0, CFG_RESULTS} & {48{select_results}})) & {48{merged_out}});
    plan.payload = (merged_frame[47:0] & {48{merged_next}}) |
                   (((ALIGN_FIELD & {48{select_align_field}}) |
                     (trigger_queue[queue_read][47:0] & {48{select_trigger}}) |
                     ({39'd0, delay_value} & {48{select_delay}}) |
                     ({3'd0, sync_rounding, next_slot} & {48{select_sync}}) |
                     ({port_time.epoch_origin[31:0], port_time.epoch_length} & {48{select_epoch}}) |
                     ({47'd0, config_training} & {48{select_training}}) |
                     ({46'd0, config_results} & {48{select_results}}) |
                     ({16'd0, ping_sequence} & {48{select_ping}})) & {48{merged_out}});
  end

  always_ff @(posedge clk) begin
    planned <= plan;
    plan_trigger <= select_trigger;
    plan_delay <= select_delay;
    plan_sync <= select_sync;
    plan_config <= select_config;
    plan_config_pick <= select_pick;
    plan_ping <= select_ping;
  end

  assign queue_pop = decide && !merged_pending && plan_trigger;

  // Decision register
  frame_t tx_frame;

  always_ff @(posedge clk) begin
    delay_sent  <= 1'b0;
    sync_sent   <= 1'b0;
    config_sent <= 3'd0;
    ping_sent   <= 1'b0;
    decided     <= 1'b0;
    if (rst) begin
      pair_countdown <= 3'd0;
      in_pair <= 1'b0;
      tx_frame <= '{1'b0, HT_IDLE, 48'd0, 48'd0};
    end else if (decide) begin
      tx_frame <= planned;
      decided <= 1'b1;
      decided_align <= planned.align_request;
      delay_sent <= plan_delay && !merged_pending;
      sync_sent <= plan_sync && !merged_pending;
      config_sent <= (plan_config && !merged_pending) ? plan_config_pick : 3'd0;
      ping_sent <= plan_ping && !merged_pending;
      if (plan_delay && !merged_pending) begin
        pair_countdown <= delay_distance;
        in_pair <= 1'b0;
      end else if (pair_countdown != 3'd0) begin
        pair_countdown <= pair_countdown - 3'd1;
        in_pair <= pair_countdown == 3'd3 || pair_countdown == 3'd2;
      end
      if (plan_ping && !merged_pending)
        ping_slot <= next_slot;
    end
  end

  logic [15:0] tx_crc;

  // Transmit frame tick, counted ahead of the pins by TX_LEAD. The group
  // position of this tick and the code groups picked for the coming ticks
  // are all registered from the slot tick of the tick before. Everything
  // here depends on the six slot tick bits alone, so it is built into one
  // table at elaboration, which keeps the adders of the tick arithmetic out
  // of the logic.
  function automatic logic [5:0] wrap(input logic [6:0] sum);
    return (sum >= 7'd40) ? 6'(sum - 7'd40) : 6'(sum);
  endfunction

  function automatic logic [3:0] symbol_of(input logic [5:0] entry);
    return {(entry[2:0] >= 3'd3) ? entry[5:3] + 3'd1 : entry[5:3], entry[2:0] == 3'd4};
  endfunction

  // Entry per slot tick: {group tick, early symbol, CRC step, type pick,
  // control pick}
  function automatic logic [10*64-1:0] tick_table();
    logic [2:0] next_group;
    logic [5:0] pick_entry, early_entry;
    logic [3:0] pick_symbol;
    for (int slot_tick = 0; slot_tick < 64; slot_tick++) begin
      next_group = 3'(group_of(wrap(7'(slot_tick + TX_LEAD + 1))));
      pick_entry = group_of(wrap(7'(slot_tick + TX_LEAD + 3)));
      early_entry = group_of(wrap(7'(slot_tick + TX_LEAD + 4)));
      pick_symbol = symbol_of(pick_entry);
      tick_table[10 * slot_tick +: 10] = {next_group, symbol_of(early_entry),
                                          pick_entry[2:0] >= 3'd3 && pick_symbol >= 4'd1 && pick_symbol <= 4'd13,
                                          pick_symbol == 4'd1, pick_symbol == 4'd0};
    end
  endfunction

  localparam logic [10*64-1:0] TICK_TABLE = tick_table();

  logic [9:0]  tick_entry;
  logic [2:0]  group_tick;
  logic [3:0]  early_symbol;
  logic        crc_step;
  logic        type_pick;
  logic        control_pick;
  logic [127:0] frame_bytes;

  assign tick_entry = TICK_TABLE[10 * port_time.slot_tick +: 10];

  // Symbols 2m and 2m + 1 are encoded at frame ticks 5m - 2 and 5m - 1
  always_ff @(posedge clk)
    {group_tick, early_symbol, crc_step, type_pick, control_pick} <= tick_entry;

  // Encoder. The byte for each code group is picked three ticks ahead,
  // prepared two ticks ahead and encoded for both running disparities a
  // tick ahead, so that only the choice between the two sits in the
  // disparity loop.
  //
  // The byte is read from the frame a tick before its turn, through a
  // multiplexer of slice cells. Only tx_frame can change under that early
  // read, at the end of the decision tick, and the one byte picked in the
  // tick after the decision is the type byte, which is taken from tx_frame
  // directly.
  logic [7:0]  early_byte;
  logic [7:0]  picked_byte;
  logic [7:0]  symbol_byte;
  logic [13:0] prepared;
  logic [10:0] coded_negative;
  logic [10:0] coded_positive;
  logic [10:0] coded;
  logic        disparity;
  logic [9:0]  code_even, code_odd;
  logic [19:0] shifter;

  assign frame_bytes = {K28_5, tx_frame, tx_crc};

  logic coded_comma;
  logic started;
  logic [127:0] symbol_bytes;

  // Symbol i of the frame at byte i
  always_comb
    for (int i = 0; i < 16; i++)
      symbol_bytes[8 * i +: 8] = frame_bytes[8 * (15 - i) +: 8];

  link_byte_mux early_mux (.data(symbol_bytes), .select(early_symbol), .out(early_byte));

  assign symbol_byte = type_pick ? {tx_frame.align_request, tx_frame.kind} : picked_byte;

  // CRC over the bytes on their way to the encoder, from the type byte on.
  // The last payload byte passes three ticks before the first CRC byte is
  // read.
  always_ff @(posedge clk)
    if (crc_step)
      tx_crc <= crc16_byte(type_pick ? 16'hFFFF : tx_crc, symbol_byte);

  always_ff @(posedge clk) begin
    picked_byte <= early_byte;
    prepared <= encode_prepare(symbol_byte, control_pick);
    coded_negative <= encode_finish(prepared, 1'b0);
    coded_positive <= encode_finish(prepared, 1'b1);
    coded_comma <= prepared[13];
  end

  assign coded = disparity ? coded_positive : coded_negative;

  // Running disparity stays negative until the first comma after reset,
  // so the first whole frame opens with the negative comma. The partial
  // slot 0 goes out as a low line. Its code groups, all taken at negative
  // disparity, could join across a group boundary into a comma, which a
  // receiver would take for the start of a frame.
  always_ff @(posedge clk) begin
    if (rst) begin
      disparity <= 1'b0;
      started <= 1'b0;
      code_even <= 10'd0;
      code_odd  <= 10'd0;
    end else if (group_tick == 3'd3) begin
      code_even <= (started || coded_comma) ? coded[9:0] : 10'd0;
      if (started || coded_comma) begin
        disparity <= coded[10];
        started <= 1'b1;
      end
    end else if (group_tick == 3'd4) begin
      code_odd  <= started ? coded[9:0] : 10'd0;
      if (started)
        disparity <= coded[10];
    end
  end

  // Gearing to four bits per tick
  always_ff @(posedge clk) begin
    if (rst) begin
      shifter <= 20'd0;
      tx_word <= 4'd0;
    end else if (group_tick == 3'd0) begin
      tx_word <= code_even[3:0];
      shifter <= {4'd0, code_odd, code_even[9:4]};
    end else begin
      tx_word <= shifter[3:0];
      shifter <= {4'd0, shifter[19:4]};
    end
  end

endmodule

`default_nettype wire
