// Four-state check of the hub's output pins after reset, for Icarus Verilog
`timescale 1ps/1ps

module tb_hub_four_state;

  // Run settings: microseconds checked after the last domain reset ends,
  // and the overall simulated time limit
  int check_us = 20;
  int limit_us = 400;

  logic clk_ref = 1'b0;
  logic rgmii_rxc = 1'b0;
  always #4000 clk_ref = ~clk_ref;
  always #4000 rgmii_rxc = ~rgmii_rxc;

  logic [7:0] crate_fclk, crate_txd;
  logic [7:0] crate_rxd = 8'h00;
  logic       up_ptxd, rgmii_txc, rgmii_tx_ctl, phy_mdc, phy_reset_n, cleaner_select;
  logic [3:0] rgmii_txd, led;
  wire        phy_mdio;

  // Every crate line is looped back with a 3.3 ns delay, so that the
  // receivers see 8b/10b traffic rather than a constant level
  always @(crate_txd)
    crate_rxd <= #3300 crate_txd;

  // phy_mdio is left without a pull-up, so a released pin reads z
  hub_top #(
      .LOCK_SETTLE_CYCLES(64),
      .PHY_RESET_CYCLES(256)
  ) dut (
      .clk_ref(clk_ref), .crate_fclk(crate_fclk), .crate_txd(crate_txd), .crate_rxd(crate_rxd),
      .up_pclk(1'b0), .up_prxd(1'b0), .up_ptxd(up_ptxd),
      .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
      .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0),
      .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_reset_n(phy_reset_n), .phy_int_n(1'b1),
      .cleaner_lock(1'b1), .cleaner_holdover(1'b0), .cleaner_select(cleaner_select), .led(led));

  // Outputs under check
  wire [29:0] outputs = {crate_fclk, crate_txd, up_ptxd, rgmii_txc, rgmii_tx_ctl, rgmii_txd,
                         phy_mdc, phy_reset_n, cleaner_select, led};

  function automatic string name_of(input int bit_index);
    if (bit_index >= 22) return $sformatf("crate_fclk[%0d]", bit_index - 22);
    if (bit_index >= 14) return $sformatf("crate_txd[%0d]", bit_index - 14);
    if (bit_index >= 7 && bit_index <= 10) return $sformatf("rgmii_txd[%0d]", bit_index - 7);
    if (bit_index <= 3) return $sformatf("led[%0d]", bit_index);
    case (bit_index)
      13: return "up_ptxd";
      12: return "rgmii_txc";
      11: return "rgmii_tx_ctl";
      6: return "phy_mdc";
      5: return "phy_reset_n";
      default: return "cleaner_select";
    endcase
  endfunction

  logic checking = 1'b0;
  int   errors = 0;
  int   events = 0;
  int   fclk_edges = 0;
  int   txd_edges = 0;
  int   mdio_driven = 0;
  int   mdio_released = 0;

  task automatic check_pins();
    events++;
    for (int i = 0; i < $bits(outputs); i++)
      if (outputs[i] !== 1'b0 && outputs[i] !== 1'b1) begin
        errors++;
        if (errors <= 20)
          $display("%0t ps ERROR %s is %b after reset", $time, name_of(i), outputs[i]);
      end
    if (phy_mdio === 1'bx) begin
      errors++;
      if (errors <= 20)
        $display("%0t ps ERROR phy_mdio is driven unknown after reset", $time);
    end else if (phy_mdio === 1'bz) begin
      mdio_released++;
    end else begin
      mdio_driven++;
    end
  endtask

  // Every change of a pin is checked while the window is open
  always @(outputs or phy_mdio)
    if (checking)
      check_pins();

  always @(crate_fclk)
    if (checking) fclk_edges++;
  always @(crate_txd)
    if (checking) txd_edges++;

  initial begin
    void'($value$plusargs("check_us=%d", check_us));
    void'($value$plusargs("limit_us=%d", limit_us));
    wait (dut.rst_sys === 1'b0 && dut.rst_link === 1'b0 && dut.clocks.rst_rgmii_rx === 1'b0);
    $display("domain resets released at %0d ns", $time / 1000);
    checking = 1'b1;
    check_pins();
    #(longint'(check_us) * 1000000);
    checking = 1'b0;
    $display("checked %0d us after reset, %0d pin events, %0d crate_fclk and %0d crate_txd changes",
             check_us, events, fclk_edges, txd_edges);
    $display("phy_mdio released at %0d and driven known at %0d events", mdio_released, mdio_driven);
    if (fclk_edges == 0) begin
      errors++;
      $display("ERROR crate_fclk never toggled, so the window saw no traffic");
    end
    $display("SIMTIME %0d us", $time / 1000000);
    if (errors == 0)
      $display("TEST PASS four_state");
    else
      $display("TEST FAIL four_state %0d unknown pin values", errors);
    $finish;
  end

  initial begin
    #1;
    #(longint'(limit_us) * 1000000);
    $display("SIMTIME %0d us", $time / 1000000);
    $display("TEST FAIL four_state time-out, domain resets %b %b %b", dut.rst_sys, dut.rst_link, dut.clocks.rst_rgmii_rx);
    $finish;
  end

endmodule
