// Ethernet host port: UDP register access and ARP over an RGMII PHY.
// Frames are parsed on clk_rgmii_rx and only good ARP requests and register
// requests cross to clk_sys, through a store-and-forward FIFO. The executor
// runs each request on the register bus and writes the reply into a second
// FIFO, which the transmitter sends on clk_link with preamble and FCS.
`default_nettype none
module host_port
  import host_eth_pkg::*;
#(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_50_54_48_44_01,
  parameter logic [31:0] IP_ADDRESS  = 32'hC0_A8_01_0A,
  parameter int          PHY_RESET_CYCLES = 625_000
) (
  input  logic        clk_rgmii_rx,
  input  logic        rst_rgmii_rx_ahead,
  input  logic        rst_rgmii_rx_set,
  input  logic        clk_sys,
  input  logic        rst_sys,
  input  logic        clk_link,
  input  logic        rst_link,

  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output wire  [3:0]  rgmii_txd,

  output logic        phy_mdc,
  input  logic        phy_mdio_in,
  output logic        phy_mdio_out,
  output logic        phy_mdio_oe,
  output logic        phy_reset_n,
  input  logic        phy_int_n,

  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_unmapped,
  input  logic        reg_timeout,

  input  logic        clear_counters,

  input  logic        mdio_reg_select,
  input  logic        mdio_reg_req,
  input  logic        mdio_reg_write,
  input  logic [15:0] mdio_reg_addr,
  input  logic [31:0] mdio_reg_wdata,
  output logic        mdio_reg_ack,
  output logic [31:0] mdio_reg_rdata,
  output logic        mdio_reg_unmapped,

  output logic [15:0] malformed_count,
  output logic [15:0] fcs_error_count,
  output logic [15:0] overflow_count
);

  // Receive release flops
  // The receive reset comes a cycle ahead with its set, and each block has
  // a release flop of its own beside it. The clock block lies far from the
  // port, and one shared flop left too little of the RXC period for the
  // parser's reset logic.
  logic receive_reset, parser_reset, fifo_reset;

  replica_reset receive_release (.clk(clk_rgmii_rx), .set(rst_rgmii_rx_set), .d(rst_rgmii_rx_ahead), .q(receive_reset));
  replica_reset parser_release (.clk(clk_rgmii_rx), .set(rst_rgmii_rx_set), .d(rst_rgmii_rx_ahead), .q(parser_reset));
  replica_reset fifo_release (.clk(clk_rgmii_rx), .set(rst_rgmii_rx_set), .d(rst_rgmii_rx_ahead), .q(fifo_reset));

  // Receive
  logic       rx_valid, rx_error;
  logic [7:0] rx_data;

  host_rgmii_rx rgmii_rx (
    .clk_rgmii_rx, .rst_rgmii_rx(receive_reset), .rgmii_rx_ctl, .rgmii_rxd,
    .rx_valid, .rx_error, .rx_data
  );

  logic       parse_write, parse_commit, parse_kind, parse_discard;
  logic [7:0] parse_data;
  logic       fcs_error_event, malformed_event;

  host_rx_parser #(
    .MAC_ADDRESS(MAC_ADDRESS),
    .IP_ADDRESS (IP_ADDRESS)
  ) parser (
    .clk_rgmii_rx, .rst_rgmii_rx(parser_reset), .rx_valid, .rx_error, .rx_data,
    .write_enable(parse_write),
    .write_data  (parse_data),
    .commit      (parse_commit),
    .commit_kind (parse_kind),
    .discard     (parse_discard),
    .fcs_error_event,
    .malformed_event
  );

  // Receive crossing to clk_sys
  logic       rx_clear, rx_overflow_event, rx_clearing;
  logic       rx_frame_ready, rx_frame_kind, rx_read_enable, rx_last;
  logic [7:0] rx_read_data;
  logic [11:0] rx_free;

  host_packet_fifo #(
    .ADDRESS_WIDTH(11),
    .KIND_WIDTH(1)
  ) receive_fifo (
    .write_clk     (clk_rgmii_rx),
    .write_reset   (fifo_reset),
    .write_enable  (parse_write),
    .write_data    (parse_data),
    .commit        (parse_commit),
    .commit_kind   (parse_kind),
    .discard       (parse_discard),
    .commit_dropped(rx_overflow_event),
    .write_free    (rx_free),
    .write_clear   (rx_clear),
    .read_clk      (clk_sys),
    .read_reset    (rst_sys),
    .read_clearing (rx_clearing),
    .frame_ready   (rx_frame_ready),
    .frame_kind    (rx_frame_kind),
    .read_enable   (rx_read_enable),
    .read_data     (rx_read_data),
    .read_last     (rx_last)
  );

  // Drop counters
  host_event_counter malformed_counter (
    .source_clk(clk_rgmii_rx), .source_clear(rx_clear), .source_event(malformed_event),
    .clk_sys, .rst_sys, .clear_counters, .hold(rx_clearing), .count(malformed_count)
  );

  host_event_counter fcs_error_counter (
    .source_clk(clk_rgmii_rx), .source_clear(rx_clear), .source_event(fcs_error_event),
    .clk_sys, .rst_sys, .clear_counters, .hold(rx_clearing), .count(fcs_error_count)
  );

  host_event_counter overflow_counter (
    .source_clk(clk_rgmii_rx), .source_clear(rx_clear), .source_event(rx_overflow_event),
    .clk_sys, .rst_sys, .clear_counters, .hold(rx_clearing), .count(overflow_count)
  );

  // Register execution
  logic       tx_write, tx_commit, tx_clear;
  logic [7:0] tx_write_data;
  logic [11:0] tx_free;

  host_executor #(
    .MAC_ADDRESS(MAC_ADDRESS),
    .IP_ADDRESS (IP_ADDRESS)
  ) executor (
    .clk_sys, .rst_sys,
    .rx_frame_ready, .rx_frame_kind, .rx_read_enable, .rx_read_data,
    .tx_write_enable(tx_write),
    .tx_write_data,
    .tx_commit,
    .tx_write_free  (tx_free),
    .tx_clearing    (tx_clear),
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_unmapped,
    .reg_timeout
  );

  // Reply crossing to clk_link
  logic       tx_frame_ready, tx_read_enable, tx_last, tx_dropped, tx_clearing;
  logic [7:0] tx_read_data;
  logic       tx_frame_kind;

  host_packet_fifo #(
    .ADDRESS_WIDTH(11),
    .KIND_WIDTH(1)
  ) transmit_fifo (
    .write_clk     (clk_sys),
    .write_reset   (rst_sys),
    .write_enable  (tx_write),
    .write_data    (tx_write_data),
    .commit        (tx_commit),
    .commit_kind   (1'b0),
    .discard       (1'b0),
    .commit_dropped(tx_dropped),
    .write_free    (tx_free),
    .write_clear   (tx_clear),
    .read_clk      (clk_link),
    .read_reset    (rst_link),
    .read_clearing (tx_clearing),
    .frame_ready   (tx_frame_ready),
    .frame_kind    (tx_frame_kind),
    .read_enable   (tx_read_enable),
    .read_data     (tx_read_data),
    .read_last     (tx_last)
  );

  host_rgmii_tx rgmii_tx (
    .clk_link, .rst_link,
    .frame_ready(tx_frame_ready),
    .read_enable(tx_read_enable),
    .read_data  (tx_read_data),
    .read_last  (tx_last),
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd
  );

  // PHY management
  mdio_master mdio (
    .clk_sys, .rst_sys, .clear_counters,
    .reg_select  (mdio_reg_select),
    .reg_req     (mdio_reg_req),
    .reg_write   (mdio_reg_write),
    .reg_addr    (mdio_reg_addr),
    .reg_wdata   (mdio_reg_wdata),
    .reg_ack     (mdio_reg_ack),
    .reg_rdata   (mdio_reg_rdata),
    .reg_unmapped(mdio_reg_unmapped),
    .mdc         (phy_mdc),
    .mdio_out    (phy_mdio_out),
    .mdio_oe     (phy_mdio_oe),
    .mdio_in     (phy_mdio_in)
  );

  logic [$clog2(PHY_RESET_CYCLES + 1)-1:0] phy_reset_timer;

  // Kept for later use
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{phy_int_n, rx_free, rx_last, tx_dropped, tx_clearing, tx_frame_kind};
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      phy_reset_timer <= '0;
      phy_reset_n     <= 1'b0;
    end else if (phy_reset_timer != ($bits(phy_reset_timer))'(PHY_RESET_CYCLES)) begin
      phy_reset_timer <= phy_reset_timer + 1'b1;
    end else begin
      phy_reset_n <= 1'b1;
    end
  end

endmodule

`default_nettype wire
