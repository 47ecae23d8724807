// ============================================================================
// sf_height_table.sv
// Height sums of a layer mask for a finder pair
// ============================================================================

module sf_height_table (
  input  logic        clk,

  // fill port of the station's height fill
  input  logic        write,
  input  logic [4:0]  write_address,
  input  logic [32:0] write_data,

  // layer mask of the finder that enters fit step 0 in the next cycle
  input  logic [7:0]  layers,
  output logic [12:0] sum_height,
  output logic [21:0] sum_height_square
);

  // ==========================================================================
  // Fill port
  // ==========================================================================

  logic        fill;
  logic [4:0]  fill_address;
  logic [32:0] fill_data;

  always_ff @(posedge clk) begin
    fill         <= write;
    fill_address <= write_address;
    fill_data    <= write_data;
  end

  // ==========================================================================
  // Half tables, layers 0-3 and 4-7
  // ==========================================================================

  // Entry {sum zf, sum zf^2}, 12 bits signed and 21 bits. Each half is a
  // block RAM read with the mask of the next fit step 0, so that its data
  // arrive in step 0 without a register.
  (* ram_style = "block", no_rw_check *) logic [32:0] lower_table [16];
  (* ram_style = "block", no_rw_check *) logic [32:0] upper_table [16];
  logic [32:0] lower;
  logic [32:0] upper;

  always_ff @(posedge clk) begin
    if (fill && !fill_address[4])
      lower_table[fill_address[3:0]] <= fill_data;
    if (fill && fill_address[4])
      upper_table[fill_address[3:0]] <= fill_data;
    lower <= lower_table[layers[3:0]];
    upper <= upper_table[layers[7:4]];
  end

  assign sum_height        = 13'($signed(lower[32:21])) + 13'($signed(upper[32:21]));
  assign sum_height_square = 22'(lower[20:0]) + 22'(upper[20:0]);

endmodule
