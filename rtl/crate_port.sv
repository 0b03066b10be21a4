// Crate link port: I/O primitives and boundary registers around link_port_core
// The hierarchy is kept through synthesis. Flattened, the eight ports' logic
// that follows the shared time base is merged into one copy, which then
// drives all eight ports across the die.
`default_nettype none
(* keep_hierarchy *)
module crate_port
  import hub_pkg::*;
(
  input  logic         eclk,
  input  logic         clk_link,
  input  logic         rst_link_ahead,
  input  logic         rst_link_set,
  input  logic         io_reset,

  input  logic         rxd_pad,
  output logic         txd_pad,
  output logic         fclk_pad,

  input  port_time_t   port_time,
  input  logic         trigger_valid,
  input  logic [47:0]  trigger_time,
  input  logic [47:0]  trigger_code,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   port_index,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         merged_valid,
  input  logic         merged_group,
  input  logic [95:0]  merged_frame,

  output logic         result_valid,
  output logic         result_group,
  output logic [47:0]  result_epoch,
  output logic [47:0]  result_payload,

  input  link_config_t link_config,
  input  logic         clear_counters,
  output link_report_t report,
  output link_event_t  events
);

  // Primitive latencies assumed until the behavioural models state them.
  // IDDRX2F: bits at its input during tick t are on Q0 to Q3 in tick t + 1.
  // ODDRX2F: D0 to D3 held during tick t leave the pin in tick t + 2.
  // DELAYF: a MOVE or LOADN asserted in tick t changes the sample from tick t + 1.
  // DIRECTION low adds delay.
  localparam int IDDR_LATENCY_TICKS  = 1;
  localparam int ODDR_LATENCY_TICKS  = 2;
  localparam int DELAYF_EFFECT_TICKS = 1;
  localparam logic DELAYF_DIRECTION_UP = 1'b0;

  logic [3:0] rx_word;
  logic [3:0] tx_word;
  logic       delay_loadn;
  logic       delay_move;
  logic       delay_direction;
  logic       rxd_delayed;

  // Receive
  /* verilator lint_off PINCONNECTEMPTY */
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(TAP_STATIC)) rx_delay (
    .A(rxd_pad), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
    .Z(rxd_delayed), .CFLAG()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  IDDRX2F rx_gearbox (
    .D(rxd_delayed), .SCLK(clk_link), .ECLK(eclk), .RST(io_reset), .ALIGNWD(1'b0),
    .Q0(rx_word[0]), .Q1(rx_word[1]), .Q2(rx_word[2]), .Q3(rx_word[3])
  );

  // Transmit data and forwarded clock, whose rising edge opens every tick
  ODDRX2F tx_gearbox (
    .SCLK(clk_link), .ECLK(eclk), .RST(io_reset),
    .D0(tx_word[0]), .D1(tx_word[1]), .D2(tx_word[2]), .D3(tx_word[3]), .Q(txd_pad)
  );

  ODDRX2F clock_gearbox (
    .SCLK(clk_link), .ECLK(eclk), .RST(io_reset),
    .D0(1'b1), .D1(1'b1), .D2(1'b0), .D3(1'b0), .Q(fclk_pad)
  );

  // Release flops for the boundary registers and the report
  // Each block of the port has its own copy of rst_link, made here from the
  // value a tick ahead, so every copy falls on the same edge as rst_link.
  // A single copy for the whole port was placed beside its source, and its
  // route to the far blocks took 4.6 ns of the 8 ns tick.
  logic boundary_reset;
  logic report_reset;

  replica_reset boundary_release (.clk(clk_link), .set(rst_link_set), .d(rst_link_ahead), .q(boundary_reset));
  replica_reset report_release (.clk(clk_link), .set(rst_link_set), .d(rst_link_ahead), .q(report_reset));

  // Boundary registers
  // Every signal to and from the middle of the die passes one register here,
  // so the long routes run flop to flop. With the copy on the way, the port
  // runs two ticks behind the time base, and the hub's time is defined at
  // these pins.
  port_time_t   core_time;
  logic         port_trigger_valid;
  logic [47:0]  port_trigger_time;
  logic [47:0]  port_trigger_code;
  logic         port_merged_valid;
  logic         port_merged_group;
  logic [95:0]  port_merged_frame;
  link_config_t port_config;
  logic         port_clear;
  logic         core_result_valid;
  logic         core_result_group;
  logic [47:0]  core_result_epoch;
  logic [47:0]  core_result_payload;
  link_status_t core_status;
  link_event_t  core_events;

  // The merged frame is loaded only with its strobe and then serves as the
  // transmitter's hold until its plan takes it at tick 32, the tick before
  // the slot decision. Merged frames come once per slot and by tick 32, so
  // the next one never arrives before then.
  always_ff @(posedge clk_link) begin
    core_time <= port_time;
    port_trigger_time <= trigger_time;
    port_trigger_code <= trigger_code;
    if (merged_valid) begin
      port_merged_group <= merged_group;
      port_merged_frame <= merged_frame;
    end
    port_config <= link_config;
    result_group <= core_result_group;
    result_epoch <= core_result_epoch;
    result_payload <= core_result_payload;
    if (boundary_reset) begin
      port_trigger_valid <= 1'b0;
      port_merged_valid <= 1'b0;
      port_clear <= 1'b0;
      result_valid <= 1'b0;
      events <= '0;
    end else begin
      port_trigger_valid <= trigger_valid;
      port_merged_valid <= merged_valid;
      port_clear <= clear_counters;
      result_valid <= core_result_valid;
      events <= core_events;
    end
  end

  link_report reporter (.clk_link, .rst_link(report_reset), .status(core_status), .report);

  link_port_core #(
    .IDDR_LATENCY_TICKS(IDDR_LATENCY_TICKS),
    .ODDR_LATENCY_TICKS(ODDR_LATENCY_TICKS),
    .DELAYF_EFFECT_TICKS(DELAYF_EFFECT_TICKS),
    .DELAYF_DIRECTION_UP(DELAYF_DIRECTION_UP)
  ) core (
    .clk_link, .rst_link_ahead, .rst_link_set,
    .port_time(core_time), .trigger_valid(port_trigger_valid),
    .trigger_time(port_trigger_time), .trigger_code(port_trigger_code),
    .merged_valid(port_merged_valid), .merged_group(port_merged_group), .merged_frame(port_merged_frame),
    .result_valid(core_result_valid), .result_group(core_result_group), .result_epoch(core_result_epoch),
    .result_payload(core_result_payload),
    .link_config(port_config), .clear_counters(port_clear), .status(core_status), .events(core_events),
    .rx_word, .tx_word, .delay_loadn, .delay_move, .delay_direction
  );

endmodule

`default_nettype wire
