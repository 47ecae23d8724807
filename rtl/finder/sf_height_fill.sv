// ============================================================================
// sf_height_fill.sv
// Fills the height sum tables from the layer heights
// ============================================================================

// A fill takes 32 cycles a station after a constants write or a reset. No
// finder reads a table before then, because the flag rule of the run states
// starts no thread for at least 41 crossings after the running state begins.

module sf_height_fill #(
  parameter int STATIONS = 3
) (
  input  logic                           clk,
  input  logic                           rst,

  // a constants write restarts the fill
  input  logic                           restart,
  input  logic [STATIONS-1:0][7:0][11:0] zq,

  // table writes, entry {sum zf, sum zf^2} at {half, layer subset}
  output logic [STATIONS-1:0]            table_write,
  output logic [4:0]                     table_address,
  output logic [32:0]                    table_data
);

  localparam int STEPS     = 32 * STATIONS;
  localparam int STEP_BITS = $clog2(STEPS);

  // ==========================================================================
  // Steps, station by half by Gray code
  // ==========================================================================

  // Each half of a table holds the sums over every subset of its four layers.
  // The subsets are visited in Gray code order, so that each step adds or
  // removes one layer.

  logic [STEP_BITS-1:0] step;
  logic                 busy;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      step <= '0;
      busy <= 1'b1;
    end else if (busy) begin
      if (int'(step) == STEPS - 1)
        busy <= 1'b0;
      else
        step <= step + 1'b1;
    end
  end

  // layer that the step adds or removes
  logic [3:0] walk;
  logic [3:0] gray;
  logic [1:0] toggle;
  int         station;

  assign walk    = step[3:0];
  assign gray    = walk ^ (walk >> 1);
  assign toggle  = walk[0] ? 2'd0 : walk[1] ? 2'd1 : walk[2] ? 2'd2 : 2'd3;
  assign station = int'(step) / 32;

  // ==========================================================================
  // Height, square and sums
  // ==========================================================================

  logic                          load_valid, square_valid;
  logic                          load_first, square_first;
  logic                          load_add, square_add;
  logic [4:0]                    load_address, square_address;
  logic [STATIONS-1:0]           load_station, square_station;
  logic [8*STATIONS-1:0][9:0]    selected;
  logic signed [9:0]             load_height, square_height;
  logic [18:0]                   square;
  logic signed [11:0]            sum_height;
  logic [20:0]                   sum_square;

  // One register per layer holds that layer's height in every station and
  // is cleared unless its layer is selected, so that one reset covers all
  // stations. An OR picks the layer and AND gates the station. They are
  // indexed STATIONS * layer + station, a form that Icarus compiles.
  logic [96*STATIONS-1:0] heights;

  assign heights = zq;

  always_ff @(posedge clk)
    for (int layer = 0; layer < 8; layer++)
      for (int index = 0; index < STATIONS; index++)
        selected[STATIONS * layer + index] <= layer == int'({step[4], toggle})
                                            ? 10'(heights[12 * (8 * index + layer) + 2 +: 10])
                                            : '0;

  always_comb begin
    load_height = '0;
    for (int index = 0; index < STATIONS; index++) begin
      logic [9:0] station_height;
      station_height = '0;
      for (int layer = 0; layer < 8; layer++)
        station_height = station_height | selected[STATIONS * layer + index];
      load_height = load_height | (station_height & {10{load_station[index]}});
    end
  end

  always_ff @(posedge clk) begin
    load_valid   <= busy && !(rst || restart);
    load_first   <= walk == 4'd0;
    load_add     <= gray[toggle];
    load_address <= {step[4], gray};
    load_station <= STATIONS'(1) << station;

    square         <= 19'(load_height * load_height);
    square_height  <= load_height;
    square_valid   <= load_valid && !(rst || restart);
    square_first   <= load_first;
    square_add     <= load_add;
    square_address <= load_address;
    square_station <= load_station;

    if (square_first) begin
      sum_height <= '0;
      sum_square <= '0;
    end else if (square_add) begin
      sum_height <= sum_height + 12'(square_height);
      sum_square <= sum_square + 21'(square);
    end else begin
      sum_height <= sum_height - 12'(square_height);
      sum_square <= sum_square - 21'(square);
    end
    table_write   <= square_valid && !(rst || restart) ? square_station : '0;
    table_address <= square_address;
  end

  assign table_data = {sum_height, sum_square};

endmodule
