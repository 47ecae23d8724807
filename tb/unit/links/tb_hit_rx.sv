// ============================================================================
// tb_hit_rx.sv
// Hit-link receiver testbench with drifting phase
// ============================================================================
`timescale 1ps / 1ps

module tb_hit_rx;
  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam longint BIT_PS       = 3125;
  localparam longint CORE_PS      = 12500;
  localparam int     TRAIN_LEN    = 48;
  localparam int     ORBIT        = 600;     // crossings between windows
  localparam int     WINDOWS      = 72;
  localparam real    JITTER_PS    = 300.0;
  localparam real    DRIFT_PS     = 4200.0;  // total, more than one bit

  int  bad_headers_expected = 0;
  int  bad_crc_expected     = 0;
  int  passed = 0;
  int  failed = 0;
  int  seed   = 7;

  // ==========================================================================
  // Clocks and device
  // ==========================================================================
  logic eclk = 1'b0;
  logic clk  = 1'b0;
  logic reset = 1'b1;
  logic line = 1'b0;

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
  logic        absent_tube = 1'b0;
  logic [2:0]  count_select = '0;
  logic [31:0] count_value;

  sf_hit_rx dut (
    .clk                 (clk),
    .reset               (reset),
    .link_eclk           (eclk),
    .serial_in           (line),
    .train_len           (7'(TRAIN_LEN)),
    .hit_valid           (hit_valid),
    .hit_word            (hit_word),
    .absent_tube         (absent_tube),
    .locked              (locked),
    .delay_tap           (delay_tap),
    .range_alarm         (range_alarm),
    .counter_clear       (1'b0),
    .count_select        (count_select),
    .count_value         (count_value)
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

  // expected hits and their store-input cycles
  logic [31:0] expected_word  [$];
  longint      expected_cycle [$];
  logic [31:0] hit_queue      [$];

  longint bit_index = 0;
  real    drift_now = 0.0;
  longint frames_sent = 0;
  bit     hits_on = 1'b0;
  bit     window_active = 1'b0;
  int     corrupt_header_frames = 0;
  bit     corrupt_crc_next = 1'b0;
  bit     last_was_hit = 1'b0;
  bit     last_was_control = 1'b0;
  real    eye_centre_ps = 0.0;

  function automatic real uniform(input real span);
    return span * (2.0 * (unsigned'($random(seed)) % 100001) / 100000.0 - 1.0);
  endfunction

  // Core cycle in which the deserializer delivers the bit driven at the
  // nominal pin time t: the bit reaches the deserializer after the delay,
  // the first sampling edge in its eye takes it, and the SCLK edge after
  // that sample delivers the group.
  function automatic longint delivery_cycle(input longint pin_time);
    longint arrival = pin_time + longint'(dut.input_delay.tap) * 25;
    longint sample  = ((arrival - BIT_PS / 2 + BIT_PS - 1) / BIT_PS) * BIT_PS;
    return (sample - BIT_PS) / CORE_PS + 1;
  endfunction

  task automatic send_frame(input logic [1:0] header, input logic [31:0] payload, input bit is_hit);
    logic [33:0] frame;
    longint      last_time;
    frame = {header, scramble(payload)};
    for (int i = 33; i >= 0; i--) begin
      longint nominal = 2000000 + bit_index * BIT_PS + longint'(drift_now);
      longint edge_at = nominal + longint'(uniform(JITTER_PS)) - BIT_PS / 2;
      if (edge_at > $time)
        #(edge_at - $time);
      line = frame[i];
      last_time = nominal;
      bit_index++;
      drift_now = drift_now + DRIFT_PS / (real'(WINDOWS) * real'(ORBIT) * 8.0);
    end
    frames_sent++;
    if (is_hit) begin
      expected_word.push_back(payload);
      expected_cycle.push_back(delivery_cycle(last_time) + 12);
    end
  endtask

  task automatic send_next;
    longint      crossing;
    logic [31:0] word;
    logic [15:0] crc_field;
    logic [1:0]  header;
    crossing      = bit_index / 8;
    window_active = (crossing % ORBIT) >= ORBIT - TRAIN_LEN && frames_sent > 300;
    // Bad headers are sent back to back after a good control frame. A
    // receiver cannot restart its CRC at a control frame with a bad header,
    // so a hit between them would make the next good control frame
    // mismatch as well. A bad CRC goes into a control frame that follows a
    // good one, which arms the receiver's check.
    if (!window_active && hits_on && hit_queue.size() != 0 && corrupt_header_frames == 0) begin
      word     = hit_queue.pop_front();
      crc_sent = crc16_word(crc_sent, word);
      send_frame(2'b01, word, 1'b1);
      last_was_hit     = 1'b1;
      last_was_control = 1'b0;
    end else begin
      crc_field = corrupt_crc_next && last_was_control ? ~crc_sent : crc_sent;
      header    = corrupt_header_frames != 0 && !last_was_hit ? 2'b11 : 2'b10;
      if (corrupt_header_frames != 0 && !last_was_hit)
        corrupt_header_frames--;
      if (last_was_control)
        corrupt_crc_next = 1'b0;
      crc_sent         = 16'hFFFF;
      send_frame(header, {window_active ? 4'd1 : 4'd0, 12'(crossing), crc_field}, 1'b0);
      last_was_hit     = 1'b0;
      last_was_control = header == 2'b10 && !window_active;
    end
  endtask

  initial begin
    forever send_next();
  end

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
  int     hits_received = 0;
  int     word_errors = 0;
  int     delay_errors = 0;
  int     unexpected = 0;

  always @(posedge clk) begin
    if (hit_valid) begin
      longint now_cycle;
      logic [31:0] want;
      longint      when;
      now_cycle = ($time - BIT_PS) / CORE_PS - 1;
      if (expected_word.size() == 0) begin
        unexpected++;
      end else begin
        want = expected_word.pop_front();
        when = expected_cycle.pop_front();
        hits_received++;
        if (want != hit_word) begin
          word_errors++;
          if (word_errors < 5) $display("word error at %0t: %h != %h", $time, hit_word, want);
        end
        if (when != now_cycle) begin
          delay_errors++;
          if (delay_errors < 5) $display("delay error at %0t: cycle %0d, expected %0d", $time, now_cycle, when);
        end
      end
    end
  end

  task automatic check(input string name, input bit ok);
    if (ok) passed++; else failed++;
    $display("%s: %s", ok ? "PASS" : "FAIL", name);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int  slips_at_lock;
  int  taps_seen_low = 127, taps_seen_high = 0;
  int  absent_sent = 0;
  int  value, header_count, crc_count, slip_count, lock_count, loss_count, absent_count, training_count;

  // tube-map drops from calibration, at most one per 9 cycles
  initial begin
    forever begin
      @(posedge clk);
      if (hits_on && (unsigned'($random(seed)) % 97) == 0) begin
        absent_tube <= 1'b1;
        absent_sent++;
        @(posedge clk);
        absent_tube <= 1'b0;
        repeat (8) @(posedge clk);
      end
    end
  end
  bit  lock_dropped = 1'b0;

  always @(posedge clk) begin
    if (hits_on && locked) begin
      if (int'(delay_tap) < taps_seen_low)  taps_seen_low  = int'(delay_tap);
      if (int'(delay_tap) > taps_seen_high) taps_seen_high = int'(delay_tap);
    end
    if (hits_on && !locked) lock_dropped = 1'b1;
  end

  initial begin
    #(1000000);
    @(posedge clk) reset = 1'b0;
    wait (locked);
    $display("locked at %0t ps, tap %0d, half width %0d", $time, delay_tap, dut.half_width);
    read_count(LOCKS, lock_count);
    check("lock acquired", lock_count == 1);
    read_count(SLIPS, slips_at_lock);
    hits_on = 1'b1;

    // drifting phase across the training windows
    wait (bit_index >= longint'(WINDOWS) * ORBIT * 8 * 2 / 3);
    corrupt_header_frames = 3;
    bad_headers_expected  = 3;
    wait (corrupt_header_frames == 0);
    #(2000000);

    // The corrupted CRC must follow an armed control frame. The queue built
    // up in a training window takes about 280 crossings to drain, and no
    // control frame is sent before it has.
    wait ((bit_index / 8) % ORBIT == 450);
    corrupt_crc_next = 1'b1;
    bad_crc_expected = 1;
    wait (bit_index >= longint'(WINDOWS) * ORBIT * 8);
    hits_on = 1'b0;
    #(3000000);

    read_count(SLIPS, slip_count);
    read_count(LOCKS, lock_count);
    read_count(HEADER, header_count);
    read_count(CRC, crc_count);
    read_count(ABSENT, absent_count);
    read_count(TRAINING, training_count);
    $display("hits %0d, drift %0.0f ps, taps %0d to %0d, slips %0d, training frames %0d", hits_received,
             drift_now, taps_seen_low, taps_seen_high, slip_count - slips_at_lock, training_count);
    check("hits received", hits_received > 1000 && expected_word.size() == 0 && unexpected == 0);
    check("no word error", word_errors == 0);
    check("fixed delay of 12 cycles", delay_errors == 0);
    check("drift beyond one bit absorbed by a slip", drift_now > 3125.0 && slip_count > slips_at_lock);
    check("lock held through drift", !lock_dropped && lock_count == 1);
    check("header errors counted", header_count == bad_headers_expected);
    check($sformatf("crc errors counted (%0d)", crc_count), crc_count == bad_crc_expected);
    check($sformatf("absent tubes counted (%0d)", absent_count), absent_count == absent_sent && absent_sent > 10);
    check("training frames counted", training_count > WINDOWS * 8);
    check("no range alarm", !range_alarm);

    // Lock loss: 16 invalid headers in one block. The 20 bad frames start
    // just after a block boundary and away from a window, so that no
    // boundary splits them.
    wait ((bit_index / 8) % ORBIT == 100);
    wait (dut.block_frames == 6'd2);
    corrupt_header_frames = 20;
    wait (!locked);
    read_count(HEADER, header_count);
    read_count(LOCK_LOSS, loss_count);
    check("lock lost after 16 bad headers", header_count == bad_headers_expected + 16 && loss_count == 1);
    wait (locked);
    read_count(LOCKS, lock_count);
    check("lock regained", lock_count == 2);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd4000000000);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
