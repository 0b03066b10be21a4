# Clocks of the host port alone, a third above their rates
FREQUENCY PORT "clk_rgmii_rx" 166.7 MHz;
FREQUENCY PORT "clk_link" 166.7 MHz;
FREQUENCY PORT "clk_sys" 83.3 MHz;
