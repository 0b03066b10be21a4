# Timing hub pins and clocks, LFE5U-85F-8BG756C

# Clocks
FREQUENCY PORT "clk_ref" 125 MHZ;
FREQUENCY PORT "up_pclk" 125 MHZ;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;

# Reference clock, LLC PLL input pair (bank 6)
LOCATE COMP "clk_ref" SITE "AD1";
IOBUF PORT "clk_ref" IO_TYPE=LVDS;

# Upstream link (bank 2), parent clock on the URC PLL input pair
LOCATE COMP "up_pclk" SITE "C28";
LOCATE COMP "up_ptxd" SITE "D29";
LOCATE COMP "up_prxd" SITE "F29";
IOBUF PORT "up_pclk" IO_TYPE=LVDS;
IOBUF PORT "up_ptxd" IO_TYPE=LVDS;
IOBUF PORT "up_prxd" IO_TYPE=LVDS;

# Crate 0 (bank 7)
LOCATE COMP "crate_fclk[0]" SITE "H2";
LOCATE COMP "crate_txd[0]" SITE "K2";
LOCATE COMP "crate_rxd[0]" SITE "J3";
IOBUF PORT "crate_fclk[0]" IO_TYPE=LVDS;
IOBUF PORT "crate_txd[0]" IO_TYPE=LVDS;
IOBUF PORT "crate_rxd[0]" IO_TYPE=LVDS;

# Crate 1 (bank 7)
LOCATE COMP "crate_fclk[1]" SITE "K6";
LOCATE COMP "crate_txd[1]" SITE "N3";
LOCATE COMP "crate_rxd[1]" SITE "K7";
IOBUF PORT "crate_fclk[1]" IO_TYPE=LVDS;
IOBUF PORT "crate_txd[1]" IO_TYPE=LVDS;
IOBUF PORT "crate_rxd[1]" IO_TYPE=LVDS;

# Crate 2 (bank 6)
LOCATE COMP "crate_fclk[2]" SITE "R6";
LOCATE COMP "crate_txd[2]" SITE "R4";
LOCATE COMP "crate_rxd[2]" SITE "U6";
IOBUF PORT "crate_fclk[2]" IO_TYPE=LVDS;
IOBUF PORT "crate_txd[2]" IO_TYPE=LVDS;
IOBUF PORT "crate_rxd[2]" IO_TYPE=LVDS;

# Crate 3 (bank 6)
LOCATE COMP "crate_fclk[3]" SITE "N1";
LOCATE COMP "crate_txd[3]" SITE "R1";
LOCATE COMP "crate_rxd[3]" SITE "U2";
IOBUF PORT "crate_fclk[3]" IO_TYPE=LVDS;
IOBUF PORT "crate_txd[3]" IO_TYPE=LVDS;
IOBUF PORT "crate_rxd[3]" IO_TYPE=LVDS;

# Crate 4 (bank 2)
LOCATE COMP "crate_fclk[4]" SITE "H31";
LOCATE COMP "crate_txd[4]" SITE "K31";
LOCATE COMP "crate_rxd[4]" SITE "J30";
IOBUF PORT "crate_fclk[4]" IO_TYPE=LVDS;
IOBUF PORT "crate_txd[4]" IO_TYPE=LVDS;
IOBUF PORT "crate_rxd[4]" IO_TYPE=LVDS;

# Crate 5 (bank 2)
LOCATE COMP "crate_fclk[5]" SITE "K27";
LOCATE COMP "crate_txd[5]" SITE "N30";
LOCATE COMP "crate_rxd[5]" SITE "K28";
IOBUF PORT "crate_fclk[5]" IO_TYPE=LVDS;
IOBUF PORT "crate_txd[5]" IO_TYPE=LVDS;
IOBUF PORT "crate_rxd[5]" IO_TYPE=LVDS;

# Crate 6 (bank 3)
LOCATE COMP "crate_fclk[6]" SITE "R27";
LOCATE COMP "crate_txd[6]" SITE "R29";
LOCATE COMP "crate_rxd[6]" SITE "U27";
IOBUF PORT "crate_fclk[6]" IO_TYPE=LVDS;
IOBUF PORT "crate_txd[6]" IO_TYPE=LVDS;
IOBUF PORT "crate_rxd[6]" IO_TYPE=LVDS;

# Crate 7 (bank 3)
LOCATE COMP "crate_fclk[7]" SITE "N32";
LOCATE COMP "crate_txd[7]" SITE "R32";
LOCATE COMP "crate_rxd[7]" SITE "U31";
IOBUF PORT "crate_fclk[7]" IO_TYPE=LVDS;
IOBUF PORT "crate_txd[7]" IO_TYPE=LVDS;
IOBUF PORT "crate_rxd[7]" IO_TYPE=LVDS;

# RGMII and PHY management (bank 0, 2.5 V)
LOCATE COMP "rgmii_rxc" SITE "C17";
LOCATE COMP "rgmii_rx_ctl" SITE "D17";
LOCATE COMP "rgmii_rxd[0]" SITE "A17";
LOCATE COMP "rgmii_rxd[1]" SITE "B17";
LOCATE COMP "rgmii_rxd[2]" SITE "B16";
LOCATE COMP "rgmii_rxd[3]" SITE "A16";
LOCATE COMP "rgmii_txc" SITE "D16";
LOCATE COMP "rgmii_tx_ctl" SITE "C16";
LOCATE COMP "rgmii_txd[0]" SITE "F16";
LOCATE COMP "rgmii_txd[1]" SITE "E16";
LOCATE COMP "rgmii_txd[2]" SITE "C15";
LOCATE COMP "rgmii_txd[3]" SITE "A15";
LOCATE COMP "phy_mdc" SITE "F15";
LOCATE COMP "phy_mdio" SITE "D15";
LOCATE COMP "phy_reset_n" SITE "B14";
LOCATE COMP "phy_int_n" SITE "A14";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS25;
IOBUF PORT "phy_int_n" IO_TYPE=LVCMOS25 PULLMODE=UP;

# Jitter cleaner and LEDs (bank 1, 3.3 V)
LOCATE COMP "cleaner_lock" SITE "A19";
LOCATE COMP "cleaner_holdover" SITE "B19";
LOCATE COMP "cleaner_select" SITE "C19";
LOCATE COMP "led[0]" SITE "A20";
LOCATE COMP "led[1]" SITE "C20";
LOCATE COMP "led[2]" SITE "D20";
LOCATE COMP "led[3]" SITE "F20";
IOBUF PORT "cleaner_lock" IO_TYPE=LVCMOS33;
IOBUF PORT "cleaner_holdover" IO_TYPE=LVCMOS33;
IOBUF PORT "cleaner_select" IO_TYPE=LVCMOS33;
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
