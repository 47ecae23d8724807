// ============================================================================
// sf_finder.sv
// Segment finder of one station and thread
// ============================================================================

// The station's ring writer appends every broadcast entry to the rings of its
// four finders, so all of them hold identical rings.

module sf_finder
  import sf_pkg::NUM_BINS, sf_pkg::ring_entry_t, sf_pkg::station_seed_t,
                 sf_pkg::segment_t;
#(
  // untyped, because Icarus overrides a string parameter only with a literal
  parameter RT_FILE = ""
) (
  input  logic                clk,
  input  logic                rst,

  // ring writes of the station's ring writer
  input  logic [3:0]          bank_write,
  input  logic [3:0][8:0]     bank_row,
  input  ring_entry_t [3:0]   bank_data,
  input  logic                index_write,
  input  logic [5:0]          index_address,
  input  logic [10:0]         index_data,

  // seed, phase 0 of the start crossing
  input  logic                start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]         window,
  /* verilator lint_on UNUSEDSIGNAL */
  input  station_seed_t       seed,

  // station constants, held while running
  input  logic [7:0][11:0]    zq,
  input  logic [1:0]          max_remove,

  // layer heights zq >> 2, from the height fill
  input  logic                layer_write,
  input  logic [2:0]          layer_address,
  input  logic [9:0]          layer_data,

  // r-t table writes, accepted in the configure state only
  input  logic                configure,
  input  logic                rt_write,
  input  logic [10:0]         rt_address,
  input  logic [8:0]          rt_data,

  // fit engine, shared with the other finder of the pair
  output logic                fit_start,
  output logic [7:0]          fit_layers,
  output logic [7:0]          table_layers,
  input  logic [12:0]         table_sum_height,
  input  logic [21:0]         table_sum_height_square,
  output logic [12:0]         fit_sum_height,
  output logic [21:0]         fit_sum_height_square,
  output logic [11:0]         fit_sum_residual,
  output logic [20:0]         fit_sum_product,
  output logic [3:0]          fit_sum_count,
  input  logic [3:0]          fit_layer_count,
  output logic [7:0]          fit_mask,
  output logic [7:0][8:0]     fit_residual_table,
  output logic [3:0]          fit_count,
  output logic [11:0]         fit_centre,
  input  logic [9:0]          fit_position_now,
  input  logic [6:0]          fit_angle_now,
  input  logic [7:0]          fit_worst,
  input  logic                fit_passed,

  // result, valid from cycle 64 after start until the next result
  output segment_t            result,
  output logic                result_valid,
  output logic [7:0]          window_drop,
  output logic [5:0]          road_drop,
  output logic                schedule_error
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  logic [63:0] tick;
  logic [4:0]  since_start;
  logic        started;

  assign tick[0] = start;

  always_ff @(posedge clk) begin
    if (rst)
      tick[63:1] <= '0;
    else
      tick[63:1] <= tick[62:0];
  end

  // two candidates at most, at least 32 cycles apart
  always_ff @(posedge clk) begin
    if (rst) begin
      started        <= 1'b0;
      since_start    <= '0;
      schedule_error <= 1'b0;
    end else if (start) begin
      started     <= 1'b1;
      since_start <= '0;
      if (started && since_start != 5'd31)
        schedule_error <= 1'b1;
    end else if (since_start != 5'd31) begin
      since_start <= since_start + 5'd1;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && start && started && since_start != 5'd31)
      $error("sf_finder: start %0d cycles after the previous one", since_start + 1);
`endif

  // ==========================================================================
  // Ring
  // ==========================================================================

  logic              pair_valid;
  logic [4:0]        pair_index;
  ring_entry_t [1:0] pair_entry;
  logic              pair_reversed;
  logic [6:0]        read_size;
  logic [7:0]        ring_window_drop;

  sf_ring u_ring (
    .clk,
    .rst,
    .bank_write,
    .bank_row,
    .bank_data,
    .index_write,
    .index_address,
    .index_data,
    .start,
    .window      (window[5:0]),
    .pair_valid,
    .pair_index,
    .pair_entry,
    .pair_reversed,
    .read_size,
    .window_drop (ring_window_drop)
  );

  // ==========================================================================
  // Stages
  // ==========================================================================

  logic [NUM_BINS-1:0][5:0] histogram;
  logic [5:0]               road_total;
  logic [2:0]               road_row;
  logic [1:0][30:0]         road_hit;

  sf_finder_stage1 #(.RT_FILE(RT_FILE)) u_stage1 (
    .clk,
    .rst,
    .start,
    .window_slot (window[4:0]),
    .seed,
    .pair_valid,
    .pair_index,
    .pair_entry,
    .pair_reversed,
    .read_size,
    .zq,
    .rt_write   (rt_write & configure),
    .rt_address,
    .rt_data,
    .histogram,
    .road_total,
    .road_row,
    .road_hit
  );

  sf_finder_stage2 u_stage2 (
    .clk,
    .tick,
    .histogram,
    .road_total,
    .window_drop        (ring_window_drop),
    .road_row,
    .road_hit,
    .max_remove,
    .layer_write,
    .layer_address,
    .layer_data,
    .fit_start,
    .fit_layers,
    .table_layers,
    .table_sum_height,
    .table_sum_height_square,
    .fit_sum_height,
    .fit_sum_height_square,
    .fit_sum_residual,
    .fit_sum_product,
    .fit_sum_count,
    .fit_layer_count,
    .fit_mask,
    .fit_residual_table,
    .fit_count,
    .fit_centre,
    .fit_position_now,
    .fit_angle_now,
    .fit_worst,
    .fit_passed,
    .result,
    .result_valid,
    .result_window_drop (window_drop),
    .result_road_drop   (road_drop)
  );

endmodule
