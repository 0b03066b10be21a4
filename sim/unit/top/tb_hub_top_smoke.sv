// Start-up of the whole hub with both divider phases: forwarded clocks run
// and the time base counts
`timescale 1ps/1ps

module tb_hub_top_smoke;

  logic clk_ref = 1'b0;
  logic rgmii_rxc = 1'b0;
  always #4000 clk_ref = ~clk_ref;
  always #4000 rgmii_rxc = ~rgmii_rxc;

  logic [7:0] crate_fclk, crate_txd;
  logic       up_ptxd, rgmii_txc, rgmii_tx_ctl, phy_mdc, phy_reset_n, cleaner_select;
  logic [3:0] rgmii_txd, led;
  wire        phy_mdio;

  pullup (phy_mdio);

  hub_top dut (
      .clk_ref(clk_ref), .crate_fclk(crate_fclk), .crate_txd(crate_txd), .crate_rxd(8'h00),
      .up_pclk(clk_ref), .up_prxd(1'b0), .up_ptxd(up_ptxd),
      .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
      .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0),
      .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_reset_n(phy_reset_n), .phy_int_n(1'b1),
      .cleaner_lock(1'b1), .cleaner_holdover(1'b0), .cleaner_select(cleaner_select), .led(led));

  int errors = 0;
  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  // Forwarded clock period and high time on every port
  longint fclk_last [8];
  longint fclk_period [8];
  longint fclk_high [8];
  for (genvar c = 0; c < 8; c++) begin : g_fclk
    always @(posedge crate_fclk[c]) begin
      if (fclk_last[c] > 0)
        fclk_period[c] = $time - fclk_last[c];
      fclk_last[c] = $time;
    end
    always @(negedge crate_fclk[c])
      if (fclk_last[c] > 0)
        fclk_high[c] = $time - fclk_last[c];
  end

  initial begin
    for (int c = 0; c < 8; c++) begin
      fclk_last[c] = 0;
      fclk_period[c] = 0;
      fclk_high[c] = 0;
    end
    wait (dut.rst_sys === 1'b0 && dut.rst_link === 1'b0);
    $display("domains out of reset at %0d ns, phase corrected %0b, fault %0b", $time / 1000,
             dut.phase_corrected, dut.phase_fault);
    #20000000;
    $display("time base at tick %0d, slot %0d", dut.time_info.tick, dut.time_info.slot);
    check(dut.time_info.tick > 2000, "time base counting");
    check(dut.phase_fault === 1'b0, "no start-up fault");
    for (int c = 0; c < 8; c++) begin
      check(fclk_period[c] == 8000, $sformatf("crate %0d forwarded clock period %0d ps", c, fclk_period[c]));
      check(fclk_high[c] == 4000, $sformatf("crate %0d forwarded clock high for %0d ps", c, fclk_high[c]));
    end
    // The parent's clock is there but its data line is idle, so the
    // cleaner takes the parent clock and nothing is sent upward
    check(up_ptxd === 1'b0 && cleaner_select === 1'b1, "upstream outputs with a silent parent");
    check(led[0] === 1'b1, "running LED");
    if (errors == 0)
      $display("PASS tb_hub_top_smoke");
    else
      $display("FAIL tb_hub_top_smoke: %0d errors", errors);
    $finish;
  end

  initial begin
    #60ms;
    $display("FAIL tb_hub_top_smoke: time-out");
    $finish;
  end

endmodule
