// ============================================================================
// sf_constants.sv
// Layer heights and chi-square cuts of the three stations
// ============================================================================

module sf_constants
  import sf_pkg::*;
#(
  parameter string TABLE_DIRECTORY = "tables"
) (
  input  logic                                   clk,
  input  logic                                   configure,

  // host table writes, select 0 layer height, 1 chi-square cut
  input  logic                                   table_write,
  input  logic                                   table_select,
  input  logic [4:0]                             table_address,
  input  logic [23:0]                            table_data,
  output logic                                   table_done,
  output logic                                   table_error,
  output logic [23:0]                            table_read_data,

  output logic [NUM_STATIONS-1:0][7:0][11:0]     zq,
  output logic [NUM_STATIONS-1:0][8:0][23:0]     chi2_cut
);

  localparam int Z_ENTRIES    = NUM_STATIONS * NUM_LAYERS;
  localparam int CHI2_ENTRIES = NUM_STATIONS * 9;

  // station-major, as in z.hex and chi2.hex
  logic [11:0] z_table    [Z_ENTRIES];
  logic [23:0] chi2_table [CHI2_ENTRIES];

  initial begin
    $readmemh({TABLE_DIRECTORY, "/z.hex"}, z_table);
    $readmemh({TABLE_DIRECTORY, "/chi2.hex"}, chi2_table);
  end

  logic write_z, write_chi2;
  assign write_z    = table_write && configure && !table_select && int'(table_address) < Z_ENTRIES;
  assign write_chi2 = table_write && configure && table_select && int'(table_address) < CHI2_ENTRIES;

  always_ff @(posedge clk) begin
    if (write_z)
      z_table[table_address] <= table_data[11:0];
    if (write_chi2)
      chi2_table[table_address] <= table_data;
    table_done  <= table_write;
    table_error <= table_write && !(write_z || write_chi2);
  end

  // Read copy
  // The host reads the tables from this block RAM copy, written with them,
  // so that no read multiplexer spans the 51 entries. Heights sit at 0 to
  // 23 and cuts at 32 to 58.
  (* ram_style = "block", no_rw_check *)
  logic [23:0] read_copy [64];
  logic [5:0]  copy_address;

  initial begin
    $readmemh({TABLE_DIRECTORY, "/z.hex"}, read_copy, 0, Z_ENTRIES - 1);
    $readmemh({TABLE_DIRECTORY, "/chi2.hex"}, read_copy, 32, 32 + CHI2_ENTRIES - 1);
  end

  assign copy_address = {table_select, table_address};

  always_ff @(posedge clk) begin
    if (write_z || write_chi2)
      read_copy[copy_address] <= write_z ? 24'(table_data[11:0]) : table_data;
    table_read_data <= read_copy[copy_address];
  end

  always_comb begin
    for (int s = 0; s < NUM_STATIONS; s++) begin
      logic [7:0][11:0] station_z;
      logic [8:0][23:0] station_cut;
      for (int l = 0; l < NUM_LAYERS; l++)
        station_z[l] = z_table[s * NUM_LAYERS + l];
      for (int n = 0; n < 9; n++)
        station_cut[n] = chi2_table[s * 9 + n];
      zq[s]       = station_z;
      chi2_cut[s] = station_cut;
    end
  end

endmodule
