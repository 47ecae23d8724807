// ============================================================================
// tb_hit_slow.sv
// Hit-link receiver under slow, stopping and reversing drift
// ============================================================================
`timescale 1ps / 1ps

module tb_hit_slow;
  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam longint BIT_PS    = 3125;
  localparam longint CORE_PS   = 12500;
  localparam int     ORBIT     = 600;     // crossings between windows

  // Drift in ps per orbit, positive for later bits and negative for earlier
  // ones. The drift stops after orbit STOP and changes sign after orbit
  // REVERSE. CLEARS puts one counter clear into each of 16 windows, one core
  // cycle later in each. JITTER is the uniform edge jitter in ps. BADTRAIN
  // gives the first training frames of every fourth window a wrong CRC-16.
  // MARGIN is the distance in taps that the sampling point must keep from
  // the jittered eye edge. LATELEN holds TRAIN_LEN at its reset value of 0
  // until the receiver has locked, and the windows start only after that.
  real rate_ps    = 12.5;
  real phase_ps   = 0.0;
  int  stop       = 1 << 30;
  int  reverse    = 1 << 30;
  int  windows    = 400;
  int  slips      = 1;
  bit  clears     = 1'b0;
  int  seed       = 7;
  real jitter_ps  = 300.0;
  int  bad_train  = 0;
  int  train_len  = 48;
  real margin     = 0.0;
  bit  late_len   = 1'b0;
  bit  hits_on    = 1'b0;
  real half_width;

  initial begin
    void'($value$plusargs("RATE=%f", rate_ps));
    void'($value$plusargs("PHASE=%f", phase_ps));
    void'($value$plusargs("STOP=%d", stop));
    void'($value$plusargs("REVERSE=%d", reverse));
    void'($value$plusargs("WINDOWS=%d", windows));
    void'($value$plusargs("SLIPS=%d", slips));
    void'($value$plusargs("CLEARS=%d", clears));
    void'($value$plusargs("SEED=%d", seed));
    void'($value$plusargs("JITTER=%f", jitter_ps));
    void'($value$plusargs("BADTRAIN=%d", bad_train));
    void'($value$plusargs("TRAINLEN=%d", train_len));
    void'($value$plusargs("MARGIN=%f", margin));
    void'($value$plusargs("LATELEN=%d", late_len));
    half_width = 62.5 - jitter_ps / 25.0;
    if (train_len < 0 || train_len > 127 || jitter_ps < 0.0 || jitter_ps >= 1562.0 || bad_train < 0) begin
      $display("FAIL: settings out of range (TRAINLEN %0d, JITTER %0.1f, BADTRAIN %0d)",
               train_len, jitter_ps, bad_train);
      $display("0 passed, 1 failed");
      $finish;
    end
  end

  int passed = 0;
  int failed = 0;

  // ==========================================================================
  // Clocks and device
  // ==========================================================================
  logic eclk  = 1'b0;
  logic clk   = 1'b0;
  logic reset = 1'b1;
  logic line  = 1'b0;

  // SCLK rises with ECLK, as the divider output does
  always #(BIT_PS) eclk = ~eclk;
  initial begin
    #(BIT_PS);
    forever begin
      clk = ~clk;
      #(CORE_PS / 2);
    end
  end

  logic        hit_valid;
  logic [31:0] hit_word;
  logic        locked;
  logic [6:0]  delay_tap;
  logic        range_alarm;
  logic        absent_tube   = 1'b0;
  logic        counter_clear = 1'b0;
  logic [2:0]  count_select  = '0;
  logic [31:0] count_value;

  sf_hit_rx dut (
    .clk           (clk),
    .reset         (reset),
    .link_eclk     (eclk),
    .serial_in     (line),
    .train_len     (late_len && !hits_on ? 7'd0 : 7'(train_len)),
    .hit_valid     (hit_valid),
    .hit_word      (hit_word),
    .absent_tube   (absent_tube),
    .locked        (locked),
    .delay_tap     (delay_tap),
    .range_alarm   (range_alarm),
    .counter_clear (counter_clear),
    .count_select  (count_select),
    .count_value   (count_value)
  );

  // counter read port, numbers as in the receiver
  localparam int LOCK_LOSS = 0, HEADER = 1, CRC = 2, SLIPS = 3, ABSENT = 4, TRAINING = 5, LOCKS = 6;

  task automatic read_count(input int index, output int value);
    count_select = 3'(index);
    repeat (12) @(posedge clk);
    value = int'(count_value);
  endtask

  // ==========================================================================
  // Front end
  // ==========================================================================
  logic [57:0] scrambler = '0;
  logic [15:0] crc_sent  = 16'hFFFF;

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

  function automatic real uniform(input real span);
    return span * (2.0 * (unsigned'($random(seed)) % 100001) / 100000.0 - 1.0);
  endfunction

  // expected hits and their store-input cycles
  logic [31:0] expected_word  [$];
  longint      expected_cycle [$];
  logic [31:0] hit_queue      [$];

  longint bit_index     = 0;
  real    drift_now     = 0.0;
  longint frames_sent   = 0;
  bit     window_active = 1'b0;

  // Core cycle in which the deserializer delivers the bit driven at the
  // nominal pin time, as in tb_hit_rx.
  function automatic longint delivery_cycle(input longint pin_time);
    longint arrival = pin_time + longint'(dut.input_delay.tap) * 25;
    longint sample  = ((arrival - BIT_PS / 2 + BIT_PS - 1) / BIT_PS) * BIT_PS;
    return (sample - BIT_PS) / CORE_PS + 1;
  endfunction

  task automatic send_frame(input logic [1:0] header, input logic [31:0] payload, input bit is_hit);
    logic [33:0] frame;
    longint      last_time;
    longint      orbit;
    frame = {header, scramble(payload)};
    for (int i = 33; i >= 0; i--) begin
      longint nominal = 2000000 + bit_index * BIT_PS + longint'(drift_now + phase_ps);
      longint edge_at = nominal + longint'(uniform(jitter_ps)) - BIT_PS / 2;
      if (edge_at > $time)
        #(edge_at - $time);
      line      = frame[i];
      last_time = nominal;
      bit_index++;
      orbit = bit_index / 8 / ORBIT;
      if (hits_on && orbit < stop)
        drift_now += (orbit < reverse ? rate_ps : -rate_ps) / (real'(ORBIT) * 8.0);
    end
    frames_sent++;
    if (is_hit) begin
      expected_word.push_back(payload);
      expected_cycle.push_back(delivery_cycle(last_time) + 12);
    end
  endtask

  // Bad training frames are sent only with hits on, so the receiver is
  // locked and counts every one of them.
  int training_sent = 0;
  int bad_sent      = 0;

  task automatic send_next;
    longint crossing;
    logic [31:0] word;
    logic [15:0] crc_field;
    crossing      = bit_index / 8;
    window_active = (crossing % ORBIT) >= ORBIT - train_len && frames_sent > 300 && (!late_len || hits_on);
    if (!window_active)
      training_sent = 0;
    if (!window_active && hits_on && hit_queue.size() != 0) begin
      word     = hit_queue.pop_front();
      crc_sent = crc16_word(crc_sent, word);
      send_frame(2'b01, word, 1'b1);
    end else begin
      crc_field = crc_sent;
      if (window_active) begin
        if (hits_on && (crossing / ORBIT) % 4 == 0 && training_sent < bad_train) begin
          crc_field[0] = !crc_field[0];
          bad_sent++;
        end
        training_sent++;
      end
      send_frame(2'b10, {window_active ? 4'd1 : 4'd0, 12'(crossing), crc_field}, 1'b0);
      crc_sent = 16'hFFFF;
    end
  endtask

  initial forever send_next();

  // hit source, about one hit every 5 crossings
  initial begin
    forever begin
      #(25000);
      if (hits_on && (unsigned'($random(seed)) % 5) == 0)
        hit_queue.push_back($random(seed));
    end
  end

  // ==========================================================================
  // Checker
  // ==========================================================================
  int hits_received = 0;
  int word_errors   = 0;
  int delay_errors  = 0;
  int unexpected    = 0;

  always @(posedge clk) begin
    if (hit_valid) begin
      longint      now_cycle;
      logic [31:0] want;
      longint      when;
      now_cycle = ($time - BIT_PS) / CORE_PS - 1;
      if (expected_word.size() == 0) begin
        unexpected++;
        $display("- hit %h not sent, crossing %0d, tap %0d", hit_word, bit_index / 8, delay_tap);
      end else begin
        want = expected_word.pop_front();
        when = expected_cycle.pop_front();
        hits_received++;
        if (want != hit_word) begin
          word_errors++;
          if (word_errors < 4)
            $display("- word %h, expected %h, crossing %0d", hit_word, want, bit_index / 8);
        end
        if (when != now_cycle)
          delay_errors++;
      end
    end
  end

  task automatic check(input string name, input bit ok);
    if (ok) passed++; else failed++;
    $display("%s: %s", ok ? "PASS" : "FAIL", name);
  endtask

  // ==========================================================================
  // Counter clears inside training windows
  // ==========================================================================
  // A clear lands 30 + k core cycles after the window opens at the pins,
  // with absent-tube drops in the clear cycle and 8 cycles later, the
  // closest that one counter's events come. After the window the absent
  // and training counts are read against the events since the clear.
  int  clear_errors   = 0;
  int  clears_made    = 0;
  int  absent_since   = 0;
  int  training_since = 0;
  bit  counting       = 1'b0;

  always @(posedge clk)
    if (counting && dut.events[TRAINING])
      training_since++;

  initial begin
    int absent_count;
    int training_count;
    wait (hits_on);
    if (clears) begin
      for (int k = 0; k < 16; k++) begin
        wait (!window_active);
        wait (window_active);
        repeat (30 + k) @(posedge clk);
        // driven between edges, so the count starts with the clear
        @(negedge clk);
        counting       = 1'b1;
        training_since = 0;
        counter_clear  = 1'b1;
        absent_tube    = 1'b1;
        @(negedge clk);
        counter_clear  = 1'b0;
        absent_tube    = 1'b0;
        repeat (7) @(negedge clk);
        absent_tube    = 1'b1;
        @(negedge clk);
        absent_tube    = 1'b0;
        absent_since   = 2;
        wait (!window_active);
        repeat (200) @(posedge clk);
        read_count(ABSENT, absent_count);
        read_count(TRAINING, training_count);
        clears_made++;
        if (absent_count != absent_since || training_count != training_since) begin
          clear_errors++;
          $display("- clear %0d cycles into a window: absent %0d of %0d, training %0d of %0d",
                   30 + k, absent_count, absent_since, training_count, training_since);
        end
      end
    end
  end

  // ==========================================================================
  // Eye centre against the delay range
  // ==========================================================================
  // The bit centre lies on a sampling edge at a delay of centre_tap taps,
  // taken one bit at a time nearest the delay tap in use. The window
  // actions move the tap on purpose and are left out.
  real centre_low  = 1000.0;
  real centre_high = -1000.0;

  always @(posedge clk) begin
    if (hits_on && locked && !dut.disturbed) begin
      real centre_tap;
      centre_tap = -(phase_ps + drift_now) / 25.0;
      centre_tap = centre_tap - 125.0 * $floor(centre_tap / 125.0);
      while (centre_tap - real'(delay_tap) > 62.5) centre_tap -= 125.0;
      while (real'(delay_tap) - centre_tap > 62.5) centre_tap += 125.0;
      if (centre_tap < centre_low)  centre_low  = centre_tap;
      if (centre_tap > centre_high) centre_high = centre_tap;
    end
  end

  // ==========================================================================
  // Sampling point against the eye
  // ==========================================================================
  // The centre nearest the tap cannot tell a sampling point 70 taps late in
  // its own eye from one 55 taps early in the next, so the eye taken is
  // followed instead. It is the nearest one when lock is gained, after 64
  // good headers at that tap, and then moves one bit with every slip, up
  // for a later slip and down for an earlier one. Between slips the offset
  // is taken against that eye alone, however far the drift carries it.
  real offset_most    = 0.0;
  int  eye_shift      = 0;
  int  eye_samples    = 0;
  bit  locked_before  = 1'b0;

  // The line model rounds each bit to whole ps and holds it from 1,562 ps
  // before its nominal time to 1,563 ps after, so the centre is taken from
  // the same rounded time to keep the offset exact at the eye edge.
  always @(posedge clk) begin
    real centre;
    real offset;
    centre = -(real'(longint'(drift_now + phase_ps)) + 0.5) / 25.0;
    if (locked && !locked_before)
      eye_shift = int'($floor((real'(dut.input_delay.tap) - centre) / 125.0 + 0.5));
    locked_before = locked;
    if (locked && dut.events[SLIPS])
      eye_shift += dut.slip_later ? 1 : -1;
    if (hits_on && locked && !dut.disturbed) begin
      offset = real'(dut.input_delay.tap) - centre - 125.0 * real'(eye_shift);
      if (offset < 0.0)
        offset = -offset;
      if (offset > offset_most)
        offset_most = offset;
      eye_samples++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  bit lock_dropped = 1'b0;

  always @(posedge clk)
    if (hits_on && !locked)
      lock_dropped = 1'b1;

  initial begin
    int slips_at_lock, slip_count, lock_count, loss_count, header_count, crc_count;
    #(1000000);
    @(posedge clk) reset = 1'b0;
    wait (locked);
    read_count(SLIPS, slips_at_lock);
    hits_on = 1'b1;

    wait (bit_index >= longint'(windows) * ORBIT * 8);
    hits_on = 1'b0;
    #(3000000);
    read_count(SLIPS, slip_count);
    read_count(LOCKS, lock_count);
    read_count(LOCK_LOSS, loss_count);
    read_count(HEADER, header_count);
    $display("rate %0.1f ps, phase %0.0f ps, stop %0d, reverse %0d: drift %0.0f ps, hits %0d, slips %0d, offset %0.2f taps, margin %0.2f taps",
             rate_ps, phase_ps, stop, reverse, drift_now, hits_received, slip_count - slips_at_lock,
             offset_most, half_width - offset_most);
    $display("jitter %0.0f ps, window %0d crossings, %0d bad training frames: eye half width %0.1f taps",
             jitter_ps, train_len, bad_sent, half_width);
    $display("centre at taps %0.1f to %0.1f", centre_low, centre_high);
    // the clears zero the lock and slip counts
    check("lock held", !lock_dropped && loss_count == 0 && (clears || lock_count == 1));
    check($sformatf("every hit received (%0d missing)", expected_word.size()),
          hits_received > 1000 && expected_word.size() == 0);
    check($sformatf("no hit that was not sent (%0d)", unexpected), unexpected == 0);
    check($sformatf("no word error (%0d)", word_errors), word_errors == 0);
    check($sformatf("fixed delay of 12 cycles (%0d off)", delay_errors), delay_errors == 0);
    check($sformatf("no header error (%0d)", header_count), header_count == 0);
    check($sformatf("sampling point inside the eye (%0.2f of %0.2f taps, margin %0.1f)",
                    offset_most, half_width, margin),
          eye_samples > 0 && offset_most <= half_width - margin);
    if (!clears) begin
      read_count(CRC, crc_count);
      check($sformatf("CRC errors are the bad training frames (%0d of %0d)", crc_count, bad_sent),
            crc_count == bad_sent && (bad_train == 0 || bad_sent > 0));
    end
    if (!clears)
      check($sformatf("slips (%0d, at least %0d)", slip_count - slips_at_lock, slips),
            slip_count - slips_at_lock >= slips);
    else
      check($sformatf("counts after %0d clears in windows (%0d wrong)", clears_made, clear_errors),
            clears_made == 16 && clear_errors == 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // 8 ms, or longer for long runs
  initial begin
    longint limit;
    #(1);
    limit = 64'd8000000000;
    if (longint'(windows) * ORBIT * 25000 + 64'd3000000000 > limit)
      limit = longint'(windows) * ORBIT * 25000 + 64'd3000000000;
    #(limit - 1);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
