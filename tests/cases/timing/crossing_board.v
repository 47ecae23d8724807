// ============================================================================
// crossing_board.v
// Two clocks, a reference sampled as data and three crossings
// ============================================================================

module crossing_board (
  input  wire c40,
  input  wire c120,
  input  wire request,
  output wire done
);

  wire c80, r80, lock;

  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (2),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (6),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (6),
    .CLKOS_CPHASE (9)
  ) pll (
    .CLKI  (c40),
    .CLKFB (c80),
    .CLKOP (c80),
    .CLKOS (r80),
    .LOCK  (lock)
  );

  // c80 domain
  reg [1:0] ref_samples;
  reg       toggle, reset_out;

  always @(posedge c80) begin
    ref_samples <= {ref_samples[0], r80};
    reset_out   <= !lock;
    if (request && ref_samples[1])
      toggle <= !toggle;
  end

  // c120 domain
  reg [1:0] toggle_sync;
  reg [2:0] reset_chain;
  reg       seen;

  always @(posedge c120 or posedge reset_out)
    if (reset_out)
      reset_chain <= 3'b111;
    else
      reset_chain <= {reset_chain[1:0], 1'b0};

  always @(posedge c120)
    if (reset_chain[2])
      seen <= 1'b0;
    else
      seen <= toggle_sync[1];

  always @(posedge c120)
    toggle_sync <= {toggle_sync[0], toggle};

  assign done = seen;

endmodule
