// Schedule tables of the trigger sequencer, their commit, and the counters.
//
// The time base asks once per slot for the entries of the fire slot LEAD
// slots ahead, giving its position in the epoch. We walk the active bank
// from where the last slot stopped, release matching entries with their
// fire time, skip entries that are behind, and stop at the first one that
// is ahead. The bank of an epoch is chosen when its position 0 is asked
// for, so one epoch never mixes the two tables.
`default_nettype none
module trigger_sequencer (
    input  logic        clk_sys,
    input  logic        rst_sys,

    // Register target
    input  logic        reg_select,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        reg_unmapped,
    input  logic        clear_counters,

    // Table read request and the events of the last slot, from clk_link
    input  logic        fetch_valid,
    input  logic        fetch_started,
    input  logic [15:0] fetch_position,
    input  logic [39:0] fetch_epoch,
    input  logic [47:0] fetch_time,
    input  logic        summary_table_sent,
    input  logic        summary_register_sent,
    input  logic [4:0]  summary_table_missed,
    input  logic [4:0]  summary_register_missed,
    input  logic [47:0] summary_missed_time,

    // Released entries, to clk_link
    output logic        entry_valid,
    output logic [47:0] entry_time,
    output logic [47:0] entry_code
);

  localparam int ENTRIES = 1024;
  localparam int ENTRIES_PER_SLOT = 8;

  localparam logic [15:0] A_CONTROL        = 16'h0400;
  localparam logic [15:0] A_STATUS         = 16'h0401;
  localparam logic [15:0] A_SHADOW_LENGTH  = 16'h0402;
  localparam logic [15:0] A_ACTIVE_LENGTH  = 16'h0403;
  localparam logic [15:0] A_COMMIT_LO      = 16'h0404;
  localparam logic [15:0] A_COMMIT_HI      = 16'h0405;
  localparam logic [15:0] A_COMMIT         = 16'h0406;
  localparam logic [15:0] A_ACTIVE_EPOCH   = 16'h0407;
  localparam logic [15:0] A_WRITE_REJECTS  = 16'h0408;
  localparam logic [15:0] A_TABLE_SENT     = 16'h0409;
  localparam logic [15:0] A_REGISTER_SENT  = 16'h040A;
  localparam logic [15:0] A_TABLE_MISSED   = 16'h040B;
  localparam logic [15:0] A_REGISTER_MISSED = 16'h040C;
  localparam logic [15:0] A_SKIPPED        = 16'h040D;
  localparam logic [15:0] A_LAST_MISSED_LO = 16'h040E;
  localparam logic [15:0] A_LAST_MISSED_HI = 16'h040F;

  // Tables
  // Entry layout: [71:56] slot, [55:48] bit, [47:0] code. Bank b holds
  // addresses b * 1024 onwards. The host uses one port and the walk the
  // other. no_rw_check lets Yosys map this onto eight true dual-port block
  // RAMs instead of sixteen with bypass logic. No read result is used from
  // a cycle that writes the same entry, because the host discards its read
  // in a write cycle and the walk reads only the active bank.
  (* no_rw_check *)
  logic [71:0] table_ram [2 * ENTRIES];
  logic [10:0] host_address;
  logic        host_write_enable;
  logic [71:0] host_write_data;
  logic [71:0] host_read_data;
  logic [10:0] walk_address;
  logic [71:0] walk_data;

  always_ff @(posedge clk_sys) begin
    if (host_write_enable)
      table_ram[host_address] <= host_write_data;
    host_read_data <= table_ram[host_address];
  end

  always_ff @(posedge clk_sys)
    walk_data <= table_ram[walk_address];

  // Bank state, kept through a clk_sys reset
  logic        active_bank;
  logic [10:0] bank_length [2];

  initial begin
    active_bank = 1'b0;
    bank_length[0] = '0;
    bank_length[1] = '0;
  end

  // Registers
  logic        enable;
  logic [39:0] commit_epoch;
  logic        commit_pending;
  logic [31:0] active_epoch;
  logic        missed_flag;
  logic [47:0] last_missed_time;
  logic [31:0] write_rejects;
  logic [31:0] table_sent;
  logic [31:0] register_sent;
  logic [31:0] table_missed;
  logic [31:0] register_missed;
  logic [31:0] skipped;

  // Swap decision at a position-0 request
  logic        epoch_start;
  logic        swap;

  // Epoch numbers are compared by their difference modulo 2^40
  function automatic logic reached(input logic [39:0] epoch, input logic [39:0] target);
    logic signed [39:0] difference;
    difference = epoch - target;
    return difference >= 0;
  endfunction

  assign epoch_start = fetch_valid && fetch_started && fetch_position == 16'd0;
  assign swap = epoch_start && commit_pending && reached(fetch_epoch, commit_epoch);

  // Host access
  // A table access reads the entry first. A write then merges its word
  // into the entry and writes it back, two cycles after the request.
  typedef enum logic [1:0] {HOST_IDLE, HOST_READ, HOST_ANSWER} host_state_t;

  host_state_t host_state;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_rejected;
  logic        access_shadow;
  logic [1:0]  access_word;
  logic        request;
  logic        is_table;
  logic        is_shadow;

  assign request = reg_select && reg_req;
  assign is_table = reg_addr[15:13] == 3'b001;
  assign is_shadow = !reg_addr[12];
  assign access_word = access_addr[1:0];

  always_comb begin
    host_write_data = host_read_data;
    case (access_word)
      2'd0: host_write_data[71:48] = {access_wdata[15:0], access_wdata[23:16]};
      2'd1: host_write_data[31:0] = access_wdata;
      2'd2: host_write_data[47:32] = access_wdata[15:0];
      default: ;
    endcase
  end

  assign host_write_enable = host_state == HOST_ANSWER && access_write && access_shadow
                             && !access_rejected && access_word != 2'd3;

  logic [31:0] table_word;

  always_comb begin
    case (access_word)
      2'd0: table_word = {8'd0, host_read_data[55:48], host_read_data[71:56]};
      2'd1: table_word = host_read_data[31:0];
      2'd2: table_word = {16'd0, host_read_data[47:32]};
      default: table_word = '0;
    endcase
  end

  // Register reads
  logic [31:0] register_word;
  logic        register_mapped;

  always_comb begin
    register_mapped = 1'b1;
    case (access_addr)
      A_CONTROL:         register_word = {31'd0, enable};
      A_STATUS:          register_word = {29'd0, missed_flag, active_bank, commit_pending};
      A_SHADOW_LENGTH:   register_word = {21'd0, bank_length[!active_bank]};
      A_ACTIVE_LENGTH:   register_word = {21'd0, bank_length[active_bank]};
      A_COMMIT_LO:       register_word = commit_epoch[31:0];
      A_COMMIT_HI:       register_word = {24'd0, commit_epoch[39:32]};
      A_COMMIT:          register_word = {31'd0, commit_pending};
      A_ACTIVE_EPOCH:    register_word = active_epoch;
      A_WRITE_REJECTS:   register_word = write_rejects;
      A_TABLE_SENT:      register_word = table_sent;
      A_REGISTER_SENT:   register_word = register_sent;
      A_TABLE_MISSED:    register_word = table_missed;
      A_REGISTER_MISSED: register_word = register_missed;
      A_SKIPPED:         register_word = skipped;
      A_LAST_MISSED_LO:  register_word = last_missed_time[31:0];
      A_LAST_MISSED_HI:  register_word = {16'd0, last_missed_time[47:32]};
      default: begin
        register_word = '0;
        register_mapped = 1'b0;
      end
    endcase
  end

  // Shadow writes while a commit is pending are refused, and so are
  // writes to the shadow length
  logic shadow_write;
  logic reject_now;

  assign shadow_write = request && reg_write
                        && ((is_table && is_shadow) || reg_addr == A_SHADOW_LENGTH);
  assign reject_now = shadow_write && commit_pending;

  logic [10:0] length_value;

  assign length_value = reg_wdata[31:10] != '0 ? 11'(ENTRIES) : reg_wdata[10:0];

  always_ff @(posedge clk_sys) begin
    if (swap) begin
      active_bank <= !active_bank;
    end
    if (request && reg_write && reg_addr == A_SHADOW_LENGTH && !commit_pending)
      bank_length[!active_bank] <= length_value;
  end

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      host_state <= HOST_IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_unmapped <= 1'b0;
      enable <= 1'b0;
      commit_epoch <= '0;
      commit_pending <= 1'b0;
      active_epoch <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_unmapped <= 1'b0;

      case (host_state)
        HOST_IDLE:
          if (request) begin
            access_write <= reg_write;
            access_addr <= reg_addr;
            access_wdata <= reg_wdata;
            access_rejected <= reject_now;
            access_shadow <= is_shadow;
            host_address <= {is_shadow ? !active_bank : active_bank, reg_addr[11:2]};
            if (is_table) begin
              host_state <= HOST_READ;
            end else begin
              host_state <= HOST_ANSWER;
              if (reg_write) begin
                case (reg_addr)
                  A_CONTROL:   enable <= reg_wdata[0];
                  A_COMMIT_LO: commit_epoch[31:0] <= reg_wdata;
                  A_COMMIT_HI: commit_epoch[39:32] <= reg_wdata[7:0];
                  A_COMMIT:    if (reg_wdata[0] && !commit_pending) commit_pending <= 1'b1;
                  default: ;
                endcase
              end
            end
          end
        HOST_READ:
          host_state <= HOST_ANSWER;
        default: begin
          host_state <= HOST_IDLE;
          reg_ack <= 1'b1;
          if (access_addr[15:13] == 3'b001) begin
            reg_rdata <= access_write ? '0 : table_word;
          end else begin
            reg_rdata <= access_write ? '0 : register_word;
            reg_unmapped <= !register_mapped;
          end
        end
      endcase

      if (swap) begin
        commit_pending <= 1'b0;
        active_epoch <= fetch_epoch[31:0];
      end
    end
  end

  // Walk
  // One entry is read per cycle. The read of the next entry is issued
  // while the current one is checked, so a walk that stops has read one
  // entry too many, which is ignored. Eight entries take ten cycles, and
  // the last of them reaches clk_link well inside the slot it was asked
  // for.
  logic        walk_active;
  logic        check_valid;
  logic        walk_ready;
  logic        walk_bank;
  logic [10:0] walk_length;
  logic [10:0] walk_pointer;
  logic [10:0] issue_pointer;
  logic [15:0] walk_position;
  logic [47:0] walk_time;
  logic [3:0]  walk_examined;
  logic [15:0] entry_slot;
  logic [7:0]  entry_bit;
  logic        walk_end;
  logic        walk_skip;
  logic        walk_release;
  logic        walk_start;

  assign walk_address = {walk_bank, issue_pointer[9:0]};
  assign entry_slot = walk_data[71:56];
  assign entry_bit = walk_data[55:48];
  assign walk_end = walk_pointer >= walk_length || entry_slot > walk_position;
  assign walk_skip = walk_active && check_valid && !walk_end && entry_slot < walk_position;
  assign walk_release = walk_active && check_valid && !walk_end && entry_slot == walk_position;
  assign walk_start = enable && fetch_valid && fetch_started && (walk_ready || fetch_position == 16'd0);

  always_ff @(posedge clk_sys) begin
    entry_valid <= 1'b0;
    if (rst_sys) begin
      walk_active <= 1'b0;
      check_valid <= 1'b0;
      walk_ready <= 1'b0;
    end else if (walk_start) begin
      walk_ready <= 1'b1;
      walk_active <= 1'b1;
      check_valid <= 1'b0;
      walk_bank <= swap ? !active_bank : active_bank;
      walk_length <= swap ? bank_length[!active_bank] : bank_length[active_bank];
      walk_position <= fetch_position;
      walk_time <= fetch_time;
      walk_examined <= '0;
      if (fetch_position == 16'd0) begin
        walk_pointer <= '0;
        issue_pointer <= '0;
      end else
        issue_pointer <= walk_pointer;
    end else if (!enable || fetch_valid) begin
      walk_ready <= 1'b0;
      walk_active <= 1'b0;
      check_valid <= 1'b0;
    end else if (walk_active) begin
      check_valid <= 1'b1;
      issue_pointer <= issue_pointer + 11'd1;
      if (check_valid) begin
        if (walk_end || walk_examined == 4'(ENTRIES_PER_SLOT - 1)) begin
          walk_active <= 1'b0;
          check_valid <= 1'b0;
        end
        if (walk_skip || walk_release) begin
          walk_pointer <= walk_pointer + 11'd1;
          walk_examined <= walk_examined + 4'd1;
        end
        if (walk_release) begin
          entry_valid <= 1'b1;
          entry_time <= walk_time + {40'd0, entry_bit};
          entry_code <= walk_data[47:0];
        end
      end
    end
  end

  // Counters
  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [5:0] amount);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(amount);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  logic summary_missed;

  assign summary_missed = fetch_valid && (summary_table_missed != '0 || summary_register_missed != '0);

  always_ff @(posedge clk_sys) begin
    if (rst_sys || clear_counters) begin
      write_rejects <= '0;
      table_sent <= '0;
      register_sent <= '0;
      table_missed <= '0;
      register_missed <= '0;
      skipped <= '0;
      missed_flag <= 1'b0;
    end else begin
      if (reject_now)
        write_rejects <= saturating_add(write_rejects, 6'd1);
      if (walk_skip)
        skipped <= saturating_add(skipped, 6'd1);
      if (fetch_valid) begin
        table_sent <= saturating_add(table_sent, 6'(summary_table_sent));
        register_sent <= saturating_add(register_sent, 6'(summary_register_sent));
        table_missed <= saturating_add(table_missed, 6'(summary_table_missed));
        register_missed <= saturating_add(register_missed, 6'(summary_register_missed));
      end
      if (summary_missed)
        missed_flag <= 1'b1;
    end
    if (rst_sys)
      last_missed_time <= '0;
    else if (summary_missed)
      last_missed_time <= summary_missed_time;
  end

endmodule

`default_nettype wire
