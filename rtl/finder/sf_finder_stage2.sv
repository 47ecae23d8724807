// ============================================================================
// sf_finder_stage2.sv
// Peak, hit selection, layer table and segment result
// ============================================================================

module sf_finder_stage2
  import sf_pkg::NUM_BINS, sf_pkg::MIN_HITS, sf_pkg::segment_t;
(
  input  logic                     clk,

  // schedule, tick[a] is high in age a of the candidate
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]              tick,
  /* verilator lint_on UNUSEDSIGNAL */

  // from stage 1
  input  logic [NUM_BINS-1:0][5:0] histogram,
  input  logic [5:0]               road_total,
  input  logic [7:0]               window_drop,
  output logic [2:0]               road_row,
  input  logic [1:0][30:0]         road_hit,

  // station constants
  input  logic [1:0]               max_remove,

  // layer heights zq >> 2, from the height fill
  input  logic                     layer_write,
  input  logic [2:0]               layer_address,
  input  logic [9:0]               layer_data,

  // fit engine, shared with the other finder of the pair
  output logic                     fit_start,
  output logic [7:0]               fit_layers,
  output logic [7:0]               table_layers,
  input  logic [12:0]              table_sum_height,
  input  logic [21:0]              table_sum_height_square,
  output logic [12:0]              fit_sum_height,
  output logic [21:0]              fit_sum_height_square,
  output logic [11:0]              fit_sum_residual,
  output logic [20:0]              fit_sum_product,
  output logic [3:0]               fit_sum_count,
  input  logic [3:0]               fit_layer_count,
  output logic [7:0]               fit_mask,
  output logic [7:0][8:0]          fit_residual_table,
  output logic [3:0]               fit_count,
  output logic [11:0]              fit_centre,
  input  logic [9:0]               fit_position_now,
  input  logic [6:0]               fit_angle_now,
  input  logic [7:0]               fit_worst,
  input  logic                     fit_passed,

  // result
  output segment_t                 result,
  output logic                     result_valid,
  output logic [7:0]               result_window_drop,
  output logic [5:0]               result_road_drop
);

  // ==========================================================================
  // Peak, ages 26-28
  // ==========================================================================

  typedef struct packed {
    logic [5:0] count;
    logic [4:0] index;
  } bin_t;

  // Counts are compared in lookup tables. A six-bit carry chain would cost
  // two more carry cells, which nextpnr adds at both ends of every chain.
  function automatic logic exceeds(input logic [5:0] high, input logic [5:0] low);
    logic above;
    above = 1'b0;
    for (int position = 0; position < 6; position++)
      above = (high[position] & ~low[position]) | (above & ~(high[position] ^ low[position]));
    return above;
  endfunction

  function automatic bin_t larger(input bin_t low, input bin_t high);
    return exceeds(high.count, low.count) ? high : low;
  endfunction

  bin_t [7:0] eighth;
  bin_t [1:0] half;
  bin_t       peak;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++) begin
      bin_t level [4];
      for (int bin = 0; bin < 4; bin++)
        level[bin] = '{histogram[4 * group + bin], 5'(4 * group + bin)};
      eighth[group] <= larger(larger(level[0], level[1]), larger(level[2], level[3]));
    end
    for (int group = 0; group < 2; group++)
      half[group] <= larger(larger(eighth[4 * group], eighth[4 * group + 1]),
                            larger(eighth[4 * group + 2], eighth[4 * group + 3]));
  end

  // The last level is compared on a carry chain, because row 0 is compared
  // with its output in the same cycle.
  assign peak = half[1].count > half[0].count ? half[1] : half[0];

  // The road hits are kept as their total, which needs no reset. The cap of
  // 16 and the drop are applied where it is read.
  logic [4:0]        peak_index;
  logic              peak_found;
  logic [5:0]        captured_road_total;
  logic [7:0]        captured_window_drop;

  always_ff @(posedge clk)
    if (tick[28]) begin
      peak_index           <= peak.index;
      peak_found           <= exceeds(peak.count, 6'(MIN_HITS - 1));
      captured_road_total  <= road_total;
      captured_window_drop <= window_drop;
    end

  // ==========================================================================
  // Selection, buffer rows read at ages 28-35, sides at 29-36, layers at 30-37
  // ==========================================================================

  logic                 select_side;
  logic [2:0]           row;
  logic [3:0]           row_hit;
  logic [1:0][2:0]      row_layer;

  assign road_row = row;

  // Positions are d + 2048, so d - cp = 128 * (coarse - peak) + fine - 64. A
  // side is a candidate in the peak bin or, past its centre, in a neighbour.
  // The distances of the three cases are prepared, and the bins compared with
  // the peak, as the row is read. Row 0 is read in age 28, when the peak is
  // still the output of the last tree level.
  typedef struct packed {
    logic [5:0] fine;
    logic       upper;
    logic       middle;
    logic [6:0] rest;
    logic       centre;
    logic       above;
    logic       below;
  } side_t;

  // 64 - fine, each bit from the bits below it, which costs fewer cells than
  // a carry chain with its two end cells
  function automatic logic [6:0] complement(input logic [5:0] fine);
    logic [6:0] value;
    logic       below;
    below = 1'b0;
    for (int position = 0; position < 6; position++) begin
      value[position] = fine[position] ^ below;
      below           = below | fine[position];
    end
    value[6] = !below;
    return value;
  endfunction

  side_t [1:0][1:0] side_q;
  logic [6:0]       row_peak;
  logic [6:0]       row_peak_above;
  logic [6:0]       row_peak_below;

  assign row_peak       = {2'd0, tick[28] ? peak.index : peak_index};
  assign row_peak_above = row_peak + 7'd1;
  assign row_peak_below = row_peak - 7'd1;

  // row r in age 28 + r, taken from the ticks so that it needs no reset
  always_ff @(posedge clk) begin
    row[0]      <= tick[28] | tick[30] | tick[32] | tick[34];
    row[1]      <= tick[29] | tick[30] | tick[33] | tick[34];
    row[2]      <= |tick[34:31];
    select_side <= |tick[35:28];
    row_hit     <= {row, 1'b0};
    for (int bank = 0; bank < 2; bank++) begin
      logic [30:0] hit;
      side_t [1:0] sides;
      hit = road_hit[bank];
      row_layer[bank] <= hit[30:28];
      for (int side = 0; side < 2; side++) begin
        logic [13:0] position;
        side_t       candidate;
        position         = side == 0 ? hit[27:14] : hit[13:0];
        candidate.fine   = position[5:0];
        candidate.upper  = position[6];
        candidate.middle = position[6:0] == 7'd64;
        candidate.rest   = complement(position[5:0]);
        candidate.centre = position[13:7] == row_peak;
        candidate.above  = position[13:7] == row_peak_above
                           && (!candidate.upper || candidate.middle);
        candidate.below  = position[13:7] == row_peak_below && candidate.upper;
        sides[side]      = candidate;
      end
      side_q[bank] <= sides;
    end
  end

  // one candidate side per road hit, "-" first on equal distance
  logic [1:0][8:0] chosen_residual;
  logic [1:0][7:0] chosen_distance;
  logic [1:0]      pick_next_valid;

  always_comb
    for (int bank = 0; bank < 2; bank++) begin
      side_t [1:0]     sides;
      logic [1:0]      side_ok;
      logic [1:0][8:0] side_residual;
      logic [1:0][7:0] side_distance;
      logic            take_minus;
      sides = side_q[bank];
      for (int side = 0; side < 2; side++) begin
        side_t value;
        value = sides[side];
        side_ok[side] = value.centre || value.above || value.below;
        if (value.centre) begin
          side_residual[side] = {value.upper ? 3'b000 : 3'b111, value.fine};
          side_distance[side] = value.upper ? {2'd0, value.fine} : {1'b0, value.rest};
        end else if (value.above) begin
          side_residual[side] = {value.middle ? 3'b010 : 3'b001, value.fine};
          side_distance[side] = value.middle ? 8'd128 : {2'b01, value.fine};
        end else begin
          side_residual[side] = {3'b110, value.fine};
          side_distance[side] = value.rest[6] ? 8'd128 : {2'b01, value.rest[5:0]};
        end
      end
      take_minus = side_ok[0] && (!side_ok[1] || side_distance[0] <= side_distance[1]);
      chosen_residual[bank] = take_minus ? side_residual[0] : side_residual[1];
      chosen_distance[bank] = take_minus ? side_distance[0] : side_distance[1];
      // below the cap of 16 too, because no row hit index exceeds 15
      pick_next_valid[bank] = select_side && (6'(row_hit) + 6'(bank)) < captured_road_total
                            && (side_ok[0] || side_ok[1]);
    end

  logic [1:0][7:0] pick_here;
  logic [1:0][8:0] pick_residual;
  logic [1:0][7:0] pick_distance;
  logic [1:0][9:0] pick_height;

  // The height of the row's layer is read from a lookup-table RAM in each
  // bank, which the height fill writes with its single-layer entries. It is
  // smaller than a multiplexer of the eight heights and needs no reset.
  logic [1:0][9:0] layer_height;

  for (genvar bank = 0; bank < 2; bank++) begin : g_height
    logic [9:0] storage [8];

    always_ff @(posedge clk)
      if (layer_write)
        storage[layer_address] <= layer_data;

    assign layer_height[bank] = storage[row_layer[bank]];
  end

  // The pick is decoded with AND gates, not a shift, so that no layer bit
  // becomes the reset of a few flip-flops.
  always_ff @(posedge clk)
    for (int bank = 0; bank < 2; bank++) begin
      logic [7:0] here;
      for (int layer = 0; layer < 8; layer++)
        here[layer] = pick_next_valid[bank] & (row_layer[bank] == 3'(layer));
      pick_here[bank]     <= here;
      pick_residual[bank] <= chosen_residual[bank];
      pick_distance[bank] <= chosen_distance[bank];
      pick_height[bank]   <= layer_height[bank];
    end

  // zf * e of the picked side, one multiplier per bank
  logic [1:0][17:0] pick_product;

  always_comb
    for (int bank = 0; bank < 2; bank++)
      pick_product[bank] = 18'($signed(pick_residual[bank]) * $signed(pick_height[bank]));

  // layer table, cleared entries hold zero so that the sums need no mask
  logic [7:0]       remove;
  logic [7:0]       best_valid;
  logic [7:0][7:0]  best_distance;
  logic [7:0][8:0]  best_residual;
  logic [7:0][17:0] best_product;
  logic             second_closer;

  assign second_closer = pick_distance[1] < pick_distance[0];

  // both road hits of a row may fall on one layer, the first is taken first
  for (genvar layer = 0; layer < 8; layer++) begin : g_layer
    logic first_closer, second_closer_than_held, write_a, write_b;

    assign first_closer            = !best_valid[layer] || pick_distance[0] < best_distance[layer];
    assign second_closer_than_held = !best_valid[layer] || pick_distance[1] < best_distance[layer];
    assign write_a = pick_here[0][layer] && first_closer;
    assign write_b = pick_here[1][layer] && (write_a ? second_closer : second_closer_than_held);

    // selection writes and removals never fall in one cycle
    always_ff @(posedge clk)
      if (tick[29] || remove[layer]) begin
        best_valid[layer]         <= 1'b0;
        best_residual[layer]      <= '0;
        best_product[layer]       <= '0;
      end else if (write_a || write_b) begin
        best_valid[layer]         <= 1'b1;
        best_residual[layer]      <= write_b ? pick_residual[1] : pick_residual[0];
        best_product[layer]       <= write_b ? pick_product[1] : pick_product[0];
      end

    always_ff @(posedge clk)
      if (write_a || write_b)
        best_distance[layer] <= write_b ? pick_distance[1] : pick_distance[0];
  end

  // ==========================================================================
  // Fit schedule, fit k takes ages 38 + 8k to 47 + 8k
  // ==========================================================================

  // registered, because the engine derives its operand selects from it
  always_ff @(posedge clk)
    fit_start <= tick[37] | tick[45] | tick[53];

  // Every sum is formed on doubled operands and halved. The zero low bit
  // hides the previous sum from yosys, which would otherwise merge chained
  // additions into one carry-save adder of nearly twice the size.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [47:0] chain_add(input logic [47:0] first, input logic [47:0] second);
    logic [48:0] doubled;
    doubled = {first, 1'b0} + {second, 1'b0};
    return doubled[48:1];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Sums over the layer table, registered in step 0 for the engine
  // ==========================================================================
  // The sum registers hold zero outside step 1, so that the engine can take
  // its operands as the OR of both finders' registers without a select. The
  // height sums depend on the layer mask alone and come from the pair's
  // table, read with the mask in step 0.

  always_ff @(posedge clk) begin
    logic signed [11:0] residual_level [8];
    logic signed [20:0] product_level [8];

    for (int layer = 0; layer < 8; layer++) begin
      residual_level[layer] = 12'($signed(best_residual[layer]));
      product_level[layer]  = 21'($signed(best_product[layer]));
    end

    for (int width = 4; width >= 1; width = width / 2)
      for (int node = 0; node < width; node++) begin
        residual_level[node] = 12'(chain_add(48'(residual_level[2 * node]),
                                             48'(residual_level[2 * node + 1])));
        product_level[node]  = 21'(chain_add(48'(product_level[2 * node]),
                                             48'(product_level[2 * node + 1])));
      end

    fit_sum_height        <= fit_start ? table_sum_height : '0;
    fit_sum_height_square <= fit_start ? table_sum_height_square : '0;
    fit_sum_residual      <= fit_start ? residual_level[0] : '0;
    fit_sum_product       <= fit_start ? product_level[0] : '0;
    fit_sum_count         <= fit_start ? fit_layer_count : '0;
  end

  assign fit_layers         = best_valid;
  assign fit_residual_table = best_residual;

  // the removed layer leaves the table before the next sums
  assign remove = tick[45] || tick[53] ? fit_worst : 8'd0;

  // Mask of the next fit, read from the height table a cycle ahead. A layer
  // picked in age 37 is set, because a pick always sets its layer's valid bit.
  assign table_layers = tick[37] || tick[45] || tick[53]
                      ? (best_valid | pick_here[0] | pick_here[1]) & ~remove : 8'd0;

  always_ff @(posedge clk)
    if (fit_start) begin
      fit_mask  <= best_valid;
      fit_count <= fit_layer_count;
    end

  // ==========================================================================
  // Result
  // ==========================================================================

  // road hits beyond the cap of 16, bit by bit and masked
  function automatic logic [5:0] road_excess(input logic [5:0] total);
    logic over;
    over = total[5] | total[4] & (total[3:0] != 4'd0);
    return {6{over}} & {total[5] ~^ total[4], !total[4], total[3:0]};
  endfunction

  logic               fit_found;
  logic [3:0]         selected;
  logic [7:0]         fit_window_drop;
  logic [5:0]         fit_road_drop;

  always_ff @(posedge clk)
    if (tick[38]) begin
      fit_centre      <= {!peak_index[4], peak_index[3:0], 7'd64};
      fit_found       <= peak_found;
      selected        <= fit_layer_count;
      fit_window_drop <= captured_window_drop;
      fit_road_drop   <= road_excess(captured_road_total);
    end

  // The result of the fit that ends the removals is kept as the fits go. A
  // fit's pass is known two cycles before the next fit's position.
  logic [9:0] kept_position;
  logic [6:0] kept_angle;
  logic [3:0] kept_hits;
  logic       kept_pass;
  logic       removing;

  always_ff @(posedge clk) begin
    if (tick[38])
      kept_hits <= fit_layer_count;
    if (tick[43] || (tick[51] || tick[59]) && removing) begin
      kept_position <= fit_position_now;
      kept_angle    <= fit_angle_now;
    end
    if (tick[47] || tick[55] && removing) begin
      logic more;
      more = !fit_passed && (tick[47] ? exceeds(6'(selected), 6'd3) && max_remove != 2'd0
                                      : exceeds(6'(selected), 6'd4) && max_remove != 2'd1);
      removing  <= more;
      kept_pass <= fit_passed;
      if (more)
        kept_hits <= kept_hits - 4'd1;
    end
  end

  // Below MIN_HITS nothing is removed, so the kept count is the selected
  // one and needs clearing only without a peak, which is done with AND
  // gates. The position, angle and pass keep their reset, because masking
  // them would take 17 lookup tables.
  always_ff @(posedge clk) begin
    result_valid <= tick[63];
    if (tick[63]) begin
      result_window_drop <= fit_window_drop;
      result_road_drop   <= fit_road_drop;
      result.hits        <= kept_hits & {4{fit_found}};
      if (fit_found && exceeds(6'(selected), 6'(MIN_HITS - 1))) begin
        result.position <= kept_position;
        result.angle    <= kept_angle;
        result.pass     <= removing ? fit_passed : kept_pass;
      end else begin
        result.position <= '0;
        result.angle    <= '0;
        result.pass     <= 1'b0;
      end
    end
  end

endmodule
