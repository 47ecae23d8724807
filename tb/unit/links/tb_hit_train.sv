// ============================================================================
// tb_hit_train.sv
// Hit-link receiver under phase steps inside training windows
// ============================================================================
`timescale 1ps / 1ps

// One link at full load whose phase moves only inside the training windows,
// as the top-level case training_drift drives it. A hit is expected in the
// core cycle given by the first sampling edge at or after its eye centre at
// the pins, which is the top-level testbench's receiver rule, so the check
// does not follow the receiver's own tap.
module train_lane #(
  parameter int  CABLE_BITS = 0,
  parameter int  SEED       = 1,
  parameter int  PERIOD     = 1000,     // crossings between windows
  parameter int  FIRST      = 2000,     // first window, front-end crossing
  parameter real STEP_BITS  = 0.35      // phase move in each window
) (
  input  logic eclk,
  input  logic clk,
  input  logic reset,
  input  bit   hits_on,
  output bit   ready,
  output int   windows_seen,
  output int   hits_received,
  output int   word_errors,
  output int   cycle_errors,
  output int   unexpected,
  output int   losses,
  output int   left_over,
  output real  drift_ps
);
  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam longint BIT_PS     = 3125;
  localparam longint CORE_PS    = 12500;
  localparam int     TRAIN_LEN  = 48;
  localparam int     MARGIN     = 6;        // no phase move this close to an edge
  localparam real    STEP_PS    = STEP_BITS * 3125.0;
  localparam real    PHASE_PS   = 0.3 * 3125.0;

  int seed = SEED;

  logic        hit_valid;
  logic [31:0] hit_word;
  logic        locked;
  logic [6:0]  delay_tap;
  logic        range_alarm;
  logic        line = 1'b0;
  logic [31:0] count_value;

  sf_hit_rx dut (
    .clk           (clk),
    .reset         (reset),
    .link_eclk     (eclk),
    .serial_in     (line),
    .train_len     (7'(TRAIN_LEN)),
    .hit_valid     (hit_valid),
    .hit_word      (hit_word),
    .absent_tube   (1'b0),
    .locked        (locked),
    .delay_tap     (delay_tap),
    .range_alarm   (range_alarm),
    .counter_clear (1'b0),
    .count_select  (3'd0),
    .count_value   (count_value)
  );

  // ==========================================================================
  // Front end
  // ==========================================================================
  logic [57:0] scrambler = '0;
  logic [15:0] crc_sent  = 16'hFFFF;
  logic [31:0] hit_queue [$];
  logic [31:0] expected_word  [$];
  longint      expected_cycle [$];
  longint      bit_index = 0;
  real         delay_ps  = real'(CABLE_BITS) * 3125.0 + PHASE_PS;
  initial windows_seen = 0;
  assign drift_ps  = delay_ps - real'(CABLE_BITS) * 3125.0 - PHASE_PS;
  assign left_over = expected_word.size();

  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [31:0] data);
    logic [15:0] value = crc;
    for (int i = 31; i >= 0; i--)
      value = (value[15] ^ data[i]) ? {value[14:0], 1'b0} ^ 16'h1021 : {value[14:0], 1'b0};
    return value;
  endfunction

  function automatic logic [31:0] scramble(input logic [31:0] payload);
    logic [31:0] out;
    for (int i = 31; i >= 0; i--) begin
      out[i]    = payload[i] ^ scrambler[38] ^ scrambler[57];
      scrambler = {scrambler[56:0], out[i]};
    end
    return out;
  endfunction

  function automatic bit in_window(input longint crossing);
    return crossing >= FIRST && (crossing - FIRST) % PERIOD < TRAIN_LEN;
  endfunction

  // Bit j is driven at origin + j bits + delay and its eye centre comes half
  // a bit later. It is taken by the first link_eclk edge at or after the
  // centre, and its group is delivered at the next core clock edge.
  function automatic longint rule_cycle(input longint centre);
    longint edge_time = ((centre + BIT_PS - 1) / BIT_PS) * BIT_PS;
    return (edge_time - BIT_PS) / CORE_PS + 1;
  endfunction

  task automatic send_frame(input logic [1:0] header, input logic [31:0] payload, input bit is_hit);
    logic [33:0] frame;
    longint      centre;
    longint      crossing;
    longint      offset;
    frame = {header, scramble(payload)};
    for (int i = 33; i >= 0; i--) begin
      longint edge_at = 2000000 + bit_index * BIT_PS + longint'(delay_ps);
      /* verilator lint_off ZERODLY */
      if (edge_at > $time)
        #(edge_at - $time);
      /* verilator lint_on ZERODLY */
      line   = frame[i];
      centre = edge_at + BIT_PS / 2;
      bit_index++;
      crossing = bit_index / 8;
      offset   = (crossing - FIRST) % PERIOD;
      if (crossing >= FIRST && offset >= MARGIN && offset < TRAIN_LEN - MARGIN)
        delay_ps = delay_ps + STEP_PS / real'((TRAIN_LEN - 2 * MARGIN) * 8);
    end
    if (is_hit) begin
      expected_word.push_back(payload);
      expected_cycle.push_back(rule_cycle(centre) + 12);
    end
  endtask

  initial begin
    longint      crossing;
    logic [31:0] word;
    forever begin
      crossing = bit_index / 8;
      if (in_window(crossing)) begin
        send_frame(2'b10, {4'd1, 12'(crossing), crc_sent}, 1'b0);
        crc_sent = 16'hFFFF;
        if ((crossing - FIRST) / PERIOD + 1 > windows_seen) begin
          windows_seen++;
          $display("- step %0.2f cable %0d: window %0d at crossing %0d, tap %0d, locked %0d",
                   STEP_BITS, CABLE_BITS, windows_seen, crossing, delay_tap, locked);
        end
      end else if (hit_queue.size() != 0) begin
        word     = hit_queue.pop_front();
        crc_sent = crc16_word(crc_sent, word);
        send_frame(2'b01, word, 1'b1);
      end else begin
        send_frame(2'b10, {4'd0, 12'(crossing), crc_sent}, 1'b0);
        crc_sent = 16'hFFFF;
      end
    end
  end

  // full load, 0.2 hits a crossing, none with a leading edge in a window
  initial begin
    forever begin
      #(25000);
      if (hits_on && !in_window(bit_index / 8) && (unsigned'($random(seed)) % 5) == 0)
        hit_queue.push_back($random(seed));
    end
  end

  // ==========================================================================
  // Checker
  // ==========================================================================
  bit  locked_last   = 1'b0;

  initial begin
    hits_received = 0;
    word_errors   = 0;
    cycle_errors  = 0;
    unexpected    = 0;
    losses        = 0;
  end

  always @(posedge clk) begin
    if (hit_valid) begin
      automatic longint now_cycle = ($time - BIT_PS) / CORE_PS - 1;
      if (expected_word.size() == 0) begin
        unexpected++;
      end else begin
        automatic logic [31:0] want = expected_word.pop_front();
        automatic longint      when = expected_cycle.pop_front();
        hits_received++;
        if (want != hit_word) begin
          word_errors++;
          if (word_errors < 4)
            $display("- step %0.2f cable %0d: word error at crossing %0d", STEP_BITS, CABLE_BITS, bit_index / 8);
        end
        if (when != now_cycle) begin
          cycle_errors++;
          if (cycle_errors < 4)
            $display("- step %0.2f cable %0d: hit in cycle %0d, rule gives %0d, crossing %0d, tap %0d",
                     STEP_BITS, CABLE_BITS, now_cycle, when, bit_index / 8, delay_tap);
        end
      end
    end
    if (hits_on && locked_last && !locked) begin
      losses++;
      $display("- step %0.2f cable %0d: lock lost at crossing %0d, tap %0d", STEP_BITS, CABLE_BITS, bit_index / 8, delay_tap);
    end
    locked_last <= locked;
  end

  // hits are sent only once the receiver has locked
  assign ready = locked;

  // hits sent before lock are not checked
  always @(posedge hits_on) begin
    expected_word.delete();
    expected_cycle.delete();
  end
endmodule

module tb_hit_train;
  localparam longint BIT_PS  = 3125;
  localparam longint CORE_PS = 12500;
  localparam int     LANES   = 8;
  localparam int     LAST    = 22000;    // crossing of the last hit

  logic eclk  = 1'b0;
  logic clk   = 1'b0;
  logic reset = 1'b1;
  bit   hits_on = 1'b0;

  // SCLK rises with ECLK, as the divider output does
  always #(BIT_PS) eclk = ~eclk;
  initial begin
    #(BIT_PS);
    forever begin
      clk = ~clk;
      #(CORE_PS / 2);
    end
  end

  bit  ready         [LANES];
  int  windows       [LANES];
  int  hits          [LANES];
  int  word_errors   [LANES];
  int  cycle_errors  [LANES];
  int  unexpected    [LANES];
  int  losses        [LANES];
  int  left_over     [LANES];
  real drift         [LANES];

  // Lanes 0 to 3 step 0.35 bit (44 taps) in every window of 1000 crossings,
  // as the top-level case does. Lanes 4 to 7 step 0.02 bit (2.5 taps) in
  // every window of 300 crossings, over more than one bit in all.
  // The cable delays put the frame end in each bit of a group.
  `define LANE(index, cable, seed, period, step) \
    train_lane #(.CABLE_BITS(cable), .SEED(seed), .PERIOD(period), .STEP_BITS(step)) lane``index ( \
      .eclk (eclk), .clk (clk), .reset (reset), .hits_on (hits_on), .ready (ready[index]), \
      .windows_seen (windows[index]), .hits_received (hits[index]), .word_errors (word_errors[index]), \
      .cycle_errors (cycle_errors[index]), .unexpected (unexpected[index]), .losses (losses[index]), \
      .left_over (left_over[index]), .drift_ps (drift[index]));

  `LANE(0, 0,  3,  1000, 0.35)
  `LANE(1, 9,  5,  1000, 0.35)
  `LANE(2, 18, 7,  1000, 0.35)
  `LANE(3, 31, 9,  1000, 0.35)
  `LANE(4, 0,  11, 300,  0.02)
  `LANE(5, 9,  13, 300,  0.02)
  `LANE(6, 18, 15, 300,  0.02)
  `LANE(7, 31, 17, 300,  0.02)

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok);
    if (ok) passed++; else failed++;
    $display("%s: %s", ok ? "PASS" : "FAIL", name);
  endtask

  task automatic judge(input string name, input int first);
    int total = 0, words = 0, cycles = 0, extra = 0, lost = 0, left = 0;
    for (int i = first; i < first + 4; i++) begin
      total  += hits[i];
      words  += word_errors[i];
      cycles += cycle_errors[i];
      extra  += unexpected[i];
      lost   += losses[i];
      left   += left_over[i];
    end
    $display("%s: %0d windows, drift %0.0f ps, hits %0d, word errors %0d, cycle errors %0d, lock losses %0d",
             name, windows[first], drift[first], total, words, cycles, lost);
    check($sformatf("%s: hits received", name), total > 4000 && extra == 0 && left == 0);
    check($sformatf("%s: no word error", name), words == 0);
    check($sformatf("%s: every hit in the cycle of the sampling rule", name), cycles == 0);
    check($sformatf("%s: lock held", name), lost == 0);
  endtask

  initial begin
    #(1000000);
    @(posedge clk) reset = 1'b0;
    while (!(ready[0] && ready[1] && ready[2] && ready[3] && ready[4] && ready[5] && ready[6] && ready[7]))
      @(posedge clk);
    hits_on = 1'b1;
    while (lane0.bit_index / 8 < LAST) @(posedge clk);
    hits_on = 1'b0;
    #(5000000);
    judge("0.35 bit a window", 0);
    judge("0.02 bit a window", 4);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd1000000000);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
