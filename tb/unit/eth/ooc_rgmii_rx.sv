// ============================================================================
// ooc_rgmii_rx.sv
// RGMII receive path on its board pins, for place and route
// ============================================================================
module ooc_rgmii_rx (
  input  logic       eth_osc,
  input  logic       rgmii_rxc,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  input  logic       mdio,
  output logic       phy_reset_n
);
  // ==========================================================================
  // Ethernet PLL as on the board
  // ==========================================================================
  logic eth_clk, eth_lock, eth_reset;
  logic [5:0] pll_spare;

  (* BEL = "X1/Y4/EHXPLL_UL",
     FREQUENCY_PIN_CLKI = "125", FREQUENCY_PIN_CLKOP = "125" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (1),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (4),
    .CLKOP_CPHASE  (3),
    .CLKOP_FPHASE  (0)
  ) eth_pll (
    .CLKI         (eth_osc),
    .CLKFB        (eth_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (eth_clk),
    .CLKOS        (pll_spare[0]),
    .CLKOS2       (pll_spare[1]),
    .CLKOS3       (pll_spare[2]),
    .LOCK         (eth_lock),
    .INTLOCK      (pll_spare[3]),
    .REFCLK       (pll_spare[4]),
    .CLKINTFB     (pll_spare[5])
  );

  sf_reset_sync eth_reset_sync (
    .clk       (eth_clk),
    .reset_in  (!eth_lock),
    .reset_out (eth_reset)
  );

  // ==========================================================================
  // Receive MAC and FIFO
  // ==========================================================================
  // The reader takes frames whenever mdio is high, and the read data is
  // folded into one pin, so synthesis keeps the whole FIFO.
  logic       frame_ready, read_next, frame_taken;
  logic [7:0] read_data;
  logic [1:0] mdio_meta;
  logic       fold;

  sf_eth_rx receive_mac (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .clk          (eth_clk),
    .reset        (eth_reset),
    .frame_ready  (frame_ready),
    .read_next    (read_next),
    .read_data    (read_data),
    .frame_taken  (frame_taken)
  );

  always_ff @(posedge eth_clk) begin
    mdio_meta   <= {mdio_meta[0], mdio};
    read_next   <= mdio_meta[1] && frame_ready;
    frame_taken <= mdio_meta[1] && !frame_ready && read_next;
    fold        <= ^read_data;
    phy_reset_n <= fold;
  end

endmodule
