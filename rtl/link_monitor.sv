// Link monitor and calibration
//
// Every link's status words and event counts cross into clk_sys beside each
// other. We keep a copy of the words for the registers, the last good delays
// across a drop, a 32-bit total of each event kind and a short delay history.
// The link settings are held here too and cross back to the ports at every
// even tick. The parent link is link 8 and is treated as a crate link.
`default_nettype none
module link_monitor
  import hub_pkg::*;
(
    input  logic         clk_sys,
    input  logic         rst_sys,
    input  logic         clk_link,
    // rst_link a tick ahead and its asynchronous set, one of each per link
    input  logic [MONITOR_LINKS-1:0] rst_link_ahead,
    input  logic [MONITOR_LINKS-1:0] rst_link_set,
    input  logic [MONITOR_LINKS:0] tick_parity,

    // Ports (clk_link)
    input  link_report_t link_report [MONITOR_LINKS],
    input  link_event_t  link_events [MONITOR_LINKS],
    input  logic         link_config_update,
    output link_config_t link_config [MONITOR_LINKS],

    // Hub (clk_sys)
    input  logic         results_enable,
    input  logic         group2_enable,
    input  logic         clear_counters,
    input  logic [47:0]  time_tick,
    output logic [MONITOR_LINKS-1:0] links_up,

    // Register target
    input  logic         reg_select,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [15:0]  reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    output logic         reg_unmapped
);

  localparam int COUNT_BITS = 2 * EVENT_KINDS;
  // Every status word fits in its low 24 bits, so only those cross
  localparam int WORD_BITS = 24;
  localparam int CROSSING_BITS = 1 + 4 + WORD_BITS + COUNT_BITS;

  // Settings held here, read back by the registers
  logic [MONITOR_LINKS-1:0] link_enable;
  // Not reset with clk_sys, because the ports keep the value they last
  // saw and would take a change as a retrain request
  /* verilator lint_off PROCASSINIT */
  logic [MONITOR_LINKS-1:0] retrain_toggle = '0;
  /* verilator lint_on PROCASSINIT */
  logic [15:0]              asymmetry [MONITOR_LINKS];

  // Per link state seen by the registers, the totals and the history
  logic [WORD_BITS-1:0] link_word [MONITOR_LINKS];
  logic [MONITOR_LINKS-1:0] last_valid;
  logic [23:0]        good_round_trip [MONITOR_LINKS];
  logic [6:0]         eye_centre [MONITOR_LINKS];
  logic [7:0]         eye_width [MONITOR_LINKS];
  logic [COUNT_BITS-1:0] deltas [MONITOR_LINKS];
  logic [MONITOR_LINKS-1:0] record;

  // Decode
  // Crate blocks at 0x0100 + 0x20 i, the parent's at 0x0200, then the
  // history registers
  logic       is_crate;
  logic       is_parent;
  logic       is_block;
  logic       is_history;
  logic [3:0] link_index;
  logic [4:0] offset;
  logic       is_total;

  assign is_crate = reg_addr[15:8] == 8'h01;
  assign is_parent = reg_addr[15:5] == 11'h010;
  assign is_block = is_crate || is_parent;
  assign is_history = reg_addr >= 16'h0220 && reg_addr <= 16'h0225;
  assign link_index = is_parent ? 4'(PARENT_LINK) : {1'b0, reg_addr[7:5]};
  assign offset = reg_addr[4:0];
  assign is_total = is_block && offset >= 5'h10 && offset < 5'h10 + 5'(EVENT_KINDS);

  // Release flops
  // Each link's counters and settings have their own copy of rst_link,
  // made here from the link's own copy a tick ahead, so every copy falls on
  // the same edge as rst_link. A single copy for all nine links was routed
  // for 7.2 ns of the 8 ns tick to one link's event counts.
  logic [MONITOR_LINKS-1:0] count_reset;
  logic [MONITOR_LINKS-1:0] config_reset;

  for (genvar l = 0; l < MONITOR_LINKS; l++) begin : g_release
    replica_reset count_release (.clk(clk_link), .set(rst_link_set[l]), .d(rst_link_ahead[l]), .q(count_reset[l]));
    replica_reset config_release (.clk(clk_link), .set(rst_link_set[l]), .d(rst_link_ahead[l]), .q(config_reset[l]));
  end

  for (genvar l = 0; l < MONITOR_LINKS; l++) begin : g_link

    // Event counts, two bits per kind, wrapping
    // The counts cross instead of the pulses, so that two pulses in one
    // crossing period are both seen. clk_sys takes the difference of
    // successive samples.
    link_event_t           events_copy;
    logic [EVENT_KINDS-1:0] event_bits;
    logic [COUNT_BITS-1:0] event_counts;

    assign events_copy = link_events[l];
    assign event_bits = {events_copy.eye_closure, events_copy.eye_change, events_copy.down,
                         events_copy.window_error, events_copy.crc_error, events_copy.disparity_error,
                         events_copy.code_error, events_copy.rejected, events_copy.accepted};

    always_ff @(posedge clk_link)
      for (int k = 0; k < EVENT_KINDS; k++)
        if (count_reset[l])
          event_counts[2*k +: 2] <= 2'd0;
        else
          event_counts[2*k +: 2] <= event_counts[2*k +: 2] + {1'b0, event_bits[k]};

    // Into clk_sys
    link_report_t          report_link;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]           word_link;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                  report_up;
    logic [3:0]            report_index;
    logic [WORD_BITS-1:0]  report_word;
    logic [COUNT_BITS-1:0] counts_sys;
    logic                  crossing_valid;

    assign report_link = link_report[l];
    assign word_link = report_link.word;

    link_to_sys #(.W(CROSSING_BITS)) crossing (
        .clk_link(clk_link),
        .rst_link(count_reset[l]),
        .tick_parity(tick_parity[l]),
        .valid_link(1'b1),
        .data_link({report_link.up, report_link.index, word_link[WORD_BITS-1:0], event_counts}),
        .clk_sys(clk_sys),
        .rst_sys(rst_sys),
        .valid_sys(crossing_valid),
        .data_sys({report_up, report_index, report_word, counts_sys})
    );

    // Event differences
    // The first sample after either reset only sets the reference, because
    // the link side starts again from zero.
    logic [COUNT_BITS-1:0] counts_last;
    logic                  counts_primed;

    always_ff @(posedge clk_sys) begin
      if (rst_sys)
        counts_primed <= 1'b0;
      else
        counts_primed <= crossing_valid;
      if (crossing_valid)
        counts_last <= counts_sys;
    end

    logic [COUNT_BITS-1:0] link_deltas;

    always_comb
      for (int k = 0; k < EVENT_KINDS; k++)
        link_deltas[2*k +: 2] = (counts_primed && crossing_valid) ? counts_sys[2*k +: 2] - counts_last[2*k +: 2]
                                                                  : 2'd0;

    assign deltas[l] = link_deltas;

    // Up and drops
    logic link_up;
    logic drop;

    assign drop = link_up && (!crossing_valid || !report_up);

    always_ff @(posedge clk_sys)
      if (rst_sys || !crossing_valid)
        link_up <= 1'b0;
      else
        link_up <= report_up;

    // Last good delays
    // ROUND_TRIP and ONE_WAY each have a second slot in the word store (1
    // and 2), and new words go to the live one of the two. At a drop the
    // live slot becomes the held one if it got a word with the up bit since
    // the last drop. Otherwise the held slot already has those values.
    // Until the next word comes, the register reads the held slot, which has
    // the newest word. The slot choice is not reset, so that a read after a
    // clk_sys reset still finds the newest word.
    /* verilator lint_off PROCASSINIT */
    logic round_trip_live = 1'b0;
    logic one_way_live = 1'b0;
    logic round_trip_moved = 1'b0;
    logic one_way_moved = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic round_trip_new;
    logic one_way_new;
    logic round_trip_kept;
    logic one_way_kept;
    logic round_trip_next;
    logic one_way_next;

    assign round_trip_next = round_trip_live ^ (drop && round_trip_new && !rst_sys);
    assign one_way_next = one_way_live ^ (drop && one_way_new && !rst_sys);

    always_ff @(posedge clk_sys) begin
      round_trip_live <= round_trip_next;
      one_way_live <= one_way_next;
      if (crossing_valid && report_index == 4'h3)
        round_trip_moved <= 1'b0;
      else if (round_trip_next != round_trip_live)
        round_trip_moved <= 1'b1;
      if (crossing_valid && report_index == 4'h4)
        one_way_moved <= 1'b0;
      else if (one_way_next != one_way_live)
        one_way_moved <= 1'b1;
      if (rst_sys) begin
        last_valid[l] <= 1'b0;
        round_trip_new <= 1'b0;
        one_way_new <= 1'b0;
        round_trip_kept <= 1'b0;
        one_way_kept <= 1'b0;
      end else begin
        if (drop) begin
          last_valid[l] <= 1'b1;
          round_trip_new <= 1'b0;
          one_way_new <= 1'b0;
          round_trip_kept <= round_trip_kept || round_trip_new;
          one_way_kept <= one_way_kept || one_way_new;
        end
        if (crossing_valid && report_up && report_index == 4'h3)
          round_trip_new <= 1'b1;
        if (crossing_valid && report_up && report_index == 4'h4)
          one_way_new <= 1'b1;
      end
    end

    // Status words
    // Slot 0xF is never written, so it stays 0. A link that is not read
    // is pointed there, which lets the read take the OR of all links. A
    // held slot that was never filled after a clk_sys reset reads there too.
    logic [WORD_BITS-1:0] words [16];
    logic [3:0]  write_index;
    logic        write_enable;
    logic [3:0]  read_index;

    initial
      for (int i = 0; i < 16; i++)
        words[i] = '0;

    always_comb
      case (report_index)
        4'h3:    write_index = round_trip_next ? 4'h1 : 4'h3;
        4'h4:    write_index = one_way_next ? 4'h2 : 4'h4;
        default: write_index = report_index;
      endcase

    assign write_enable = crossing_valid && report_index != 4'h1 && report_index != 4'h2
                          && report_index != 4'hF;

    // The RAM address is the index with bit 0 folded into bit 1. Bit 0 of
    // the write index is a crossing flop unchanged, and straight into the
    // write address it missed hold on one seed, so it goes through a LUT.
    function automatic logic [3:0] word_address(input logic [3:0] index);
      return {index[3:1], index[0] ^ index[1]};
    endfunction

    always_ff @(posedge clk_sys)
      if (write_enable)
        words[word_address(write_index)] <= report_word;

    always_comb begin
      read_index = 4'hF;
      if (is_block && link_index == 4'(l))
        case (reg_addr[3:0])
          4'h3:    read_index = round_trip_live ^ round_trip_moved ? 4'h1 : 4'h3;
          4'h4:    read_index = one_way_live ^ one_way_moved ? 4'h2 : 4'h4;
          4'h5:    read_index = !last_valid[l] ? 4'h5 : !round_trip_kept ? 4'hF
                              : round_trip_live ? 4'h3 : 4'h1;
          4'h6:    read_index = !last_valid[l] ? 4'h6 : !one_way_kept ? 4'hF
                              : one_way_live ? 4'h4 : 4'h2;
          default: read_index = reg_addr[3:0];
        endcase
    end

    assign link_word[l] = words[word_address(read_index)];

    // History records
    logic fresh;

    always_ff @(posedge clk_sys) begin
      record[l] <= 1'b0;
      if (rst_sys) begin
        fresh <= 1'b1;
        good_round_trip[l] <= '0;
        eye_centre[l] <= '0;
        eye_width[l] <= '0;
      end else if (!crossing_valid) begin
        fresh <= 1'b1;
      end else begin
        if (report_up && report_index == 4'h3) begin
          good_round_trip[l] <= report_word;
          record[l] <= fresh || report_word != good_round_trip[l];
          fresh <= 1'b0;
        end
        if (!report_up)
          fresh <= 1'b1;
        if (report_index == 4'h8) begin
          eye_centre[l] <= report_word[6:0];
          eye_width[l] <= report_word[23:16];
        end
      end
    end

    assign links_up[l] = link_up;
  end

  // Totals
  logic        totals_request;
  logic [3:0]  totals_link;
  logic [3:0]  totals_kind;
  logic        totals_done;
  logic [31:0] totals_value;

  link_monitor_totals #(.LINKS(MONITOR_LINKS), .KINDS(EVENT_KINDS)) event_totals (
      .clk_sys(clk_sys),
      .rst_sys(rst_sys),
      .clear(clear_counters),
      .deltas(deltas),
      .read_request(totals_request),
      .read_link(totals_link),
      .read_kind(totals_kind),
      .read_done(totals_done),
      .read_value(totals_value)
  );

  // History
  logic        request;
  logic        asymmetry_write;
  logic [15:0] history_count;
  logic        history_request;
  logic [3:0]  history_link;
  logic [3:0]  history_age;
  logic        history_done;
  logic [47:0] entry_tick;
  logic [15:0] entry_count;
  logic [23:0] entry_round_trip;
  logic [23:0] entry_one_way;
  logic [6:0]  entry_centre;
  logic [7:0]  entry_width;

  link_monitor_history #(.LINKS(MONITOR_LINKS)) delay_history (
      .clk_sys(clk_sys),
      .rst_sys(rst_sys),
      .record(record),
      .round_trip(good_round_trip),
      .asymmetry_write(asymmetry_write),
      .asymmetry_link(link_index),
      .asymmetry_value(reg_wdata[15:0]),
      .eye_centre(eye_centre),
      .eye_width(eye_width),
      .time_tick(time_tick),
      .count_link(link_index),
      .count_value(history_count),
      .select_request(history_request),
      .select_link(history_link),
      .select_age(history_age),
      .select_done(history_done),
      .entry_tick(entry_tick),
      .entry_count(entry_count),
      .entry_round_trip(entry_round_trip),
      .entry_one_way(entry_one_way),
      .entry_centre(entry_centre),
      .entry_width(entry_width)
  );

  // Read values answered at once
  logic [WORD_BITS-1:0] word;
  logic [31:0] local_rdata;
  logic        local_unmapped;

  always_comb begin
    word = '0;
    for (int l = 0; l < MONITOR_LINKS; l++)
      word |= link_word[l];
  end

  // Results and group-2 enables handed to the crate ports, read back in
  // LINK_CONTROL. The parent link takes its enables from the parent.
  logic [1:0] enables_read;

  assign enables_read = link_index == 4'(PARENT_LINK) ? 2'b00 : {group2_enable, results_enable};

  // Asymmetry for reads
  // A LUT RAM copy of the settings, so that a read needs no mux across the
  // links. A word reads as 0 until it is first written after a reset.
  logic [15:0]              asymmetry_copy [16];
  logic [MONITOR_LINKS-1:0] asymmetry_set;
  logic [15:0]              asymmetry_read;

  always_ff @(posedge clk_sys)
    if (asymmetry_write)
      asymmetry_copy[link_index] <= reg_wdata[15:0];

  always_ff @(posedge clk_sys)
    if (rst_sys)
      asymmetry_set <= '0;
    else if (asymmetry_write)
      asymmetry_set[link_index] <= 1'b1;

  assign asymmetry_read = asymmetry_set[link_index] ? asymmetry_copy[link_index] : '0;

  always_comb begin
    local_rdata = '0;
    local_unmapped = 1'b0;
    if (is_block) begin
      case (offset)
        5'h00, 5'h03, 5'h04, 5'h05, 5'h06, 5'h07, 5'h08, 5'h09, 5'h0A, 5'h0B, 5'h0C, 5'h0D:
          local_rdata = 32'(word);
        5'h01: local_rdata = {22'd0, enables_read, 7'd0, link_enable[link_index]};
        5'h02: local_rdata = {{16{asymmetry_read[15]}}, asymmetry_read};
        5'h19: local_rdata = {16'd0, history_count};
        default: local_unmapped = !is_total;
      endcase
    end else if (is_history) begin
      case (reg_addr[2:0])
        3'd0: local_rdata = {20'd0, history_age, 4'd0, history_link};
        3'd1: local_rdata = entry_tick[31:0];
        3'd2: local_rdata = {entry_count, entry_tick[47:32]};
        3'd3: local_rdata = {8'd0, entry_round_trip};
        3'd4: local_rdata = {8'd0, entry_one_way};
        default: local_rdata = {8'd0, entry_width, 9'd0, entry_centre};
      endcase
    end else begin
      local_unmapped = 1'b1;
    end
  end

  // Bus
  // Totals reads and history selections answer when their unit is done,
  // within 7 cycles. Everything else answers in the next cycle.
  logic waiting_total;
  logic waiting_history;

  assign request = reg_req && reg_select;
  assign asymmetry_write = request && reg_write && is_block && offset == 5'h02;

  always_ff @(posedge clk_sys) begin
    totals_request <= 1'b0;
    history_request <= 1'b0;
    reg_ack <= 1'b0;
    if (rst_sys) begin
      waiting_total <= 1'b0;
      waiting_history <= 1'b0;
      reg_rdata <= '0;
      reg_unmapped <= 1'b0;
      link_enable <= '1;
      history_link <= '0;
      history_age <= '0;
      for (int l = 0; l < MONITOR_LINKS; l++)
        asymmetry[l] <= '0;
    end else begin
      if (waiting_total && totals_done) begin
        waiting_total <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= totals_value;
        reg_unmapped <= 1'b0;
      end
      if (waiting_history && history_done) begin
        waiting_history <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= {20'd0, history_age, 4'd0, history_link};
        reg_unmapped <= 1'b0;
      end

      if (request) begin
        if (is_total && !reg_write) begin
          totals_request <= 1'b1;
          totals_link <= link_index;
          totals_kind <= 4'(offset - 5'h10);
          waiting_total <= 1'b1;
        end else if (is_history && reg_write && reg_addr[2:0] == 3'd0) begin
          history_link <= reg_wdata[3:0];
          history_age <= reg_wdata[11:8];
          history_request <= 1'b1;
          waiting_history <= 1'b1;
        end else begin
          reg_ack <= 1'b1;
          reg_rdata <= local_rdata;
          reg_unmapped <= local_unmapped;
        end

        if (reg_write && is_block) begin
          case (offset)
            5'h01: begin
              link_enable[link_index] <= reg_wdata[0];
              if (reg_wdata[1])
                retrain_toggle[link_index] <= ~retrain_toggle[link_index];
            end
            5'h02: asymmetry[link_index] <= reg_wdata[15:0];
            default: ;
          endcase
        end
      end
    end
  end

  // Settings into clk_link
  // The clk_sys registers are taken at every even tick. A retrain request
  // crosses as a toggle and becomes a one-cycle pulse.
  localparam int SETTING_BITS = 18;

  localparam int ENABLES_AT = MONITOR_LINKS * SETTING_BITS;

  logic [ENABLES_AT+1:0] settings_sys;
  logic [ENABLES_AT+1:0] settings_link;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                                settings_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    settings_sys[ENABLES_AT +: 2] = {group2_enable, results_enable};
    for (int l = 0; l < MONITOR_LINKS; l++)
      settings_sys[l*SETTING_BITS +: SETTING_BITS] = {link_enable[l], retrain_toggle[l], asymmetry[l]};
  end

  // Only the crossing's valid flag takes a reset, and nothing reads it
  sys_to_link #(.W(ENABLES_AT + 2)) settings_crossing (
      .valid_sys(1'b1),
      .data_sys(settings_sys),
      .clk_link(clk_link),
      .rst_link(config_reset[0]),
      .tick_parity(tick_parity[MONITOR_LINKS]),
      .valid_link(settings_valid),
      .data_link(settings_link)
  );

  for (genvar l = 0; l < MONITOR_LINKS; l++) begin : g_config
    logic [SETTING_BITS-1:0] setting;
    link_config_t            config_link;
    logic                    retrain_seen;

    assign setting = settings_link[l*SETTING_BITS +: SETTING_BITS];

    always_ff @(posedge clk_link) begin
      retrain_seen <= setting[16];
      if (config_reset[l]) begin
        config_link.enable <= 1'b1;
        config_link.retrain <= 1'b0;
        config_link.results_enable <= 1'b0;
        config_link.group2_enable <= 1'b0;
        config_link.config_update <= 1'b0;
        config_link.asymmetry <= '0;
      end else begin
        config_link.enable <= setting[17];
        config_link.retrain <= setting[16] != retrain_seen;
        config_link.results_enable <= settings_link[ENABLES_AT];
        config_link.group2_enable <= settings_link[ENABLES_AT + 1];
        config_link.config_update <= link_config_update;
        config_link.asymmetry <= setting[15:0];
      end
    end

    assign link_config[l] = config_link;
  end

endmodule

`default_nettype wire
