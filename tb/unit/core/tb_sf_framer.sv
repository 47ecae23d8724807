// ============================================================================
// tb_sf_framer.sv
// Framer, clocks and output latency testbench
// ============================================================================

`timescale 1ps / 1ps

module tb_sf_framer;
  import sf_pkg::*;

  import "DPI-C" function void model_frame(input int valid, input int processed, input int tag,
                                           input int seg0, input int seg1, input int seg2,
                                           output longint high, output longint low);

  localparam int CROSSING   = 25000;
  localparam int SCLK       = CROSSING / 3;
  localparam int RUN_LENGTH = 160;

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
  // Crossing clock, and a delayed copy that sets the output-side phase
  // ==========================================================================
  logic bc_clk     = 1'b0;
  logic bc_delayed = 1'b0;
  logic bc_enable  = 1'b0;
  int   phase_delay = 0;

  always #(CROSSING / 2) bc_clk = bc_enable ? ~bc_clk : 1'b0;
  always @(bc_clk) bc_delayed <= #(phase_delay) bc_clk;

  time bc_edge;
  always @(posedge bc_clk) bc_edge = $time;

  // ==========================================================================
  // Clocks, core from one instance and the output side from another
  // ==========================================================================
  logic core_clk, core_reset, out_sclk, out_eclk, out_ref, out_reset, out_clock_reset;
  logic [3:0] reset_request = '0;
  logic [2:0]  spare_clock_a;
  logic [1:0]  spare_clock_b;
  logic [5:0]  spare_clock_c, spare_clock_d;
  logic [8:0]  spare_reset;
  logic [5:0]  status_core, status_out;

  sf_clocks core_side (
    .bc_clk           (bc_clk),
    .eth_osc          (1'b0),
    .reset_request    (reset_request),
    .link_eclk        (spare_clock_a[0]),
    .core_clk         (core_clk),
    .sram_clk         (spare_clock_a[1]),
    .sram_pin_clk     (spare_clock_a[2]),
    .out_eclk         (spare_clock_c[0]),
    .out_sclk         (spare_clock_c[1]),
    .out_ref          (spare_clock_c[2]),
    .eth_clk          (spare_clock_c[3]),
    .eth_clk90        (spare_clock_c[4]),
    .core_reset       (core_reset),
    .sram_reset       (spare_reset[0]),
    .out_reset        (spare_reset[1]),
    .out_clock_reset  (spare_reset[8]),
    .eth_reset        (spare_reset[2]),
    .sector_reset     (spare_reset[6]),
    .left_locked      (status_core[0]),
    .right_locked     (status_core[1]),
    .eth_locked       (status_core[2]),
    .core_align_error (status_core[3]),
    .core_phase_error (status_core[4]),
    .out_align_error  (status_core[5])
  );

  sf_clocks out_side (
    .bc_clk           (bc_delayed),
    .eth_osc          (1'b0),
    .reset_request    (4'd0),
    .link_eclk        (spare_clock_b[0]),
    .core_clk         (spare_clock_b[1]),
    .sram_clk         (spare_clock_d[0]),
    .sram_pin_clk     (spare_clock_d[3]),
    .out_eclk         (out_eclk),
    .out_sclk         (out_sclk),
    .out_ref          (out_ref),
    .eth_clk          (spare_clock_d[1]),
    .eth_clk90        (spare_clock_d[2]),
    .core_reset       (spare_reset[3]),
    .sram_reset       (spare_reset[4]),
    .out_reset        (out_reset),
    .out_clock_reset  (out_clock_reset),
    .eth_reset        (spare_reset[5]),
    .sector_reset     (spare_reset[7]),
    .left_locked      (status_out[0]),
    .right_locked     (status_out[1]),
    .eth_locked       (status_out[2]),
    .core_align_error (status_out[3]),
    .core_phase_error (status_out[4]),
    .out_align_error  (status_out[5])
  );

  // SRAM pin clock, 19 VCO eighths behind sram_clk
  time sram_edge = 0;
  time pin_lag   = 0;

  always @(posedge spare_clock_a[1]) sram_edge = $time;
  always @(posedge spare_clock_a[2]) pin_lag = $time - sram_edge;

  logic [11:0] bx_count;
  logic        bx_phase;

  sf_timing timing (
    .clk      (core_clk),
    .reset    (core_reset),
    .bx_count (bx_count),
    .bx_phase (bx_phase)
  );

  // ==========================================================================
  // Framer
  // ==========================================================================
  logic        frame_valid = 1'b0;
  logic        frame_processed = 1'b0;
  logic [7:0]  frame_tag = '0;
  logic [1:0]  frame_thread = '0;
  segment_t [NUM_STATIONS-1:0][NUM_THREADS-1:0] segment = '0;
  segment_t [NUM_STATIONS-1:0][NUM_THREADS-1:0] segment_late = '0;
  logic [75:0] frame_body;
  logic        marker_edge = 1'b0;
  logic [2:0]  marker_delay = '0;
  logic [NUM_LANES_OUT-1:0] seg_out;
  logic        seg_clk, out_locked, phase_alarm;
  logic [1:0]  marker_quarter;
  logic [15:0] realign_count;

  sf_framer framer (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .bx_count_low    (bx_count[1:0]),
    .bx_phase        (bx_phase),
    .frame_valid     (frame_valid),
    .frame_processed (frame_processed),
    .frame_tag       (frame_tag),
    .frame_thread    (frame_thread),
    .segment         (segment),
    .frame_body      (frame_body),
    .out_sclk        (out_sclk),
    .out_eclk        (out_eclk),
    .out_ref         (out_ref),
    .out_reset       (out_reset),
    .clock_reset     (out_clock_reset),
    .marker_edge     (marker_edge),
    .marker_delay    (marker_delay),
    .seg_out         (seg_out),
    .seg_clk         (seg_clk),
    .out_locked      (out_locked),
    .marker_quarter  (marker_quarter),
    .phase_alarm     (phase_alarm),
    .realign_count   (realign_count)
  );

  // ==========================================================================
  // Stimulus, one random descriptor per crossing
  // ==========================================================================
  // The odd threads' results arrive in phase 1 and hold garbage in phase 0,
  // as a finder pair delivers them. The body the framer forms in phase 1 is
  // the snapshot's frame tap and is checked against the model there.
  longint expected_high [int];
  longint expected_low  [int];
  time    crossing_start [int];
  int     crossing_number = -1;
  int     misaligned = 0;
  int     tap_checked = 0;
  int     tap_wrong = 0;

  function automatic logic [21:0] random_segment();
    return 22'($urandom);
  endfunction

  // expected quarter of the marker, from the edge times
  time last_sclk_rise;
  int  marker_position = -1;
  always @(posedge out_sclk) last_sclk_rise = $time;

  always @(posedge core_clk) begin
    #1;
    if (!core_reset && !bx_phase && !bx_count[0] && $time - 1 > last_sclk_rise)
      marker_position = int'(($time - 1 - last_sclk_rise) % time'(SCLK));
    if (core_reset) begin
      crossing_number = -1;
    end else if (!bx_phase) begin
      logic [21:0] chosen [NUM_STATIONS];
      longint high, low;
      crossing_number++;
      crossing_start[crossing_number] = $time - 1;
      if ($time - 1 != bc_edge)
        misaligned++;

      frame_valid     = 1'($urandom);
      frame_processed = frame_valid && 1'($urandom);
      frame_tag       = 8'($urandom);
      frame_thread    = 2'($urandom);
      for (int s = 0; s < NUM_STATIONS; s++)
        for (int t = 0; t < NUM_THREADS; t++) begin
          segment[s][t]      = random_segment();
          segment_late[s][t] = segment[s][t];
          if (t % 2 == 1)
            segment[s][t] = random_segment();
        end
      for (int s = 0; s < NUM_STATIONS; s++)
        chosen[s] = frame_processed ? segment_late[s][frame_thread] : 22'd0;
      model_frame(int'(frame_valid), int'(frame_processed), int'(frame_tag),
                  int'(chosen[0]), int'(chosen[1]), int'(chosen[2]), high, low);
      expected_high[crossing_number] = high;
      expected_low[crossing_number]  = low;
    end else if (expected_low.exists(crossing_number)) begin
      logic [83:0] expected;
      segment = segment_late;
      #1;
      expected = {expected_high[crossing_number][19:0], expected_low[crossing_number]};
      tap_checked++;
      if (frame_body != expected[83:8]) begin
        tap_wrong++;
        if (tap_wrong <= 3)
          $display("  frame body of crossing %0d: %h expected %h", crossing_number, frame_body,
                   expected[83:8]);
      end
    end
  end

  // ==========================================================================
  // Lane receiver, one sample per bit in the middle of the bit
  // ==========================================================================
  logic [11:0] lane_bits [NUM_LANES_OUT];
  logic [11:0] clock_bits;
  logic [6:0]  clock_history = '0;
  int          bit_index = -1;
  time         first_bit;
  time         last_first_bit;

  // run measurements
  int          frames_checked, frames_wrong, frames_gap, pattern_wrong;
  int          latency_first, latency_changes, lead_found;
  bit          calibrating;
  bit          receiving = 1'b0;
  int          align_pulses = 0;

  always @(posedge out_eclk or negedge out_eclk) begin
    time edge_time;
    edge_time = $time;
    #(SCLK / 8);
    clock_history = out_locked && receiving ? {clock_history[5:0], seg_clk} : '0;
    if (bit_index < 0 && clock_history == 7'b0000001) begin
      bit_index = 0;
      first_bit = edge_time;
    end
    if (bit_index >= 0) begin
      for (int k = 0; k < NUM_LANES_OUT; k++)
        lane_bits[k][11 - bit_index] = seg_out[k];
      clock_bits[11 - bit_index] = seg_clk;
      bit_index++;
      if (bit_index == 12) begin
        bit_index = -1;
        frame_received();
      end
    end
  end

  bit in_reset_window = 1'b0;
  int reset_frames_wrong = 0;

  task automatic frame_received();
    logic [83:0] frame;
    logic [83:0] expected;
    int          pin, source, latency;

    for (int k = 0; k < NUM_LANES_OUT; k++)
      frame[83 - 12 * k -: 12] = lane_bits[k];
    check(clock_bits == 12'b111111000000, $sformatf("frame clock pattern %b at %0t", clock_bits, first_bit));
    if (clock_bits != 12'b111111000000)
      pattern_wrong++;

    if (frames_checked + frames_wrong > 0 && first_bit - last_first_bit != time'(CROSSING))
      frames_gap++;
    last_first_bit = first_bit;

    if (in_reset_window && frame != '0)
      reset_frames_wrong++;
    if (crossing_number < 8)
      return;
    pin = int'((first_bit - crossing_start[0]) / time'(CROSSING));

    // the source crossing is found by content while calibrating
    source = pin - FRAMER_F;
    if (calibrating) begin
      for (int k = 0; k <= 8; k++) begin
        if (expected_low.exists(pin - k) &&
            frame == {expected_high[pin - k][19:0], expected_low[pin - k]}) begin
          source = pin - k;
          break;
        end
      end
    end
    if (!expected_low.exists(source) || source < 4)
      return;

    expected = {expected_high[source][19:0], expected_low[source]};
    latency  = int'(first_bit - crossing_start[source]);
    if (frame == expected) begin
      frames_checked++;
      if (lead_found == 0)
        latency_first = latency;
      else if (latency != latency_first)
        latency_changes++;
      lead_found++;
    end else begin
      frames_wrong++;
      if (!calibrating && frames_wrong <= 3)
        $display("  frame of crossing %0d: %h expected %h", source, frame, expected);
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // Each run stops the crossing clock, so every PLL loses lock and every
  // domain goes through its reset and start sequence again.
  task automatic board_run(input int delay, input bit edge_select, input int delay_cycles);
    // a frame cut by the clock stop is not a fault
    receiving = 1'b0;
    bc_enable = 1'b0;
    #(2 * CROSSING * 40);
    phase_delay     = delay;
    marker_edge     = edge_select;
    marker_delay    = 3'(delay_cycles);
    frames_checked  = 0;
    frames_wrong    = 0;
    frames_gap      = 0;
    pattern_wrong   = 0;
    lead_found      = 0;
    latency_first   = 0;
    latency_changes = 0;
    misaligned      = 0;
    bit_index       = -1;
    clock_history   = '0;
    expected_low.delete();
    expected_high.delete();
    crossing_start.delete();
    bc_enable = 1'b1;

    wait (core_reset && out_reset);
    wait (!core_reset && !out_reset);
    wait (out_locked);
    receiving = 1'b1;
    #(RUN_LENGTH * CROSSING);
    align_pulses += int'(core_side.left_start.tries) + int'(out_side.right_start.tries);

    // the measured quarter agrees with the edge times away from a boundary
    if (marker_position >= 0 && marker_position % (SCLK / 4) > 300 &&
        marker_position % (SCLK / 4) < SCLK / 4 - 300)
      check(int'(marker_quarter) == (marker_position / (SCLK / 4)) % 4,
            $sformatf("quarter %0d for a marker %0d ps after the rising edge",
                      marker_quarter, marker_position));
  endtask

  initial begin
    static int delays [8] = '{0, 1000, 2100, 3100, 4200, 5200, 6300, 7300};
    int quarter, chosen_edge, lead, cycles, latency_a, latency_b;
    int edges [8];
    int latencies [8];
    static int latest = 0;

    $display("phase  quarter  edge  delay  latency (ps)  frames  alarm");
    foreach (delays[i]) begin
      // measure the quarter with the rising reference
      calibrating = 1'b1;
      board_run(delays[i], 1'b0, 0);
      quarter     = int'(marker_quarter);
      chosen_edge = (quarter == 1 || quarter == 2) ? 0 : 1;
      check(phase_alarm == (chosen_edge == 1),
            $sformatf("phase %0d: alarm %0d with the rising reference in quarter %0d",
                      delays[i], phase_alarm, quarter));

      // installation setting from the measured latency with no delay
      board_run(delays[i], 1'(chosen_edge), 0);
      lead   = latency_first;
      cycles = (FRAMER_F * CROSSING - lead + SCLK - 1) / SCLK;
      if (cycles < 0) cycles = 0;
      check(lead_found > 0 && cycles <= 7, $sformatf("phase %0d: delay %0d cycles in range", delays[i], cycles));
      calibrating = 1'b0;

      // two starts with the setting must give the same latency, in X + L
      board_run(delays[i], 1'(chosen_edge), cycles);
      latency_a = latency_first;
      check(frames_checked > RUN_LENGTH - 20 && frames_wrong == 0 && frames_gap == 0 && pattern_wrong == 0,
            $sformatf("phase %0d: %0d frames good, %0d wrong, %0d gaps", delays[i],
                      frames_checked, frames_wrong, frames_gap));
      check(latency_changes == 0, $sformatf("phase %0d: latency constant within a run", delays[i]));
      check(latency_a >= FRAMER_F * CROSSING && latency_a < (FRAMER_F + 1) * CROSSING,
            $sformatf("phase %0d: first bit %0d ps after the frame's crossing", delays[i], latency_a));
      check(!phase_alarm && realign_count == 0, $sformatf("phase %0d: no alarm", delays[i]));
      check(misaligned == 0, $sformatf("phase %0d: crossings start on bc_clk edges", delays[i]));
      check(status_core[5:3] == 3'b000 && status_out[5:3] == 3'b000,
            $sformatf("phase %0d: divider alignment", delays[i]));

      board_run(delays[i], 1'(chosen_edge), cycles);
      latency_b = latency_first;
      check(frames_wrong == 0 && frames_checked > RUN_LENGTH - 20 && latency_b == latency_a,
            $sformatf("phase %0d: same latency after restart, %0d and %0d ps", delays[i], latency_a, latency_b));

      edges[i]     = chosen_edge;
      latencies[i] = latency_a;
      if (latency_a > latencies[latest])
        latest = i;
      $display("%5d  %7d  %4s  %5d  %12d  %6d  %5d", delays[i], quarter,
               chosen_edge != 0 ? "fall" : "rise", cycles, latency_a, frames_checked, phase_alarm);
    end

    // each delay cycle adds one out_sclk period, and a frame that slips into
    // the next crossing is caught
    calibrating = 1'b0;
    board_run(delays[0], 1'(edges[0]), 1);
    check(frames_wrong == 0 && latency_first == latencies[0] + SCLK,
          $sformatf("one delay cycle gives %0d ps after %0d", latency_first, latencies[0]));
    $display("late frames, mismatches expected:");
    board_run(delays[latest], 1'(edges[latest]), 2);
    check(frames_wrong > 0 && frames_checked == 0, "a frame one crossing late fails the content check");

    // a reset of the core domain alone keeps the frame clock and the latency
    calibrating = 1'b0;
    board_run(delays[2], 1'(edges[2]), 0);
    reset_request[0] = 1'b1;
    #(4 * CROSSING);
    in_reset_window    = 1'b1;
    reset_frames_wrong = 0;
    #(46 * CROSSING);
    in_reset_window  = 1'b0;
    reset_request[0] = 1'b0;
    wait (!core_reset);
    check(reset_frames_wrong == 0, $sformatf("idle frames during a core reset, %0d others",
                                            reset_frames_wrong));
    frames_checked = 0;
    frames_wrong   = 0;
    lead_found     = 0;
    #(RUN_LENGTH * CROSSING);
    check(frames_gap == 0 && pattern_wrong == 0, "frame clock kept through a core reset");
    check(frames_wrong == 0 && frames_checked > RUN_LENGTH - 20 && latency_first == latencies[2],
          $sformatf("frames after a core reset, %0d good, %0d wrong, %0d ps", frames_checked,
                    frames_wrong, latency_first));
    check(!phase_alarm && realign_count == 0, "no output alarm after a core reset");

    // the other edge for the measured quarter must raise the alarm
    calibrating = 1'b1;
    board_run(delays[0], 1'(edges[0] == 0), 0);
    check(phase_alarm == 1'b1, "wrong edge at the first phase raises the alarm");
    board_run(delays[4], 1'(edges[4] == 0), 0);
    check(phase_alarm == 1'b1, "wrong edge at the fifth phase raises the alarm");

    // the start sequence must have had to move a divider at least once
    $display("ALIGNWD pulses over all starts: %0d", align_pulses);
    check(align_pulses > 0, "ALIGNWD exercised");

    check(pin_lag >= 4946 && pin_lag <= 4950,
          $sformatf("SRAM pin clock %0d ps behind sram_clk, 4948 expected", pin_lag));

    check(tap_checked > 1000 && tap_wrong == 0,
          $sformatf("frame body in phase 1, %0d checked, %0d wrong", tap_checked, tap_wrong));

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
