// ============================================================================
// sf_snapshot_fifo.sv
// Dual-clock FIFO with Gray pointers and show-ahead read
// ============================================================================

module sf_snapshot_fifo #(
  parameter int WIDTH           = 72,
  parameter int DEPTH_LOG2      = 10,
  parameter bit OUTPUT_REGISTER = 1'b0
) (
  // write side
  input  logic                  write_clk,
  input  logic                  write_reset,
  input  logic                  write_enable,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  write_full,
  output logic [DEPTH_LOG2:0]   write_level,

  // read side
  input  logic                  read_clk,
  input  logic                  read_reset,
  input  logic                  read_enable,
  output logic [WIDTH-1:0]      read_data,
  output logic                  read_empty,
  output logic [DEPTH_LOG2:0]   read_level
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  // A Gray pointer is decoded in two registered halves, the upper bits
  // first, because logic synthesis builds the decode as one XOR chain.
  localparam int SPLIT = (DEPTH_LOG2 + 1) / 2;

  function automatic logic [DEPTH_LOG2:0] decode_upper(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    result = value;
    for (int i = DEPTH_LOG2 - 1; i >= SPLIT; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  function automatic logic [DEPTH_LOG2:0] decode_lower(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    result = value;
    for (int i = SPLIT - 1; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  logic [DEPTH_LOG2:0] read_gray;

  // Full, empty and both levels are registers. Each is computed from the
  // pointer after this cycle's transfer and the other side's pointer as
  // last synchronized, so it can only be pessimistic, never optimistic.
  // Full and empty compare the Gray pointers, and only the levels need the
  // decoded pointer.

  // ==========================================================================
  // Write side
  // ==========================================================================
  // The pointer after a write is kept ready, so the transfer of the cycle
  // only selects between two precomputed results.
  logic [DEPTH_LOG2:0] write_pointer, write_pointer_plus, write_gray;
  (* keep *) logic [DEPTH_LOG2:0] read_gray_meta, read_gray_sync;
  logic [DEPTH_LOG2:0] read_pointer_at_write, read_half_at_write, write_level_now, write_level_after;
  logic                write_accept;

  logic [DEPTH_LOG2:0] write_gray_plus, read_gray_full;

  assign write_accept      = write_enable && !write_full;
  assign write_level_now   = write_pointer - read_pointer_at_write;
  assign write_level_after = write_pointer_plus - read_pointer_at_write;
  assign read_gray_full    = {~read_gray_sync[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_sync[DEPTH_LOG2-2:0]};

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_pointer         <= '0;
      write_pointer_plus    <= (DEPTH_LOG2 + 1)'(1);
      write_gray            <= '0;
      write_gray_plus       <= to_gray((DEPTH_LOG2 + 1)'(1));
      read_gray_meta        <= '0;
      read_gray_sync        <= '0;
      read_half_at_write    <= '0;
      read_pointer_at_write <= '0;
      write_level           <= '0;
      write_full            <= 1'b0;
    end else begin
      if (write_accept) begin
        write_pointer      <= write_pointer_plus;
        write_pointer_plus <= write_pointer_plus + (DEPTH_LOG2 + 1)'(1);
        write_gray         <= write_gray_plus;
        write_gray_plus    <= to_gray(write_pointer_plus + (DEPTH_LOG2 + 1)'(1));
      end
      read_gray_meta        <= read_gray;
      read_gray_sync        <= read_gray_meta;
      read_half_at_write    <= decode_upper(read_gray_sync);
      read_pointer_at_write <= decode_lower(read_half_at_write);
      write_level           <= write_accept ? write_level_after : write_level_now;
      write_full            <= write_accept ? write_gray_plus == read_gray_full : write_gray == read_gray_full;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  (* keep *) logic [DEPTH_LOG2:0] write_gray_meta, write_gray_sync;
  logic [DEPTH_LOG2:0] write_pointer_at_read, write_half_at_read;
  logic [DEPTH_LOG2:0] read_pointer, read_pointer_plus;
  logic [DEPTH_LOG2:0] read_level_now, read_level_after;
  logic                read_accept;

  logic [DEPTH_LOG2:0] read_gray_plus;

  assign read_accept      = read_enable && !read_empty;
  assign read_level_now   = write_pointer_at_read - read_pointer;
  assign read_level_after = write_pointer_at_read - read_pointer_plus;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pointer          <= '0;
      read_pointer_plus     <= (DEPTH_LOG2 + 1)'(1);
      read_gray             <= '0;
      read_gray_plus        <= to_gray((DEPTH_LOG2 + 1)'(1));
      write_gray_meta       <= '0;
      write_gray_sync       <= '0;
      write_half_at_read    <= '0;
      write_pointer_at_read <= '0;
      read_level            <= '0;
      read_empty            <= 1'b1;
    end else begin
      if (read_accept) begin
        read_pointer      <= read_pointer_plus;
        read_pointer_plus <= read_pointer_plus + (DEPTH_LOG2 + 1)'(1);
        read_gray         <= read_gray_plus;
        read_gray_plus    <= to_gray(read_pointer_plus + (DEPTH_LOG2 + 1)'(1));
      end
      write_gray_meta       <= write_gray;
      write_gray_sync       <= write_gray_meta;
      write_half_at_read    <= decode_upper(write_gray_sync);
      write_pointer_at_read <= decode_lower(write_half_at_read);
      read_level            <= read_accept ? read_level_after : read_level_now;
      read_empty            <= read_accept ? read_gray_plus == write_gray_sync : read_gray == write_gray_sync;
    end
  end

  // ==========================================================================
  // Memory
  // ==========================================================================
  // Show-ahead. An empty FIFO reads its head in every cycle, so the word
  // is already registered when its pointer becomes visible across the
  // crossing. A FIFO that holds words reads the word after the head, and a
  // pop only enables the register. The reader's decision never reaches
  // the memory address, and the head is the same in every cycle as with
  // the address chosen by the pop.
  if (!OUTPUT_REGISTER) begin : g_show_ahead
    logic [WIDTH-1:0]      memory [DEPTH];
    logic [DEPTH_LOG2-1:0] read_address;

    assign read_address = read_empty ? read_pointer[DEPTH_LOG2-1:0] : read_pointer_plus[DEPTH_LOG2-1:0];

    always_ff @(posedge write_clk) begin
      if (write_accept)
        memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
    end

    always_ff @(posedge read_clk) begin
      if (read_empty || read_enable)
        read_data <= memory[read_address];
    end

  // Registered output. read_data is the word at the read pointer of two
  // cycles before, from the output register of the block RAM, so the
  // reader takes a popped word two cycles after its pop.
  end else begin : g_registered
    if (DEPTH_LOG2 != 10) begin : g_depth_check
      $error("sf_snapshot_fifo: OUTPUT_REGISTER needs DEPTH_LOG2 = 10");
    end

    sf_snapshot_ram #(.WIDTH(WIDTH)) ram (
      .write_clk(write_clk), .write_enable(write_accept), .write_address(write_pointer[DEPTH_LOG2-1:0]),
      .write_data(write_data),
      .read_clk(read_clk), .read_address(read_pointer[DEPTH_LOG2-1:0]), .read_data(read_data)
    );
  end

endmodule
