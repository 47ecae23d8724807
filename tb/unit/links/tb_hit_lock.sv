// ============================================================================
// tb_hit_lock.sv
// Hit-link lock time over phase and cable delay
// ============================================================================
`timescale 1ps / 1ps

module tb_hit_lock;
  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam longint BIT_PS      = 3125;
  localparam longint CORE_PS     = 12500;
  localparam longint CROSSING_PS = 25000;
  localparam int     PHASES      = 50;      // 125 ps steps over two bits
  localparam int     CABLES      = 5;
  localparam int     LOCK_BOUND  = 1200;    // crossings from reset release
  localparam int     JITTER_PS   = 300;
  localparam int     CHECK_HITS  = 60;
  localparam int     TRIAL_LIMIT = 4000;    // crossings before a trial is abandoned
  localparam longint LINK_UP_PS  = 1600;    // delay of the hunt tap 64
  localparam int     STILL_PHASES = 12;     // 250 ps steps over one bit
  localparam int     STILL_CROSSINGS [2] = '{120, 300};

  // cable delays in bits, 0 to 4 crossings, two of them with jitter
  localparam int CABLE_BITS [CABLES] = '{0, 11, 19, 27, 32};
  localparam bit JITTERED   [CABLES] = '{0, 1, 0, 1, 0};

  int passed = 0;
  int failed = 0;
  int seed   = 11;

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
  logic [2:0]  count_select = 3'd1;
  logic [31:0] count_value;

  sf_hit_rx dut (
    .clk           (clk),
    .reset         (reset),
    .link_eclk     (eclk),
    .serial_in     (line),
    .train_len     (7'd0),
    .hit_valid     (hit_valid),
    .hit_word      (hit_word),
    .absent_tube   (1'b0),
    .locked        (locked),
    .delay_tap     (delay_tap),
    .range_alarm   (range_alarm),
    .counter_clear (1'b0),
    .count_select  (count_select),
    .count_value   (count_value)
  );

  // counter numbers of the read port
  localparam int HEADER = 1, LOCKS = 6;

  // ==========================================================================
  // Front end, idle control frames and random hits
  // ==========================================================================
  logic [57:0] scrambler = '0;
  logic [15:0] crc_sent  = 16'hFFFF;
  longint      bit_index = 0;
  longint      origin_ps = 2000000;
  longint      phase_ps  = 0;
  int          cable_bits = 0;
  int          jitter_ps  = 0;
  bit          hits_on = 1'b0;
  logic [31:0] expected_word  [$];
  longint      expected_cycle [$];
  longint      rule_cycle     [$];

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

  // core cycle in which the deserializer delivers a bit driven at pin_time
  function automatic longint delivery_cycle(input longint pin_time);
    longint arrival = pin_time + longint'(dut.input_delay.tap) * 25;
    longint sample  = ((arrival - BIT_PS / 2 + BIT_PS - 1) / BIT_PS) * BIT_PS;
    return (sample - BIT_PS) / CORE_PS + 1;
  endfunction

  // Core cycle of a bit starting at the pins at bit_start under the link-up
  // rule: the first sampling edge at least 1,600 ps after the start.
  function automatic longint link_up_cycle(input longint bit_start);
    longint sample = ((bit_start + LINK_UP_PS + BIT_PS - 1) / BIT_PS) * BIT_PS;
    return (sample - BIT_PS) / CORE_PS + 1;
  endfunction

  task automatic send_frame(input logic [1:0] header, input logic [31:0] payload, input bit is_hit);
    logic [33:0] frame;
    longint      nominal;
    longint      edge_at;
    frame = {header, scramble(payload)};
    for (int i = 33; i >= 0; i--) begin
      nominal = origin_ps + (bit_index + longint'(cable_bits)) * BIT_PS + phase_ps;
      edge_at = nominal - BIT_PS / 2;
      if (jitter_ps != 0)
        edge_at += longint'($random(seed) % jitter_ps);
      if (edge_at > $time)
        #(edge_at - $time);
      line = frame[i];
      bit_index++;
    end
    if (is_hit) begin
      expected_word.push_back(payload);
      expected_cycle.push_back(delivery_cycle(nominal) + 12);
      rule_cycle.push_back(link_up_cycle(nominal - BIT_PS / 2) + 12);
    end
  endtask

  initial begin
    forever begin
      if (hits_on && (unsigned'($random(seed)) % 3) == 0) begin
        logic [31:0] word;
        word     = $random(seed);
        crc_sent = crc16_word(crc_sent, word);
        send_frame(2'b01, word, 1'b1);
      end else begin
        send_frame(2'b10, {4'd0, 12'(bit_index / 8), crc_sent}, 1'b0);
        crc_sent = 16'hFFFF;
      end
    end
  end

  // ==========================================================================
  // Checker, from the first hit sent after lock
  // ==========================================================================
  int hits_received = 0;
  int hit_errors    = 0;
  int rule_errors   = 0;

  always @(posedge clk) begin
    if (hit_valid) begin
      automatic longint now_cycle = ($time - BIT_PS) / CORE_PS - 1;
      if (expected_word.size() == 0) begin
        hit_errors++;
      end else begin
        automatic logic [31:0] want = expected_word.pop_front();
        automatic longint      when = expected_cycle.pop_front();
        automatic longint      rule = rule_cycle.pop_front();
        if (want != hit_word || when != now_cycle) hit_errors++;
        if (rule != now_cycle) rule_errors++;
        hits_received++;
      end
    end
  end

  task automatic check(input string name, input bit ok);
    if (ok) passed++; else failed++;
    $display("%s: %s", ok ? "PASS" : "FAIL", name);
  endtask

  // ==========================================================================
  // One link-up at one phase and cable delay
  // ==========================================================================
  typedef struct {
    int lock_crossings;
    int header_errors;
    int locks;
    int hits;
    int hit_errors;
    int rule_errors;
    bit dropped;
  } trial_t;

  task automatic read_count(input int index, output int value);
    count_select = 3'(index);
    repeat (12) @(posedge clk);
    value = int'(count_value);
  endtask

  // The line is held still for the given crossings after the reset ends,
  // and the lock time is counted from the first frame.
  task automatic run_trial(input longint phase, input int cable, input int jitter, input int still,
                           output trial_t trial);
    longint released;
    trial.lock_crossings = -1;
    trial.header_errors  = -1;
    trial.locks          = -1;
    trial.hits           = 0;
    trial.hit_errors     = 0;
    trial.rule_errors    = 0;
    trial.dropped        = 1'b0;

    // receiver in reset, front end restarted on a crossing boundary
    reset     = 1'b1;
    hits_on   = 1'b0;
    repeat (20) @(posedge clk);
    phase_ps   = phase;
    cable_bits = cable;
    jitter_ps  = jitter;
    origin_ps  = ($time / CROSSING_PS + 8 + still) * CROSSING_PS;
    bit_index  = 0;
    repeat (20) @(posedge clk);
    reset    = 1'b0;
    released = still == 0 ? $time : origin_ps;

    while (!locked && (longint'($time) - released) / CROSSING_PS < TRIAL_LIMIT) @(posedge clk);
    if (!locked) return;
    trial.lock_crossings = int'((longint'($time) - released) / CROSSING_PS);

    // hits after lock
    expected_word.delete();
    expected_cycle.delete();
    rule_cycle.delete();
    hits_received = 0;
    hit_errors    = 0;
    rule_errors   = 0;
    hits_on       = 1'b1;
    while (hits_received < CHECK_HITS && (longint'($time) - released) / CROSSING_PS < TRIAL_LIMIT) begin
      @(posedge clk);
      if (!locked) trial.dropped = 1'b1;
    end
    hits_on = 1'b0;
    repeat (200) @(posedge clk);
    trial.hits       = hits_received;
    trial.hit_errors = hit_errors + expected_word.size();
    trial.rule_errors = rule_errors;
    trial.dropped    = trial.dropped || !locked;
    read_count(HEADER, trial.header_errors);
    read_count(LOCKS, trial.locks);
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================
  initial begin
    int slowest = 0, not_locked = 0, late = 0, header_bad = 0, hit_bad = 0, drops = 0;
    int rule_bad = 0, still_late = 0, still_bad = 0, still_rule_bad = 0;
    #(1000000);
    for (int c = 0; c < CABLES; c++) begin
      for (int p = 0; p < PHASES; p++) begin
        automatic trial_t t;
        automatic longint phase = longint'(p) * 2 * BIT_PS / PHASES;
        run_trial(phase, CABLE_BITS[c], JITTERED[c] ? JITTER_PS : 0, 0, t);
        $display("- cable %2d bits%s, phase %4d ps: lock after %0d crossings, tap %0d, header errors %0d, hits %0d, errors %0d, off the link-up rule %0d%s",
                 CABLE_BITS[c], JITTERED[c] ? " with jitter" : "", phase, t.lock_crossings, delay_tap, t.header_errors, t.hits, t.hit_errors,
                 t.rule_errors, t.dropped ? ", lock dropped" : "");
        if (t.lock_crossings < 0) not_locked++;
        else if (t.lock_crossings > slowest) slowest = t.lock_crossings;
        if (t.lock_crossings < 0 || t.lock_crossings > LOCK_BOUND) late++;
        if (t.header_errors != 0) header_bad++;
        if (t.hits < CHECK_HITS || t.hit_errors != 0) hit_bad++;
        if (t.dropped || t.locks != 1) drops++;
        // the rule leaves the edge open within the jitter
        if (!JITTERED[c] && t.rule_errors != 0) rule_bad++;
      end
    end
    $display("%0d link-ups, slowest lock %0d crossings, %0d not locked", CABLES * PHASES, slowest, not_locked);
    check($sformatf("every phase and cable delay locked within %0d crossings", LOCK_BOUND), late == 0);
    check("no header error after lock", header_bad == 0);
    check("hits intact at the fixed delay of 12 cycles", hit_bad == 0);
    check("one lock per link-up, held", drops == 0);
    check($sformatf("link-up takes the edge of its rule without jitter (%0d link-ups off)", rule_bad),
          rule_bad == 0);

    // Still line at link-up. A one-bit error moves a hit to another core
    // cycle only when its frame ends next to a group boundary, so both
    // parities of the cable delay are run.
    for (int s = 0; s < $size(STILL_CROSSINGS); s++) begin
      for (int p = 0; p < 2 * STILL_PHASES; p++) begin
        automatic trial_t t;
        automatic longint phase = longint'(p / 2) * BIT_PS / STILL_PHASES;
        run_trial(phase, p % 2, 0, STILL_CROSSINGS[s], t);
        $display("- still for %0d crossings, cable %0d, phase %4d ps: lock after %0d crossings, tap %0d, hits %0d, errors %0d, off the link-up rule %0d%s",
                 STILL_CROSSINGS[s], p % 2, phase, t.lock_crossings, delay_tap, t.hits, t.hit_errors, t.rule_errors,
                 t.dropped ? ", lock dropped" : "");
        if (t.lock_crossings < 0 || t.lock_crossings > LOCK_BOUND) still_late++;
        if (t.header_errors != 0 || t.hits < CHECK_HITS || t.hit_errors != 0 || t.dropped || t.locks != 1)
          still_bad++;
        if (t.rule_errors != 0) still_rule_bad++;
      end
    end
    check($sformatf("still line: locked within %0d crossings of the first frame", LOCK_BOUND), still_late == 0);
    check("still line: hits intact, one lock held", still_bad == 0);
    check($sformatf("still line: link-up takes the edge of its rule (%0d link-ups off)", still_rule_bad),
          still_rule_bad == 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd20000000000);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
