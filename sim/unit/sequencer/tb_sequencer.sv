// Trigger sequencer, time base and their crossings against a slot-level model
`timescale 1ps/1ps

module tb_sequencer;
  import hub_pkg::*;

  string plant;
  int    parity;

  // Clocks
  // clk_sys rises midway between clk_link edges, as after the start-up
  // phase check.
  logic clk_link = 1'b0;
  logic clk_sys = 1'b0;
  always #4000 clk_link = ~clk_link;
  always #8000 clk_sys = ~clk_sys;

  logic rst_link = 1'b1;
  logic rst_sys = 1'b1;

  // Time base
  logic        settings_valid = 1'b0;
  logic        settings_epoch_write = 1'b0;
  logic [15:0] settings_epoch_length = 16'd8;
  logic [15:0] settings_align_period = 16'd16;
  time_info_t  time_info;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        running;
  logic        results_enable;
  logic        release_valid;
  logic        release_group;
  logic [39:0] release_epoch;
  logic        epoch_restart;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        trigger_request_link;
  logic [47:0] trigger_request_time_link;
  logic [47:0] trigger_request_code_link;
  logic        trigger_valid;
  logic [47:0] trigger_time;
  logic [47:0] trigger_code;
  logic        table_valid_link;
  logic [47:0] table_time_link;
  logic [47:0] table_code_link;
  logic        fetch_valid_link;
  logic [164:0] fetch_link;

  time_base timing (
      .clk_link, .rst_link,
      .settings_valid, .settings_epoch_write, .settings_epoch_length, .settings_align_period,
      .settings_results_enable(1'b0), .settings_group2_enable(1'b0),
      .trigger_request(trigger_request_link), .trigger_request_time(trigger_request_time_link),
      .trigger_request_code(trigger_request_code_link),
      .time_info, .running, .results_enable, .release_valid, .release_group, .release_live(), .release_epoch, .epoch_restart,
      .trigger_valid, .trigger_time, .trigger_code,
      .table_valid(table_valid_link), .table_time(table_time_link), .table_code(table_code_link),
      .fetch_valid(fetch_valid_link), .fetch_started(fetch_link[164]),
      .fetch_position(fetch_link[163:148]), .fetch_epoch(fetch_link[147:108]),
      .fetch_time(fetch_link[107:60]), .summary_table_sent(fetch_link[59]),
      .summary_register_sent(fetch_link[58]), .summary_table_missed(fetch_link[57:53]),
      .summary_register_missed(fetch_link[52:48]), .summary_missed_time(fetch_link[47:0])
  );

  // Tick parity as hub_top takes it, two registers after the time base
  logic time_parity_q;
  logic tick_parity;

  always_ff @(posedge clk_link) begin
    time_parity_q <= time_info.tick[0];
    tick_parity <= time_parity_q;
  end

  // Crossings
  logic         fetch_valid_sys;
  logic [164:0] fetch_sys;
  logic         entry_valid_sys;
  logic [47:0]  entry_time_sys;
  logic [47:0]  entry_code_sys;
  logic         register_valid_sys = 1'b0;
  logic [47:0]  register_time_sys = '0;
  logic [47:0]  register_code_sys = '0;

  link_to_sys #(.W(165)) fetch_crossing (
      .clk_link, .rst_link, .tick_parity, .valid_link(fetch_valid_link), .data_link(fetch_link),
      .clk_sys, .rst_sys, .valid_sys(fetch_valid_sys), .data_sys(fetch_sys)
  );

  sys_to_link #(.W(96)) table_crossing (
      .valid_sys(entry_valid_sys), .data_sys({entry_time_sys, entry_code_sys}),
      .clk_link, .rst_link, .tick_parity, .valid_link(table_valid_link),
      .data_link({table_time_link, table_code_link})
  );

  sys_to_link #(.W(96)) register_crossing (
      .valid_sys(register_valid_sys), .data_sys({register_time_sys, register_code_sys}),
      .clk_link, .rst_link, .tick_parity, .valid_link(trigger_request_link),
      .data_link({trigger_request_time_link, trigger_request_code_link})
  );

  // Sequencer
  logic        reg_select = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_unmapped;
  logic        clear_counters = 1'b0;

  trigger_sequencer sequencer (
      .clk_sys, .rst_sys,
      .reg_select, .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_unmapped,
      .clear_counters,
      .fetch_valid(fetch_valid_sys), .fetch_started(fetch_sys[164]), .fetch_position(fetch_sys[163:148]),
      .fetch_epoch(fetch_sys[147:108]), .fetch_time(fetch_sys[107:60]),
      .summary_table_sent(fetch_sys[59]), .summary_register_sent(fetch_sys[58]),
      .summary_table_missed(fetch_sys[57:53]), .summary_register_missed(fetch_sys[52:48]),
      .summary_missed_time(fetch_sys[47:0]),
      .entry_valid(entry_valid_sys), .entry_time(entry_time_sys), .entry_code(entry_code_sys)
  );

  // Checks
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("FAIL %s (slot %0d, tick %0d)", what, time_info.slot, time_info.slot_tick);
  endtask

  // Queue head times
  // Each queue keeps its head's time in a register, which must equal the
  // entry at the read pointer on every tick outside reset. +plant=head
  // compares it with the entry at the read pointer of the tick before.
  logic [3:0] table_read_previous = '0;
  logic [1:0] register_read_previous = '0;
  int head_checks = 0;
  int head_moves = 0;

  always @(posedge clk_link) begin
    if (!rst_link) begin
      logic [3:0] table_read;
      logic [1:0] register_read;
      table_read = plant == "head" ? table_read_previous : timing.scheduler.table_queue.read_index[3:0];
      register_read = plant == "head" ? register_read_previous : timing.scheduler.register_queue.read_index[1:0];
      head_checks++;
      if (timing.scheduler.table_queue.read_index[3:0] != table_read_previous
          || timing.scheduler.register_queue.read_index[1:0] != register_read_previous)
        head_moves++;
      if (timing.scheduler.table_queue.head_time != timing.scheduler.table_queue.entry_times[table_read])
        fail("head time of the table queue");
      if (timing.scheduler.register_queue.head_time != timing.scheduler.register_queue.entry_times[register_read])
        fail("head time of the register queue");
    end
    table_read_previous = timing.scheduler.table_queue.read_index[3:0];
    register_read_previous = timing.scheduler.register_queue.read_index[1:0];
  end

  // Register access
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value, output bit unmapped);
    int waited;
    @(posedge clk_sys);
    reg_select <= 1'b1;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    @(posedge clk_sys);
    reg_req <= 1'b0;
    reg_select <= 1'b0;
    waited = 1;
    while (!reg_ack && waited < 17) begin
      @(posedge clk_sys);
      waited++;
    end
    if (!reg_ack)
      fail($sformatf("no acknowledge for 0x%04h within 16 cycles", address));
    value = reg_rdata;
    unmapped = reg_unmapped;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit unmapped;
    access(1'b1, address, data, value, unmapped);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    bit unmapped;
    access(1'b0, address, '0, value, unmapped);
    if (unmapped)
      fail($sformatf("0x%04h reads unmapped", address));
  endtask

  task automatic expect_register(input logic [15:0] address, input longint expected, input string name);
    logic [31:0] value;
    read_register(address, value);
    if (longint'(value) != expected)
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
    else
      $display("%s = %0d", name, value);
  endtask

  // Reference model
  // The model holds the tables as the host wrote them and follows the
  // specification's rules slot by slot. It takes the epoch schedule from
  // its own arithmetic and the hub align windows from the time base, whose
  // own testbench covers them.
  typedef struct {
    longint fire;
    longint code;
    longint slot_in;
  } trigger_t;

  typedef struct {
    int slot;
    int bit_offset;
    longint code;
  } entry_t;

  localparam int LEAD = 16;

  entry_t model_table [2][$];
  int     model_length [2] = '{0, 0};
  int     model_bank = 0;
  bit     model_pending = 0;
  longint model_commit = 0;
  longint model_active_epoch = 0;
  bit     model_ready = 0;
  int     model_pointer = 0;

  trigger_t expected_arrivals[$];
  trigger_t table_queue[$];
  trigger_t register_queue[$];
  int       table_base, register_base, table_in, register_in;

  longint origin = 0;
  longint epoch_length = 8;
  bit     checking = 0;
  longint clear_slot = -1;
  longint fetch_slots[$];
  longint last_fetch_slot = -1;

  // Event records per slot, for the counters
  longint table_sent_at[longint];
  longint register_sent_at[longint];
  longint table_missed_at[longint];
  longint register_missed_at[longint];
  longint skipped_at[longint];
  longint missed_times[longint][$];
  longint last_miss_slot = -1;
  int     rejects = 0;
  int     table_sends = 0;
  int     register_sends = 0;
  int     ties = 0;

  function automatic bit is_result(input longint slot_number);
    longint offset;
    offset = slot_number - origin;
    return offset >= epoch_length && offset % epoch_length == 0;
  endfunction

  function automatic void count(ref longint counts[longint], input longint slot_number);
    if (counts.exists(slot_number))
      counts[slot_number]++;
    else
      counts[slot_number] = 1;
  endfunction

  function automatic void note_miss(input bit from_table, input longint slot_number, input longint fire);
    if (from_table)
      count(table_missed_at, slot_number);
    else
      count(register_missed_at, slot_number);
    missed_times[slot_number].push_back(fire);
    last_miss_slot = slot_number;
  endfunction

  // Table walk at every request that reaches clk_sys
  always @(negedge clk_sys) begin
    if (!rst_sys && fetch_valid_sys) begin
      longint slot_number, fire_slot, position, epoch_number, time_bits;
      bit started, swap;
      int examined, limit;
      slot_number = fetch_slots.size() > 0 ? fetch_slots.pop_front() : -1;
      fire_slot = slot_number + (plant == "lead" ? LEAD - 1 : LEAD);
      started = fire_slot >= origin;
      position = (fire_slot - origin) % epoch_length;
      epoch_number = (fire_slot - origin) / epoch_length;
      time_bits = longint'(fetch_sys[107:60]);

      if (checking) begin
        if (fetch_sys[164] != started || (started && (longint'(fetch_sys[163:148]) != position
            || longint'(fetch_sys[147:108]) != epoch_number)))
          fail($sformatf("read request for slot %0d names position %0d of epoch %0d, expected %0d of %0d",
                         slot_number, fetch_sys[163:148], fetch_sys[147:108], position, epoch_number));
      end

      // Bank
      swap = started && position == 0 && sequencer.commit_pending
             && (plant == "bank" ? epoch_number > sequencer.commit_epoch : epoch_number >= sequencer.commit_epoch);
      if (swap) begin
        model_bank = 1 - model_bank;
        model_active_epoch = epoch_number;
      end

      // Walk
      if (!sequencer.enable || !started) begin
        model_ready = 0;
      end else if (model_ready || position == 0) begin
        model_ready = 1;
        if (position == 0)
          model_pointer = 0;
        examined = 0;
        limit = plant == "walk" ? 9 : 8;
        while (examined < limit && model_pointer < model_length[model_bank]) begin
          entry_t entry;
          entry = model_table[model_bank][model_pointer];
          if (entry.slot > position)
            break;
          if (entry.slot < position)
            count(skipped_at, slot_number);
          else
            expected_arrivals.push_back('{time_bits + entry.bit_offset, entry.code, slot_number});
          model_pointer++;
          examined++;
        end
      end

      last_fetch_slot = slot_number;
    end
  end

  // A clear in the cycle of a request drops the events that came with it
  always @(posedge clk_sys)
    if (clear_counters && fetch_valid_sys)
      clear_slot = plant == "clear" ? -1 : last_fetch_slot;

  // Slot model in clk_link
  bit     output_seen;
  longint output_fire, output_code;
  longint slot_start_tick;
  bit     expect_output;
  longint expected_fire, expected_code;
  bit     next_hub_align;
  bit     next_management;

  always @(negedge clk_link) begin
    if (!rst_link) begin
      longint slot_number;
      int     tick_in_slot;
      slot_number = longint'(time_info.slot);
      tick_in_slot = int'(time_info.slot_tick);

      if (fetch_valid_link)
        fetch_slots.push_back(slot_number);

      if (tick_in_slot == 0) begin
        slot_start_tick = longint'(time_info.tick);
        table_base = table_queue.size();
        register_base = register_queue.size();
        table_in = 0;
        register_in = 0;
        output_seen = 0;
      end
      next_hub_align = time_info.next_hub_align;
      next_management = time_info.next_management;

      // Arrivals
      if (table_valid_link) begin
        trigger_t arrival;
        arrival = '{longint'(table_time_link), longint'(table_code_link), slot_number};
        if (expected_arrivals.size() == 0) begin
          fail($sformatf("table trigger %012h for bit %0d not expected", table_code_link, table_time_link));
        end else begin
          trigger_t wanted;
          wanted = expected_arrivals.pop_front();
          if (wanted.fire != arrival.fire || wanted.code != arrival.code || wanted.slot_in != slot_number)
            fail($sformatf("table trigger %012h for bit %0d read in slot %0d, expected %012h for bit %0d in slot %0d",
                           arrival.code, arrival.fire, slot_number, wanted.code, wanted.fire, wanted.slot_in));
        end
        if (table_base + table_in >= 16)
          note_miss(1, slot_number, arrival.fire);
        else begin
          table_queue.push_back(arrival);
          table_in++;
        end
      end
      if (trigger_request_link) begin
        trigger_t arrival;
        arrival = '{longint'(trigger_request_time_link), longint'(trigger_request_code_link), slot_number};
        if (register_base + register_in >= 4)
          note_miss(0, slot_number, arrival.fire);
        else begin
          register_queue.push_back(arrival);
          register_in++;
        end
      end

      // Trigger handed to the ports
      if (trigger_valid) begin
        if (output_seen)
          fail("two triggers in one slot");
        output_seen = 1;
        output_fire = longint'(trigger_time);
        output_code = longint'(trigger_code);
        if (tick_in_slot != (plant == "tick" ? 30 : 29))
          fail($sformatf("trigger handed over at tick %0d", tick_in_slot));
        if (!expect_output)
          fail($sformatf("trigger %012h for bit %0d not expected", trigger_code, trigger_time));
        else if (output_fire != expected_fire || output_code != expected_code)
          fail($sformatf("trigger %012h for bit %0d sent, expected %012h for bit %0d", trigger_code,
                         trigger_time, expected_code, expected_fire));
      end else if (tick_in_slot == 29 && expect_output) begin
        fail($sformatf("trigger %012h for bit %0d not sent", expected_code, expected_fire));
      end

      // Decision for slot + 1, made at tick 28 of the model's own rules
      if (tick_in_slot == 28) begin
        longint deadline;
        bit free, table_ok, register_ok, take_table;
        deadline = (slot_start_tick + (plant == "deadline" ? 80 : 120)) * 4;
        while (table_queue.size() > 0 && table_queue[0].slot_in <= slot_number - 2
               && table_queue[0].fire < deadline) begin
          note_miss(1, slot_number, table_queue[0].fire);
          void'(table_queue.pop_front());
        end
        while (register_queue.size() > 0 && register_queue[0].slot_in <= slot_number - 2
               && register_queue[0].fire < deadline) begin
          note_miss(0, slot_number, register_queue[0].fire);
          void'(register_queue.pop_front());
        end
        free = !next_hub_align && (plant == "management" || !next_management) && !is_result(slot_number + 1 - 5)
               && (plant == "free" || !is_result(slot_number + 1 - 6));
        table_ok = table_queue.size() > 0 && table_queue[0].slot_in <= slot_number - 2;
        register_ok = register_queue.size() > 0 && register_queue[0].slot_in <= slot_number - 2;
        expect_output = free && (table_ok || register_ok);
        if (expect_output) begin
          take_table = table_ok && (!register_ok || table_queue[0].fire < register_queue[0].fire
                                    || (plant != "order" && table_queue[0].fire == register_queue[0].fire));
          if (table_ok && register_ok && table_queue[0].fire == register_queue[0].fire)
            ties++;
          if (take_table) begin
            expected_fire = table_queue[0].fire;
            expected_code = table_queue[0].code;
            void'(table_queue.pop_front());
            count(table_sent_at, slot_number);
            table_sends++;
          end else begin
            expected_fire = register_queue[0].fire;
            expected_code = register_queue[0].code;
            void'(register_queue.pop_front());
            count(register_sent_at, slot_number);
            register_sends++;
          end
          // The frame must reach every crate before its fire time
          if (expected_fire < (slot_start_tick + 120) * 4)
            fail($sformatf("model would send bit %0d in slot %0d", expected_fire, slot_number + 1));
        end
      end
      if (tick_in_slot == 30)
        expect_output = 0;
    end
  end

  // Stimulus
  task automatic write_entry(input int index, input int slot, input int bit_offset, input longint code);
    write_register(16'h2000 + 16'(4 * index), {8'd0, 8'(bit_offset), 16'(slot)});
    write_register(16'h2001 + 16'(4 * index), code[31:0]);
    write_register(16'h2002 + 16'(4 * index), {16'd0, code[47:32]});
  endtask

  task automatic load_table(input entry_t entries[$]);
    int shadow;
    shadow = 1 - model_bank;
    model_table[shadow] = entries;
    foreach (entries[i])
      write_entry(i, entries[i].slot, entries[i].bit_offset, entries[i].code);
    write_register(16'h0402, entries.size());
    model_length[shadow] = entries.size();
  endtask

  task automatic wait_slots(input int count);
    repeat (count * SLOT_TICKS) @(posedge clk_link);
  endtask

  task automatic register_trigger(input longint fire, input longint code);
    @(posedge clk_sys);
    register_valid_sys <= 1'b1;
    register_time_sys <= 48'(fire);
    register_code_sys <= 48'(code);
    @(posedge clk_sys);
    register_valid_sys <= 1'b0;
  endtask

  function automatic longint now_bits();
    return longint'(time_info.tick) * 4;
  endfunction

  function automatic longint pins_epoch();
    return (longint'(time_info.slot) - origin) / epoch_length;
  endfunction

  function automatic longint sum_from(ref longint counts[longint], input longint first);
    longint total;
    total = 0;
    foreach (counts[s])
      if (s >= first)
        total += counts[s];
    return total;
  endfunction

  initial begin
    entry_t table_a[$];
    entry_t table_b[$];
    entry_t table_c[$];
    logic [31:0] value;
    bit unmapped;
    longint commit;
    longint first_fire;

    if (!$value$plusargs("plant=%s", plant))
      plant = "";
    if (!$value$plusargs("parity=%d", parity))
      parity = 0;

    // Resets, with tick 0 on either clk_sys phase
    repeat (4) @(posedge clk_sys);
    rst_sys <= 1'b0;
    repeat (parity) @(posedge clk_link);
    @(posedge clk_link);
    rst_link <= 1'b0;

    // Shortest epoch, from a new origin. With ALIGN_PERIOD = 8 only one
    // slot in eight is free, fewer than a table entry in every epoch needs,
    // so the register triggers would find no slot. The default period
    // leaves five in sixteen.
    wait_slots(4);
    @(posedge clk_link);
    settings_valid <= 1'b1;
    settings_epoch_write <= 1'b1;
    settings_epoch_length <= 16'd4;
    settings_align_period <= 16'd16;
    @(posedge clk_link);
    settings_valid <= 1'b0;
    settings_epoch_write <= 1'b0;
    @(posedge clk_link);
    origin = longint'(time_info.epoch_origin);
    epoch_length = 4;
    while (longint'(time_info.slot) < origin + 8)
      @(posedge clk_link);
    checking = 1;

    // Table A: three triggers in the epoch's first slot, an entry out of
    // order and one past the epoch
    table_a = '{'{0, 0, 48'hA000}, '{0, 0, 48'hA001}, '{0, 100, 48'hA002}, '{1, 50, 48'hA003},
                '{3, 159, 48'hA004}, '{2, 0, 48'hA005}, '{3, 10, 48'hA006}, '{5, 0, 48'hA007}};
    load_table(table_a);
    write_register(16'h0404, 0);
    write_register(16'h0405, 0);
    write_register(16'h0406, 1);
    write_register(16'h0400, 1);
    wait_slots(60);

    // Register triggers: far ahead, already passed, a burst, and one that
    // ties with a table trigger
    register_trigger(now_bits() + 40 * FRAME_BITS, 48'hC001);
    register_trigger(now_bits() - 10, 48'hC002);
    wait_slots(3);
    for (int k = 0; k < 6; k++)
      register_trigger(now_bits() + (30 + k) * FRAME_BITS, 48'hC010 + 48'(k));
    wait_slots(40);

    // Counters cleared in the cycle a slot's events arrive
    @(negedge clk_sys);
    while (!fetch_valid_sys)
      @(negedge clk_sys);
    clear_counters = 1'b1;
    @(negedge clk_sys);
    clear_counters = 1'b0;
    wait_slots(40);

    // Table B, committed ten epochs ahead. Shadow writes while the commit
    // is pending are refused.
    table_b = '{'{2, 20, 48'hB000}};
    load_table(table_b);
    commit = pins_epoch() + 10;
    write_register(16'h0404, 32'(commit));
    write_register(16'h0405, 32'(commit >> 32));
    write_register(16'h0406, 1);
    read_register(16'h0401, value);
    if (!value[0])
      fail("SEQ_STATUS shows no pending commit");
    write_entry(0, 1, 1, 48'hBAD0);
    write_register(16'h0402, 5);
    rejects += 4;
    wait_slots(80);
    expect_register(16'h0407, commit, "SEQ_ACTIVE_EPOCH");
    if (model_active_epoch != commit && plant != "bank")
      fail($sformatf("model swapped at epoch %0d, commit %0d", model_active_epoch, commit));

    // A register trigger that ties with a table trigger. Both are read in
    // the same slot, so they become visible together.
    first_fire = ((longint'(time_info.slot) + 24 - origin) / epoch_length + 1) * epoch_length + origin + 2;
    while (longint'(time_info.slot) != first_fire - LEAD || time_info.slot_tick != 6'd10)
      @(posedge clk_link);
    register_trigger(first_fire * FRAME_BITS + 20, 48'hC020);
    wait_slots(2);

    // With the light table the register triggers find free slots
    for (int k = 0; k < 4; k++) begin
      register_trigger(now_bits() + 30 * FRAME_BITS + k * 7, 48'hC030 + 48'(k));
      wait_slots(3);
    end
    wait_slots(40);

    // Table C: nine entries in one slot, so the ninth is skipped
    table_c = {};
    for (int k = 0; k < 9; k++)
      table_c.push_back('{1, 10 * k, 48'hD000 + 48'(k)});
    load_table(table_c);
    commit = pins_epoch() + 6;
    write_register(16'h0404, 32'(commit));
    write_register(16'h0405, 32'(commit >> 32));
    write_register(16'h0406, 1);
    wait_slots(60);

    // Tables off, queues drain
    write_register(16'h0400, 0);
    wait_slots(40);

    if (expected_arrivals.size() != 0)
      fail($sformatf("%0d table triggers never arrived", expected_arrivals.size()));
    if (table_queue.size() != 0 || register_queue.size() != 0)
      fail("model queues not empty at the end");

    // Counters and state
    expect_register(16'h0409, sum_from(table_sent_at, clear_slot), "SEQ_TABLE_SENT");
    expect_register(16'h040A, sum_from(register_sent_at, clear_slot), "SEQ_REGISTER_SENT");
    expect_register(16'h040B, sum_from(table_missed_at, clear_slot), "SEQ_TABLE_MISSED");
    expect_register(16'h040C, sum_from(register_missed_at, clear_slot), "SEQ_REGISTER_MISSED");
    expect_register(16'h040D, sum_from(skipped_at, clear_slot) + (plant == "count" ? 1 : 0), "SEQ_SKIPPED");
    expect_register(16'h0408, rejects, "SEQ_WRITE_REJECTS");
    expect_register(16'h0403, model_length[model_bank], "SEQ_ACTIVE_LENGTH");
    expect_register(16'h0402, model_length[1 - model_bank], "SEQ_SHADOW_LENGTH");
    expect_register(16'h0401, {29'd0, sum_from(table_missed_at, clear_slot) + sum_from(register_missed_at, clear_slot) != 0,
                               1'(model_bank), 1'b0}, "SEQ_STATUS");
    read_register(16'h040E, value);
    begin
      longint last;
      bit found;
      last = longint'(value);
      read_register(16'h040F, value);
      last |= longint'(value[15:0]) << 32;
      found = 0;
      if (last_miss_slot >= 0)
        foreach (missed_times[last_miss_slot][i])
          found |= missed_times[last_miss_slot][i] == last;
      if (!found)
        fail($sformatf("SEQ_LAST_MISSED is bit %0d, not a miss of slot %0d", last, last_miss_slot));
    end

    // Both banks read back, and the range past the registers is unmapped
    expect_register(16'h3000 + 16'(4 * 3), {8'd0, 8'd30, 16'd1}, "active entry 3 slot word");
    expect_register(16'h3001 + 16'(4 * 8), 32'hD008, "active entry 8 code");
    expect_register(16'h3002, 0, "active entry 0 code high");
    expect_register(16'h2001, 32'hB000, "shadow entry 0 code");
    expect_register(16'h2000, {8'd0, 8'd20, 16'd2}, "shadow entry 0 slot word");
    expect_register(16'h2003, 0, "shadow entry 0 unused word");
    access(1'b0, 16'h0410, '0, value, unmapped);
    if (!unmapped)
      fail("0x0410 answers as mapped");

    $display("table triggers sent %0d, register triggers sent %0d, ties %0d", table_sends, register_sends, ties);
    $display("queue head times checked on %0d ticks, %0d of them after a pop", head_checks, head_moves);
    if (table_sends < 20 || register_sends < 4 || ties == 0)
      fail("scenario did not reach its cases");
    if (sum_from(table_missed_at, 0) == 0 || sum_from(register_missed_at, 0) < 3)
      fail("scenario produced too few misses");
    if (errors == 0)
      $display("PASS tb_sequencer parity %0d", parity);
    else
      $display("FAIL tb_sequencer: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_sequencer: time-out");
    $finish;
  end

endmodule
