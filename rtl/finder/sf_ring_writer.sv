// ============================================================================
// sf_ring_writer.sv
// Station ring append side shared by four finders
// ============================================================================

module sf_ring_writer
  import sf_pkg::ring_entry_t;
(
  input  logic                clk,
  input  logic                rst,

  // station broadcast bus, a slot's first four entries with its slot start
  // and the next four in the cycle after, valid lanes contiguous from lane 0
  input  logic [3:0]          bcast_valid,
  input  ring_entry_t [3:0]   bcast_entry,
  input  logic                bcast_slot_start,
  input  logic [5:0]          bcast_slot,

  // bank writes, one cycle after the broadcast
  output logic [3:0]          bank_write,
  output logic [3:0][8:0]     bank_row,
  output ring_entry_t [3:0]   bank_data,

  // crossing index write, with the broadcast
  output logic                index_write,
  output logic [5:0]          index_address,
  output logic [10:0]         index_data
);

  // ==========================================================================
  // Append pointer
  // ==========================================================================

  logic [10:0] write_pointer;
  logic [2:0]  append_count;

  always_comb begin
    append_count = 3'd0;
    for (int lane = 0; lane < 4; lane++)
      append_count = append_count + 3'(bcast_valid[lane]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      write_pointer <= '0;
    else
      write_pointer <= write_pointer + 11'(append_count);
  end

  // ==========================================================================
  // Crossing index
  // ==========================================================================

  assign index_write   = bcast_slot_start;
  assign index_address = bcast_slot;
  assign index_data    = write_pointer;

  // ==========================================================================
  // Lane rotation onto banks
  // ==========================================================================

  // bank b takes lane b - pointer, rotated by one lane and then by two
  logic [3:0]        turn_valid;
  ring_entry_t [3:0] turn_entry;
  logic [3:0]        rotated_valid;
  ring_entry_t [3:0] rotated_entry;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      turn_valid[lane] = write_pointer[0] ? bcast_valid[2'(lane - 1)] : bcast_valid[lane];
      turn_entry[lane] = write_pointer[0] ? bcast_entry[2'(lane - 1)] : bcast_entry[lane];
    end
    for (int bank = 0; bank < 4; bank++) begin
      rotated_valid[bank] = write_pointer[1] ? turn_valid[2'(bank - 2)] : turn_valid[bank];
      rotated_entry[bank] = write_pointer[1] ? turn_entry[2'(bank - 2)] : turn_entry[bank];
    end
  end

  // banks below the pointer's lane start the next row
  logic [8:0] next_row;
  assign next_row = write_pointer[10:2] + 9'd1;

  // The writes are registered to keep the rotation and the fan-out to four
  // finders in separate cycles. The second half of a slot broadcast in the
  // last cycle of S - 1 is thus written in cycle 0 of S, two cycles before the
  // window read can reach entry 4 of that slot.
  always_ff @(posedge clk) begin
    bank_write <= rst ? 4'd0 : rotated_valid;
    bank_data  <= rotated_entry;
    for (int bank = 0; bank < 4; bank++)
      bank_row[bank] <= 2'(bank) < write_pointer[1:0] ? next_row : write_pointer[10:2];
  end

endmodule
