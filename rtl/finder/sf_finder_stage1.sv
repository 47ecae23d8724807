// ============================================================================
// sf_finder_stage1.sv
// Window intercepts, road test, road buffer and histogram
// ============================================================================

module sf_finder_stage1
  import sf_pkg::NUM_BINS, sf_pkg::ROAD_CAP, sf_pkg::ring_entry_t, sf_pkg::station_seed_t;
#(
  // untyped, because Icarus overrides a string parameter only with a literal
  parameter RT_FILE = ""
) (
  input  logic                     clk,
  input  logic                     rst,

  // seed, age 0
  input  logic                     start,
  input  logic [4:0]               window_slot,
  input  station_seed_t            seed,

  // ring pairs
  input  logic                     pair_valid,
  input  logic [4:0]               pair_index,
  input  ring_entry_t [1:0]        pair_entry,
  input  logic                     pair_reversed,
  input  logic [6:0]               read_size,

  // station constants
  input  logic [7:0][11:0]         zq,

  // r-t host port, configure state only
  input  logic                     rt_write,
  input  logic [10:0]              rt_address,
  input  logic [8:0]               rt_data,

  // histogram, final at age 26
  output logic [NUM_BINS-1:0][5:0] histogram,
  output logic [5:0]               road_total,

  // road buffer read port, hit 2 * row + bank
  input  logic [2:0]               road_row,
  output logic [1:0][30:0]         road_hit
);

  // ==========================================================================
  // Candidate registers
  // ==========================================================================

  logic [5:1]         at_age;
  logic [4:0]         first_slot;
  logic        [21:0] road_base;
  logic        [15:0] root;

  // one flag per age, starts at least 32 cycles apart
  always_ff @(posedge clk) begin
    if (rst)
      at_age <= '0;
    else
      at_age <= {at_age[4:1], start};
  end

  always_ff @(posedge clk)
    if (start) begin
      first_slot  <= window_slot;
      road_base   <= 22'd2048 - 22'(seed.b0);
      root        <= seed.root;
    end

  // ==========================================================================
  // Multipliers: m*zq at ages 1-3, then r*root
  // ==========================================================================

  logic [1:0][17:0]   lane_operand_a;
  logic [1:0][17:0]   lane_operand_b;
  logic signed [17:0] height_operand_a;
  logic signed [17:0] height_operand_b;
  logic [1:0][27:0]   lane_product;
  // only the bits of m*zq >>> 10 are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] height_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]         rt_read_0;
  logic [8:0]         rt_read_1;

  // The b side holds m from the start, in units A and B to age 2 and then
  // root. The a side takes the heights of layers 0/1/2 at age 0, 3/4/5 at
  // age 1 and 6/7 at age 2, the later ones held in registers cleared by their
  // reset, so the a side is an OR of values of which at most one is nonzero.
  logic             slope_phase;
  logic [1:0][11:0] lane_height_one;
  logic [1:0][11:0] lane_height_two;
  logic [11:0]      height_next;

  assign slope_phase = start | at_age[1] | at_age[2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_height_one[lane] <= start ? zq[3 + lane] : '0;
      lane_height_two[lane] <= at_age[1] ? zq[6 + lane] : '0;
    end
    height_next <= start ? zq[5] : '0;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [11:0] height;
      height = (start ? zq[lane] : '0) | lane_height_one[lane] | lane_height_two[lane];
      lane_operand_a[lane] <= 18'($signed(height))
                            | (slope_phase ? '0 : {9'd0, lane == 0 ? rt_read_0 : rt_read_1});
      // the sign extension of m is masked, not cleared, to need no reset
      if (start || at_age[3])
        lane_operand_b[lane] <= {{2{seed.m[15] & start}}, start ? seed.m : root};
    end

    height_operand_a <= 18'($signed((start ? zq[2] : '0) | height_next));
    if (start)
      height_operand_b <= 18'(seed.m);
  end

  assign lane_product[0] = 28'($signed(lane_operand_a[0]) * $signed(lane_operand_b[0]));
  assign lane_product[1] = 28'($signed(lane_operand_a[1]) * $signed(lane_operand_b[1]));
  assign height_product  = height_operand_a * height_operand_b;

  // m*zq >>> 10 per layer
  logic [7:0][17:0] slope_height;

  always_ff @(posedge clk)
    for (int layer = 0; layer < 8; layer++) begin
      if (at_age[1 + layer / 3])
        slope_height[layer] <= layer % 3 == 0 ? lane_product[0][27:10] :
                               layer % 3 == 1 ? lane_product[1][27:10] : height_product[27:10];
    end

  // ==========================================================================
  // Stage A: entry index, r-t address, y - b0
  // ==========================================================================

  logic             a_valid;
  logic [1:0][5:0]  a_entry;
  logic             a_reversed;
  logic [1:0][2:0]  a_layer;
  logic [1:0][21:0] a_offset;
  logic [1:0][10:0] rt_lookup;

  always_comb
    for (int lane = 0; lane < 2; lane++)
      rt_lookup[lane] = {pair_entry[lane].chamber,
                         pair_entry[lane].slot[4:0] - first_slot,
                         pair_entry[lane].fine[4:1]};

  always_ff @(posedge clk)
    for (int lane = 0; lane < 2; lane++) begin
      a_valid        <= pair_valid;
      a_entry[lane]  <= {pair_index, 1'(lane) ^ pair_reversed};
      a_reversed     <= pair_reversed;
      a_layer[lane]  <= pair_entry[lane].layer;
      a_offset[lane] <= {3'd0, pair_entry[lane].y} + road_base;
    end

  // r-t table, one dual-port block
  (* no_rw_check *) logic [8:0] rt_table [2048];

  initial
    if (RT_FILE != "")
      $readmemh(RT_FILE, rt_table);

  logic [10:0] rt_port_a;
  assign rt_port_a = rt_write ? rt_address : rt_lookup[0];

  always_ff @(posedge clk) begin
    if (rt_write)
      rt_table[rt_port_a] <= rt_data;
    rt_read_0 <= rt_table[rt_port_a];
    rt_read_1 <= rt_table[rt_lookup[1]];
  end

  // ==========================================================================
  // Stage B: entry valid, radius into multiplier, m*zq of the layer
  // ==========================================================================

  // Every lane keeps m*zq of layers q and q + 4 in two registers, cleared by
  // their reset unless the low layer bits of the entry are q, so that one
  // reset covers 36 flip-flops. Stage C selects with two 4-input ORs and the
  // high layer bit instead of an 8:1 multiplexer. Layers 6 and 7 come from
  // the multipliers in age 3, the cycle in which they are registered.
  logic [7:0][17:0]      slope_source;
  logic [1:0]            b_valid;
  logic                  b_reversed;
  logic [1:0][2:0]       b_layer;
  logic [1:0][21:0]      b_offset;
  logic [7:0][1:0][17:0] b_slope_height;

  always_comb begin
    slope_source = slope_height;
    if (at_age[3]) begin
      slope_source[6] = lane_product[0][27:10];
      slope_source[7] = lane_product[1][27:10];
    end
  end

  always_ff @(posedge clk)
    for (int lane = 0; lane < 2; lane++) begin
      logic [2:0] layer;
      layer = a_layer[lane];
      // every entry index lies below the cap of 40, so the uncapped size serves
      b_valid[lane]  <= a_valid && (read_size[6] || a_entry[lane] < read_size[5:0]);
      b_reversed     <= a_reversed;
      b_layer[lane]  <= layer;
      b_offset[lane] <= a_offset[lane];
      for (int low = 0; low < 4; low++)
        if (layer[1:0] == 2'(low))
          b_slope_height[4 * lane + low] <= {slope_source[low + 4], slope_source[low]};
        else
          b_slope_height[4 * lane + low] <= '0;
    end

  // ==========================================================================
  // Stage C: r*root >>> 13, offset - m*zq
  // ==========================================================================

  logic [1:0]       c_valid;
  logic             c_reversed;
  logic [1:0][11:0] c_radius;
  logic [1:0][22:0] c_offset;
  logic [1:0][2:0]  c_layer;

  always_ff @(posedge clk)
    for (int lane = 0; lane < 2; lane++) begin
      logic [1:0][17:0] slope_half;
      logic [2:0]       layer;
      slope_half = '0;
      for (int low = 0; low < 4; low++)
        slope_half = slope_half | b_slope_height[4 * lane + low];
      layer          = b_layer[lane];
      c_valid[lane]  <= b_valid[lane];
      c_reversed     <= b_reversed;
      c_radius[lane] <= 12'(lane_product[lane] >> 13);
      c_offset[lane] <= 23'($signed(b_offset[lane])) - 23'($signed(slope_half[layer[2]]));
      c_layer[lane]  <= layer;
    end

  // ==========================================================================
  // Stage D: both sides, road test, decoded bins
  // ==========================================================================

  // side 0 is "-", side 1 is "+"; positions are d + 2048
  logic [1:0]                      d_road;
  logic [1:0]                      d_keep;
  logic                            d_reversed;
  logic [1:0][2:0]                 d_layer;
  logic [1:0][1:0][NUM_BINS-1:0]   d_bin;
  logic [1:0][1:0][13:0]           d_near;

  // Only the low 13 bits of the sides are added. |r * root >> 13| < 4096, so
  // the high part of a side is that of the offset plus its carry or less its
  // borrow, and the road test and saturation need only whether the offset's
  // high part is -2, -1, 0 or +1 and its sign.
  logic [1:0][1:0][13:0] near;
  logic [1:0][1:0][4:0]  side_bin;
  logic [1:0][1:0]       inroad;
  logic [1:0]            road_now;
  logic [1:0]            keep_now;

  always_comb
    for (int lane = 0; lane < 2; lane++) begin
      logic [22:0]      offset;
      logic [9:0]       high;
      logic             high_zero;
      logic             high_minus;
      logic             high_plus;
      logic             high_minus_two;
      logic [13:0]      low [2];
      logic [1:0]       inrange;
      logic [1:0]       lane_inroad;
      logic [1:0][13:0] lane_near;
      logic [1:0][4:0]  lane_bin;
      offset         = c_offset[lane];
      high           = offset[22:13];
      high_zero      = high == 10'd0;
      high_minus     = high == 10'h3ff;
      high_plus      = high == 10'd1;
      high_minus_two = high == 10'h3fe;
      low[0]         = {1'b0, offset[12:0]} - {2'b0, c_radius[lane]};
      low[1]         = {1'b0, offset[12:0]} + {2'b0, c_radius[lane]};

      // "-" side borrows, "+" side carries
      lane_inroad[0] = (high_zero && !low[0][13] || high_plus && low[0][13]) && !low[0][12];
      lane_inroad[1] = (high_zero && !low[1][13] || high_minus && low[1][13]) && !low[1][12];
      inrange[0]     = high_zero || high_minus && !low[0][13] || high_plus && low[0][13];
      inrange[1]     = high_zero && !low[1][13] || high_minus || high_minus_two && low[1][13];

      for (int side = 0; side < 2; side++) begin
        lane_near[side] = inrange[side] ? {high[0] ^ low[side][13], low[side][12:0]}
                                        : {high[9], {13{!high[9]}}};
        lane_bin[side]  = low[side][11:7];
      end
      inroad[lane]   = lane_inroad;
      near[lane]     = lane_near;
      side_bin[lane] = lane_bin;
      road_now[lane] = c_valid[lane] && lane_inroad != 2'd0;
    end

`ifndef SYNTHESIS
  // narrow sides against the full-width sum
  always_ff @(posedge clk)
    for (int lane = 0; lane < 2; lane++) begin
      logic [1:0]       lane_inroad;
      logic [1:0][13:0] lane_near;
      logic [1:0][4:0]  lane_bin;
      lane_inroad = inroad[lane];
      lane_near   = near[lane];
      lane_bin    = side_bin[lane];
      for (int side = 0; side < 2; side++) begin
        logic signed [22:0] full;
        logic        [13:0] saturated;
        full      = side == 0 ? $signed(c_offset[lane]) - $signed({11'd0, c_radius[lane]})
                              : $signed(c_offset[lane]) + $signed({11'd0, c_radius[lane]});
        saturated = full[22:13] == '0 || full[22:13] == '1 ? full[13:0]
                  : full[22] ? 14'h2000 : 14'h1fff;
        if (!rst && (lane_inroad[side] != (full[22:12] == '0) || lane_near[side] != saturated
                     || lane_inroad[side] && lane_bin[side] != full[11:7]))
          $error("sf_finder_stage1: side %0d of lane %0d differs from %0d", side, lane, full);
      end
    end
`endif

  // Road hits kept in this pair, from the count after the pair in stage E. A
  // side in the road makes its entry a road hit, so its bin needs only the
  // room left, which keeps the other lane's road test off the bin path of
  // the lane read first.
  logic [1:0] room;

  always_comb begin
    logic [5:0] total_next;
    logic       room_one;
    logic       room_two;
    total_next  = start ? 6'd0 : road_total + 6'(d_road[0]) + 6'(d_road[1]);
    // below the cap of 16 and below 15
    room_one    = total_next[5:4] == 2'd0;
    room_two    = room_one && total_next[3:0] != 4'd15;
    room[0]     = c_reversed && road_now[1] ? room_two : room_one;
    room[1]     = !c_reversed && road_now[0] ? room_two : room_one;
    keep_now[0] = road_now[0] && room[0];
    keep_now[1] = road_now[1] && room[1];
  end

  // A lane without room clears the bins of both sides by its reset. The bins
  // are decoded by comparisons, not by a shift, whose multiplexers with zero
  // inputs synthesis turns into one reset for each half of a side. The
  // quarter, with the side's road test, is kept as a net, so that each bin
  // takes one lookup table of it and the three low bin bits.
  (* keep *) logic [3:0][3:0] bin_quarter;

  always_comb
    for (int lane = 0; lane < 2; lane++) begin
      logic [1:0]      lane_inroad;
      logic [1:0][4:0] lane_bin;
      lane_inroad = inroad[lane];
      lane_bin    = side_bin[lane];
      for (int side = 0; side < 2; side++) begin
        logic [3:0] quarter;
        for (int part = 0; part < 4; part++)
          quarter[part] = c_valid[lane] & lane_inroad[side]
                        & (2'(lane_bin[side] >> 3) == 2'(part));
        bin_quarter[2 * lane + side] = quarter;
      end
    end

  always_ff @(posedge clk)
    for (int lane = 0; lane < 2; lane++) begin
      logic [1:0][4:0]          lane_bin;
      logic [2*NUM_BINS-1:0]    lane_onehot;
      lane_bin = side_bin[lane];
      for (int side = 0; side < 2; side++) begin
        logic [3:0] quarter;
        quarter = bin_quarter[2 * lane + side];
        for (int index = 0; index < NUM_BINS; index++)
          lane_onehot[NUM_BINS * side + index] = quarter[index / 8]
                                               & (3'(lane_bin[side]) == 3'(index % 8));
      end
      if (room[lane])
        d_bin[lane] <= lane_onehot;
      else
        d_bin[lane] <= '0;
      d_near[lane]  <= near[lane];
      d_road[lane]  <= road_now[lane];
      d_keep[lane]  <= keep_now[lane];
      d_reversed    <= c_reversed;
      d_layer[lane] <= c_layer[lane];
    end

  // ==========================================================================
  // Stage E: road hits, road buffer, histogram
  // ==========================================================================

  logic [1:0]      road;
  logic [1:0]      keep;
  logic [1:0][5:0] place;

  assign road = d_road;
  assign keep = d_keep;

  // lane 1 holds the earlier entry of a reversed pair
  assign place[0] = road_total + 6'(d_reversed & road[1]);
  assign place[1] = road_total + 6'(!d_reversed & road[0]);

  always_ff @(posedge clk) begin
    if (start)
      road_total <= '0;
    else
      road_total <= road_total + 6'(road[0]) + 6'(road[1]);
  end

  // road buffer, banked by place parity
  logic [1:0][30:0] buffer_data;
  logic [1:0][2:0]  buffer_row;
  logic [1:0]       buffer_write;

  always_comb
    for (int bank = 0; bank < 2; bank++) begin
      logic             lane;
      logic             first_parity;
      logic [3:0]       lane_place;
      logic [1:0][13:0] lane_near;
      first_parity       = 1'(place[d_reversed]);
      lane               = keep[d_reversed] && first_parity == 1'(bank) ? d_reversed : !d_reversed;
      lane_place         = 4'(place[lane]);
      lane_near          = d_near[lane];
      buffer_write[bank] = keep[lane] && lane_place[0] == 1'(bank);
      buffer_row[bank]   = lane_place[3:1];
      buffer_data[bank]  = {d_layer[lane], lane_near[0], lane_near[1]};
    end

  for (genvar bank = 0; bank < 2; bank++) begin : g_road_buffer
    logic [30:0] storage [ROAD_CAP / 2];

    always_ff @(posedge clk)
      if (buffer_write[bank])
        storage[buffer_row[bank]] <= buffer_data[bank];

    assign road_hit[bank] = storage[road_row];
  end

  // Eight counters share one carry chain. No count exceeds 2 * ROAD_CAP = 32,
  // so no carry leaves a counter. A chain of its own would cost every counter
  // two more carry cells, which nextpnr adds at both ends of every chain.
  localparam int CHAIN = 8;

  logic clear;
  assign clear = at_age[5];

  logic [NUM_BINS/CHAIN-1:0][6*CHAIN-1:0] counter;

  always_ff @(posedge clk)
    for (int group = 0; group < NUM_BINS / CHAIN; group++) begin
      logic [6*CHAIN-1:0] step;
      for (int member = 0; member < CHAIN; member++) begin
        logic [3:0] hit;
        logic [2:0] increment;
        for (int lane = 0; lane < 2; lane++) begin
          logic [2*NUM_BINS-1:0] lane_bins;
          lane_bins = d_bin[lane];
          for (int side = 0; side < 2; side++)
            hit[2 * lane + side] = lane_bins[NUM_BINS * side + CHAIN * group + member];
        end
        increment[0] = ^hit;
        increment[1] = (hit[0] & hit[1]) ^ (hit[2] & hit[3])
                     ^ ((hit[0] ^ hit[1]) & (hit[2] ^ hit[3]));
        increment[2] = &hit;
        step[6 * member +: 6] = {3'd0, increment};
      end
      if (clear)
        counter[group] <= '0;
      else
        counter[group] <= counter[group] + step;
    end

  always_comb
    for (int bin = 0; bin < NUM_BINS; bin++)
      histogram[bin] = 6'(counter[bin / CHAIN] >> (6 * (bin % CHAIN)));

endmodule
