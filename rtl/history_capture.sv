// Frame history capture.
// Results and merged frames are held one per source in holding registers as
// they arrive, and one entry per cycle is written into a 6,144-entry ring in
// block RAM, oldest arrival group first. The host arms a capture, which can
// wait for a trigger and ends on a command, an entry count or a stop trigger,
// and reads entries back through a snapshot register that is loaded whole.
`default_nettype none
module history_capture
  import hub_pkg::*;
(
  input  logic        clk_sys,
  input  logic        rst_sys,

  input  logic [42:0] time_tick,

  input  logic        result_valid   [NUM_CRATES],
  input  logic        result_group   [NUM_CRATES],
  input  logic [47:0] result_epoch   [NUM_CRATES],
  input  logic [47:0] result_payload [NUM_CRATES],

  input  logic        merged_valid,
  input  logic        merged_group,
  input  logic        merged_send  [NUM_CRATES],
  input  logic [95:0] merged_frame [NUM_CRATES],

  input  logic        trigger_valid,
  input  logic [31:0] trigger_code,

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

  localparam int DEPTH = 6144;
  localparam int ENTRY_BITS = 144;
  // The entry's time field gives its top bit to the result group
  localparam int TIME_BITS = 43;
  localparam int POINTER_BITS = 13;

  localparam logic [1:0] STATE_IDLE      = 2'd0;
  localparam logic [1:0] STATE_ARMED     = 2'd1;
  localparam logic [1:0] STATE_CAPTURING = 2'd2;
  localparam logic [1:0] STATE_DONE      = 2'd3;

  localparam logic [15:0] ADDR_CONTROL       = 16'h0500;
  localparam logic [15:0] ADDR_COMMAND       = 16'h0501;
  localparam logic [15:0] ADDR_STATUS        = 16'h0502;
  localparam logic [15:0] ADDR_SELECT        = 16'h0503;
  localparam logic [15:0] ADDR_TRIGGER_VALUE = 16'h0504;
  localparam logic [15:0] ADDR_TRIGGER_MASK  = 16'h0505;
  localparam logic [15:0] ADDR_LIMIT         = 16'h0506;
  localparam logic [15:0] ADDR_POST_COUNT    = 16'h0507;
  localparam logic [15:0] ADDR_TOTAL         = 16'h0508;
  localparam logic [15:0] ADDR_HELD          = 16'h0509;
  localparam logic [15:0] ADDR_TRIGGER_ENTRY = 16'h050A;
  localparam logic [15:0] ADDR_DROPS         = 16'h050B;
  localparam logic [15:0] ADDR_READ_ENTRY    = 16'h0510;
  localparam logic [15:0] ADDR_DATA0         = 16'h0511;
  localparam logic [15:0] ADDR_DATA1         = 16'h0512;
  localparam logic [15:0] ADDR_DATA2         = 16'h0513;
  localparam logic [15:0] ADDR_DATA3         = 16'h0514;
  localparam logic [15:0] ADDR_DATA4         = 16'h0515;

  // Host settings
  logic [2:0]  control;
  logic [15:0] select;
  logic [31:0] trigger_value;
  logic [31:0] trigger_mask;
  logic [31:0] limit;
  logic [31:0] post_count;

  // Settings of the capture in progress, taken at arm
  logic        wrap;
  logic        stop_on_trigger;
  logic [15:0] capture_select;
  logic [31:0] capture_value;
  logic [31:0] capture_mask;
  logic [31:0] capture_limit;
  logic [31:0] capture_post_count;

  // Capture state
  logic [1:0]              state;
  logic                    accepting;
  logic                    wrapped;
  logic                    trigger_seen;
  logic [7:0]              capture_number;
  logic [31:0]             total;
  logic [POINTER_BITS:0]   held;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [31:0]             trigger_entry;
  logic [31:0]             post_end;
  logic [15:0]             drop_count;

  // Commands from the register side, one-cycle pulses
  logic arm;
  logic stop;

  // Trigger match
  logic trigger_match;

  assign trigger_match = trigger_valid && ((trigger_code ^ capture_value) & capture_mask) == '0;

  // Holding registers
  // Every source has its own holder, and the merged frames of one release
  // share one group, header and time because they always arrive together.
  logic [NUM_CRATES-1:0] result_pending;
  logic [95:0]           result_hold [NUM_CRATES];
  logic [TIME_BITS:0]    result_time [NUM_CRATES];
  logic [NUM_CRATES-1:0] merged_pending;
  logic [47:0]           merged_hold [NUM_CRATES];
  logic [47:0]           merged_header;
  logic [TIME_BITS:0]    merged_time;
  logic                  results_first;

  logic [NUM_CRATES-1:0] result_arrival;
  logic [NUM_CRATES-1:0] merged_arrival;

  always_comb
    for (int crate = 0; crate < NUM_CRATES; crate++) begin
      result_arrival[crate] = accepting && result_valid[crate] && capture_select[crate];
      merged_arrival[crate] = accepting && merged_valid && merged_send[crate]
                              && capture_select[NUM_CRATES + crate];
    end

  // Drain: the older group first, lowest crate first within it
  logic                  serve_results;
  logic                  serve_any;
  logic [2:0]            serve_crate;
  logic [NUM_CRATES-1:0] result_served;
  logic [NUM_CRATES-1:0] merged_served;
  logic [ENTRY_BITS-1:0] serve_entry;

  function automatic logic [2:0] lowest(input logic [NUM_CRATES-1:0] pending);
    lowest = '0;
    for (int crate = NUM_CRATES - 1; crate >= 0; crate--)
      if (pending[crate])
        lowest = 3'(crate);
  endfunction

  // Holder selection
  logic [2:0]                          result_crate;
  logic [2:0]                          merged_crate;
  logic [NUM_CRATES*(TIME_BITS+97)-1:0] result_holders;
  logic [NUM_CRATES*48-1:0]            merged_holders;
  logic [TIME_BITS+96:0]               result_entry;
  logic [47:0]                         merged_entry;

  assign result_crate = lowest(result_pending);
  assign merged_crate = lowest(merged_pending);

  for (genvar crate = 0; crate < NUM_CRATES; crate++) begin : g_holder
    assign result_holders[crate*(TIME_BITS+97) +: TIME_BITS+97] = {result_time[crate], result_hold[crate]};
    assign merged_holders[crate*48 +: 48] = merged_hold[crate];
  end

  history_mux8 #(.W(TIME_BITS + 97)) result_mux (
    .data(result_holders), .select(result_crate), .out(result_entry)
  );

  history_mux8 #(.W(48)) merged_mux (
    .data(merged_holders), .select(merged_crate), .out(merged_entry)
  );

  always_comb begin
    serve_results = result_pending != '0 && (merged_pending == '0 || results_first);
    serve_any = result_pending != '0 || merged_pending != '0;
    serve_crate = serve_results ? result_crate : merged_crate;
    result_served = '0;
    merged_served = '0;
    if (serve_results)
      result_served[serve_crate] = 1'b1;
    else if (serve_any)
      merged_served[serve_crate] = 1'b1;
    if (serve_results)
      serve_entry = {1'b0, result_crate, result_entry};
    else
      serve_entry = {1'b1, merged_crate, merged_time, merged_header, merged_entry};
  end

  // Entry count and end of capture
  logic                  write_now;
  logic [31:0]           total_next;
  logic [POINTER_BITS:0] held_next;
  logic                  count_end;

  assign write_now = serve_any && state == STATE_CAPTURING;
  assign total_next = total + 32'd1;
  assign held_next = held == (POINTER_BITS + 1)'(DEPTH) ? held : held + 1'b1;

  always_comb begin
    count_end = 1'b0;
    if (write_now) begin
      if (capture_limit != '0 && total_next == capture_limit)
        count_end = 1'b1;
      if (!wrap && held_next == (POINTER_BITS + 1)'(DEPTH))
        count_end = 1'b1;
      if (trigger_seen && total_next == post_end)
        count_end = 1'b1;
    end
    if (state == STATE_CAPTURING && accepting && stop_on_trigger && !trigger_seen && trigger_match
        && capture_post_count == '0)
      count_end = 1'b1;
  end

  // Drops: a frame that finds its holder full
  logic [4:0] drop_events;

  always_comb begin
    drop_events = '0;
    for (int crate = 0; crate < NUM_CRATES; crate++) begin
      drop_events = drop_events + 5'(result_arrival[crate] && result_pending[crate] && !result_served[crate]);
      drop_events = drop_events + 5'(merged_arrival[crate] && merged_pending[crate] && !merged_served[crate]);
    end
  end

  // Holders and group order
  logic [NUM_CRATES-1:0] result_remaining;
  logic [NUM_CRATES-1:0] merged_remaining;

  assign result_remaining = result_pending & ~result_served;
  assign merged_remaining = merged_pending & ~merged_served;

  always_ff @(posedge clk_sys) begin
    for (int crate = 0; crate < NUM_CRATES; crate++) begin
      if (result_arrival[crate]) begin
        result_hold[crate] <= {result_epoch[crate], result_payload[crate]};
        result_time[crate] <= {result_group[crate], time_tick};
      end
      if (merged_arrival[crate])
        merged_hold[crate] <= merged_frame[crate][47:0];
    end
    if (merged_arrival != '0) begin
      merged_header <= merged_frame[0][95:48];
      merged_time <= {merged_group, time_tick};
    end

    if (rst_sys || arm || count_end) begin
      result_pending <= '0;
      merged_pending <= '0;
      results_first <= 1'b1;
    end else begin
      result_pending <= result_remaining | result_arrival;
      merged_pending <= merged_remaining | merged_arrival;
      if (result_remaining == '0 && result_arrival != '0)
        results_first <= merged_remaining == '0;
      else if (merged_remaining == '0 && merged_arrival != '0)
        results_first <= 1'b1;
    end
  end

  // Entry RAM
  // A read that meets a write to the same word is never used, because the
  // load checks the entry is still held afterwards, so Yosys need not add
  // its collision bypass.
  (* no_rw_check *)
  logic [ENTRY_BITS-1:0]   ram [DEPTH];
  logic                    ram_write;
  logic [POINTER_BITS-1:0] ram_write_address;
  logic [ENTRY_BITS-1:0]   ram_write_data;
  logic [POINTER_BITS-1:0] ram_read_address;
  logic [ENTRY_BITS-1:0]   ram_read_data;

  always_ff @(posedge clk_sys) begin
    ram_write <= !rst_sys && write_now;
    ram_write_address <= write_pointer;
    ram_write_data <= serve_entry;
  end

  always_ff @(posedge clk_sys)
    if (ram_write)
      ram[ram_write_address] <= ram_write_data;

  always_ff @(posedge clk_sys)
    ram_read_data <= ram[ram_read_address];

  // Capture control
  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      state <= STATE_IDLE;
      accepting <= 1'b0;
      wrapped <= 1'b0;
      trigger_seen <= 1'b0;
      capture_number <= '0;
      total <= '0;
      held <= '0;
      write_pointer <= '0;
      trigger_entry <= '0;
      post_end <= '0;
      wrap <= 1'b0;
      stop_on_trigger <= 1'b0;
      capture_select <= '0;
      capture_value <= '0;
      capture_mask <= '0;
      capture_limit <= '0;
      capture_post_count <= '0;
    end else if (arm) begin
      state <= control[1] ? STATE_ARMED : STATE_CAPTURING;
      accepting <= !control[1];
      wrapped <= 1'b0;
      trigger_seen <= 1'b0;
      capture_number <= capture_number + 8'd1;
      total <= '0;
      held <= '0;
      write_pointer <= '0;
      trigger_entry <= '0;
      wrap <= control[0];
      stop_on_trigger <= control[2];
      capture_select <= select;
      capture_value <= trigger_value;
      capture_mask <= trigger_mask;
      capture_limit <= limit;
      capture_post_count <= post_count;
    end else begin
      if (write_now) begin
        total <= total_next;
        held <= held_next;
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
        if (held == (POINTER_BITS + 1)'(DEPTH))
          wrapped <= 1'b1;
      end

      // A trigger that starts a capture is not also its stop trigger
      if (state == STATE_ARMED && trigger_match) begin
        state <= STATE_CAPTURING;
        accepting <= 1'b1;
      end

      if (state == STATE_CAPTURING && accepting && stop_on_trigger && !trigger_seen && trigger_match) begin
        trigger_seen <= 1'b1;
        trigger_entry <= write_now ? total_next : total;
        post_end <= (write_now ? total_next : total) + capture_post_count;
      end

      if (count_end) begin
        state <= STATE_DONE;
        accepting <= 1'b0;
      end else if (stop && state == STATE_ARMED) begin
        state <= STATE_DONE;
      end else if (stop && state == STATE_CAPTURING) begin
        accepting <= 1'b0;
      end else if (state == STATE_CAPTURING && !accepting && !serve_any) begin
        state <= STATE_DONE;
      end
    end
  end

  // Drop counter, saturating
  logic [4:0]  drops_counted;
  logic [15:0] drop_sum;

  assign drop_sum = drop_count + 16'(drops_counted);

  always_ff @(posedge clk_sys) begin
    drops_counted <= rst_sys || clear_counters ? '0 : drop_events;
    if (rst_sys || clear_counters)
      drop_count <= '0;
    else if (drops_counted != '0)
      drop_count <= drop_sum < drop_count ? 16'hFFFF : drop_sum;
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
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // Snapshot of one entry
  logic [31:0]           read_entry;
  logic                  snapshot_valid;
  logic [7:0]            snapshot_capture;
  logic [ENTRY_BITS-1:0] snapshot;

  logic [31:0] read_data;
  logic        read_mapped;

  always_comb begin
    read_data = '0;
    read_mapped = 1'b1;
    case (request_addr)
      ADDR_CONTROL:       read_data = 32'(control);
      ADDR_COMMAND:       read_data = '0;
      ADDR_STATUS:        read_data = {16'd0, capture_number, 4'd0, trigger_seen, wrapped, state};
      ADDR_SELECT:        read_data = 32'(select);
      ADDR_TRIGGER_VALUE: read_data = trigger_value;
      ADDR_TRIGGER_MASK:  read_data = trigger_mask;
      ADDR_LIMIT:         read_data = limit;
      ADDR_POST_COUNT:    read_data = post_count;
      ADDR_TOTAL:         read_data = total;
      ADDR_HELD:          read_data = 32'(held);
      ADDR_TRIGGER_ENTRY: read_data = trigger_entry;
      ADDR_DROPS:         read_data = 32'(drop_count);
      ADDR_READ_ENTRY:    read_data = read_entry;
      ADDR_DATA0:         read_data = {snapshot_valid, 1'b0, snapshot[139], snapshot[143], 1'b0,
                                       snapshot[142:140], snapshot_capture, 5'd0, snapshot[138:128]};
      ADDR_DATA1:         read_data = snapshot[127:96];
      ADDR_DATA2:         read_data = {snapshot[95:80], snapshot[47:32]};
      ADDR_DATA3:         read_data = snapshot[79:48];
      ADDR_DATA4:         read_data = snapshot[31:0];
      default:            read_mapped = 1'b0;
    endcase
  end

  // Register execution
  logic load_start;

  always_ff @(posedge clk_sys) begin
    arm <= 1'b0;
    stop <= 1'b0;
    load_start <= 1'b0;
    if (rst_sys) begin
      control <= '0;
      select <= 16'hFFFF;
      trigger_value <= '0;
      trigger_mask <= '0;
      limit <= '0;
      post_count <= '0;
      read_entry <= '0;
    end else if (request && request_write) begin
      case (request_addr)
        ADDR_CONTROL:       control <= request_wdata[2:0];
        ADDR_COMMAND: begin
          arm <= request_wdata[0];
          stop <= request_wdata[1] && !request_wdata[0];
        end
        ADDR_SELECT:        select <= request_wdata[15:0];
        ADDR_TRIGGER_VALUE: trigger_value <= request_wdata;
        ADDR_TRIGGER_MASK:  trigger_mask <= request_wdata;
        ADDR_LIMIT:         limit <= request_wdata;
        ADDR_POST_COUNT:    post_count <= request_wdata;
        ADDR_READ_ENTRY: begin
          read_entry <= request_wdata;
          load_start <= 1'b1;
        end
        default: ;
      endcase
    end else if (request && request_addr == ADDR_DATA4) begin
      read_entry <= read_entry + 32'd1;
      load_start <= 1'b1;
    end
  end

  // Snapshot load
  // The entry must have been counted before the load starts and must still
  // be held when the read data returns. An entry overwritten in between, in
  // a full wrapping capture, fails the second test.
  logic                  load_read_stage;
  logic                  load_data_stage;
  logic                  load_counted;
  logic [31:0]           load_distance;
  logic [POINTER_BITS:0] load_back;

  assign load_distance = total - read_entry;
  assign load_back = (POINTER_BITS + 1)'(write_pointer) - load_distance[POINTER_BITS:0];

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      load_read_stage <= 1'b0;
      load_data_stage <= 1'b0;
      snapshot_valid <= 1'b0;
      snapshot_capture <= '0;
      snapshot <= '0;
    end else begin
      load_read_stage <= load_start;
      load_data_stage <= load_read_stage;

      if (load_start) begin
        load_counted <= load_distance != '0 && load_distance <= 32'(held);
        ram_read_address <= load_back[POINTER_BITS] ? POINTER_BITS'(load_back + (POINTER_BITS + 1)'(DEPTH))
                                                    : load_back[POINTER_BITS-1:0];
        snapshot_capture <= capture_number;
      end

      if (load_data_stage) begin
        snapshot_valid <= load_counted && load_distance <= 32'(held);
        snapshot <= load_counted && load_distance <= 32'(held) ? ram_read_data : '0;
      end
    end
  end

  // Acknowledge: loads answer once the snapshot holds the new entry
  logic        answer_wait;
  logic [31:0] answer_data;

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_unmapped <= 1'b0;
      answer_wait <= 1'b0;
      answer_data <= '0;
    end else begin
      reg_ack <= 1'b0;
      if (request) begin
        reg_unmapped <= !read_mapped;
        if (request_write ? request_addr == ADDR_READ_ENTRY : request_addr == ADDR_DATA4) begin
          answer_wait <= 1'b1;
          answer_data <= request_write ? '0 : read_data;
        end else begin
          reg_ack <= 1'b1;
          reg_rdata <= request_write ? '0 : read_data;
        end
      end
      if (answer_wait && load_data_stage) begin
        answer_wait <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= answer_data;
      end
    end
  end

endmodule

`default_nettype wire
