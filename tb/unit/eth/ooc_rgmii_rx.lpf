# ============================================================================
# ooc_rgmii_rx.lpf
# Pins of the RGMII receive place-and-route wrapper
# ============================================================================

# The pins of constraints/boulia_sf.lpf. The receive clock is checked at
# 167 MHz, a third above its 125 MHz, and the reader on eth_clk at 125 MHz.
LOCATE COMP "eth_osc"      SITE "A12";
LOCATE COMP "rgmii_rxc"    SITE "D13";
LOCATE COMP "rgmii_rx_ctl" SITE "D14";
LOCATE COMP "rgmii_rxd[0]" SITE "C13";
LOCATE COMP "rgmii_rxd[1]" SITE "C14";
LOCATE COMP "rgmii_rxd[2]" SITE "B13";
LOCATE COMP "rgmii_rxd[3]" SITE "B14";
LOCATE COMP "mdio"         SITE "A11";
LOCATE COMP "phy_reset_n"  SITE "C10";

IOBUF  PORT "eth_osc"      IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_rxc"    IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
IOBUF  PORT "mdio"         IO_TYPE=LVCMOS25;
IOBUF  PORT "phy_reset_n"  IO_TYPE=LVCMOS25;

FREQUENCY PORT "eth_osc"   125 MHZ;
FREQUENCY PORT "rgmii_rxc" 167 MHZ;
