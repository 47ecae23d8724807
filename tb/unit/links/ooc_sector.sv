// ============================================================================
// ooc_sector.sv
// Sector receiver behind its forwarded clock, for place and route
// ============================================================================
module ooc_sector
  import sf_pkg::*;
(
  input  logic       bc_clk,
  input  logic       sector_clk,
  input  logic [3:0] sector_in,
  input  logic       config_in,
  output logic       check_out
);
  // ==========================================================================
  // Core clock as on the board, left PLL to edge clock and divider
  // ==========================================================================
  logic pll_op, pll_lock, link_eclk, core_clk, reset;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] pll_spare;
  /* verilator lint_on UNUSEDSIGNAL */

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
  logic [3:0] settings;
  logic       sector_reset;

  always_ff @(posedge core_clk) settings <= {settings[2:0], config_in};

  // sector reset from a core flop, as on the board
  always_ff @(posedge core_clk) sector_reset <= reset || settings[3];

  // ==========================================================================
  // Crossing counter
  // ==========================================================================
  logic [11:0] bx_count;
  logic        bx_phase;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      bx_count <= '0;
      bx_phase <= 1'b0;
    end else begin
      bx_phase <= !bx_phase;
      if (bx_phase)
        bx_count <= bx_count + 12'd1;
    end
  end

  // ==========================================================================
  // Receiver
  // ==========================================================================
  /* verilator lint_off UNUSEDSIGNAL */
  logic        sl_clk;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        word_valid, crc_ok, running, phase_alarm;
  logic [31:0] word, count_slips, count_crc_errors;
  logic [7:0]  expected_tag;
  logic [2:0]  measured_phase;

  sf_sector_rx receiver (
    .sector_clk       (sector_clk),
    .sector_in        (sector_in),
    .sector_reset     (sector_reset),
    .sl_clk           (sl_clk),
    .clk              (core_clk),
    .reset            (reset),
    .bx_count         (bx_count),
    .bx_phase         (bx_phase),
    .sector_delay     (settings[2:0]),
    .word_valid       (word_valid),
    .word             (word),
    .crc_ok           (crc_ok),
    .expected_tag     (expected_tag),
    .running          (running),
    .phase_alarm      (phase_alarm),
    .measured_phase   (measured_phase),
    .count_slips      (count_slips),
    .count_crc_errors (count_crc_errors)
  );

  // ==========================================================================
  // Outputs registered, then folded into one pin
  // ==========================================================================
  // The word and its CRC are registered before the fold, so the FIFO read
  // ends in a flop as at the seed manager input.
  logic [32:0] word_held;

  always_ff @(posedge core_clk) word_held <= {crc_ok, word};

  always_ff @(posedge core_clk)
    check_out <= ^{word_held, word_valid, expected_tag, running, phase_alarm,
                   measured_phase, count_slips, count_crc_errors};

endmodule
