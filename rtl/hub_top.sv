// Timing hub top level
`default_nettype none
module hub_top
  import hub_pkg::*;
#(
    // Testbenches may shorten these two waits
    parameter int LOCK_SETTLE_CYCLES = 4096,
    parameter int PHY_RESET_CYCLES = 1 << 20
) (
    input  logic       clk_ref,

    output logic [7:0] crate_fclk,
    output logic [7:0] crate_txd,
    input  logic [7:0] crate_rxd,

    input  logic       up_pclk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic       up_prxd,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic       up_ptxd,

    output logic       rgmii_txc,
    output logic       rgmii_tx_ctl,
    output logic [3:0] rgmii_txd,
    input  logic       rgmii_rxc,
    input  logic       rgmii_rx_ctl,
    input  logic [3:0] rgmii_rxd,

    output logic       phy_mdc,
    inout  wire        phy_mdio,
    output logic       phy_reset_n,
    input  logic       phy_int_n,

    input  logic       cleaner_lock,
    input  logic       cleaner_holdover,
    output logic       cleaner_select,
    output logic [3:0] led
);

  // Clocks and resets
  logic eclk_left;
  logic eclk_right;
  logic clk_link;
  logic clk_sys;
  logic clk_rgmii_rx;
  logic io_reset;
  logic rst_link;
  logic rst_sys;

  // Reset copies
  // rst_link and rst_sys reach several thousand flops across the die, so
  // each group of loads has its own copy. Every rst_link copy is a second
  // flop after the release, as rst_link itself, which the time base keeps.
  // Every rst_sys copy is one cycle behind rst_sys, and nothing uses
  // rst_sys itself. The crate ports and the link monitor take rst_link a
  // tick ahead and make their own release flops.
  localparam int RESET_TO_SYS  = 0;
  localparam int RESET_TO_LINK = 1;
  localparam int RESET_HOST    = 2;
  localparam int RESET_UPSTREAM = 3;
  localparam int RESET_UPSTREAM_CRATE = 4;
  localparam int LINK_RESET_COPIES = 5;

  localparam int AHEAD_MONITOR = NUM_CRATES;
  localparam int AHEAD_COPIES  = NUM_CRATES + MONITOR_LINKS;

  localparam int RESET_MERGE        = 0;
  localparam int RESET_TO_SYS_SIDE  = 1;
  localparam int RESET_REGS_SIDE    = 2;
  localparam int RESET_HOST_SIDE    = 3;
  localparam int RESET_TOP          = 4;
  localparam int RESET_HISTORY      = 5;
  localparam int RESET_SEQUENCER    = 6;
  localparam int RESET_MONITOR_SIDE = 7;
  localparam int SYS_RESET_COPIES   = 8;

  logic [LINK_RESET_COPIES-1:0] rst_link_copy;
  logic [AHEAD_COPIES-1:0]      rst_link_ahead;
  logic [AHEAD_COPIES-1:0]      rst_link_set;
  logic [SYS_RESET_COPIES-1:0]  rst_sys_copy;

  for (genvar i = 0; i < SYS_RESET_COPIES; i++) begin : g_sys_reset
    replica_register #(.INIT(1'b1)) sys_reset_copy (.clk(clk_sys), .d(rst_sys), .q(rst_sys_copy[i]));
  end
  logic rst_rgmii_rx_ahead;
  logic rst_rgmii_rx_set;
  logic link_phase;
  logic link_phase_valid;
  logic main_locked;
  logic parent_locked;
  logic phase_corrected;
  logic phase_fault;
  logic parent_lost;
  logic parent_pll_lock;
  logic parent_lost_link;
  logic parent_null_request;
  logic parent_null_done;
  logic parent_null_active;
  logic [1:0] parent_null_select;
  logic parent_null_direction;
  logic parent_null_step;
  logic parent_null_permit;
  logic main_restart;

  assign clk_rgmii_rx = rgmii_rxc;

  clock_reset #(
      .LOCK_SETTLE_CYCLES(LOCK_SETTLE_CYCLES),
      .LINK_RESET_COPIES(LINK_RESET_COPIES),
      .PORT_RESET_COPIES(AHEAD_COPIES)
  ) clocks (
      .clk_ref(clk_ref),
      .clk_rgmii_rx(clk_rgmii_rx),
      .eclk_left(eclk_left),
      .eclk_right(eclk_right),
      .clk_link(clk_link),
      .clk_sys(clk_sys),
      .io_reset(io_reset),
      .rst_link(rst_link),
      .rst_link_copy(rst_link_copy),
      .rst_link_ahead(rst_link_ahead),
      .rst_link_set(rst_link_set),
      .rst_sys(rst_sys),
      .rst_rgmii_rx(),
      .rst_rgmii_rx_ahead(rst_rgmii_rx_ahead),
      .rst_rgmii_rx_set(rst_rgmii_rx_set),
      .link_phase(link_phase),
      .link_phase_valid(link_phase_valid),
      .parent_pll_lock(parent_pll_lock),
      .parent_lost_link(parent_lost_link),
      .parent_null_request(parent_null_request),
      .parent_null_done(parent_null_done),
      .parent_null_active(parent_null_active),
      .parent_null_select(parent_null_select),
      .parent_null_direction(parent_null_direction),
      .parent_null_step(parent_null_step),
      .parent_null_permit(parent_null_permit),
      .main_restart(main_restart),
      .main_locked(main_locked),
      .parent_locked(parent_locked),
      .phase_corrected(phase_corrected),
      .phase_fault(phase_fault),
      .parent_lost(parent_lost)
  );

  // Parent clocks
  // They sit beside clock_reset but take the hub's own rst_link, because a
  // clk_link reset restarts the upstream FIFO.
  logic        eclk_parent;
  logic        clk_parent;
  logic        rst_parent;
  logic        parent_gear_reset;
  logic        parent_present;
  logic        parent_phase_stable;
  logic        parent_fifo_starting;
  logic        parent_phase_checking;
  logic [4:0]  parent_coincidence;
  logic        parent_residual_valid;
  logic        parent_nulled;
  logic [15:0] parent_residual_ps;

  parent_clocks parent (
      .up_pclk(up_pclk),
      .clk_link(clk_link),
      .rst_link(rst_link_copy[RESET_UPSTREAM]),
      .start_hold(io_reset),
      .cleaner_lock(cleaner_lock),
      .null_request(parent_null_request),
      .null_permit(parent_null_permit),
      .null_done(parent_null_done),
      .null_active(parent_null_active),
      .main_phase_select(parent_null_select),
      .main_phase_direction(parent_null_direction),
      .main_phase_step(parent_null_step),
      .eclk_parent(eclk_parent),
      .clk_parent(clk_parent),
      .rst_parent(rst_parent),
      .parent_gear_reset(parent_gear_reset),
      .parent_pll_locked(parent_pll_lock),
      .parent_present(parent_present),
      .parent_lost(parent_lost_link),
      .phase_stable(parent_phase_stable),
      .fifo_starting(parent_fifo_starting),
      .phase_checking(parent_phase_checking),
      .coincidence(parent_coincidence),
      .residual_valid(parent_residual_valid),
      .nulled(parent_nulled),
      .residual_ps(parent_residual_ps)
  );

  // The cleaner takes the parent's clock while it is present
  always_ff @(posedge clk_link)
    cleaner_select <= parent_present;

  // phase_stable is the inverse of a parent_clocks flop, so it is taken
  // into a flop of its own before the clock registers synchronize it
  logic parent_phase_stable_level;

  always_ff @(posedge clk_link)
    parent_phase_stable_level <= parent_phase_stable;

  // Time base
  time_info_t  time_info;
  port_time_t  port_time;
  logic        time_running;
  logic        results_enable_link;
  logic        release_link;
  logic        release_group_link;
  logic        release_live_link;
  logic [39:0] release_epoch_link;
  logic        trigger_valid;
  logic [47:0] trigger_time;
  logic [47:0] trigger_code;
  logic        settings_valid_link;
  logic        settings_epoch_write_link;
  logic [15:0] settings_epoch_length_link;
  logic [15:0] settings_align_period_link;
  logic        settings_results_enable_link;
  logic        settings_group2_enable_link;
  logic        trigger_request_link;
  logic [47:0] trigger_request_time_link;
  logic [47:0] trigger_request_code_link;
  logic        epoch_restart_link;
  logic        table_valid_link;
  logic [47:0] table_time_link;
  logic [47:0] table_code_link;
  logic        fetch_valid_link;
  logic [164:0] fetch_link;

  // Time offset to the parent, from the upstream port's crate side
  logic        upstream_offset_valid;
  logic [47:0] upstream_offset_delta;
  logic [4:0]  upstream_offset_fraction;
  logic [39:0] upstream_offset_boundary_slot;
  link_report_t upstream_report;
  link_event_t  upstream_events;


  time_base timing (
      .clk_link(clk_link),
      .rst_link(rst_link),
      .settings_valid(settings_valid_link),
      .settings_epoch_write(settings_epoch_write_link),
      .settings_epoch_length(settings_epoch_length_link),
      .settings_align_period(settings_align_period_link),
      .settings_results_enable(settings_results_enable_link),
      .settings_group2_enable(settings_group2_enable_link),
      .trigger_request(trigger_request_link),
      .trigger_request_time(trigger_request_time_link),
      .trigger_request_code(trigger_request_code_link),
      .offset_valid(upstream_offset_valid),
      .offset_delta(upstream_offset_delta),
      .offset_fraction(upstream_offset_fraction),
      .offset_boundary_slot(upstream_offset_boundary_slot),
      .time_info(time_info),
      .port_time(port_time),
      .running(time_running),
      .results_enable(results_enable_link),
      .release_valid(release_link),
      .release_group(release_group_link),
      .release_live(release_live_link),
      .release_epoch(release_epoch_link),
      .epoch_restart(epoch_restart_link),
      .trigger_valid(trigger_valid),
      .trigger_time(trigger_time),
      .trigger_code(trigger_code),
      .table_valid(table_valid_link),
      .table_time(table_time_link),
      .table_code(table_code_link),
      .fetch_valid(fetch_valid_link),
      .fetch_started(fetch_link[164]),
      .fetch_position(fetch_link[163:148]),
      .fetch_epoch(fetch_link[147:108]),
      .fetch_time(fetch_link[107:60]),
      .summary_table_sent(fetch_link[59]),
      .summary_register_sent(fetch_link[58]),
      .summary_table_missed(fetch_link[57:53]),
      .summary_register_missed(fetch_link[52:48]),
      .summary_missed_time(fetch_link[47:0])
  );

  // Time base outputs, two registers later
  // Every consumer sees the time base through exactly two registers. For a
  // crate port the first is a copy of its own on the way across the die and
  // the second sits inside the port. The units in the middle take both here.
  /* verilator lint_off UNUSEDSIGNAL */
  time_info_t  time_info_q;
  time_info_t  time_info_q2;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        release_link_q, release_link_q2;
  logic        release_group_link_q, release_group_link_q2;
  logic        release_live_link_q, release_live_link_q2;
  logic [39:0] release_epoch_link_q, release_epoch_link_q2;
  logic        epoch_restart_link_q, epoch_restart_link_q2;

  always_ff @(posedge clk_link) begin
    time_info_q <= time_info;
    time_info_q2 <= time_info_q;
    release_group_link_q <= release_group_link;
    release_group_link_q2 <= release_group_link_q;
    release_live_link_q <= release_live_link;
    release_live_link_q2 <= release_live_link_q;
    release_epoch_link_q <= release_epoch_link;
    release_epoch_link_q2 <= release_epoch_link_q;
    if (rst_link) begin
      release_link_q <= 1'b0;
      release_link_q2 <= 1'b0;
      epoch_restart_link_q <= 1'b0;
      epoch_restart_link_q2 <= 1'b0;
    end else begin
      release_link_q <= release_link;
      release_link_q2 <= release_link_q;
      epoch_restart_link_q <= epoch_restart_link;
      epoch_restart_link_q2 <= epoch_restart_link_q;
    end
  end

  // Tick parity copies
  // The crossings enable about 2,000 flops with the tick parity. Each
  // crossing takes its own copy, equal to link_phase: 1 in the odd ticks,
  // which begin 4 ns after a clk_sys edge. The link monitor takes
  // MONITOR_LINKS + 1 and the upstream port five.
  localparam int PARITY_MONITOR = 2 * NUM_CRATES + 9;
  localparam int PARITY_UPSTREAM = PARITY_MONITOR + MONITOR_LINKS + 1;
  localparam int PARITY_COPIES = PARITY_UPSTREAM + 5;

  logic [PARITY_COPIES-1:0] parity_copy;

  for (genvar i = 0; i < PARITY_COPIES; i++) begin : g_parity
    replica_register parity_register (.clk(clk_link), .d(~link_phase), .q(parity_copy[i]));
  end

  // The parity lost while running is kept for STATUS
  logic parity_lost_link;

  always_ff @(posedge clk_link)
    if (rst_link)
      parity_lost_link <= 1'b0;
    else if (!link_phase_valid)
      parity_lost_link <= 1'b1;

  // Crate ports
  // Crates 0 to 3 sit in the left banks, 4 to 7 in the right banks.
  logic         merged_valid_link;
  logic         merged_group_link;
  logic         merged_send_link [NUM_CRATES];
  logic [95:0]  merged_frame_link [NUM_CRATES];
  logic         clear_counters_link;
  logic         result_valid_link [NUM_CRATES];
  logic         result_group_link [NUM_CRATES];
  logic [47:0]  result_epoch_link [NUM_CRATES];
  logic [47:0]  result_payload_link [NUM_CRATES];
  link_config_t link_config [MONITOR_LINKS];
  link_report_t link_report [MONITOR_LINKS];
  link_event_t  link_events [MONITOR_LINKS];

  // Every path between a port and the middle of the die has one register
  // copy of its own on the way, which the placer sets down between the two.
  // The ports' view of the time base and triggers is thereby two registers
  // late like everyone else's, results reach the merge engine one tick later
  // and merged frames reach the ports one tick later, well inside the
  // margins of the latency budget.
  port_time_t   port_time_mid [NUM_CRATES];
  logic         trigger_valid_mid [NUM_CRATES];
  logic [47:0]  trigger_time_mid [NUM_CRATES];
  logic [47:0]  trigger_code_mid [NUM_CRATES];
  logic         merged_valid_mid [NUM_CRATES];
  logic         merged_group_mid [NUM_CRATES];
  logic [95:0]  merged_frame_mid [NUM_CRATES];
  link_config_t link_config_mid [NUM_CRATES];
  logic         clear_counters_mid [NUM_CRATES];
  logic         result_valid_port [NUM_CRATES];
  logic         result_group_port [NUM_CRATES];
  logic [47:0]  result_epoch_port [NUM_CRATES];
  logic [47:0]  result_payload_port [NUM_CRATES];
  link_report_t link_report_port [NUM_CRATES];

  for (genvar c = 0; c < NUM_CRATES; c++) begin : g_crate
    wire port_eclk = c < NUM_CRATES / 2 ? eclk_left : eclk_right;

    replica_register #(.W($bits(port_time_t) + 97)) time_copy (
        .clk(clk_link),
        .d({port_time, trigger_valid, trigger_time, trigger_code}),
        .q({port_time_mid[c], trigger_valid_mid[c], trigger_time_mid[c], trigger_code_mid[c]})
    );

    // A crate that is not subscribed to group 2 is not given its frame
    replica_register #(.W(98 + $bits(link_config_t) + 1)) to_port_copy (
        .clk(clk_link),
        .d({merged_valid_link && merged_send_link[c], merged_group_link, merged_frame_link[c],
            link_config[c], clear_counters_link}),
        .q({merged_valid_mid[c], merged_group_mid[c], merged_frame_mid[c], link_config_mid[c],
            clear_counters_mid[c]})
    );

    link_event_t events_port;

    replica_register #(.W(98 + $bits(link_report_t) + $bits(link_event_t))) from_port_copy (
        .clk(clk_link),
        .d({result_valid_port[c], result_group_port[c], result_epoch_port[c], result_payload_port[c],
            link_report_port[c], events_port}),
        .q({result_valid_link[c], result_group_link[c], result_epoch_link[c], result_payload_link[c],
            link_report[c], link_events[c]})
    );

    crate_port port (
        .eclk(port_eclk),
        .clk_link(clk_link),
        .rst_link_ahead(rst_link_ahead[c]),
        .rst_link_set(rst_link_set[c]),
        .io_reset(io_reset),
        .rxd_pad(crate_rxd[c]),
        .txd_pad(crate_txd[c]),
        .fclk_pad(crate_fclk[c]),
        .port_time(port_time_mid[c]),
        .trigger_valid(trigger_valid_mid[c]),
        .trigger_time(trigger_time_mid[c]),
        .trigger_code(trigger_code_mid[c]),
        .port_index(3'(c)),
        .merged_valid(merged_valid_mid[c]),
        .merged_group(merged_group_mid[c]),
        .merged_frame(merged_frame_mid[c]),
        .result_valid(result_valid_port[c]),
        .result_group(result_group_port[c]),
        .result_epoch(result_epoch_port[c]),
        .result_payload(result_payload_port[c]),
        .link_config(link_config_mid[c]),
        .clear_counters(clear_counters_mid[c]),
        .report(link_report_port[c]),
        .events(events_port)
    );
  end

  // Link settings changes that every trained crate must be told about
  logic [56:0] epoch_setting_seen;
  logic        link_config_update;

  always_ff @(posedge clk_link) begin
    epoch_setting_seen <= {results_enable_link, time_info_q2.epoch_length, time_info_q2.epoch_origin};
    link_config_update <= !rst_link && time_running
                          && epoch_setting_seen != {results_enable_link, time_info_q2.epoch_length,
                                                    time_info_q2.epoch_origin};
  end

  // clk_link to clk_sys
  logic         result_valid_sys [NUM_CRATES];
  logic         result_group_sys [NUM_CRATES];
  logic [47:0]  result_epoch_sys [NUM_CRATES];
  logic [47:0]  result_payload_sys [NUM_CRATES];
  logic         release_sys;
  logic         release_group_sys;
  logic         release_live_sys;
  logic [39:0]  release_epoch_sys;
  logic [47:0]  time_tick_sys;

  for (genvar c = 0; c < NUM_CRATES; c++) begin : g_result_crossing
    link_to_sys #(.W(97)) crossing (
        .clk_link(clk_link),
        .rst_link(rst_link_copy[RESET_TO_SYS]),
        .tick_parity(parity_copy[c]),
        .valid_link(result_valid_link[c]),
        .data_link({result_group_link[c], result_epoch_link[c], result_payload_link[c]}),
        .clk_sys(clk_sys),
        .rst_sys(rst_sys_copy[RESET_TO_SYS_SIDE]),
        .valid_sys(result_valid_sys[c]),
        .data_sys({result_group_sys[c], result_epoch_sys[c], result_payload_sys[c]})
    );
  end

  link_to_sys #(.W(42)) release_crossing (
      .clk_link(clk_link),
      .rst_link(rst_link_copy[RESET_TO_SYS]),
      .tick_parity(parity_copy[2 * NUM_CRATES]),
      .valid_link(release_link_q2),
      .data_link({release_group_link_q2, release_live_link_q2, release_epoch_link_q2}),
      .clk_sys(clk_sys),
      .rst_sys(rst_sys_copy[RESET_TO_SYS_SIDE]),
      .valid_sys(release_sys),
      .data_sys({release_group_sys, release_live_sys, release_epoch_sys})
  );

  logic epoch_restart_sys;
  /* verilator lint_off UNUSEDSIGNAL */
  logic restart_data_sys;
  /* verilator lint_on UNUSEDSIGNAL */

  link_to_sys #(.W(1)) restart_crossing (
      .clk_link(clk_link),
      .rst_link(rst_link_copy[RESET_TO_SYS]),
      .tick_parity(parity_copy[2 * NUM_CRATES + 1]),
      .valid_link(epoch_restart_link_q2),
      .data_link(1'b0),
      .clk_sys(clk_sys),
      .rst_sys(rst_sys_copy[RESET_TO_SYS_SIDE]),
      .valid_sys(epoch_restart_sys),
      .data_sys(restart_data_sys)
  );

  // Time for TIME_LO and TIME_HI, refreshed every clk_sys cycle
  /* verilator lint_off UNUSEDSIGNAL */
  logic time_valid_sys;
  /* verilator lint_on UNUSEDSIGNAL */

  link_to_sys #(.W(48)) time_crossing (
      .clk_link(clk_link),
      .rst_link(rst_link_copy[RESET_TO_SYS]),
      .tick_parity(parity_copy[2 * NUM_CRATES + 2]),
      .valid_link(parity_copy[2 * NUM_CRATES + 2]),
      .data_link(time_info_q2.tick + {2'b00, time_info_q2.next_offset[47:2]}),
      .clk_sys(clk_sys),
      .rst_sys(rst_sys_copy[RESET_TO_SYS_SIDE]),
      .valid_sys(time_valid_sys),
      .data_sys(time_tick_sys)
  );

  // Merge engine
  logic         merged_valid_sys;
  logic         merged_group_sys;
  logic         merged_send_sys [NUM_CRATES];
  logic [95:0]  merged_frame_sys [NUM_CRATES];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0]  released_epoch;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         clear_counters;
  logic         merge_select;
  logic         merge_req;
  logic         merge_write;
  logic [15:0]  merge_addr;
  logic [31:0]  merge_wdata;
  logic         merge_ack;
  logic [31:0]  merge_rdata;
  logic         merge_unmapped;

  merge_engine merge (
      .clk_sys(clk_sys),
      .rst_sys(rst_sys_copy[RESET_MERGE]),
      .result_valid(result_valid_sys),
      .result_group(result_group_sys),
      .result_epoch(result_epoch_sys),
      .result_payload(result_payload_sys),
      .release_valid(release_sys),
      .release_group(release_group_sys),
      .release_live(release_live_sys),
      .release_epoch(release_epoch_sys),
      .epoch_restart(epoch_restart_sys),
      .merged_valid(merged_valid_sys),
      .merged_group(merged_group_sys),
      .merged_send(merged_send_sys),
      .merged_frame(merged_frame_sys),
      .released_epoch(released_epoch),
      .clear_counters(clear_counters),
      .reg_select(merge_select),
      .reg_req(merge_req),
      .reg_write(merge_write),
      .reg_addr(merge_addr),
      .reg_wdata(merge_wdata),
      .reg_ack(merge_ack),
      .reg_rdata(merge_rdata),
      .reg_unmapped(merge_unmapped)
  );

  // clk_sys to clk_link, one crossing per crate
  // The header (group, source mask and epoch) is the same in all eight
  // frames, so it crosses once, beside the merge engine, and only the
  // payloads and send bits cross per crate.
  logic [47:0] merged_header_link;
  logic [47:0] merged_payload_link [NUM_CRATES];

  sys_to_link #(.W(49)) merged_header_crossing (
      .valid_sys(merged_valid_sys),
      .data_sys({merged_group_sys, merged_frame_sys[0][95:48]}),
      .clk_link(clk_link),
      .rst_link(rst_link_copy[RESET_TO_LINK]),
      .tick_parity(parity_copy[2 * NUM_CRATES + 5]),
      .valid_link(merged_valid_link),
      .data_link({merged_group_link, merged_header_link})
  );

  for (genvar c = 0; c < NUM_CRATES; c++) begin : g_merged_crossing
    /* verilator lint_off UNUSEDSIGNAL */
    logic payload_valid;
    /* verilator lint_on UNUSEDSIGNAL */

    sys_to_link #(.W(49)) crossing (
        .valid_sys(merged_valid_sys),
        .data_sys({merged_send_sys[c], merged_frame_sys[c][47:0]}),
        .clk_link(clk_link),
        .rst_link(rst_link_copy[RESET_TO_LINK]),
        .tick_parity(parity_copy[NUM_CRATES + c]),
        .valid_link(payload_valid),
        .data_link({merged_send_link[c], merged_payload_link[c]})
    );

    assign merged_frame_link[c] = {merged_header_link, merged_payload_link[c]};
  end

  logic        settings_valid;
  logic        settings_epoch_write;
  logic [15:0] settings_epoch_length;
  logic [15:0] settings_align_period;
  logic        settings_results_enable;
  logic        settings_group2_enable;
  logic        trigger_request;
  logic [47:0] trigger_request_time;
  logic [47:0] trigger_request_code;

  // Counter clears come with the CONTROL write that carries them
  logic settings_clear_link;

  assign clear_counters_link = settings_valid_link && settings_clear_link;

  sys_to_link #(.W(36)) settings_crossing (
      .valid_sys(settings_valid),
      .data_sys({clear_counters, settings_epoch_write, settings_epoch_length, settings_align_period,
                 settings_group2_enable, settings_results_enable}),
      .clk_link(clk_link),
      .rst_link(rst_link_copy[RESET_TO_LINK]),
      .tick_parity(parity_copy[2 * NUM_CRATES + 3]),
      .valid_link(settings_valid_link),
      .data_link({settings_clear_link, settings_epoch_write_link, settings_epoch_length_link,
                  settings_align_period_link, settings_group2_enable_link, settings_results_enable_link})
  );

  sys_to_link #(.W(96)) trigger_crossing (
      .valid_sys(trigger_request),
      .data_sys({trigger_request_time, trigger_request_code}),
      .clk_link(clk_link),
      .rst_link(rst_link_copy[RESET_TO_LINK]),
      .tick_parity(parity_copy[2 * NUM_CRATES + 4]),
      .valid_link(trigger_request_link),
      .data_link({trigger_request_time_link, trigger_request_code_link})
  );

  // Unit register targets
  logic                   unit_req;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_TARGETS-1:0] unit_select;
  logic                   unit_write;
  logic [15:0]            unit_addr;
  logic [31:0]            unit_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_TARGETS-1:0] unit_ack;
  logic [31:0]            unit_rdata [NUM_TARGETS];
  logic [NUM_TARGETS-1:0] unit_unmapped;

  // Trigger sequencer
  // The table read request crosses once per slot with the events of the
  // slot before, and released entries cross back one at a time.
  logic         fetch_valid_sys;
  logic [164:0] fetch_sys;
  logic         entry_valid_sys;
  logic [47:0]  entry_time_sys;
  logic [47:0]  entry_code_sys;
  logic         sequencer_ack;
  logic [31:0]  sequencer_rdata;
  logic         sequencer_unmapped;

  link_to_sys #(.W(165)) fetch_crossing (
      .clk_link(clk_link),
      .rst_link(rst_link_copy[RESET_TO_SYS]),
      .tick_parity(parity_copy[2 * NUM_CRATES + 7]),
      .valid_link(fetch_valid_link),
      .data_link(fetch_link),
      .clk_sys(clk_sys),
      .rst_sys(rst_sys_copy[RESET_TO_SYS_SIDE]),
      .valid_sys(fetch_valid_sys),
      .data_sys(fetch_sys)
  );

  trigger_sequencer sequencer (
      .clk_sys(clk_sys),
      .rst_sys(rst_sys_copy[RESET_SEQUENCER]),
      .reg_select(unit_select[TARGET_SEQUENCER]),
      .reg_req(unit_req),
      .reg_write(unit_write),
      .reg_addr(unit_addr),
      .reg_wdata(unit_wdata),
      .reg_ack(sequencer_ack),
      .reg_rdata(sequencer_rdata),
      .reg_unmapped(sequencer_unmapped),
      .clear_counters(clear_counters),
      .fetch_valid(fetch_valid_sys),
      .fetch_started(fetch_sys[164]),
      .fetch_position(fetch_sys[163:148]),
      .fetch_epoch(fetch_sys[147:108]),
      .fetch_time(fetch_sys[107:60]),
      .summary_table_sent(fetch_sys[59]),
      .summary_register_sent(fetch_sys[58]),
      .summary_table_missed(fetch_sys[57:53]),
      .summary_register_missed(fetch_sys[52:48]),
      .summary_missed_time(fetch_sys[47:0]),
      .entry_valid(entry_valid_sys),
      .entry_time(entry_time_sys),
      .entry_code(entry_code_sys)
  );

  sys_to_link #(.W(96)) table_crossing (
      .valid_sys(entry_valid_sys),
      .data_sys({entry_time_sys, entry_code_sys}),
      .clk_link(clk_link),
      .rst_link(rst_link_copy[RESET_TO_LINK]),
      .tick_parity(parity_copy[2 * NUM_CRATES + 8]),
      .valid_link(table_valid_link),
      .data_link({table_time_link, table_code_link})
  );

  // A unit that is not built answers every access at once as unmapped
  for (genvar t = 0; t < NUM_TARGETS; t++) begin : g_unit_absent
    if (t == TARGET_SEQUENCER) begin : g_sequencer
      assign unit_ack[t] = sequencer_ack;
      assign unit_rdata[t] = sequencer_rdata;
      assign unit_unmapped[t] = sequencer_unmapped;
    end else if (t != TARGET_MERGE && t != TARGET_HISTORY && t != TARGET_MDIO
                 && t != TARGET_MONITOR && t != TARGET_UPSTREAM && t != TARGET_CLOCKS) begin : g_absent
      always_ff @(posedge clk_sys)
        unit_ack[t] <= unit_select[t] && unit_req;
      assign unit_rdata[t] = '0;
      assign unit_unmapped[t] = 1'b1;
    end else if (t == TARGET_MERGE) begin : g_merge
      assign unit_ack[t] = 1'b0;
      assign unit_rdata[t] = '0;
      assign unit_unmapped[t] = 1'b0;
    end
  end

  // Frame history
  // History triggers: TRIG_FIRE writes and table entries as they leave
  // for clk_link. A table entry wins a cycle shared with a register trigger.
  logic        history_trigger_valid;
  logic [31:0] history_trigger_code;

  assign history_trigger_valid = trigger_request || entry_valid_sys;
  assign history_trigger_code = entry_valid_sys ? entry_code_sys[31:0] : trigger_request_code[31:0];

  history_capture history (
      .clk_sys(clk_sys),
      .rst_sys(rst_sys_copy[RESET_HISTORY]),
      .time_tick(time_tick_sys[42:0]),
      .result_valid(result_valid_sys),
      .result_group(result_group_sys),
      .result_epoch(result_epoch_sys),
      .result_payload(result_payload_sys),
      .merged_valid(merged_valid_sys),
      .merged_group(merged_group_sys),
      .merged_send(merged_send_sys),
      .merged_frame(merged_frame_sys),
      .trigger_valid(history_trigger_valid),
      .trigger_code(history_trigger_code),
      .clear_counters(clear_counters),
      .reg_select(unit_select[TARGET_HISTORY]),
      .reg_req(unit_req),
      .reg_write(unit_write),
      .reg_addr(unit_addr),
      .reg_wdata(unit_wdata),
      .reg_ack(unit_ack[TARGET_HISTORY]),
      .reg_rdata(unit_rdata[TARGET_HISTORY]),
      .reg_unmapped(unit_unmapped[TARGET_HISTORY])
  );

  // Link monitor
  // The parent link's status and events pass one register copy on the way
  // from the upstream port, as the crate ports' do.
  logic [MONITOR_LINKS-1:0] links_up;

  replica_register #(.W($bits(link_report_t) + $bits(link_event_t))) upstream_report_copy (
      .clk(clk_link),
      .d({upstream_report, upstream_events}),
      .q({link_report[PARENT_LINK], link_events[PARENT_LINK]})
  );

  link_monitor monitor (
      .clk_sys(clk_sys),
      .rst_sys(rst_sys_copy[RESET_MONITOR_SIDE]),
      .clk_link(clk_link),
      .rst_link_ahead(rst_link_ahead[AHEAD_MONITOR +: MONITOR_LINKS]),
      .rst_link_set(rst_link_set[AHEAD_MONITOR +: MONITOR_LINKS]),
      .tick_parity(parity_copy[PARITY_MONITOR +: MONITOR_LINKS + 1]),
      .link_report(link_report),
      .link_events(link_events),
      .link_config_update(link_config_update),
      .link_config(link_config),
      .results_enable(settings_results_enable),
      .group2_enable(settings_group2_enable),
      .clear_counters(clear_counters),
      .time_tick(time_tick_sys),
      .links_up(links_up),
      .reg_select(unit_select[TARGET_MONITOR]),
      .reg_req(unit_req),
      .reg_write(unit_write),
      .reg_addr(unit_addr),
      .reg_wdata(unit_wdata),
      .reg_ack(unit_ack[TARGET_MONITOR]),
      .reg_rdata(unit_rdata[TARGET_MONITOR]),
      .reg_unmapped(unit_unmapped[TARGET_MONITOR])
  );

  // Upstream port
  /* verilator lint_off UNUSEDSIGNAL */
  logic        upstream_up;
  /* verilator lint_on UNUSEDSIGNAL */

  upstream_port upstream (
      .clk_link(clk_link),
      .rst_link(rst_link_copy[RESET_UPSTREAM]),
      .rst_link_crate_side(rst_link_copy[RESET_UPSTREAM_CRATE]),
      .eclk(eclk_right),
      .io_reset(io_reset),
      .clk_sys(clk_sys),
      .rst_sys(rst_sys_copy[RESET_REGS_SIDE]),
      .tick_parity(parity_copy[PARITY_UPSTREAM +: 5]),
      .clear_counters_link(clear_counters_link),
      .eclk_parent(eclk_parent),
      .clk_parent(clk_parent),
      .rst_parent(rst_parent),
      .parent_gear_reset(parent_gear_reset),
      .phase_checking(parent_phase_checking),
      .fifo_starting(parent_fifo_starting),
      .phase_stable(parent_phase_stable),
      .coincidence(parent_coincidence),
      .residual_valid(parent_residual_valid),
      .nulled(parent_nulled),
      .residual_ps(parent_residual_ps),
      .prxd_pad(up_prxd),
      .ptxd_pad(up_ptxd),
      .time_info(time_info),
      .offset_valid(upstream_offset_valid),
      .offset_delta(upstream_offset_delta),
      .offset_fraction(upstream_offset_fraction),
      .offset_boundary_slot(upstream_offset_boundary_slot),
      .up(upstream_up),
      .reg_select(unit_select[TARGET_UPSTREAM]),
      .reg_req(unit_req),
      .reg_write(unit_write),
      .reg_addr(unit_addr),
      .reg_wdata(unit_wdata),
      .reg_ack(unit_ack[TARGET_UPSTREAM]),
      .reg_rdata(unit_rdata[TARGET_UPSTREAM]),
      .reg_unmapped(unit_unmapped[TARGET_UPSTREAM]),
      .report(upstream_report),
      .events(upstream_events)
  );

  // Clock and loss registers
  clock_registers clock_target (
      .clk_sys(clk_sys),
      .rst_sys(rst_sys_copy[RESET_REGS_SIDE]),
      .reg_select(unit_select[TARGET_CLOCKS]),
      .reg_req(unit_req),
      .reg_write(unit_write),
      .reg_addr(unit_addr),
      .reg_wdata(unit_wdata),
      .reg_ack(unit_ack[TARGET_CLOCKS]),
      .reg_rdata(unit_rdata[TARGET_CLOCKS]),
      .reg_unmapped(unit_unmapped[TARGET_CLOCKS]),
      .clear_counters(clear_counters),
      .main_locked(main_locked),
      .parent_locked(parent_locked),
      .parent_lost(parent_lost),
      .phase_corrected(phase_corrected),
      .phase_fault(phase_fault),
      .main_restart(main_restart),
      .cleaner_lock(cleaner_lock),
      .cleaner_holdover(cleaner_holdover),
      .parent_present(parent_present),
      .cleaner_select(cleaner_select),
      .nulled(parent_nulled),
      .phase_stable(parent_phase_stable_level)
  );

  // Registers
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_unmapped;
  logic        reg_timeout;

  logic [15:0] host_malformed_count;
  logic [15:0] host_fcs_error_count;
  logic [15:0] host_overflow_count;

  hub_regs registers (
      .clk_sys(clk_sys),
      .rst_sys(rst_sys_copy[RESET_REGS_SIDE]),
      .reg_req(reg_req),
      .reg_write(reg_write),
      .reg_addr(reg_addr),
      .reg_wdata(reg_wdata),
      .reg_ack(reg_ack),
      .reg_rdata(reg_rdata),
      .reg_unmapped(reg_unmapped),
      .reg_timeout(reg_timeout),
      .merge_select(merge_select),
      .merge_req(merge_req),
      .merge_write(merge_write),
      .merge_addr(merge_addr),
      .merge_wdata(merge_wdata),
      .merge_ack(merge_ack),
      .merge_rdata(merge_rdata),
      .merge_unmapped(merge_unmapped),
      .unit_select(unit_select),
      .unit_req(unit_req),
      .unit_write(unit_write),
      .unit_addr(unit_addr),
      .unit_wdata(unit_wdata),
      .unit_ack(unit_ack),
      .unit_rdata(unit_rdata),
      .unit_unmapped(unit_unmapped),
      .main_locked(main_locked),
      .parent_locked(parent_locked),
      .phase_corrected(phase_corrected),
      .phase_fault(phase_fault),
      .parent_lost(parent_lost),
      .parity_lost_link(parity_lost_link),
      .link_running(time_running),
      .cleaner_lock(cleaner_lock),
      .cleaner_holdover(cleaner_holdover),
      .time_tick_sys(time_tick_sys),
      .released_epoch(released_epoch[31:0]),
      .host_malformed_count(host_malformed_count),
      .host_fcs_error_count(host_fcs_error_count),
      .host_overflow_count(host_overflow_count),
      .links_up(links_up),
      .settings_valid(settings_valid),
      .settings_epoch_write(settings_epoch_write),
      .settings_epoch_length(settings_epoch_length),
      .settings_align_period(settings_align_period),
      .settings_results_enable(settings_results_enable),
      .settings_group2_enable(settings_group2_enable),
      .trigger_request(trigger_request),
      .trigger_request_time(trigger_request_time),
      .trigger_request_code(trigger_request_code),
      .clear_counters(clear_counters)
  );

  // Host port
  logic phy_mdio_out;
  logic phy_mdio_oe;

  assign phy_mdio = phy_mdio_oe ? phy_mdio_out : 1'bz;

  host_port #(
      .PHY_RESET_CYCLES(PHY_RESET_CYCLES)
  ) host (
      .clk_rgmii_rx(clk_rgmii_rx),
      .rst_rgmii_rx_ahead(rst_rgmii_rx_ahead),
      .rst_rgmii_rx_set(rst_rgmii_rx_set),
      .clk_sys(clk_sys),
      .rst_sys(rst_sys_copy[RESET_HOST_SIDE]),
      .clk_link(clk_link),
      .rst_link(rst_link_copy[RESET_HOST]),
      .rgmii_rx_ctl(rgmii_rx_ctl),
      .rgmii_rxd(rgmii_rxd),
      .rgmii_txc(rgmii_txc),
      .rgmii_tx_ctl(rgmii_tx_ctl),
      .rgmii_txd(rgmii_txd),
      .phy_mdc(phy_mdc),
      .phy_mdio_in(phy_mdio),
      .phy_mdio_out(phy_mdio_out),
      .phy_mdio_oe(phy_mdio_oe),
      .phy_reset_n(phy_reset_n),
      .phy_int_n(phy_int_n),
      .reg_req(reg_req),
      .reg_write(reg_write),
      .reg_addr(reg_addr),
      .reg_wdata(reg_wdata),
      .reg_ack(reg_ack),
      .reg_rdata(reg_rdata),
      .reg_unmapped(reg_unmapped),
      .reg_timeout(reg_timeout),
      .clear_counters(clear_counters),
      .mdio_reg_select(unit_select[TARGET_MDIO]),
      .mdio_reg_req(unit_req),
      .mdio_reg_write(unit_write),
      .mdio_reg_addr(unit_addr),
      .mdio_reg_wdata(unit_wdata),
      .mdio_reg_ack(unit_ack[TARGET_MDIO]),
      .mdio_reg_rdata(unit_rdata[TARGET_MDIO]),
      .mdio_reg_unmapped(unit_unmapped[TARGET_MDIO]),
      .malformed_count(host_malformed_count),
      .fcs_error_count(host_fcs_error_count),
      .overflow_count(host_overflow_count)
  );

  // Status LEDs: running, phase fault, any crate link up, parent clock lost
  logic       any_link_up;
  logic [1:0] any_link_up_sync;

  logic [NUM_CRATES-1:0] link_up;

  // Each report is copied whole before its up flag is taken, because
  // Icarus stops on a member select of an array element here.
  for (genvar c = 0; c < NUM_CRATES; c++) begin : g_link_up
    /* verilator lint_off UNUSEDSIGNAL */
    link_report_t report_copy;
    /* verilator lint_on UNUSEDSIGNAL */
    assign report_copy = link_report[c];
    assign link_up[c] = report_copy.up;
  end

  always_ff @(posedge clk_link)
    any_link_up <= |link_up;

  always_ff @(posedge clk_sys) begin
    any_link_up_sync <= {any_link_up_sync[0], any_link_up};
    led <= {parent_lost, any_link_up_sync[1], phase_fault, main_locked && !rst_sys_copy[RESET_TOP]};
  end

endmodule

`default_nettype wire
