// ============================================================================
// finder_bench.sv
// Finder pair behind its station's ring writer and height fill
// ============================================================================

module finder_bench
  import sf_pkg::ring_entry_t, sf_pkg::station_seed_t, sf_pkg::segment_t;
#(
  parameter RT_FILE  = "",
  parameter INV_FILE = ""
) (
  input  logic                clk,
  input  logic                rst,

  // station broadcast bus
  input  logic [3:0]          bcast_valid,
  input  ring_entry_t [3:0]   bcast_entry,
  input  logic                bcast_slot_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]         bcast_slot,
  /* verilator lint_on UNUSEDSIGNAL */

  // seeds, even thread in phase 0 and odd thread in phase 1
  input  logic [1:0]          start,
  input  logic [1:0][11:0]    window,
  input  station_seed_t [1:0] seed,

  // station constants
  input  logic [7:0][11:0]    zq,
  input  logic [8:0][23:0]    chi2_cut,
  input  logic [1:0]          max_remove,
  input  logic                constants_write,

  // table writes
  input  logic                configure,
  input  logic                rt_write,
  input  logic [10:0]         rt_address,
  input  logic [8:0]          rt_data,
  input  logic                inv_write,
  input  logic [7:0]          inv_address,
  input  logic [17:0]         inv_data,

  // results
  output segment_t [1:0]      result,
  output logic [1:0]          result_valid,
  output logic [1:0][7:0]     window_drop,
  output logic [1:0][5:0]     road_drop,
  output logic [1:0]          schedule_error
);

  logic [3:0]        bank_write;
  logic [3:0][8:0]   bank_row;
  ring_entry_t [3:0] bank_data;
  logic              index_write;
  logic [5:0]        index_address;
  logic [10:0]       index_data;

  sf_ring_writer writer (
    .clk,
    .rst,
    .bcast_valid,
    .bcast_entry,
    .bcast_slot_start,
    .bcast_slot (bcast_slot[5:0]),
    .bank_write,
    .bank_row,
    .bank_data,
    .index_write,
    .index_address,
    .index_data
  );

  logic        height_write;
  logic [4:0]  height_address;
  logic [32:0] height_data;

  sf_height_fill #(.STATIONS(1)) height_fill (
    .clk,
    .rst,
    .restart       (constants_write),
    .zq,
    .table_write   (height_write),
    .table_address (height_address),
    .table_data    (height_data)
  );

  sf_finder_pair #(
    .RT_FILE  (RT_FILE),
    .INV_FILE (INV_FILE)
  ) finders (
    .clk,
    .rst,
    .bank_write,
    .bank_row,
    .bank_data,
    .index_write,
    .index_address,
    .index_data,
    .start,
    .window,
    .seed,
    .zq,
    .chi2_cut,
    .max_remove,
    .height_write,
    .height_address,
    .height_data,
    .configure,
    .rt_write,
    .rt_address,
    .rt_data,
    .inv_write,
    .inv_address,
    .inv_data,
    .result,
    .result_valid,
    .window_drop,
    .road_drop,
    .schedule_error
  );

endmodule
