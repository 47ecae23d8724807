// ============================================================================
// ooc_link.sv
// One hit link behind its PLL edge clock, for place and route
// ============================================================================
module ooc_link
  import sf_pkg::*;
(
  input  logic bc_clk,
  input  logic hit_in,
  input  logic config_in,
  output logic check_out
);
  // ==========================================================================
  // Clocks as on the board, left PLL to edge clock and divider
  // ==========================================================================
  logic pll_op, pll_lock, link_eclk, core_clk, reset;
  logic [2:0] pll_spare;

  (* FREQUENCY_PIN_CLKI = "40", FREQUENCY_PIN_CLKOP = "160" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (4),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (3),
    .CLKOP_CPHASE  (2),
    .CLKOP_FPHASE  (0)
  ) pll (
    .CLKI         (bc_clk),
    .CLKFB        (pll_op),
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
    .CLKOP        (pll_op),
    /* verilator lint_off PINCONNECTEMPTY */
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .LOCK         (pll_lock),
    .INTLOCK      (pll_spare[0]),
    .REFCLK       (pll_spare[1]),
    .CLKINTFB     (pll_spare[2])
  );

  ECLKSYNCB eclk_sync (
    .ECLKI (pll_op),
    .STOP  (1'b0),
    .ECLKO (link_eclk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) divider (
    .CLKI    (link_eclk),
    .RST     (!pll_lock),
    .ALIGNWD (1'b0),
    .CDIVX   (core_clk)
  );

  sf_reset_sync reset_sync (
    .clk       (core_clk),
    .reset_in  (!pll_lock),
    .reset_out (reset)
  );

  // ==========================================================================
  // Register inputs from one serial pin
  // ==========================================================================
  // Every setting is a register, so synthesis keeps the logic behind it.
  logic [77:0] settings;

  always_ff @(posedge core_clk) settings <= {settings[76:0], config_in};

  // ==========================================================================
  // Receiver and calibration
  // ==========================================================================
  logic         hit_valid, absent_tube, locked, range_alarm, table_done, table_error;
  logic         decoded_valid;
  logic [31:0]  hit_word, count_value;
  logic [6:0]   delay_tap;
  decoded_hit_t decoded;

  sf_hit_rx receiver (
    .clk           (core_clk),
    .reset         (reset),
    .link_eclk     (link_eclk),
    .serial_in     (hit_in),
    .train_len     (settings[6:0]),
    .hit_valid     (hit_valid),
    .hit_word      (hit_word),
    .absent_tube   (absent_tube),
    .locked        (locked),
    .delay_tap     (delay_tap),
    .range_alarm   (range_alarm),
    .counter_clear (settings[77]),
    .count_select  (settings[9:7]),
    .count_value   (count_value)
  );

  sf_calib #(
    .TUBEMAP_FILE ("tables/tubemap_0.hex"),
    .CHAMBER      (2'd0)
  ) calibration (
    .clk           (core_clk),
    .reset         (reset),
    .hit_valid     (hit_valid),
    .hit_word      (hit_word),
    .link_offset   (settings[21:10]),
    .rs_offset     (settings[33:22]),
    .configure     (settings[34]),
    .table_write   (settings[35]),
    .table_address (settings[44:36]),
    .table_data    (settings[76:45]),
    .table_done    (table_done),
    .table_error   (table_error),
    .decoded_valid (decoded_valid),
    .decoded       (decoded),
    .absent_tube   (absent_tube)
  );

  // ==========================================================================
  // Outputs folded into one pin
  // ==========================================================================
  always_ff @(posedge core_clk)
    check_out <= ^{decoded_valid, decoded, locked, delay_tap, range_alarm, count_value,
                   table_done, table_error};

endmodule
