// ============================================================================
// tb_height_fill.sv
// Height fill of three stations into their finder pairs
// ============================================================================

module tb_height_fill;
  localparam int STATIONS = 3;
  localparam int ROUNDS   = 8;

  // A fill must be complete when the selection first reads a layer height,
  // 111 cycles after the running state begins, and every fill starts at or
  // before that point.
  localparam int FILL_LIMIT = 111;

  // ==========================================================================
  // Results
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit good, input string what);
    if (good) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30)
        $display("FAIL %s", what);
    end
  endfunction

  // ==========================================================================
  // Fill and one finder pair per station
  // ==========================================================================
  logic                           clk = 1'b0;
  logic                           rst;
  logic                           restart;
  logic [STATIONS-1:0][7:0][11:0] zq;
  logic [STATIONS-1:0]            height_write;
  logic [4:0]                     height_address;
  logic [32:0]                    height_data;

  initial forever #5 clk = ~clk;

  sf_height_fill #(.STATIONS(STATIONS)) fill (
    .clk,
    .rst,
    .restart,
    .zq,
    .table_write   (height_write),
    .table_address (height_address),
    .table_data    (height_data)
  );

  // contents of the sum tables and of the layer height RAMs of every bank
  logic [32:0] sum_entry    [STATIONS][32];
  logic [9:0]  layer_height [STATIONS][2][2][8];

  for (genvar station = 0; station < STATIONS; station++) begin : g_station
    /* verilator lint_off PINCONNECTEMPTY */
    sf_finder_pair pair (
      .clk,
      .rst,
      .bank_write     ('0),
      .bank_row       ('0),
      .bank_data      ('0),
      .index_write    (1'b0),
      .index_address  ('0),
      .index_data     ('0),
      .start          ('0),
      .window         ('0),
      .seed           ('0),
      .zq             (zq[station]),
      .chi2_cut       ('0),
      .max_remove     ('0),
      .height_write   (height_write[station]),
      .height_address,
      .height_data,
      .configure      (1'b0),
      .rt_write       (1'b0),
      .rt_address     ('0),
      .rt_data        ('0),
      .inv_write      (1'b0),
      .inv_address    ('0),
      .inv_data       ('0),
      .result         (),
      .result_valid   (),
      .window_drop    (),
      .road_drop      (),
      .schedule_error ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
      assign sum_entry[station][entry]      = pair.heights.lower_table[entry];
      assign sum_entry[station][16 + entry] = pair.heights.upper_table[entry];
    end

    for (genvar thread = 0; thread < 2; thread++) begin : g_thread
      for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        for (genvar layer = 0; layer < 8; layer++) begin : g_layer
          assign layer_height[station][thread][bank][layer] =
            pair.g_thread[thread].finder.u_stage2.g_height[bank].storage[layer];
        end
      end
    end
  end

  // ==========================================================================
  // Table writes since the last start
  // ==========================================================================
  logic [STATIONS-1:0][31:0] written;
  int                        repeats [STATIONS];
  logic                      counting = 1'b0;

  always @(posedge clk)
    if (!counting) begin
      written <= '0;
      repeats <= '{default: 0};
    end else begin
      for (int station = 0; station < STATIONS; station++)
        if (height_write[station]) begin
          if (written[station][height_address])
            repeats[station] <= repeats[station] + 1;
          written[station][height_address] <= 1'b1;
        end
    end

  // ==========================================================================
  // Heights
  // ==========================================================================
  // xorshift, so that a round draws the same values in every simulator
  logic [31:0] state;

  function automatic int draw(input int low, input int high);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return low + int'(state % 32'(high - low + 1));
  endfunction

  // layer height in millimetres
  function automatic int zf(input logic [11:0] height);
    return int'($signed(height)) >>> 2;
  endfunction

  // Every layer gets a different zf in each station. The extreme set puts
  // both ends of the range into the sums of four layers.
  task automatic draw_heights(input bit extreme);
    logic [STATIONS-1:0][7:0][11:0] next;

    for (int layer = 0; layer < 8; layer++)
      for (int station = 0; station < STATIONS; station++) begin
        bit clash;
        do begin
          next[station][layer] = 12'(draw(0, 4095));
          clash = 1'b0;
          for (int other = 0; other < station; other++)
            clash |= zf(next[other][layer]) == zf(next[station][layer]);
        end while (clash);
      end

    if (extreme)
      for (int layer = 0; layer < 8; layer++) begin
        next[0][layer] = 12'h800;
        next[1][layer] = 12'h7ff;
        next[2][layer] = layer % 2 == 0 ? 12'h804 : 12'h7f8;
      end

    zq <= next;
  endtask

  // ==========================================================================
  // Checks against the heights in force
  // ==========================================================================
  task automatic check_tables(input string label);
    for (int station = 0; station < STATIONS; station++) begin
      for (int address = 0; address < 32; address++) begin
        int sum     = 0;
        int squares = 0;
        for (int bit_index = 0; bit_index < 4; bit_index++)
          if (address[bit_index]) begin
            int height = zf(zq[station][4 * (address / 16) + bit_index]);
            sum     += height;
            squares += height * height;
          end
        check(int'($signed(sum_entry[station][address][32:21])) == sum
              && int'(sum_entry[station][address][20:0]) == squares,
              $sformatf("%s station %0d entry %0d: %0d %0d, want %0d %0d", label, station,
                        address, $signed(sum_entry[station][address][32:21]),
                        sum_entry[station][address][20:0], sum, squares));
      end

      for (int thread = 0; thread < 2; thread++)
        for (int bank = 0; bank < 2; bank++)
          for (int layer = 0; layer < 8; layer++)
            check(int'($signed(layer_height[station][thread][bank][layer])) == zf(zq[station][layer]),
                  $sformatf("%s station %0d thread %0d bank %0d layer %0d: %0d, want %0d", label,
                            station, thread, bank, layer,
                            $signed(layer_height[station][thread][bank][layer]),
                            zf(zq[station][layer])));

      check(&written[station] && repeats[station] == 0,
            $sformatf("%s station %0d: entries written %h, %0d written twice", label, station,
                      written[station], repeats[station]));
    end
  endtask

  // ==========================================================================
  // Rounds
  // ==========================================================================
  // Heights change at the edge that takes the restart, as a constants write
  // does. Across the core reset they change too, so that only a fill after
  // the reset can produce them.
  task automatic restart_fill();
    draw_heights(1'b0);
    restart  <= 1'b1;
    counting <= 1'b0;
    @(posedge clk);
    restart  <= 1'b0;
    counting <= 1'b1;
  endtask

  initial begin
    rst     = 1'b1;
    restart = 1'b0;
    zq      = '0;

    for (int round = 0; round < ROUNDS; round++) begin
      string label;
      // own seed each round
      state = 32'h9e37_79b9 * 32'(round + 1);

      // core reset, then a restart in mid-fill
      draw_heights(1'b0);
      rst      <= 1'b1;
      counting <= 1'b0;
      repeat (draw(1, 4)) @(posedge clk);
      rst      <= 1'b0;
      repeat (draw(1, 100)) @(posedge clk);
      restart_fill();
      repeat (FILL_LIMIT) @(posedge clk);
      #1;
      label = $sformatf("round %0d restart", round);
      check_tables(label);

      // fill after a core reset in mid-fill
      restart_fill();
      repeat (draw(1, 90)) @(posedge clk);
      draw_heights(round == 0);
      rst      <= 1'b1;
      counting <= 1'b0;
      repeat (draw(1, 4)) @(posedge clk);
      rst      <= 1'b0;
      counting <= 1'b1;
      repeat (FILL_LIMIT) @(posedge clk);
      #1;
      label = $sformatf("round %0d reset", round);
      check_tables(label);
    end

    $display("%0d rounds of %0d stations", ROUNDS, STATIONS);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "height fill check failed");
    $finish;
  end
endmodule
