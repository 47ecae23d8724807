// ============================================================================
// sf_ring.sv
// Finder hit ring, crossing index and window reader
// ============================================================================

module sf_ring
  import sf_pkg::RING_ENTRIES, sf_pkg::RING_CROSSINGS, sf_pkg::WINDOW_CAP, sf_pkg::ring_entry_t;
(
  input  logic                clk,
  input  logic                rst,

  // bank and index writes of the station's ring writer
  input  logic [3:0]          bank_write,
  input  logic [3:0][8:0]     bank_row,
  input  ring_entry_t [3:0]   bank_data,
  input  logic                index_write,
  input  logic [5:0]          index_address,
  input  logic [10:0]         index_data,

  // window read request, age 0
  input  logic                start,
  input  logic [5:0]          window,

  // entry pairs, registered, pair i visible at age i + 2, even address on
  // lane 0, lane 1 first when reversed
  output logic                pair_valid,
  output logic [4:0]          pair_index,
  output ring_entry_t [1:0]   pair_entry,
  output logic                pair_reversed,

  // window size visible from age 3, as a flag for 64 or more entries and
  // the low six bits, window drop from age 4
  output logic [6:0]          read_size,
  output logic [7:0]          window_drop
);

  localparam int BANK_ROWS = RING_ENTRIES / 4;
  localparam int PAIRS     = WINDOW_CAP / 2;

  // ==========================================================================
  // Crossing index
  // ==========================================================================

  logic [10:0] crossing_start [RING_CROSSINGS];
  logic [5:0]  index_read;
  logic [10:0] index_start;

  always_ff @(posedge clk)
    if (index_write)
      crossing_start[index_address] <= index_data;

  assign index_start = crossing_start[index_read];

  // ==========================================================================
  // Window read
  // ==========================================================================

  logic [5:0]  window_first;
  logic        reading;
  logic [4:0]  read_pair;
  logic [10:0] read_address;
  logic [10:0] pair_address;
  logic [10:0] window_start;

  // first window crossing at age 0, end crossing at age 1
  assign index_read   = start ? window : {~window_first[5], window_first[4:0]};
  assign pair_address = start ? index_start : read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading   <= 1'b0;
      read_pair <= '0;
    end else if (start) begin
      reading   <= 1'b1;
      read_pair <= 5'd1;
    end else if (reading) begin
      reading   <= read_pair != 5'(PAIRS - 1);
      read_pair <= read_pair + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      window_first <= window[5:0];
      window_start <= index_start;
    end
    read_address <= pair_address + 11'd2;
  end

  // window end registered at age 1, size at age 2, excess at age 3
  logic        sizing;
  logic        sized;
  logic        capped;
  logic [10:0] window_end;
  logic [10:0] window_size;
  logic        window_large;
  logic [7:0]  size_low;
  logic        size_large;

  assign window_size = window_end - window_start;

  // cap compared in lookup tables, not on a second carry chain
  always_comb begin
    logic [5:0] cap;
    cap          = 6'(WINDOW_CAP);
    window_large = 1'b0;
    for (int position = 0; position < 6; position++)
      window_large = window_size[position] & ~cap[position]
                   | window_large & ~(window_size[position] ^ cap[position]);
    window_large = window_large | (|window_size[10:6]);
  end

  always_ff @(posedge clk) begin
    sizing <= start;
    sized  <= sizing;
    capped <= sized;
    if (sizing)
      window_end <= index_start;
    // The size is passed on uncapped, because no entry index reaches the cap,
    // and the drop is masked, so that neither needs a reset.
    if (sized) begin
      read_size  <= {|window_size[10:6], window_size[5:0]};
      size_low   <= window_size[7:0];
      size_large <= window_large;
    end
    if (capped)
      window_drop <= (size_low - 8'(WINDOW_CAP)) & {8{size_large}};
  end

  // bank rows of pair_address and pair_address + 1, where only bank 0 can
  // hold the second entry one row further on
  logic [3:0][8:0] bank_read_row;
  logic            issue;

  assign issue = start | reading;

  always_comb begin
    bank_read_row[0] = pair_address[10:2] + 9'(pair_address[1:0] == 2'd3);
    for (int bank = 1; bank < 4; bank++)
      bank_read_row[bank] = pair_address[10:2];
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  ring_entry_t [3:0] bank_read_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    (* no_rw_check *) ring_entry_t storage [BANK_ROWS];

    always_ff @(posedge clk) begin
      if (bank_write[bank])
        storage[bank_row[bank]] <= bank_data[bank];
      if (issue)
        bank_read_data[bank] <= storage[bank_read_row[bank]];
    end
  end

  // ==========================================================================
  // Pair output
  // ==========================================================================

  logic [1:0] first_bank;
  logic       issued;
  logic [4:0] issued_pair;

  always_ff @(posedge clk) begin
    first_bank   <= pair_address[1:0];
    issued      <= issue & ~rst;
    // cleared with the read pair, so that both take one reset
    issued_pair <= rst || start ? 5'd0 : read_pair;
  end

  // lane 0 takes the even address and lane 1 the odd one, so an odd window
  // start hands the pair over in reverse order
  always_ff @(posedge clk) begin
    pair_valid    <= issued & ~rst;
    pair_index    <= issued_pair;
    pair_reversed <= first_bank[0];
    pair_entry[0] <= first_bank[1] ^ first_bank[0] ? bank_read_data[2] : bank_read_data[0];
    pair_entry[1] <= first_bank[1] ? bank_read_data[3] : bank_read_data[1];
  end

endmodule
