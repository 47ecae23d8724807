// ============================================================================
// sf_snapshot_queue.sv
// Single-clock block RAM queue with a registered head
// ============================================================================

module sf_snapshot_queue #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 9,
  parameter int LIMIT      = (1 << DEPTH_LOG2) - 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             ready,
  output logic             full,
  output logic             empty
);

  // The block RAM is read at the next entry in every cycle, with no
  // enable, so its output goes straight to a register. An entry becomes
  // readable the cycle after its write, because a read in the cycle of
  // the write returns the old contents, and synthesis needs no bypass.
  logic [DEPTH_LOG2:0]   write_pointer, read_pointer, read_pointer_plus, level_next;
  logic [DEPTH_LOG2-1:0] read_next;
  (* no_rw_check *) logic [WIDTH-1:0] storage [1 << DEPTH_LOG2];

  assign read_next  = pop ? read_pointer_plus[DEPTH_LOG2-1:0] : read_pointer[DEPTH_LOG2-1:0];
  assign level_next = write_pointer + (DEPTH_LOG2 + 1)'(push) - read_pointer;
  assign empty      = write_pointer == read_pointer;

  always_ff @(posedge clk) begin
    if (push)
      storage[write_pointer[DEPTH_LOG2-1:0]] <= push_data;
    head <= storage[read_next];
  end

  // full is a register and trails a pop by a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer     <= '0;
      read_pointer      <= '0;
      read_pointer_plus <= (DEPTH_LOG2 + 1)'(1);
      ready             <= 1'b0;
      full              <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + (DEPTH_LOG2 + 1)'(1);
      if (pop) begin
        read_pointer      <= read_pointer_plus;
        read_pointer_plus <= read_pointer_plus + (DEPTH_LOG2 + 1)'(1);
      end
      ready <= pop ? write_pointer != read_pointer_plus : write_pointer != read_pointer;
      full  <= int'(level_next) >= LIMIT;
    end
  end

endmodule
