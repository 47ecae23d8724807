// ============================================================================
// sf_fit_engine.sv
// Fit datapath shared by the two finders of a pair
// ============================================================================

module sf_fit_engine
#(
  // untyped, because Icarus overrides a string parameter only with a literal
  parameter INV_FILE = ""
) (
  input  logic                   clk,
  input  logic                   rst,

  // step 0 of each fit of each finder, the two never in one step together
  input  logic [1:0]             fit_start,

  // station constants
  input  logic [7:0][11:0]       zq,
  input  logic [8:0][23:0]       chi2_cut,

  // fit inverse host port, configure state only
  input  logic                   inv_write,
  input  logic [7:0]             inv_address,
  input  logic [17:0]            inv_data,

  // layer mask in step 0, sums and count registered in step 0, zero otherwise
  input  logic [1:0][7:0]        layers,
  input  logic [1:0][12:0]       sum_height,
  input  logic [1:0][21:0]       sum_height_square,
  input  logic [1:0][11:0]       sum_residual,
  input  logic [1:0][20:0]       sum_product,
  input  logic [1:0][3:0]        sum_count,
  output logic [3:0]             count,

  // held by each finder through its fit
  input  logic [1:0][7:0]        fit_mask,
  input  logic [1:0][7:0][8:0]   residual_table,
  input  logic [1:0][3:0]        fit_count,
  input  logic [1:0][11:0]       centre,

  // fit result, step 5
  output logic [9:0]             segment_position,
  output logic [6:0]             segment_angle,

  // removal, step 7, and pass test, step 9
  output logic [7:0]             worst,
  output logic                   passed
);

  logic [7:0][9:0] height;

  always_comb
    for (int layer = 0; layer < 8; layer++)
      height[layer] = 10'(zq[layer] >> 2);

  // The steps of the two finders fall on cycles of opposite parity, so a
  // register written in one step is read in the next before the other finder
  // writes it. The odd finder owns step j when its bit is set. The steps are
  // counted here, next to the multiplexers they select.
  logic [9:1] even_step;
  logic [9:1] odd_step;

  always_ff @(posedge clk) begin
    even_step <= rst ? 9'd0 : {even_step[8:1], fit_start[0]};
    odd_step  <= rst ? 9'd0 : {odd_step[8:1], fit_start[1]};
  end

  // steps 7 and 9 write no register here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] even;
  logic [9:0] odd;
  logic [9:0] step;
  /* verilator lint_on UNUSEDSIGNAL */

  assign even = {even_step, fit_start[0]};
  assign odd  = {odd_step, fit_start[1]};
  assign step = even | odd;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && |(even & odd))
      $error("sf_fit_engine: both finders in fit step %b", even & odd);
`endif

  // Every sum is formed on doubled operands and halved. The zero low bit
  // hides the previous sum from yosys, which would otherwise merge chained
  // additions into one carry-save adder of nearly twice the size.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [47:0] chain_add(input logic [47:0] first, input logic [47:0] second);
    logic [48:0] doubled;
    doubled = {first, 1'b0} + {second, 1'b0};
    return doubled[48:1];
  endfunction

  function automatic logic [47:0] chain_subtract(input logic [47:0] first,
                                                 input logic [47:0] second);
    logic [48:0] doubled;
    doubled = {first, 1'b0} - {second, 1'b0};
    return doubled[48:1];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Multiplier pool
  // ==========================================================================

  logic [7:0][17:0] operand_a;
  logic [7:0][17:0] operand_b;
  logic [7:0][35:0] product;
  logic [7:0][35:0] product_q;

  // The sums products of step 1 take their operands straight from the
  // finders' sum registers, and the squares of step 7 from the magnitude
  // registers. Every one of these registers and the operand registers holds
  // zero when not in use, so the inputs of a unit are their OR with no
  // select, which keeps the sum trees and the step count off the path
  // through the multipliers.
  logic [7:0][9:0]  magnitude_q;
  logic [7:0][17:0] factor_a;
  logic [7:0][17:0] factor_b;

  always_comb begin
    factor_a = operand_a;
    factor_b = operand_b;
    for (int thread = 0; thread < 2; thread++) begin
      logic signed [12:0] height_total;
      logic        [21:0] square_total;
      logic signed [11:0] residual_total;
      logic signed [20:0] product_total;
      height_total   = sum_height[thread];
      square_total   = sum_height_square[thread];
      residual_total = sum_residual[thread];
      product_total  = sum_product[thread];
      factor_a[0] |= 18'(height_total);
      factor_b[0] |= 18'(residual_total);
      factor_a[1] |= {1'b0, square_total[16:0]};
      factor_b[1] |= 18'(residual_total);
      factor_a[2] |= {13'd0, square_total[21:17]};
      factor_b[2] |= 18'(residual_total);
      factor_a[3] |= {1'b0, product_total[16:0]};
      factor_b[3] |= 18'(height_total);
      factor_a[4] |= 18'($signed(product_total[20:17]));
      factor_b[4] |= 18'(height_total);
      factor_a[5] |= {1'b0, product_total[16:0]};
      factor_b[5] |= {14'd0, sum_count[thread]};
      factor_a[6] |= 18'($signed(product_total[20:17]));
      factor_b[6] |= {14'd0, sum_count[thread]};
    end
    for (int unit = 0; unit < 8; unit++) begin
      factor_a[unit] |= 18'(magnitude_q[unit]);
      factor_b[unit] |= 18'(magnitude_q[unit]);
      product[unit] = $signed(factor_a[unit]) * $signed(factor_b[unit]);
    end
  end

  always_ff @(posedge clk)
    product_q <= product;

  // ==========================================================================
  // Step 0, layer count of the finder in its step
  // ==========================================================================

  logic [7:0] sum_layers;

  always_comb begin
    sum_layers = odd[0] ? layers[1] : layers[0];
    count = '0;
    for (int layer = 0; layer < 8; layer++)
      count = count + 4'(sum_layers[layer]);
  end

  // ==========================================================================
  // Fit inverse table, read in step 1
  // ==========================================================================

  (* no_rw_check *) logic [17:0] inverse_table [256];
  logic [7:0]  inverse_address;
  logic [17:0] inverse;

  initial
    if (INV_FILE != "")
      $readmemh(INV_FILE, inverse_table);

  always_ff @(posedge clk)
    if (inv_write)
      inverse_table[inv_address] <= inv_data;

  always_ff @(posedge clk) begin
    if (step[0])
      inverse_address <= sum_layers;
    if (step[1])
      inverse <= inverse_table[inverse_address];
  end

  // ==========================================================================
  // Steps 2 to 4, closed-form numerators and products with the inverse
  // ==========================================================================

  logic signed [24:0] slope_numerator;
  logic signed [33:0] offset_numerator;

  always_comb begin
    logic signed [24:0] count_product;
    logic signed [33:0] low_difference;
    logic signed [33:0] high_difference;
    count_product    = 25'(chain_add(48'(product_q[5][22:0]),
                                     48'($signed(product_q[6][7:0])) << 17));
    slope_numerator  = 25'(chain_subtract(48'(count_product), 48'($signed(product_q[0][24:0]))));
    low_difference   = 34'(chain_subtract(48'($signed(product_q[1][29:0])),
                                          48'($signed(product_q[3][30:0]))));
    high_difference  = 34'(chain_subtract(48'($signed(product_q[2][17:0])),
                                          48'($signed(product_q[4][17:0]))));
    offset_numerator = 34'(chain_add(48'(low_difference), 48'(high_difference) << 17));
  end

  // The top bit of the inverse multiplies the numerators, still held in the
  // operands, in step 3. Taken in step 2 it would live into the other
  // finder's step.
  logic        inverse_top;
  logic [20:0] slope_correction;
  logic [29:0] offset_correction;

  always_ff @(posedge clk) begin
    if (step[2])
      inverse_top <= inverse[17];
    if (step[3]) begin
      slope_correction  <= inverse_top ? {operand_a[1][3:0], operand_a[0][16:0]} : '0;
      offset_correction <= inverse_top ? {operand_a[3][12:0], operand_a[2][16:0]} : '0;
    end
  end

  // products with the inverse, taken modulo the bits kept
  logic signed [17:0] slope_fit;
  logic signed [18:0] offset_fit;
  logic signed [17:0] slope_fit_q;
  logic signed [18:0] offset_fit_q;

  always_comb begin
    logic [20:0] slope_upper;
    logic [29:0] offset_upper;
    logic [17:0] slope_full;
    logic [18:0] offset_full;
    slope_upper  = 21'(chain_add(48'(product_q[1][20:0]), 48'(slope_correction)));
    offset_upper = 30'(chain_add(48'(product_q[3][29:0]), 48'(offset_correction)));
    slope_full   = 18'(chain_add(48'(product_q[0][33:0]), 48'({slope_upper, 17'd0})) >> 20);
    offset_full  = 19'(chain_add(48'(product_q[2][33:0]), {1'b0, offset_upper, 17'd0}) >> 28);
    slope_fit    = $signed(slope_full);
    offset_fit   = $signed(offset_full);
  end

  always_ff @(posedge clk)
    if (step[4]) begin
      slope_fit_q  <= slope_fit;
      offset_fit_q <= offset_fit;
    end

  // ==========================================================================
  // Step 5, position and angle
  // ==========================================================================

  always_comb begin
    logic signed [11:0] offset_centre;
    logic signed [19:0] offset_sum;
    logic signed [17:0] full_position;
    logic signed [12:0] full_angle;
    offset_centre = odd[5] ? centre[1] : centre[0];
    offset_sum    = 20'(offset_centre) + 20'(offset_fit_q);
    full_position = 18'(offset_sum >>> 2);
    full_angle    = 13'(slope_fit_q >>> 5);
    segment_position = full_position[17:9] == {9{full_position[17]}} ? full_position[9:0] :
                       {full_position[17], {9{!full_position[17]}}};
    segment_angle    = full_angle[12:6] == {7{full_angle[12]}} ? full_angle[6:0] :
                       {full_angle[12], {6{!full_angle[12]}}};
  end

  // ==========================================================================
  // Steps 5 to 7, residuals and the largest one
  // ==========================================================================

  // Residuals, exact modulo 2^11 because every residual lies within +-1023,
  // so their magnitudes fit in 10 bits. The products qf * zf are taken from
  // the multipliers ahead of their registers, so that step 6 has time for
  // the magnitudes and the first level of the search.
  logic [7:0][8:0]  table_residual;
  logic [7:0][10:0] residual_q;
  logic [7:0][9:0]  magnitude;
  logic [7:0]       step_mask;

  assign table_residual = odd[5] ? residual_table[1] : residual_table[0];
  assign step_mask      = odd[6] ? fit_mask[1] : fit_mask[0];

  always_ff @(posedge clk)
    if (step[5])
      for (int layer = 0; layer < 8; layer++) begin
        logic [10:0] centred;
        centred           = 11'(chain_subtract(48'($signed(table_residual[layer])),
                                               48'(offset_fit_q[10:0])));
        residual_q[layer] <= 11'(chain_subtract(48'(centred), 48'(11'(product[layer] >> 8))));
      end

  // A layer outside the fit has magnitude zero. The mask goes into the lookup
  // table of the magnitude, so that the registers share one reset outside
  // step 6. The pair search still tests the mask, so a zero outside the fit
  // never wins.
  always_comb
    for (int layer = 0; layer < 8; layer++) begin
      logic [10:0] value;
      value            = residual_q[layer];
      magnitude[layer] = 10'(value[10] ? -value : value) & {10{step_mask[layer]}};
    end

  // magnitudes of the fitted layers, the square operands of step 7
  always_ff @(posedge clk)
    if (step[6])
      magnitude_q <= magnitude;
    else
      magnitude_q <= '0;

  // larger of each layer pair, the lower layer on a tie
  logic [3:0] pair_upper;
  logic [3:0] pair_valid;

  always_ff @(posedge clk)
    if (step[6])
      for (int pair = 0; pair < 4; pair++) begin
        logic lower_kept;
        lower_kept       = step_mask[2 * pair] &&
                           (!step_mask[2 * pair + 1] ||
                            magnitude[2 * pair] >= magnitude[2 * pair + 1]);
        pair_upper[pair] <= !lower_kept;
        pair_valid[pair] <= step_mask[2 * pair] || step_mask[2 * pair + 1];
      end

  // Largest of the four pairs, the lowest pair on a tie. The valid bit
  // stands above the size in each comparison, so that a pair without a
  // fitted layer never wins one and each winner takes one lookup table.
  always_comb begin
    logic [10:0] pair_size [4];
    logic [3:0]  pair_worst;
    for (int pair = 0; pair < 4; pair++)
      pair_size[pair] = {pair_valid[pair],
                         pair_upper[pair] ? magnitude_q[2 * pair + 1] : magnitude_q[2 * pair]};
    for (int pair = 0; pair < 4; pair++) begin
      pair_worst[pair] = pair_valid[pair];
      for (int other = 0; other < pair; other++)
        if (pair_size[other] >= pair_size[pair])
          pair_worst[pair] = 1'b0;
      for (int other = pair + 1; other < 4; other++)
        if (!(pair_size[pair] >= pair_size[other]))
          pair_worst[pair] = 1'b0;
    end
    for (int pair = 0; pair < 4; pair++) begin
      worst[2 * pair]     = pair_worst[pair] && !pair_upper[pair];
      worst[2 * pair + 1] = pair_worst[pair] && pair_upper[pair];
    end
  end

  // ==========================================================================
  // Steps 8 and 9, chi-square and pass test
  // ==========================================================================

  logic [22:0]      chi2;
  logic [8:0][23:0] cut;
  logic [23:0]      selected_cut;

  always_ff @(posedge clk)
    if (step[8]) begin
      logic [22:0] level [8];
      for (int layer = 0; layer < 8; layer++)
        level[layer] = 23'(20'(product_q[layer]));
      for (int width = 4; width >= 1; width = width / 2)
        for (int node = 0; node < width; node++)
          level[node] = 23'(chain_add(48'(level[2 * node]), 48'(level[2 * node + 1])));
      chi2 <= level[0];
    end

  // The cut of the fit's layer count is loaded in step 8 and the others are
  // cleared, so that an OR replaces the 9:1 multiplexer.
  always_ff @(posedge clk) begin
    logic [3:0] chi2_count;
    chi2_count = odd[8] ? fit_count[1] : fit_count[0];
    for (int hits = 0; hits < 9; hits++)
      cut[hits] <= step[8] && chi2_count == 4'(hits) ? chi2_cut[hits] : '0;
  end

  always_comb begin
    selected_cut = '0;
    for (int hits = 0; hits < 9; hits++)
      selected_cut |= cut[hits];
  end

  assign passed = {1'b0, chi2} <= selected_cut;

  // ==========================================================================
  // Multiplier operands
  // ==========================================================================

  always_ff @(posedge clk) begin
    operand_a <= '0;
    operand_b <= '0;
    if (step[2]) begin
      operand_a[0] <= {1'b0, slope_numerator[16:0]};
      operand_a[1] <= 18'($signed(slope_numerator[24:17]));
      operand_a[2] <= {1'b0, offset_numerator[16:0]};
      operand_a[3] <= 18'($signed(offset_numerator[33:17]));
      for (int unit = 0; unit < 4; unit++)
        operand_b[unit] <= {1'b0, inverse[16:0]};
    end else if (step[4]) begin
      for (int unit = 0; unit < 8; unit++) begin
        operand_a[unit] <= slope_fit;
        operand_b[unit] <= 18'($signed(height[unit]));
      end
    end
  end

endmodule
