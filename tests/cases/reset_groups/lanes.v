// ============================================================================
// lanes.v
// Sixteen lane registers, each cleared by its own reset
// ============================================================================
module lanes (
  input  wire        clk,
  input  wire [63:0] data,
  input  wire [15:0] clear,
  input  wire [3:0]  pick,
  output reg  [17:0] result
);

  reg [15:0][17:0] staged;
  reg [15:0][17:0] lane;
  integer index;

  always @(posedge clk) begin
    for (index = 0; index < 16; index = index + 1) begin
      staged[index] <= data[17 + index -: 18] ^ data[63 -: 18];
      lane[index]   <= clear[index] ? 18'd0 : staged[index];
    end
    result <= lane[pick] ^ lane[~pick];
  end

endmodule
