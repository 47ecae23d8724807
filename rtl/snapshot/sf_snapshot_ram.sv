// ============================================================================
// sf_snapshot_ram.sv
// Block RAM with registered output, two clocks
// ============================================================================

// The block RAMs are instantiated because synthesis never uses their output
// register. A read address is taken at one read clock edge and its word
// leaves the output register at the next, 0.7 ns after that edge instead
// of 4.3 ns without it. Each DP16KD holds 1024 words of 18 bits.

module sf_snapshot_ram #(
  parameter int WIDTH = 72
) (
  input  logic             write_clk,
  input  logic             write_enable,
  input  logic [9:0]       write_address,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic [9:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

  localparam int BLOCKS = WIDTH / 18;

  if (WIDTH % 18 != 0) begin : g_width_check
    $error("sf_snapshot_ram: WIDTH must be a multiple of 18");
  end

  // x18 addresses, word in bits 13 to 4, byte enables in bits 1 and 0
  logic [13:0] address_a, address_b;

  assign address_a = {write_address, 4'b0011};
  assign address_b = {read_address, 4'b0000};

  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    logic [17:0] data_in, data_out;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] unused_out;
    /* verilator lint_on UNUSEDSIGNAL */

    assign data_in                     = write_data[18 * block +: 18];
    assign read_data[18 * block +: 18] = data_out;

    DP16KD #(
      .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
      .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
      .GSR("DISABLED")
    ) ram_block (
      // write port
      .DIA0(data_in[0]), .DIA1(data_in[1]), .DIA2(data_in[2]), .DIA3(data_in[3]),
      .DIA4(data_in[4]), .DIA5(data_in[5]), .DIA6(data_in[6]), .DIA7(data_in[7]),
      .DIA8(data_in[8]), .DIA9(data_in[9]), .DIA10(data_in[10]), .DIA11(data_in[11]),
      .DIA12(data_in[12]), .DIA13(data_in[13]), .DIA14(data_in[14]), .DIA15(data_in[15]),
      .DIA16(data_in[16]), .DIA17(data_in[17]),
      .ADA0(address_a[0]), .ADA1(address_a[1]), .ADA2(address_a[2]), .ADA3(address_a[3]),
      .ADA4(address_a[4]), .ADA5(address_a[5]), .ADA6(address_a[6]), .ADA7(address_a[7]),
      .ADA8(address_a[8]), .ADA9(address_a[9]), .ADA10(address_a[10]), .ADA11(address_a[11]),
      .ADA12(address_a[12]), .ADA13(address_a[13]),
      .CEA(1'b1), .OCEA(1'b1), .CLKA(write_clk), .WEA(write_enable),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0), .RSTA(1'b0),
      .DOA0(unused_out[0]), .DOA1(unused_out[1]), .DOA2(unused_out[2]), .DOA3(unused_out[3]),
      .DOA4(unused_out[4]), .DOA5(unused_out[5]), .DOA6(unused_out[6]), .DOA7(unused_out[7]),
      .DOA8(unused_out[8]), .DOA9(unused_out[9]), .DOA10(unused_out[10]), .DOA11(unused_out[11]),
      .DOA12(unused_out[12]), .DOA13(unused_out[13]), .DOA14(unused_out[14]),
      .DOA15(unused_out[15]), .DOA16(unused_out[16]), .DOA17(unused_out[17]),

      // read port
      .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0), .DIB6(1'b0),
      .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0), .DIB12(1'b0),
      .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
      .ADB0(address_b[0]), .ADB1(address_b[1]), .ADB2(address_b[2]), .ADB3(address_b[3]),
      .ADB4(address_b[4]), .ADB5(address_b[5]), .ADB6(address_b[6]), .ADB7(address_b[7]),
      .ADB8(address_b[8]), .ADB9(address_b[9]), .ADB10(address_b[10]), .ADB11(address_b[11]),
      .ADB12(address_b[12]), .ADB13(address_b[13]),
      .CEB(1'b1), .OCEB(1'b1), .CLKB(read_clk), .WEB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0), .RSTB(1'b0),
      .DOB0(data_out[0]), .DOB1(data_out[1]), .DOB2(data_out[2]), .DOB3(data_out[3]),
      .DOB4(data_out[4]), .DOB5(data_out[5]), .DOB6(data_out[6]), .DOB7(data_out[7]),
      .DOB8(data_out[8]), .DOB9(data_out[9]), .DOB10(data_out[10]), .DOB11(data_out[11]),
      .DOB12(data_out[12]), .DOB13(data_out[13]), .DOB14(data_out[14]), .DOB15(data_out[15]),
      .DOB16(data_out[16]), .DOB17(data_out[17])
    );
  end

endmodule
