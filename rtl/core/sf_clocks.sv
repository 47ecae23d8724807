// ============================================================================
// sf_clocks.sv
// PLLs, edge clocks, divider alignment and domain resets
// ============================================================================

module sf_clocks (
  input  logic       bc_clk,
  input  logic       eth_osc,

  // host reset requests, bit 0 core, 1 SRAM, 2 output, 3 sector
  input  logic [3:0] reset_request,

  // clocks
  output logic link_eclk,
  output logic core_clk,
  output logic sram_clk,
  output logic sram_pin_clk,
  output logic out_eclk,
  output logic out_sclk,
  output logic out_ref,
  output logic eth_clk,
  output logic eth_clk90,

  // resets, each released synchronously to its own clock
  output logic core_reset,
  output logic sram_reset,
  output logic out_reset,
  output logic out_clock_reset,
  output logic eth_reset,
  output logic sector_reset,

  // status
  output logic left_locked,
  output logic right_locked,
  output logic eth_locked,
  output logic core_align_error,
  output logic core_phase_error,
  output logic out_align_error
);

  // unused PLL outputs
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] left_spare;
  logic [2:0] right_spare;
  logic [4:0] eth_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Left PLL, VCO 480 MHz
  // ==========================================================================
  // CLKOP 160 MHz edge clock, CLKOS 80 MHz at 270 degrees for the divider
  // check, CLKOS2 120 MHz for the start sequence, CLKOS3 40 MHz at 90 degrees
  // for the crossing phase and the right PLL. A zero phase is
  // CPHASE = DIV - 1, FPHASE steps are 1/8 of a VCO cycle.
  logic left_op, left_ref80, left_sequence_clk, left_ref40, left_lock_raw;

  (* FREQUENCY_PIN_CLKI = "40", FREQUENCY_PIN_CLKOP = "160", FREQUENCY_PIN_CLKOS = "80",
     FREQUENCY_PIN_CLKOS2 = "120", FREQUENCY_PIN_CLKOS3 = "40" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (4),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (3),
    .CLKOP_CPHASE  (2),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (6),
    .CLKOS_CPHASE  (9),
    .CLKOS_FPHASE  (4),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (4),
    .CLKOS2_CPHASE (3),
    .CLKOS2_FPHASE (0),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOS3_DIV    (12),
    .CLKOS3_CPHASE (14),
    .CLKOS3_FPHASE (0)
  ) left_pll (
    .CLKI         (bc_clk),
    .CLKFB        (left_op),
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
    .CLKOP        (left_op),
    .CLKOS        (left_ref80),
    .CLKOS2       (left_sequence_clk),
    .CLKOS3       (left_ref40),
    .LOCK         (left_lock_raw),
    .INTLOCK      (left_spare[0]),
    .REFCLK       (left_spare[1]),
    .CLKINTFB     (left_spare[2])
  );

  logic left_stop, left_divider_reset, left_align;

  ECLKSYNCB left_eclk_sync (
    .ECLKI (left_op),
    .STOP  (left_stop),
    .ECLKO (link_eclk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) left_divider (
    .CLKI    (link_eclk),
    .RST     (left_divider_reset),
    .ALIGNWD (left_align),
    .CDIVX   (core_clk)
  );

  // ==========================================================================
  // Right PLL, VCO 480 MHz, referenced to the left PLL's 40 MHz output
  // ==========================================================================
  // CLKOP 240 MHz edge clock, CLKOS 120 MHz at 270 degrees of out_sclk for
  // the divider check and the marker samplers, CLKOS2 120 MHz SRAM clock,
  // CLKOS3 120 MHz SRAM pin clock 19 VCO eighths behind sram_clk, which is a
  // lead of 3.385 ns, the phase of the SRAM timing budget.
  // The pin clock reaches the SRAM clock pins through general routing, so
  // the PLL is fixed at the lower right corner beside those pins, where the
  // route is short.
  logic right_op, right_lock_raw;

  (* BEL = "X124/Y94/EHXPLL_LR",
     FREQUENCY_PIN_CLKI = "40", FREQUENCY_PIN_CLKOP = "240", FREQUENCY_PIN_CLKOS = "120",
     FREQUENCY_PIN_CLKOS2 = "120", FREQUENCY_PIN_CLKOS3 = "120" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (6),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (2),
    .CLKOP_CPHASE  (1),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (4),
    .CLKOS_CPHASE  (6),
    .CLKOS_FPHASE  (0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (4),
    .CLKOS2_CPHASE (3),
    .CLKOS2_FPHASE (0),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOS3_DIV    (4),
    .CLKOS3_CPHASE (5),
    .CLKOS3_FPHASE (3)
  ) right_pll (
    .CLKI         (left_ref40),
    .CLKFB        (right_op),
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
    .CLKOP        (right_op),
    .CLKOS        (out_ref),
    .CLKOS2       (sram_clk),
    .CLKOS3       (sram_pin_clk),
    .LOCK         (right_lock_raw),
    .INTLOCK      (right_spare[0]),
    .REFCLK       (right_spare[1]),
    .CLKINTFB     (right_spare[2])
  );

  logic right_stop, right_divider_reset, right_align;

  ECLKSYNCB right_eclk_sync (
    .ECLKI (right_op),
    .STOP  (right_stop),
    .ECLKO (out_eclk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) right_divider (
    .CLKI    (out_eclk),
    .RST     (right_divider_reset),
    .ALIGNWD (right_align),
    .CDIVX   (out_sclk)
  );

  // ==========================================================================
  // Ethernet PLL, VCO 500 MHz
  // ==========================================================================
  // eth_clk90 follows eth_clk by 7 VCO eighths, 1.75 ns, the phase of the
  // RGMII timing budget. The oscillator on PCLKT0_0 reaches the upper left
  // PLL by its dedicated route, and the upper right one is the receive PLL.
  logic eth_lock_raw;

  (* BEL = "X1/Y4/EHXPLL_UL",
     FREQUENCY_PIN_CLKI = "125", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (1),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (4),
    .CLKOP_CPHASE  (3),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (4),
    .CLKOS_CPHASE  (3),
    .CLKOS_FPHASE  (7)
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
    .CLKOS        (eth_clk90),
    .LOCK         (eth_lock_raw),
    .CLKOS2       (eth_spare[0]),
    .CLKOS3       (eth_spare[1]),
    .INTLOCK      (eth_spare[2]),
    .REFCLK       (eth_spare[3]),
    .CLKINTFB     (eth_spare[4])
  );

  // ==========================================================================
  // Lock
  // ==========================================================================
  // The right side depends on the crossing clock too, so it waits for both.
  logic left_down, right_down, eth_down;

  assign left_down  = !left_lock_raw;
  assign right_down = !(left_lock_raw && right_lock_raw);
  assign eth_down   = !eth_lock_raw;

  assign left_locked  = left_lock_raw;
  assign right_locked = right_lock_raw;
  assign eth_locked   = eth_lock_raw;

  // ==========================================================================
  // Left start sequence
  // ==========================================================================
  // left_sequence_clk keeps running while the edge clock is stopped, so it
  // times the stop, divider reset and ALIGNWD steps of the core clock.
  logic sequence_left_reset;
  logic core_aligned_core, core_aligned_left;
  logic core_release;

  sf_reset_sync left_sequence_reset (
    .clk       (left_sequence_clk),
    .reset_in  (left_down),
    .reset_out (sequence_left_reset)
  );

  sf_sync_bit core_aligned_to_left (
    .clk      (left_sequence_clk),
    .reset    (1'b0),
    .data_in  (core_aligned_core),
    .data_out (core_aligned_left)
  );

  sf_divider_start #(
    .SETTLE_CYCLES (1024)
  ) left_start (
    .clk           (left_sequence_clk),
    .reset         (sequence_left_reset),
    .aligned       (core_aligned_left),
    .stop          (left_stop),
    .divider_reset (left_divider_reset),
    .align         (left_align),
    .release_reset (core_release),
    .align_error   (core_align_error)
  );

  // ==========================================================================
  // Core domain reset, released in a phase 1 cycle
  // ==========================================================================
  // The 80 MHz reference sampled by core_clk reads 1 when the divider is on
  // the crossing's even edges. The 40 MHz reference at 90 degrees reads 0 at
  // the start of phase 0, so two stages later it reads 0 in phase 1.
  // core_reset_q is set asynchronously, so the core domain enters reset even
  // when its clock stops with the lock, and is a synchronous reset downstream.
  logic core_hold;
  /* verilator lint_off PROCASSINIT */
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_q = 1'b1;
  /* verilator lint_on SYNCASYNCNET */
  /* verilator lint_on PROCASSINIT */
  logic [1:0] ref80_samples, ref40_samples;
  logic phase_local;

  sf_reset_sync core_hold_sync (
    .clk       (core_clk),
    .reset_in  (!core_release || left_down || reset_request[0]),
    .reset_out (core_hold)
  );

  always_ff @(posedge core_clk) begin
    ref80_samples <= {ref80_samples[0], left_ref80};
    ref40_samples <= {ref40_samples[0], left_ref40};
  end

  assign core_aligned_core = ref80_samples[1];

  always_ff @(posedge core_clk or posedge core_hold) begin
    if (core_hold)
      core_reset_q <= 1'b1;
    else if (!ref40_samples[1])
      core_reset_q <= 1'b0;
  end

  assign core_reset = core_reset_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      phase_local      <= 1'b0;
      core_phase_error <= 1'b0;
    end else begin
      phase_local <= ~phase_local;
      if (ref40_samples[1] == phase_local)
        core_phase_error <= 1'b1;
    end
  end

  // ==========================================================================
  // Right start sequence, on out_ref
  // ==========================================================================
  logic sequence_right_reset;
  logic out_aligned_out, out_aligned_ref;
  logic out_release;
  logic [1:0] ref120_samples;

  sf_reset_sync right_sequence_reset (
    .clk       (out_ref),
    .reset_in  (right_down),
    .reset_out (sequence_right_reset)
  );

  always_ff @(posedge out_sclk)
    ref120_samples <= {ref120_samples[0], out_ref};

  assign out_aligned_out = ref120_samples[1];

  sf_sync_bit out_aligned_to_ref (
    .clk      (out_ref),
    .reset    (1'b0),
    .data_in  (out_aligned_out),
    .data_out (out_aligned_ref)
  );

  sf_divider_start #(
    .SETTLE_CYCLES (1024)
  ) right_start (
    .clk           (out_ref),
    .reset         (sequence_right_reset),
    .aligned       (out_aligned_ref),
    .stop          (right_stop),
    .divider_reset (right_divider_reset),
    .align         (right_align),
    .release_reset (out_release),
    .align_error   (out_align_error)
  );

  sf_reset_sync out_reset_sync (
    .clk       (out_sclk),
    .reset_in  (!out_release || right_down || reset_request[2]),
    .reset_out (out_reset)
  );

  // the same without the host's request, for the lanes, which take that
  // request only at a frame boundary
  sf_reset_sync out_clock_reset_sync (
    .clk       (out_sclk),
    .reset_in  (!out_release || right_down),
    .reset_out (out_clock_reset)
  );

  // The sector domain is reset at power-up and by its own RESET_CTRL bit,
  // never by a core reset, so a core reset alone does not retrain the link.
  /* verilator lint_off PROCASSINIT */
  logic sector_power_on = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge core_clk)
    if (!core_reset_q) sector_power_on <= 1'b0;

  // the sector receiver synchronizes its own release
  assign sector_reset = sector_power_on || reset_request[3];

  // ==========================================================================
  // SRAM and Ethernet resets
  // ==========================================================================
  sf_reset_sync sram_reset_sync (
    .clk       (sram_clk),
    .reset_in  (right_down || reset_request[1]),
    .reset_out (sram_reset)
  );

  sf_reset_sync eth_reset_sync (
    .clk       (eth_clk),
    .reset_in  (eth_down),
    .reset_out (eth_reset)
  );

endmodule
