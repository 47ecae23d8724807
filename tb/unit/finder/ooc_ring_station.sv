// ============================================================================
// ooc_ring_station.sv
// Station store, ring writer and four rings, for place and route
// ============================================================================

module ooc_ring_station
  import sf_pkg::decoded_hit_t, sf_pkg::ring_entry_t;
#(
  // 0 replaces the store by a block RAM read into the broadcast lanes
  parameter bit STORE = 1
) (
  input  logic                  clk,
  input  logic                  rst,

  // store inputs
  input  logic [11:0]           bx_count,
  input  logic                  bx_phase,
  input  logic [5:0]            close_delay,
  input  logic [3:0]            hit_valid,
  input  decoded_hit_t          hit [4],

  // window reads of the four rings
  input  logic [3:0]            start,
  input  logic [5:0]            window,

  // ring outputs
  output logic [3:0]            pair_valid,
  output logic [3:0][4:0]       pair_index,
  output ring_entry_t [3:0][1:0] pair_entry,
  output logic [3:0]            pair_reversed,
  output logic [3:0][6:0]       read_size,
  output logic [3:0][7:0]       window_drop,
  output logic [5:0][31:0]      counts
);

  logic [3:0]        bcast_valid;
  ring_entry_t       bcast_entry [4];
  ring_entry_t [3:0] bcast_lanes;
  logic              bcast_slot_start;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]       bcast_slot;
  /* verilator lint_on UNUSEDSIGNAL */

  if (STORE) begin : g_store
    sf_store store (
      .clk,
      .reset                (rst),
      .bx_count,
      .bx_phase,
      .close_delay,
      .hit_valid,
      .hit,
      .bcast_valid,
      .bcast_entry,
      .bcast_slot_start,
      .bcast_slot,
      .counter_clear        (1'b0),
      .count_stored         (counts[0]),
      .count_late           (counts[1]),
      .count_late_at_write  (counts[2]),
      .count_early          (counts[3]),
      .count_overflow       (counts[4]),
      .count_queue_overflow (counts[5])
    );
  end else begin : g_source
    // broadcast lanes read from block RAM as in the store, controls registered
    logic [6:0] read_address;

    for (genvar lane = 0; lane < 4; lane++) begin : g_bank
      ring_entry_t memory [128];

      always_ff @(posedge clk) begin
        if (hit_valid[lane])
          memory[bx_count[6:0]] <= ring_entry_t'({1'b0, hit[lane].chamber, hit[lane].layer,
                                                  hit[lane].y, hit[lane].slot[5:0],
                                                  hit[lane].fine});
        bcast_entry[lane] <= memory[read_address];
      end
    end

    always_ff @(posedge clk) begin
      read_address     <= bx_count[11:5];
      bcast_valid      <= hit_valid;
      bcast_slot_start <= bx_phase;
      bcast_slot       <= bx_count;
    end

    assign counts = {close_delay, 186'd0};
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign bcast_lanes[lane] = bcast_entry[lane];
  end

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
    .bcast_entry (bcast_lanes),
    .bcast_slot_start,
    .bcast_slot  (bcast_slot[5:0]),
    .bank_write,
    .bank_row,
    .bank_data,
    .index_write,
    .index_address,
    .index_data
  );

  for (genvar thread = 0; thread < 4; thread++) begin : g_thread
    sf_ring ring (
      .clk,
      .rst,
      .bank_write,
      .bank_row,
      .bank_data,
      .index_write,
      .index_address,
      .index_data,
      .start         (start[thread]),
      .window,
      .pair_valid    (pair_valid[thread]),
      .pair_index    (pair_index[thread]),
      .pair_entry    (pair_entry[thread]),
      .pair_reversed (pair_reversed[thread]),
      .read_size     (read_size[thread]),
      .window_drop   (window_drop[thread])
    );
  end

endmodule
