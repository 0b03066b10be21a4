// Register decode, global, trigger and link registers, and the status and
// configuration crossings for the links.
//
// Requests for the merge ranges are passed to merge_engine with a select,
// and those for the other units' ranges to their own targets, and the
// answer is returned as ours. Every other access is answered one cycle
// after the request. Each port sends its status words in turn, which
// are kept in a small memory per link, and link settings are taken into
// clk_link at every even tick.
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
    input  logic         cleaner_lock,
    input  logic         cleaner_holdover,
    input  logic         upstream_up,
    input  logic [47:0]  time_tick_sys,
    input  logic [31:0]  released_epoch,
    input  logic [15:0]  host_malformed_count,
    input  logic [15:0]  host_fcs_error_count,
    input  logic [15:0]  host_overflow_count,

    // Settings and triggers to the time base, one-cycle pulses
    output logic         settings_valid,
    output logic         settings_epoch_write,
    output logic [15:0]  settings_epoch_length,
    output logic [15:0]  settings_align_period,
    output logic         settings_results_enable,
    output logic         trigger_request,
    output logic [47:0]  trigger_request_time,
    output logic [47:0]  trigger_request_code,
    output logic         clear_counters,

    // Links (clk_link)
    input  logic         clk_link,
    input  logic         rst_link,
    input  logic         tick_parity,
    input  logic         link_config_update,
    input  link_report_t link_report [NUM_CRATES],
    output link_config_t link_config [NUM_CRATES]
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
  logic        is_link;
  logic [2:0]  link_index;
  logic [4:0]  link_offset;

  assign is_merge = (reg_addr >= 16'h0010 && reg_addr <= 16'h003F)
                    || (reg_addr >= 16'h1000 && reg_addr <= 16'h1FFF);
  assign is_link = (reg_addr[15:8] == 8'h01);

  // Unit address ranges
  always_comb begin
    unit_select = '0;
    unit_select[TARGET_MDIO]      = reg_addr >= 16'h0050 && reg_addr <= 16'h0057;
    unit_select[TARGET_CLOCKS]    = reg_addr >= 16'h0060 && reg_addr <= 16'h007F;
    unit_select[TARGET_UPSTREAM]  = reg_addr >= 16'h0080 && reg_addr <= 16'h00BF;
    unit_select[TARGET_MONITOR]   = reg_addr >= 16'h0200 && reg_addr <= 16'h03FF;
    unit_select[TARGET_SEQUENCER] = (reg_addr >= 16'h0400 && reg_addr <= 16'h04FF)
                                    || (reg_addr >= 16'h2000 && reg_addr <= 16'h3FFF);
    unit_select[TARGET_HISTORY]   = reg_addr >= 16'h0500 && reg_addr <= 16'h05FF;
  end

  logic is_unit;

  assign is_unit = |unit_select;
  assign link_index = reg_addr[7:5];
  assign link_offset = reg_addr[4:0];

  // Link status into clk_sys
  // Every port sends its status words in turn, one every two ticks. The
  // words cross like any link_to_sys data, whose stage loads at every even
  // tick, and are kept in a 16-word memory per link, which register reads
  // use directly.
  logic [31:0]           link_word [NUM_CRATES];
  logic [NUM_CRATES-1:0] links_up;
  logic [NUM_CRATES-1:0] last_valid;
  logic [23:0]           held_round_trip [NUM_CRATES];
  logic [23:0]           held_one_way [NUM_CRATES];

  for (genvar c = 0; c < NUM_CRATES; c++) begin : g_status
    link_report_t report_sys;
    /* verilator lint_off UNUSEDSIGNAL */
    logic         report_valid;
    /* verilator lint_on UNUSEDSIGNAL */

    link_to_sys #(.W($bits(link_report_t))) crossing (
        .clk_link(clk_link),
        .rst_link(rst_link),
        .tick_parity(tick_parity),
        .valid_link(1'b1),
        .data_link(link_report[c]),
        .clk_sys(clk_sys),
        .rst_sys(rst_sys),
        .valid_sys(report_valid),
        .data_sys(report_sys)
    );

    logic [31:0] words [16];

    initial
      for (int i = 0; i < 16; i++)
        words[i] = '0;

    always_ff @(posedge clk_sys)
      words[report_sys.index] <= report_sys.word;

    assign link_word[c] = words[link_offset[3:0]];
    assign links_up[c] = report_sys.up;

    // Last good delays, kept here so that a clk_link reset leaves them.
    // They are taken from words sent while the link was up, and the link's
    // own copy is shown until the first drop after our reset.
    logic        was_up;
    logic [23:0] good_round_trip;
    logic [23:0] good_one_way;

    always_ff @(posedge clk_sys) begin
      if (rst_sys) begin
        was_up <= 1'b0;
        last_valid[c] <= 1'b0;
        good_round_trip <= '0;
        good_one_way <= '0;
        held_round_trip[c] <= '0;
        held_one_way[c] <= '0;
      end else begin
        was_up <= report_sys.up;
        if (report_sys.up && report_sys.index == 4'h3)
          good_round_trip <= report_sys.word[23:0];
        if (report_sys.up && report_sys.index == 4'h4)
          good_one_way <= report_sys.word[23:0];
        if (was_up && !report_sys.up) begin
          last_valid[c] <= 1'b1;
          held_round_trip[c] <= good_round_trip;
          held_one_way[c] <= good_one_way;
        end
      end
    end
  end

  // Link settings, clk_sys side
  logic [NUM_CRATES-1:0] link_enable;
  logic [NUM_CRATES-1:0] retrain_toggle;
  logic [15:0]           asymmetry [NUM_CRATES];
  logic                  results_enable;

  // Link settings into clk_link
  // The clk_sys registers are taken at every even tick, 12 ns after a
  // clk_sys edge. A retrain request crosses as a toggle and becomes a
  // one-cycle pulse.
  typedef struct packed {
    logic        enable;
    logic        retrain_toggle;
    logic        results_enable;
    logic [15:0] asymmetry;
  } link_setting_t;

  for (genvar c = 0; c < NUM_CRATES; c++) begin : g_config
    link_setting_t setting_sys;
    link_setting_t setting_link;
    link_config_t  config_link;
    logic          retrain_seen;

    assign setting_sys.enable = link_enable[c];
    assign setting_sys.retrain_toggle = retrain_toggle[c];
    assign setting_sys.results_enable = results_enable;
    assign setting_sys.asymmetry = asymmetry[c];

    always_ff @(posedge clk_link)
      if (tick_parity)
        setting_link <= setting_sys;

    always_ff @(posedge clk_link) begin
      if (rst_link) begin
        retrain_seen <= setting_link.retrain_toggle;
        config_link.enable <= 1'b1;
        config_link.retrain <= 1'b0;
        config_link.results_enable <= 1'b0;
        config_link.config_update <= 1'b0;
        config_link.asymmetry <= '0;
      end else begin
        retrain_seen <= setting_link.retrain_toggle;
        config_link.enable <= setting_link.enable;
        config_link.retrain <= setting_link.retrain_toggle != retrain_seen;
        config_link.results_enable <= setting_link.results_enable;
        config_link.config_update <= link_config_update;
        config_link.asymmetry <= setting_link.asymmetry;
      end
    end

    assign link_config[c] = config_link;
  end

  // Cleaner pins and the upstream link's up flag from clk_link
  logic [1:0] cleaner_lock_sync;
  logic [1:0] cleaner_holdover_sync;
  logic [1:0] upstream_up_sync;

  always_ff @(posedge clk_sys) begin
    cleaner_lock_sync <= {cleaner_lock_sync[0], cleaner_lock};
    cleaner_holdover_sync <= {cleaner_holdover_sync[0], cleaner_holdover};
    upstream_up_sync <= {upstream_up_sync[0], upstream_up};
  end

  // Read values
  logic [31:0] status_word;
  logic [31:0] local_rdata;
  logic        local_unmapped;
  logic [15:0] epoch_length;
  logic [15:0] align_period;
  logic [47:0] trig_time;
  logic [47:0] trig_code;
  logic [15:0] time_hi_latch;

  assign status_word = {15'd0, upstream_up_sync[1], links_up, 1'b0, cleaner_holdover_sync[1], cleaner_lock_sync[1],
                        parent_lost, phase_fault, phase_corrected, parent_locked, main_locked};

  always_comb begin
    local_rdata = '0;
    local_unmapped = 1'b0;
    if (is_link) begin
      case (link_offset)
        5'h00, 5'h03, 5'h04, 5'h07, 5'h08, 5'h09, 5'h0A, 5'h0B, 5'h0C, 5'h0D:
          local_rdata = link_word[link_index];
        5'h01: local_rdata = {31'd0, link_enable[link_index]};
        5'h02: local_rdata = {{16{asymmetry[link_index][15]}}, asymmetry[link_index]};
        5'h05: local_rdata = last_valid[link_index] ? {8'd0, held_round_trip[link_index]}
                                                    : link_word[link_index];
        5'h06: local_rdata = last_valid[link_index] ? {8'd0, held_one_way[link_index]}
                                                    : link_word[link_index];
        default: local_unmapped = 1'b1;
      endcase
    end else begin
      case (reg_addr)
        A_ID: local_rdata = ID_VALUE;
        A_VERSION: local_rdata = VERSION;
        A_STATUS: local_rdata = status_word;
        A_CONTROL: local_rdata = {30'd0, results_enable, 1'b0};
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
  end

  // Bus
  // A forwarded access waits for the merge engine or its unit, and is
  // answered as unmapped if it gets no answer within the bus limit of 16
  // cycles.
  logic       merge_busy;
  logic [4:0] merge_wait;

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
  assign merge_req = reg_req && !forward_busy;
  assign merge_write = reg_write;
  assign merge_addr = reg_addr;
  assign merge_wdata = reg_wdata;
  assign unit_req = reg_req && !forward_busy;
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
      merge_busy <= 1'b0;
      merge_wait <= '0;
      unit_busy <= 1'b0;
      unit_pending <= '0;
      unit_wait <= '0;
      settings_valid <= 1'b0;
      settings_epoch_write <= 1'b0;
      trigger_request <= 1'b0;
      clear_counters <= 1'b0;
      results_enable <= 1'b0;
      epoch_length <= 16'(EPOCH_LENGTH_DEFAULT);
      align_period <= 16'(ALIGN_PERIOD_DEFAULT);
      trig_time <= '0;
      trig_code <= '0;
      time_hi_latch <= '0;
      link_enable <= '1;
      retrain_toggle <= '0;
      for (int c = 0; c < NUM_CRATES; c++)
        asymmetry[c] <= '0;
    end else begin
      reg_ack <= 1'b0;
      settings_valid <= 1'b0;
      settings_epoch_write <= 1'b0;
      trigger_request <= 1'b0;
      clear_counters <= 1'b0;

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
          reg_ack <= 1'b1;
          reg_rdata <= '0;
          reg_unmapped <= 1'b1;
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
          reg_ack <= 1'b1;
          reg_rdata <= '0;
          reg_unmapped <= 1'b1;
        end
      end

      if (reg_req && !forward_busy) begin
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

          if (reg_write && is_link) begin
            case (link_offset)
              5'h01: begin
                link_enable[link_index] <= reg_wdata[0];
                if (reg_wdata[1])
                  retrain_toggle[link_index] <= ~retrain_toggle[link_index];
              end
              5'h02: asymmetry[link_index] <= reg_wdata[15:0];
              default: ;
            endcase
          end else if (reg_write) begin
            case (reg_addr)
              A_CONTROL: begin
                results_enable <= reg_wdata[1];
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
                if (reg_wdata[15:0] >= 16'd8) begin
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
    end
  end

  // Values that go with the settings and trigger pulses
  assign settings_epoch_length = epoch_length;
  assign settings_align_period = align_period;
  assign settings_results_enable = results_enable;
  assign trigger_request_time = trig_time;
  assign trigger_request_code = trig_code;

endmodule

`default_nettype wire
