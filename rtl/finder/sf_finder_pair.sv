// ============================================================================
// sf_finder_pair.sv
// Two finders of one station sharing a fit engine
// ============================================================================

module sf_finder_pair
  import sf_pkg::ring_entry_t, sf_pkg::station_seed_t, sf_pkg::segment_t;
#(
  // untyped, because Icarus overrides a string parameter only with a literal
  parameter RT_FILE  = "",
  parameter INV_FILE = ""
) (
  input  logic                   clk,
  input  logic                   rst,

  // ring writes of the station's ring writer
  input  logic [3:0]             bank_write,
  input  logic [3:0][8:0]        bank_row,
  input  ring_entry_t [3:0]      bank_data,
  input  logic                   index_write,
  input  logic [5:0]             index_address,
  input  logic [10:0]            index_data,

  // seeds, even thread in phase 0 and odd thread in phase 1 of the start
  // crossing, so that the fit steps of the two never meet in the engine
  input  logic [1:0]             start,
  input  logic [1:0][11:0]       window,
  input  station_seed_t [1:0]    seed,

  // station constants, held while running
  input  logic [7:0][11:0]       zq,
  input  logic [8:0][23:0]       chi2_cut,
  input  logic [1:0]             max_remove,

  // height sum table of the station, from the height fill
  input  logic                   height_write,
  input  logic [4:0]             height_address,
  input  logic [32:0]            height_data,

  // table writes, accepted in the configure state only
  input  logic                   configure,
  input  logic                   rt_write,
  input  logic [10:0]            rt_address,
  input  logic [8:0]             rt_data,
  input  logic                   inv_write,
  input  logic [7:0]             inv_address,
  input  logic [17:0]            inv_data,

  // results, even thread from cycle 64 and odd thread from cycle 65
  output segment_t [1:0]         result,
  output logic [1:0]             result_valid,
  output logic [1:0][7:0]        window_drop,
  output logic [1:0][5:0]        road_drop,
  output logic [1:0]             schedule_error
);

  // ==========================================================================
  // Finders
  // ==========================================================================

  logic [1:0]           fit_start;
  logic [1:0][7:0]      fit_layers;
  logic [1:0][7:0]      table_layers;
  logic [12:0]          table_sum_height;
  logic [21:0]          table_sum_height_square;
  logic [1:0][12:0]     fit_sum_height;
  logic [1:0][21:0]     fit_sum_height_square;
  logic [1:0][11:0]     fit_sum_residual;
  logic [1:0][20:0]     fit_sum_product;
  logic [1:0][3:0]      fit_sum_count;
  logic [3:0]           fit_layer_count;
  logic [1:0][7:0]      fit_mask;
  logic [1:0][7:0][8:0] fit_residual_table;
  logic [1:0][3:0]      fit_count;
  logic [1:0][11:0]     fit_centre;
  logic [9:0]           fit_position;
  logic [6:0]           fit_angle;
  logic [7:0]           fit_worst;
  logic                 fit_passed;
  logic                 layer_write;
  logic [2:0]           layer_address;
  logic [9:0]           layer_data;

  for (genvar thread = 0; thread < 2; thread++) begin : g_thread
    sf_finder #(.RT_FILE(RT_FILE)) finder (
      .clk,
      .rst,
      .bank_write,
      .bank_row,
      .bank_data,
      .index_write,
      .index_address,
      .index_data,
      .start                 (start[thread]),
      .window                (window[thread]),
      .seed                  (seed[thread]),
      .zq,
      .max_remove,
      .layer_write,
      .layer_address,
      .layer_data,
      .configure,
      .rt_write,
      .rt_address,
      .rt_data,
      .fit_start             (fit_start[thread]),
      .fit_layers            (fit_layers[thread]),
      .table_layers          (table_layers[thread]),
      .table_sum_height,
      .table_sum_height_square,
      .fit_sum_height        (fit_sum_height[thread]),
      .fit_sum_height_square (fit_sum_height_square[thread]),
      .fit_sum_residual      (fit_sum_residual[thread]),
      .fit_sum_product       (fit_sum_product[thread]),
      .fit_sum_count         (fit_sum_count[thread]),
      .fit_layer_count,
      .fit_mask              (fit_mask[thread]),
      .fit_residual_table    (fit_residual_table[thread]),
      .fit_count             (fit_count[thread]),
      .fit_centre            (fit_centre[thread]),
      .fit_position_now      (fit_position),
      .fit_angle_now         (fit_angle),
      .fit_worst,
      .fit_passed,
      .result                (result[thread]),
      .result_valid          (result_valid[thread]),
      .window_drop           (window_drop[thread]),
      .road_drop             (road_drop[thread]),
      .schedule_error        (schedule_error[thread])
    );
  end

  // ==========================================================================
  // Height sums
  // ==========================================================================

  // each finder's mask is zero except in the cycle before its fit step 0
  sf_height_table heights (
    .clk,
    .write             (height_write),
    .write_address     (height_address),
    .write_data        (height_data),
    .layers            (table_layers[0] | table_layers[1]),
    .sum_height        (table_sum_height),
    .sum_height_square (table_sum_height_square)
  );

  // The entry of a single layer holds its height. It is written to the
  // finders' layer height tables one cycle later, so that the path from the
  // fill, which reaches every pair of the board, stays registered at both
  // ends.
  always_ff @(posedge clk) begin
    logic [3:0] subset;
    subset        = height_address[3:0];
    layer_write   <= height_write && (subset == 4'd1 || subset == 4'd2
                                   || subset == 4'd4 || subset == 4'd8);
    layer_address <= {height_address[4], subset[3] | subset[2], subset[3] | subset[1]};
    layer_data    <= height_data[30:21];
  end

  // ==========================================================================
  // Fit engine
  // ==========================================================================

  sf_fit_engine #(.INV_FILE(INV_FILE)) engine (
    .clk,
    .rst,
    .fit_start,
    .zq,
    .chi2_cut,
    .inv_write         (inv_write & configure),
    .inv_address,
    .inv_data,
    .layers            (fit_layers),
    .sum_height        (fit_sum_height),
    .sum_height_square (fit_sum_height_square),
    .sum_residual      (fit_sum_residual),
    .sum_product       (fit_sum_product),
    .sum_count         (fit_sum_count),
    .count             (fit_layer_count),
    .fit_mask,
    .residual_table    (fit_residual_table),
    .fit_count,
    .centre            (fit_centre),
    .segment_position  (fit_position),
    .segment_angle     (fit_angle),
    .worst             (fit_worst),
    .passed            (fit_passed)
  );

endmodule
