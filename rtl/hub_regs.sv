// Register decode, global and trigger registers
//
// Requests for the merge ranges are passed to merge_engine with a select,
// and those for the other units' ranges, the link registers among them, to
// their own targets, and the answer is returned as ours. Every other access
// is answered one cycle after the request. A forwarded access without an
// answer in 16 cycles is answered with reg_timeout, and the unit's late
// answer is then discarded. Until it comes, the unit gets no request.
`default_nettype none
module hub_regs
  import hub_pkg::*;
#(
    parameter logic [31:0] VERSION = 32'h0001_0000
) (
    input  logic         clk_sys,
    input  logic         rst_sys,

    // Register bus from the host port
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [15:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    output logic         reg_unmapped,
    output logic         reg_timeout,

    // Merge engine slave
    output logic         merge_select,
    output logic         merge_req,
    output logic         merge_write,
    output logic [15:0]  merge_addr,
    output logic [31:0]  merge_wdata,
    input  logic         merge_ack,
    input  logic [31:0]  merge_rdata,
    input  logic         merge_unmapped,

    // Other unit targets, indexed by TARGET_*; entry TARGET_MERGE is unused
    output logic [NUM_TARGETS-1:0] unit_select,
    output logic         unit_req,
    output logic         unit_write,
    output logic [15:0]  unit_addr,
    output logic [31:0]  unit_wdata,
    input  logic [NUM_TARGETS-1:0] unit_ack,
    input  logic [31:0]  unit_rdata [NUM_TARGETS],
    input  logic [NUM_TARGETS-1:0] unit_unmapped,

    // Status inputs (clk_sys unless noted)
    input  logic         main_locked,
    input  logic         parent_locked,
    input  logic         phase_corrected,
    input  logic         phase_fault,
    input  logic         parent_lost,
    input  logic         parity_lost_link,
    input  logic         link_running,
    input  logic         cleaner_lock,
    input  logic         cleaner_holdover,
    input  logic [47:0]  time_tick_sys,
    input  logic [31:0]  released_epoch,
    input  logic [15:0]  host_malformed_count,
    input  logic [15:0]  host_fcs_error_count,
    input  logic [15:0]  host_overflow_count,
    input  logic [MONITOR_LINKS-1:0] links_up,

    // Settings and triggers to the time base, one-cycle pulses
    output logic         settings_valid,
    output logic         settings_epoch_write,
    output logic [15:0]  settings_epoch_length,
    output logic [15:0]  settings_align_period,
    output logic         settings_results_enable,
    output logic         settings_group2_enable,
    output logic         trigger_request,
    output logic [47:0]  trigger_request_time,
    output logic [47:0]  trigger_request_code,
    output logic         clear_counters
);

  localparam logic [31:0] ID_VALUE = 32'h5054_4844;
  localparam int MERGE_TIMEOUT = 16;

  // Address map
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_VERSION = 16'h0001;
  localparam logic [15:0] A_STATUS = 16'h0002;
  localparam logic [15:0] A_CONTROL = 16'h0003;
  localparam logic [15:0] A_EPOCH_LENGTH = 16'h0004;
  localparam logic [15:0] A_ALIGN_PERIOD = 16'h0005;
  localparam logic [15:0] A_TIME_LO = 16'h0006;
  localparam logic [15:0] A_TIME_HI = 16'h0007;
  localparam logic [15:0] A_RELEASED_EPOCH = 16'h0008;
  localparam logic [15:0] A_TRIG_TIME_LO = 16'h0040;
  localparam logic [15:0] A_TRIG_TIME_HI = 16'h0041;
  localparam logic [15:0] A_TRIG_CODE_LO = 16'h0042;
  localparam logic [15:0] A_TRIG_CODE_HI = 16'h0043;
  localparam logic [15:0] A_TRIG_FIRE = 16'h0044;
  localparam logic [15:0] A_HOST_MALFORMED = 16'h0048;
  localparam logic [15:0] A_HOST_FCS_ERRORS = 16'h0049;
  localparam logic [15:0] A_HOST_OVERFLOWS = 16'h004A;

  // Decode
  logic        is_merge;

  assign is_merge = (reg_addr >= 16'h0010 && reg_addr <= 16'h003F)
                    || (reg_addr >= 16'h1000 && reg_addr <= 16'h1FFF);

  // Unit address ranges
  always_comb begin
    unit_select = '0;
    unit_select[TARGET_MDIO]      = reg_addr >= 16'h0050 && reg_addr <= 16'h0057;
    unit_select[TARGET_CLOCKS]    = reg_addr >= 16'h0060 && reg_addr <= 16'h007F;
    unit_select[TARGET_UPSTREAM]  = reg_addr >= 16'h0080 && reg_addr <= 16'h00BF;
    unit_select[TARGET_MONITOR]   = reg_addr >= 16'h0100 && reg_addr <= 16'h03FF;
    unit_select[TARGET_SEQUENCER] = (reg_addr >= 16'h0400 && reg_addr <= 16'h04FF)
                                    || (reg_addr >= 16'h2000 && reg_addr <= 16'h3FFF);
    unit_select[TARGET_HISTORY]   = reg_addr >= 16'h0500 && reg_addr <= 16'h05FF;
  end

  logic is_unit;

  assign is_unit = |unit_select;

  // Cleaner pins
  logic [1:0] cleaner_lock_sync;
  logic [1:0] cleaner_holdover_sync;

  always_ff @(posedge clk_sys) begin
    cleaner_lock_sync <= {cleaner_lock_sync[0], cleaner_lock};
    cleaner_holdover_sync <= {cleaner_holdover_sync[0], cleaner_holdover};
  end

  // Read values
  logic [31:0] status_word;
  logic [31:0] local_rdata;
  logic        local_unmapped;
  logic        results_enable;
  logic        group2_enable;
  logic [15:0] epoch_length;
  logic [15:0] align_period;
  logic [47:0] trig_time;
  logic [47:0] trig_code;
  logic [15:0] time_hi_latch;

  // Time base restarts, seen as the rise of its running level
  logic [2:0]  restore_step;
  logic        sent_results;
  logic [15:0] sent_epoch_length;
  logic       link_running_meta;
  logic       link_running_sync;
  logic       link_running_seen;
  logic       link_started;

  always_ff @(posedge clk_sys) begin
    link_running_meta <= link_running;
    link_running_sync <= link_running_meta;
    link_running_seen <= link_running_sync;
  end

  assign link_started = link_running_sync && !link_running_seen;

  // The epoch length the time base holds. It is kept through a clk_sys
  // reset, so that the register's default is sent only where it differs.
  initial sent_epoch_length = 16'(EPOCH_LENGTH_DEFAULT);

  always_ff @(posedge clk_sys)
    if (link_started)
      sent_epoch_length <= 16'(EPOCH_LENGTH_DEFAULT);
    else if (settings_epoch_write)
      sent_epoch_length <= epoch_length;

  logic [1:0] parity_lost_sync;

  always_ff @(posedge clk_sys)
    parity_lost_sync <= {parity_lost_sync[0], parity_lost_link};

  assign status_word = {14'd0, parity_lost_sync[1], links_up[PARENT_LINK], links_up[NUM_CRATES-1:0], 1'b0,
                        cleaner_holdover_sync[1], cleaner_lock_sync[1],
                        parent_lost, phase_fault, phase_corrected, parent_locked, main_locked};

  always_comb begin
    local_rdata = '0;
    local_unmapped = 1'b0;
    case (reg_addr)
      A_ID: local_rdata = ID_VALUE;
      A_VERSION: local_rdata = VERSION;
      A_STATUS: local_rdata = status_word;
      A_CONTROL: local_rdata = {29'd0, group2_enable, results_enable, 1'b0};
      A_EPOCH_LENGTH: local_rdata = {16'd0, epoch_length};
      A_ALIGN_PERIOD: local_rdata = {16'd0, align_period};
      A_TIME_LO: local_rdata = time_tick_sys[31:0];
      A_TIME_HI: local_rdata = {16'd0, time_hi_latch};
      A_RELEASED_EPOCH: local_rdata = released_epoch;
      A_TRIG_TIME_LO: local_rdata = trig_time[31:0];
      A_TRIG_TIME_HI: local_rdata = {16'd0, trig_time[47:32]};
      A_TRIG_CODE_LO: local_rdata = trig_code[31:0];
      A_TRIG_CODE_HI: local_rdata = {16'd0, trig_code[47:32]};
      A_TRIG_FIRE: local_rdata = '0;
      A_HOST_MALFORMED: local_rdata = {16'd0, host_malformed_count};
      A_HOST_FCS_ERRORS: local_rdata = {16'd0, host_fcs_error_count};
      A_HOST_OVERFLOWS: local_rdata = {16'd0, host_overflow_count};
      default: local_unmapped = 1'b1;
    endcase
  end

  // Bus
  // A forwarded access waits for the merge engine or its unit, and is
  // answered with reg_timeout if it gets no answer within the bus limit of
  // 16 cycles.
  logic       merge_busy;
  logic [4:0] merge_wait;

  // Late answers owed after a time-out
  logic                   merge_owed;
  logic [NUM_TARGETS-1:0] unit_owed;
  logic                   refused;

  assign refused = (is_merge && merge_owed) || |(unit_select & unit_owed);

  // The merge engine and the units take the request in the same cycle as
  // we do
  logic                   forward_busy;
  logic                   unit_busy;
  logic [NUM_TARGETS-1:0] unit_pending;
  logic [4:0]             unit_wait;
  logic                   unit_answer;
  logic [31:0]            unit_answer_rdata;
  logic                   unit_answer_unmapped;

  assign forward_busy = merge_busy || unit_busy;
  assign merge_select = is_merge;
  assign merge_req = reg_req && !forward_busy && !refused;
  assign merge_write = reg_write;
  assign merge_addr = reg_addr;
  assign merge_wdata = reg_wdata;
  assign unit_req = reg_req && !forward_busy && !refused;
  assign unit_write = reg_write;
  assign unit_addr = reg_addr;
  assign unit_wdata = reg_wdata;

  always_comb begin
    unit_answer = 1'b0;
    unit_answer_rdata = '0;
    unit_answer_unmapped = 1'b0;
    for (int t = 0; t < NUM_TARGETS; t++)
      if (unit_pending[t] && unit_ack[t]) begin
        unit_answer = 1'b1;
        unit_answer_rdata = unit_rdata[t];
        unit_answer_unmapped = unit_unmapped[t];
      end
  end

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_unmapped <= 1'b0;
      reg_timeout <= 1'b0;
      merge_busy <= 1'b0;
      merge_owed <= 1'b0;
      unit_owed <= '0;
      merge_wait <= '0;
      unit_busy <= 1'b0;
      unit_pending <= '0;
      unit_wait <= '0;
      settings_valid <= 1'b0;
      settings_epoch_write <= 1'b0;
      restore_step <= 3'd4;
      sent_results <= 1'b0;
      trigger_request <= 1'b0;
      clear_counters <= 1'b0;
      results_enable <= 1'b0;
      group2_enable <= 1'b0;
      epoch_length <= 16'(EPOCH_LENGTH_DEFAULT);
      align_period <= 16'(ALIGN_PERIOD_DEFAULT);
      trig_time <= '0;
      trig_code <= '0;
      time_hi_latch <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_timeout <= 1'b0;
      settings_valid <= 1'b0;
      settings_epoch_write <= 1'b0;
      trigger_request <= 1'b0;
      clear_counters <= 1'b0;

      // Settings sent again after either reset, in three words: results
      // disabled, then the epoch length, then the registered results
      // enable. The time base takes a length only while results are
      // disabled, so the enable must come last. Every word carries the
      // registered group-2 enable, which the first word then sets while
      // results are disabled.
      if (link_started)
        restore_step <= 3'd4;
      else if (restore_step != 3'd0)
        restore_step <= restore_step - 3'd1;
      if (restore_step == 3'd3 || restore_step == 3'd1)
        settings_valid <= 1'b1;
      if (restore_step == 3'd2 && epoch_length != sent_epoch_length) begin
        settings_valid <= 1'b1;
        settings_epoch_write <= 1'b1;
      end
      if (restore_step == 3'd1)
        sent_results <= results_enable;

      // Late answers, discarded
      // No request goes to a target while it owes an answer, so an answer
      // seen then can only be the late one.
      if (merge_owed && merge_ack)
        merge_owed <= 1'b0;
      unit_owed <= unit_owed & ~unit_ack;

      // Forwarded access in flight
      if (merge_busy) begin
        merge_wait <= merge_wait + 5'd1;
        if (merge_ack) begin
          merge_busy <= 1'b0;
          reg_ack <= 1'b1;
          reg_rdata <= merge_rdata;
          reg_unmapped <= merge_unmapped;
        end else if (merge_wait == 5'(MERGE_TIMEOUT - 2)) begin
          merge_busy <= 1'b0;
          merge_owed <= 1'b1;
          reg_ack <= 1'b1;
          reg_rdata <= '0;
          reg_unmapped <= 1'b0;
          reg_timeout <= 1'b1;
        end
      end

      if (unit_busy) begin
        unit_wait <= unit_wait + 5'd1;
        if (unit_answer) begin
          unit_busy <= 1'b0;
          unit_pending <= '0;
          reg_ack <= 1'b1;
          reg_rdata <= unit_answer_rdata;
          reg_unmapped <= unit_answer_unmapped;
        end else if (unit_wait == 5'(MERGE_TIMEOUT - 2)) begin
          unit_busy <= 1'b0;
          unit_pending <= '0;
          unit_owed <= (unit_owed & ~unit_ack) | unit_pending;
          reg_ack <= 1'b1;
          reg_rdata <= '0;
          reg_unmapped <= 1'b0;
          reg_timeout <= 1'b1;
        end
      end

      if (reg_req && !forward_busy && refused) begin
        reg_ack <= 1'b1;
        reg_rdata <= '0;
        reg_unmapped <= 1'b0;
        reg_timeout <= 1'b1;
      end else if (reg_req && !forward_busy) begin
        if (is_merge) begin
          merge_busy <= 1'b1;
          merge_wait <= '0;
        end else if (is_unit) begin
          unit_busy <= 1'b1;
          unit_pending <= unit_select;
          unit_wait <= '0;
        end else begin
          reg_ack <= 1'b1;
          reg_rdata <= local_rdata;
          reg_unmapped <= local_unmapped;

          if (!reg_write && reg_addr == A_TIME_LO)
            time_hi_latch <= time_tick_sys[47:32];

          if (reg_write) begin
            case (reg_addr)
              A_CONTROL: begin
                // Group 2 changes only in a write that finds results
                // disabled, so it never changes under running results. The
                // rest of the write applies either way.
                if (!results_enable)
                  group2_enable <= reg_wdata[2];
                results_enable <= reg_wdata[1];
                sent_results <= reg_wdata[1];
                clear_counters <= reg_wdata[8];
                settings_valid <= 1'b1;
              end
              A_EPOCH_LENGTH: begin
                if (!results_enable && reg_wdata[15:0] >= 16'(EPOCH_LENGTH_MIN)) begin
                  epoch_length <= reg_wdata[15:0];
                  settings_epoch_write <= 1'b1;
                  settings_valid <= 1'b1;
                end
              end
              A_ALIGN_PERIOD: begin
                if (reg_wdata[15:0] >= 16'(ALIGN_PERIOD_MIN)) begin
                  align_period <= reg_wdata[15:0];
                  settings_valid <= 1'b1;
                end
              end
              A_TRIG_TIME_LO: trig_time[31:0] <= reg_wdata;
              A_TRIG_TIME_HI: trig_time[47:32] <= reg_wdata[15:0];
              A_TRIG_CODE_LO: trig_code[31:0] <= reg_wdata;
              A_TRIG_CODE_HI: trig_code[47:32] <= reg_wdata[15:0];
              A_TRIG_FIRE: trigger_request <= reg_wdata[0];
              default: ;
            endcase
          end
        end
      end

      // The first two words of the settings sent again carry results
      // disabled, also over a host write in the same cycle, whose enable
      // the third word sends
      if (restore_step == 3'd3 || restore_step == 3'd2)
        sent_results <= 1'b0;
    end
  end

  // Values that go with the settings and trigger pulses
  assign settings_epoch_length = epoch_length;
  assign settings_align_period = align_period;
  assign settings_results_enable = sent_results;
  assign settings_group2_enable = group2_enable;
  assign trigger_request_time = trig_time;
  assign trigger_request_code = trig_code;

endmodule

`default_nettype wire
