// ============================================================================
// tb_hit_budget.sv
// Training-window budget table of the hit receiver
// ============================================================================
`timescale 1ps / 1ps

module tb_hit_budget;
  // ==========================================================================
  // Device
  // ==========================================================================
  logic       clk   = 1'b0;
  logic       reset = 1'b1;
  logic [6:0] train_len = '0;
  logic [6:0] half_width;
  int         passed = 0;
  int         failed = 0;

  always #6250 clk = ~clk;

  /* verilator lint_off PINCONNECTEMPTY */
  sf_hit_rx dut (
    .clk           (clk),
    .reset         (reset),
    .link_eclk     (clk),
    .serial_in     (1'b0),
    .train_len     (train_len),
    .hit_valid     (),
    .hit_word      (),
    .absent_tube   (1'b0),
    .locked        (),
    .delay_tap     (),
    .range_alarm   (),
    .counter_clear (1'b0),
    .count_select  (3'd0),
    .count_value   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
      $display("PASS: %s", name);
    end else begin
      failed++;
      $display("FAIL: %s", name);
    end
  endtask

  // ==========================================================================
  // Budgets of a window, from the receiver's rules
  // ==========================================================================
  // The first frame after a window of TRAIN_LEN crossings is decoded
  // first cycles after the action starts, the bits of the fewest whole
  // training frames that cover 8 * TRAIN_LEN - 33 bits, less a cycle. The
  // action takes first - 12 cycles. A return walks at most half of them
  // less 4, a probe reaches a quarter of them less the 10-cycle dwell, at
  // most (first - 50) / 2 and 17 taps, and stays 8 taps inside the half width,
  // and a wrap needs a TRAIN_LEN of 44.
  function automatic int first_decode(input int length);
    int frames = 0;
    while (34 * frames < 8 * length - 33) frames++;
    return 34 * frames / 4 - 1;
  endfunction

  function automatic int walk_rule(input int length);
    int window = first_decode(length) - 12;
    return window <= 4 ? 0 : (window - 4) / 2;
  endfunction

  function automatic int reach_rule(input int length, input int width);
    int first = first_decode(length);
    int window = first - 12;
    int by_window;
    int by_width;
    if (window < 10 || width < 8) return 0;
    by_window = (window - 10) / 4;
    if ((first - 50) / 2 < by_window) by_window = first < 50 ? 0 : (first - 50) / 2;
    if (by_window > 17) by_window = 17;
    by_width  = width - 8;
    return by_window < by_width ? by_window : by_width;
  endfunction

  // ==========================================================================
  // Sweep of TRAIN_LEN and half width
  // ==========================================================================
  initial begin
    int walk_errors  = 0;
    int reach_errors = 0;
    int allow_errors = 0;
    int settings     = 0;
    repeat (4) @(posedge clk);
    reset = 1'b0;
    for (int length = 0; length < 128; length++) begin
      for (int width = 0; width <= 70; width++) begin
        // the eye width is set only at the end of the link-up scan
        train_len  = 7'(length);
        half_width = 7'(width);
        force dut.half_width = half_width;
        repeat (6) @(posedge clk);
        settings++;
        if (int'(dut.walk_budget) != walk_rule(length)) walk_errors++;
        if (int'(dut.probe_reach) != reach_rule(length, width)) reach_errors++;
        if (dut.wrap_allowed != (length >= 44)) allow_errors++;
      end
    end
    $display("%0d settings of TRAIN_LEN and half width", settings);
    check("walk budget", walk_errors == 0);
    check("probe reach", reach_errors == 0);
    check("wrap allowed", allow_errors == 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
