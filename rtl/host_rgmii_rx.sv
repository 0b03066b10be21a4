// RGMII receive capture, one byte per clk_rgmii_rx cycle
`default_nettype none
module host_rgmii_rx (
  input  logic       clk_rgmii_rx,
  input  logic       rst_rgmii_rx,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rx_valid,
  output logic       rx_error,
  output logic [7:0] rx_data
);

  // The PHY delays rgmii_rxc internally (RGMII-ID), so the data arrives
  // centred on the clock edges. DELAYG in SCLK_CENTERED mode matches the
  // clock's insertion from its PCLK pin. DEL_VALUE must stay "DELAY0",
  // because nextpnr takes any other value as the tap count instead of the
  // mode's preset. Q0 holds the rising-edge sample and Q1 the falling-edge
  // sample that follows it.
  wire [4:0] pins = {rgmii_rx_ctl, rgmii_rxd};
  wire [4:0] delayed, rise, fall;

  for (genvar i = 0; i < 5; i++) begin : capture
    DELAYG #(.DEL_MODE("SCLK_CENTERED"), .DEL_VALUE("DELAY0")) delay (
      .A(pins[i]),
      .Z(delayed[i])
    );

    IDDRX1F iddr (
      .D   (delayed[i]),
      .SCLK(clk_rgmii_rx),
      .RST (1'b0),
      .Q0  (rise[i]),
      .Q1  (fall[i])
    );
  end

  always_ff @(posedge clk_rgmii_rx) begin
    rx_data <= {fall[3:0], rise[3:0]};
    if (rst_rgmii_rx) begin
      rx_valid <= 1'b0;
      rx_error <= 1'b0;
    end else begin
      rx_valid <= rise[4];
      rx_error <= rise[4] ^ fall[4];
    end
  end

endmodule

`default_nettype wire
