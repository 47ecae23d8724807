// ============================================================================
// ecp5_ram_sim.sv
// Simulation model of the ECP5 block RAM
// ============================================================================

// Only the 1024 x 18 organization on both ports, the NORMAL write mode and
// the synchronous reset are modelled, and other settings stop the
// simulation. Chip selects must match CSDECODE. The memory and the output
// registers start at zero, as the default INITVAL and the configuration
// leave them. A read and a write of one word on different ports in the
// same cycle return undefined data on the device and are never modelled.

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off WIDTHEXPAND */

module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter GSR                 = "ENABLED"
) (
  input  logic DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
  input  logic DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input  logic ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6,
  input  logic ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input  logic CEA, OCEA, CLKA, WEA, CSA0, CSA1, CSA2, RSTA,
  input  logic DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
  input  logic DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input  logic ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6,
  input  logic ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  input  logic CEB, OCEB, CLKB, WEB, CSB0, CSB1, CSB2, RSTB,
  output logic DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
  output logic DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
  output logic DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
  output logic DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

  // ==========================================================================
  // Settings check
  // ==========================================================================
  initial begin
    if (DATA_WIDTH_A != 18 || DATA_WIDTH_B != 18)
      $fatal(1, "DP16KD model: only DATA_WIDTH 18 is modelled");
    if (WRITEMODE_A != "NORMAL" || WRITEMODE_B != "NORMAL")
      $fatal(1, "DP16KD model: only WRITEMODE NORMAL is modelled");
    if (RESETMODE != "SYNC")
      $fatal(1, "DP16KD model: only RESETMODE SYNC is modelled");
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      $fatal(1, "DP16KD model: REGMODE must be NOREG or OUTREG");
    if ($bits(CSDECODE_A) != 40 || $bits(CSDECODE_B) != 40)
      $fatal(1, "DP16KD model: CSDECODE must be written 0bXXX");
  end

  // The parameters are untyped and compared as byte vectors, because
  // Icarus fails on string parameters of unequal length.
  localparam logic [2:0] SELECT_A = {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"};
  localparam logic [2:0] SELECT_B = {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"};
  localparam bit         OUTPUT_A = REGMODE_A == "OUTREG";
  localparam bit         OUTPUT_B = REGMODE_B == "OUTREG";

  // ==========================================================================
  // Ports as vectors
  // ==========================================================================
  logic [17:0] data_in_a, data_in_b;
  logic [13:0] address_a, address_b;
  logic [2:0]  select_a, select_b;
  logic [17:0] latch_a = '0, latch_b = '0;
  logic [17:0] output_a = '0, output_b = '0;
  logic [17:0] data_out_a, data_out_b;
  logic        enable_a, enable_b;

  assign data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                      DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                      DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign select_a  = {CSA2, CSA1, CSA0};
  assign select_b  = {CSB2, CSB1, CSB0};
  assign enable_a  = CEA && select_a == SELECT_A;
  assign enable_b  = CEB && select_b == SELECT_B;

  // ==========================================================================
  // Array
  // ==========================================================================
  // In the x18 organization the word address is AD13 to AD4, and AD1 and
  // AD0 enable the upper and lower nine bits of a write.
  logic [17:0] memory [1024];

  initial
    for (int i = 0; i < 1024; i++)
      memory[i] = '0;

  always_ff @(posedge CLKA) begin
    if (enable_a && WEA) begin
      if (address_a[0])
        memory[address_a[13:4]][8:0] <= data_in_a[8:0];
      if (address_a[1])
        memory[address_a[13:4]][17:9] <= data_in_a[17:9];
    end
    if (RSTA)
      latch_a <= '0;
    else if (enable_a && !WEA)
      latch_a <= memory[address_a[13:4]];
    if (RSTA)
      output_a <= '0;
    else if (OCEA)
      output_a <= latch_a;
  end

  always_ff @(posedge CLKB) begin
    if (enable_b && WEB) begin
      if (address_b[0])
        memory[address_b[13:4]][8:0] <= data_in_b[8:0];
      if (address_b[1])
        memory[address_b[13:4]][17:9] <= data_in_b[17:9];
    end
    if (RSTB)
      latch_b <= '0;
    else if (enable_b && !WEB)
      latch_b <= memory[address_b[13:4]];
    if (RSTB)
      output_b <= '0;
    else if (OCEB)
      output_b <= latch_b;
  end

  assign data_out_a = OUTPUT_A ? output_a : latch_a;
  assign data_out_b = OUTPUT_B ? output_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

endmodule

/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
