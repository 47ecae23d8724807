// ============================================================================
// ecp5_eth_stubs.sv
// Black-box declarations of the Ethernet I/O and clock primitives
// ============================================================================

// Marked as black boxes, so they stay primitives without --empty-blackboxes.

(* blackbox *)
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D, SCLK, RST,
  output Q0, Q1
);
endmodule

(* blackbox *)
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK, RST, D0, D1,
  output Q
);
endmodule

(* blackbox *)
module IFS1P3IX #(
  parameter GSR = "ENABLED"
) (
  input  D, SP, SCLK, CD,
  output Q
);
endmodule

(* blackbox *)
module DCCA (
  input  CLKI, CE,
  output CLKO
);
endmodule

(* blackbox *)
module EHXPLLL #(
  parameter CLKI_DIV      = 1,
  parameter CLKFB_DIV     = 1,
  parameter CLKOP_DIV     = 8,
  parameter CLKOS_DIV     = 8,
  parameter CLKOS2_DIV    = 8,
  parameter CLKOS3_DIV    = 8,
  parameter CLKOP_ENABLE  = "ENABLED",
  parameter CLKOS_ENABLE  = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE  = 0,
  parameter CLKOS_CPHASE  = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE  = 0,
  parameter CLKOS_FPHASE  = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH   = "CLKOP"
) (
  input  CLKI, CLKFB,
  input  PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  STDBY, PLLWAKESYNC, RST,
  input  ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output CLKOP, CLKOS, CLKOS2, CLKOS3,
  output LOCK, INTLOCK, REFCLK, CLKINTFB
);
endmodule
