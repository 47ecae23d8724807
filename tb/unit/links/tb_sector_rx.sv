// ============================================================================
// tb_sector_rx.sv
// Sector receiver with its phase swept across the crossing
// ============================================================================
`timescale 1ps / 1ps

module tb_sector_rx
  import sf_pkg::*;
#(
  parameter string TABLES = "tables"
);
  localparam longint CROSSING_PS = 25000;
  localparam longint CORE_PS     = 12500;
  localparam longint BIT_PS      = 3125;
  localparam int     PHASES      = 40;
  localparam int     RESETS      = 3;
  localparam int     WORDS       = 16;
  localparam longint ALIGN_LIMIT = 200000000;
  localparam int     OLD_TRIALS  = 12;
  localparam longint OLD_LIMIT   = 50000000;   // 2,000 crossings, several alignment times
  localparam logic [11:0] RS_DELAY = 12'h123;

  import "DPI-C" function int model_idle_word(input int tag);
  import "DPI-C" function int model_sector_word(input int word_type, input int tag, input int region,
                                                input int curv);

  int passed = 0;
  int failed = 0;

  // ==========================================================================
  // Core clock, crossing count and device
  // ==========================================================================
  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        sector_reset = 1'b1;
  logic [11:0] bx_count = '0;
  logic        bx_phase = 1'b0;
  logic        sector_clk = 1'b0;
  logic        clock_gap = 1'b0;
  logic [3:0]  sector_in = '0;
  logic [2:0]  sector_delay = '0;
  longint      phase_ps = 0;
  longint      crossing0_ps = 0;

  always #(CORE_PS / 2) clk = ~clk;

  always @(posedge clk) begin
    if (reset) begin
      bx_count     <= '0;
      bx_phase     <= 1'b0;
      crossing0_ps = $time;
    end else begin
      bx_phase <= ~bx_phase;
      if (bx_phase) bx_count <= bx_count + 12'd1;
    end
  end

  logic        sl_clk;
  logic        word_valid, crc_ok, running, phase_alarm;
  logic [31:0] word;
  logic [7:0]  expected_tag;
  logic [2:0]  measured_phase;
  logic [31:0] count_slips, count_crc_errors;

  sf_sector_rx dut (
    .sector_clk       (sector_clk && !clock_gap),
    .sector_in        (sector_in),
    .sector_reset     (sector_reset),
    .sl_clk           (sl_clk),
    .clk              (clk),
    .reset            (reset),
    .bx_count         (bx_count),
    .bx_phase         (bx_phase),
    .sector_delay     (sector_delay),
    .word_valid       (word_valid),
    .word             (word),
    .crc_ok           (crc_ok),
    .expected_tag     (expected_tag),
    .running          (running),
    .phase_alarm      (phase_alarm),
    .measured_phase   (measured_phase),
    .count_slips      (count_slips),
    .count_crc_errors (count_crc_errors)
  );

  // ==========================================================================
  // Seed manager and registers behind the receiver
  // ==========================================================================
  logic        resync, seed_running, seed_configure, seed_draining;
  logic [7:0]  seed_expected;
  logic [5:0]  latency, window_offset, close_delay;
  logic [1:0]  max_remove, output_delay;
  logic [11:0] rs_delay, rs_offset, train_start;
  logic [6:0]  train_len;
  logic [2:0]  config_sector_delay;
  logic [NUM_LINKS-1:0][11:0] link_offset;
  logic        host_done, host_error;
  logic [31:0] host_read_data;
  logic [4:0]  thread_value [NUM_THREADS];
  logic [4:0]  thread_remaining [NUM_THREADS];
  logic [NUM_THREADS-1:0] start;
  logic [11:0] seed_window;
  station_seed_t [NUM_STATIONS-1:0] seed;
  logic        frame_valid, frame_processed, table_done, table_error;
  logic [7:0]  frame_tag;
  logic [1:0]  frame_thread;
  logic [31:0] seed_counts [9];

  initial for (int t = 0; t < NUM_THREADS; t++) thread_value[t] = '0;

  sf_config #(
    .USE_COPY (1'b1)
  ) registers (
    .clk                (clk),
    .reset              (reset),
    .bx_count           (bx_count),
    .bx_phase           (bx_phase),
    .host_request       (1'b0),
    .host_write         (1'b0),
    .host_address       (6'd0),
    .host_write_data    (32'd0),
    .host_done          (host_done),
    .host_error         (host_error),
    .host_read_data     (host_read_data),
    .resync             (resync),
    .offset_load        (1'b0),
    .offset_value       (12'd0),
    .copy_run           (1'b1),
    .copy_latency       (LATENCY_DEFAULT),
    .copy_window_offset (WINDOW_OFS_DEFAULT),
    .copy_close_delay   (CLOSE_DEFAULT),
    .copy_max_remove    (MAX_REMOVE_DEFAULT),
    .copy_rs_delay      (RS_DELAY),
    .copy_link_offset   ('0),
    .copy_train_start   (12'd0),
    .copy_train_len     (7'd0),
    .copy_sector_delay  (sector_delay),
    .copy_output_delay  (2'd0),
    .latency            (latency),
    .window_offset      (window_offset),
    .close_delay        (close_delay),
    .max_remove         (max_remove),
    .rs_delay           (rs_delay),
    .link_offset        (link_offset),
    .train_start        (train_start),
    .train_len          (train_len),
    .rs_offset          (rs_offset),
    .sector_delay       (config_sector_delay),
    .output_delay       (output_delay),
    .running            (seed_running),
    .draining           (seed_draining),
    .configure          (seed_configure)
  );

  sf_seed #(
    .TABLE_DIRECTORY (TABLES)
  ) seed_manager (
    .clk                (clk),
    .reset              (reset),
    .bx_count           (bx_count),
    .bx_phase           (bx_phase),
    .latency            (latency),
    .window_offset      (window_offset),
    .running            (seed_running),
    .configure          (seed_configure),
    .sector_aligned     (word_valid),
    .sector_present     (word_valid),
    .sector_word        (word),
    .resync             (resync),
    .expected           (seed_expected),
    .thread_load        (1'b0),
    .thread_value       (thread_value),
    .thread_remaining   (thread_remaining),
    .offset_load        (1'b0),
    .offset_seen        (1'b0),
    .offset_since       (7'd0),
    .start              (start),
    .seed_window        (seed_window),
    .seed               (seed),
    .frame_valid        (frame_valid),
    .frame_processed    (frame_processed),
    .frame_tag          (frame_tag),
    .frame_thread       (frame_thread),
    .table_write        (1'b0),
    .table_select       (2'd0),
    .table_skip         (2'd0),
    .table_address      (10'd0),
    .table_data         (60'd0),
    .table_done         (table_done),
    .table_error        (table_error),
    .counter_clear      (1'b0),
    .count_candidates   (seed_counts[0]),
    .count_unprocessed  (seed_counts[1]),
    .count_busy         (seed_counts[2]),
    .count_crc          (seed_counts[3]),
    .count_reserved     (seed_counts[4]),
    .count_slips        (seed_counts[5]),
    .count_resyncs      (seed_counts[6]),
    .count_unlocked     (seed_counts[7]),
    .count_latency_loss (seed_counts[8])
  );

  // ==========================================================================
  // Sender: word n has its first bit at n crossings plus the phase
  // ==========================================================================
  function automatic logic [7:0] crc8(input logic [23:0] data);
    logic [7:0] value = 8'h00;
    for (int i = 23; i >= 0; i--)
      value = (value[7] ^ data[i]) ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
    return value;
  endfunction

  // Idle words are those of the interface, or with zero_idle the former
  // all-zero region and curvature, which hold lane 2 constant.
  int          tag_shift = 0;
  longint      shift_from = -1;
  bit          zero_idle = 1'b0;
  bit          clock_held = 1'b0;
  logic [31:0] special [longint];
  logic [31:0] sent [longint];
  bit          corrupted [longint];

  function automatic logic [31:0] make_word(input longint n);
    logic [31:0] data;
    int          shift;
    int          tag;
    shift = (shift_from >= 0 && n >= shift_from) ? tag_shift : 0;
    tag   = int'(n + longint'(shift)) & 255;
    if (special.exists(n))
      data = special[n];
    else if (zero_idle)
      data = model_sector_word(0, tag, 0, 0);
    else
      data = model_idle_word(tag);
    if (corrupted.exists(n))
      data[0] = ~data[0];
    return data;
  endfunction

  // Lane k sends bit b of the stream (bit b % 8 of word b / 8) lane_lag[k]
  // bits plus lag_fraction_ps[k] after lane 0's nominal edge of that bit, so
  // the lanes' edges can sit anywhere in the bit. Every lane edge is moved by
  // its own draw, uniform in +-jitter_ps, a hash of the seed and the bit and,
  // with lane_jitter, the lane. The clock has exact edges, each following its
  // nominal bit edge by clock_phase_ps, taken at the start of a word. Lane 0
  // alone numbers the words.
  int          lane_lag [4] = '{0, 0, 0, 0};
  longint      lag_fraction_ps [4] = '{0, 0, 0, 0};
  longint      clock_phase_ps = 0;
  longint      jitter_ps = 0;
  longint      jitter_seed = 1;
  bit          lane_jitter = 1'b0;
  bit          sender_arguments_ok = 1'b1;
  localparam longint JITTER_MAX = 1000;   // keeps every lane's edges in order

  // JITTER, JITTER_SEED, JITTER_LANES and LAG_PS
  task automatic read_sender_arguments;
    string lanes = "shared";
    string lags = "";
    void'($value$plusargs("JITTER=%d", jitter_ps));
    void'($value$plusargs("JITTER_SEED=%d", jitter_seed));
    void'($value$plusargs("JITTER_LANES=%s", lanes));
    if ($value$plusargs("LAG_PS=%s", lags)) begin
      longint fraction [3];
      if ($sscanf(lags, "%d,%d,%d", fraction[0], fraction[1], fraction[2]) != 3)
        sender_arguments_ok = 1'b0;
      for (int lane = 1; lane < 4; lane++) begin
        lag_fraction_ps[lane] = fraction[lane - 1];
        if (fraction[lane - 1] < -BIT_PS || fraction[lane - 1] > BIT_PS) sender_arguments_ok = 1'b0;
      end
    end
    case (lanes)
      "shared":      lane_jitter = 1'b0;
      "independent": lane_jitter = 1'b1;
      default:       sender_arguments_ok = 1'b0;
    endcase
    if (jitter_ps < 0 || jitter_ps > JITTER_MAX) sender_arguments_ok = 1'b0;
  endtask

  function automatic longint lane_lag_ps(input int lane);
    return longint'(lane_lag[lane]) * BIT_PS + lag_fraction_ps[lane];
  endfunction

  // Lags and jitter are taken at the start of every bit, as the whole-bit
  // lags always were, so a change between trials moves no edge mid-bit.
  longint      send_lag_ps [4] = '{0, 0, 0, 0};
  longint      send_jitter_ps = 0;
  longint      send_seed = 1;
  bit          send_lane_jitter = 1'b0;

  task automatic take_lane_settings;
    for (int lane = 0; lane < 4; lane++)
      send_lag_ps[lane] = lane_lag_ps(lane);
    send_jitter_ps   = jitter_ps;
    send_seed        = jitter_seed;
    send_lane_jitter = lane_jitter;
  endtask

  // splitmix64 of seed, lane and bit
  function automatic longint edge_jitter(input int lane, input longint bit_index);
    logic [63:0] state;
    if (send_jitter_ps == 0) return 0;
    state = 64'(send_seed) * 64'h9E3779B97F4A7C15 + 64'(bit_index) * 64'hD1B54A32D192ED03 +
            64'(send_lane_jitter ? lane + 1 : 0) * 64'h8CB92BA72F3D8DD7;
    state = (state ^ (state >> 30)) * 64'hBF58476D1CE4E5B9;
    state = (state ^ (state >> 27)) * 64'h94D049BB133111EB;
    state = state ^ (state >> 31);
    return longint'(state % $unsigned(64'(2 * send_jitter_ps + 1))) - send_jitter_ps;
  endfunction

  function automatic longint floor_divide(input longint value, input longint divisor);
    return value >= 0 ? value / divisor : -((-value + divisor - 1) / divisor);
  endfunction

  // Word send_n is on lane 0 and word base_n starts at base_start. Words are
  // made once, the next one when a leading lane first needs it.
  longint      send_n = -1;
  longint      base_n = 0;
  longint      base_start = 0;
  longint      next_n = -1;
  longint      next_bit [4];
  logic [31:0] send_data, send_previous, send_next;

  function automatic logic [31:0] stream_word(input longint m);
    if (m == send_n) return send_data;
    if (m == send_n - 1) return send_previous;
    if (m == send_n + 1) begin
      if (next_n != m) begin
        send_next = make_word(m);
        next_n    = m;
      end
      return send_next;
    end
    return sent.exists(m) ? sent[m] : make_word(m);
  endfunction

  function automatic logic lane_bit(input int lane, input longint bit_index);
    logic [31:0] data;
    longint      m;
    m    = floor_divide(bit_index, 8);
    data = stream_word(m);
    return data[31 - 8 * lane - int'(bit_index - 8 * m)];
  endfunction

  // timed from the word being sent or awaited
  function automatic longint lane_edge(input int lane, input longint bit_index);
    return base_start + (bit_index - 8 * base_n) * BIT_PS + send_lag_ps[lane] + edge_jitter(lane, bit_index);
  endfunction

  // Lane edges before limit, or at it with at_limit, in time order and at
  // one time in lane order.
  task automatic send_lanes(input longint limit, input bit at_limit);
    forever begin
      longint first = -1;
      for (int lane = 0; lane < 4; lane++) begin
        longint at;
        at = lane_edge(lane, next_bit[lane]);
        if ((at < limit || (at_limit && at == limit)) && (first < 0 || at < first)) first = at;
      end
      if (first < 0) break;
      if (first > $time) #(first - $time);
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_edge(lane, next_bit[lane]) <= $time) begin
          sector_in[lane] = lane_bit(lane, next_bit[lane]);
          next_bit[lane]++;
        end
      end
    end
  endtask

  // A wait of zero is skipped on purpose: a #0 at the word boundary made the
  // DELAYF model miss the pin change of the first bit. At clock phase 0 the
  // lanes and the clock therefore change in one step, as before. After a jump
  // of the word start the lanes hold until the new start, and every lane then
  // takes the bit due there.
  initial begin
    longint n;
    longint start;
    longint edge_ps;
    bit     restart;
    read_sender_arguments();
    n       = 0;
    restart = 1'b1;
    forever begin
      start = phase_ps + n * CROSSING_PS;
      if (start < $time) begin
        n       = ($time - phase_ps + CROSSING_PS - 1) / CROSSING_PS;
        restart = 1'b1;
        continue;
      end
      base_n     = n;
      base_start = start;
      if (restart) begin
        if (start > $time) #(start - $time);
      end else begin
        send_lanes(start, 1'b0);
        if (start > $time) #(start - $time);
      end
      send_previous = sent.exists(n - 1) ? sent[n - 1] : make_word(n - 1);
      send_data     = next_n == n ? send_next : make_word(n);
      send_n        = n;
      sent[n]       = send_data;
      if (restart) begin
        take_lane_settings();
        for (int lane = 0; lane < 4; lane++) begin
          next_bit[lane]  = 8 * n + floor_divide(-send_lag_ps[lane], BIT_PS);
          sector_in[lane] = lane_bit(lane, next_bit[lane]);
          next_bit[lane]++;
        end
        restart = 1'b0;
      end
      edge_ps = clock_phase_ps;
      for (int i = 0; i < 8; i++) begin
        longint slot;
        slot = start + longint'(i) * BIT_PS;
        take_lane_settings();
        send_lanes(slot + edge_ps, 1'b1);
        if (slot + edge_ps > $time) #(slot + edge_ps - $time);
        sector_clk = (i[0] || clock_held) ? 1'b0 : 1'b1;
        send_lanes(slot + BIT_PS, 1'b0);
        if (slot + BIT_PS > $time) #(slot + BIT_PS - $time);
      end
      sector_clk = 1'b0;
      n++;
    end
  end

  // word n of a presented word: the latest sent word with its content
  function automatic longint find_word(input logic [31:0] data, input longint now);
    longint n;
    n = (now - phase_ps) / CROSSING_PS;
    for (longint k = n; k > n - 8; k--)
      if (sent.exists(k) && sent[k] == data) return k;
    return -1;
  endfunction

  task automatic check(input string name, input bit ok);
    if (ok) passed++; else failed++;
    $display("%s: %s", ok ? "PASS" : "FAIL", name);
  endtask

  // ==========================================================================
  // One reset at one phase
  // ==========================================================================
  typedef struct {
    bit     aligned;
    bit     alarm;
    bit     words_ok;
    int     latency;
    longint offset_ps;
    int     measured;
  } trial_t;

  task automatic start_link(input int variant);
    reset        = 1'b1;
    sector_reset = 1'b1;
    #(200000 + variant * 4321);
    @(posedge clk);
    sector_reset = 1'b0;
    @(negedge clk);
    @(negedge clk);
    reset = 1'b0;
  endtask

  // the sender phase is set from the crossing start of this reset, so the
  // first bit lands at the wanted offset whatever the reset timing
  task automatic run_trial(input int variant, input longint offset_ps, output trial_t trial);
    longint limit;
    int     words;
    trial.aligned   = 1'b0;
    trial.alarm     = 1'b0;
    trial.words_ok  = 1'b1;
    trial.latency   = -1;
    trial.offset_ps = -1;
    trial.measured  = 0;
    start_link(variant);
    phase_ps = crossing0_ps % CROSSING_PS + offset_ps;
    limit = $time + ALIGN_LIMIT;
    while (!running && $time < limit) @(posedge clk);
    if (!running) return;
    trial.aligned = 1'b1;
    repeat (20) @(posedge clk);

    // words as sampled at the end of phase 0
    words = 0;
    while (words < WORDS) begin
      @(posedge clk);
      if (!bx_phase && word_valid) begin
        longint n, first_ps, pin_crossing, numbered;
        int     latency;
        n = find_word(word, $time);
        if (n < 0) begin
          trial.words_ok = 1'b0;
        end else begin
          first_ps     = phase_ps + n * CROSSING_PS;
          pin_crossing = (first_ps - crossing0_ps) / CROSSING_PS;
          numbered     = (first_ps - crossing0_ps - longint'(sector_delay) * BIT_PS) / CROSSING_PS;
          latency      = int'(longint'(bx_count) - pin_crossing);
          trial.offset_ps = (first_ps - crossing0_ps) % CROSSING_PS;
          if (longint'(bx_count) != numbered + CAPTURE_C || !crc_ok) trial.words_ok = 1'b0;
          if (trial.latency >= 0 && latency != trial.latency) trial.words_ok = 1'b0;
          trial.latency = latency;
        end
        words++;
      end
    end
    trial.alarm    = phase_alarm;
    trial.measured = int'(measured_phase);
  endtask

  // ==========================================================================
  // Sweep of the phase over resets at one SECTOR_DELAY
  // ==========================================================================
  task automatic sweep(input logic [2:0] point, input bit check_clear);
    trial_t trials [PHASES][RESETS];
    int     not_aligned = 0, wrong = 0, inconsistent = 0, missed_alarms = 0;
    int     false_alarms = 0, alarms = 0, bad_measure = 0, clear_trials = 0;
    sector_delay <= point;
    for (int p = 0; p < PHASES; p++) begin
      for (int r = 0; r < RESETS; r++) begin
        trial_t t;
        run_trial(r, longint'(p) * CROSSING_PS / PHASES, t);
        trials[p][r] = t;
        $display("- delay %0d reset %0d: offset %5d ps, measured %0d, latency %0d%s%s",
                 point, r, t.offset_ps, t.measured, t.latency, t.alarm ? ", alarm" : "",
                 t.words_ok ? "" : ", wrong words");
      end
    end

    for (int p = 0; p < PHASES; p++) begin
      int first = -1;
      for (int r = 0; r < RESETS; r++) begin
        trial_t t = trials[p][r];
        longint from_point, distance, error;
        if (!t.aligned) begin
          not_aligned++;
          continue;
        end
        from_point = ((t.offset_ps - longint'(point) * BIT_PS) % CROSSING_PS + CROSSING_PS) % CROSSING_PS;
        distance   = from_point < CROSSING_PS / 2 ? from_point : CROSSING_PS - from_point;
        error      = ((longint'(t.measured) * BIT_PS - t.offset_ps) % CROSSING_PS + CROSSING_PS) % CROSSING_PS;
        if (error > CROSSING_PS / 2) error = CROSSING_PS - error;
        if (error > BIT_PS) bad_measure++;
        if (check_clear && from_point >= 3 * BIT_PS && from_point <= 5 * BIT_PS) begin
          clear_trials++;
          if (t.alarm) false_alarms++;
        end
        if (t.alarm) begin
          alarms++;
          continue;
        end
        if (distance < 2 * BIT_PS) missed_alarms++;
        if (!t.words_ok) wrong++;
        if (first < 0) first = t.latency;
        else if (t.latency != first) inconsistent++;
      end
    end
    $display("delay %0d: %0d trials, %0d alarms", point, PHASES * RESETS, alarms);
    check($sformatf("delay %0d: aligned after every reset", point), not_aligned == 0);
    check($sformatf("delay %0d: without alarm, word of crossing X presented in phase 0 of X + 4", point),
          wrong == 0);
    check($sformatf("delay %0d: one latency per phase over resets, or an alarm", point), inconsistent == 0);
    check($sformatf("delay %0d: alarm within 2 eighths of the point", point), missed_alarms == 0);
    check($sformatf("delay %0d: measured phase within one eighth of the first bit", point), bad_measure == 0);
    if (check_clear)
      check($sformatf("delay %0d: no alarm 3 to 5 eighths after the point (%0d trials)", point, clear_trials),
            false_alarms == 0 && clear_trials > 0);
  endtask

  // ==========================================================================
  // CRC errors, expected tag and slips
  // ==========================================================================
  bit         model_on = 1'b0;
  bit         seen_good = 1'b0;
  logic [7:0] model_tag;
  int         model_slips = 0, model_crc = 0, tag_errors = 0, counted = 0;

  // model of interface 3.3, evaluated at the end of every phase 0
  always @(posedge clk) begin
    if (reset) begin
      seen_good   = 1'b0;
      model_slips = 0;
      model_crc   = 0;
      tag_errors  = 0;
      counted     = 0;
    end else if (model_on && !bx_phase) begin
      if (!seen_good) model_tag = 8'(int'(bx_count) - CAPTURE_C);
      if (word_valid) begin
        counted++;
        if (expected_tag != model_tag) tag_errors++;
        if (crc8(word[31:8]) == word[7:0]) begin
          if (word[29:22] != model_tag) model_slips++;
          seen_good = 1'b1;
          model_tag = word[29:22] + 8'd1;
        end else begin
          model_crc++;
          model_tag = model_tag + 8'd1;
        end
      end else begin
        model_tag = model_tag + 8'd1;
      end
    end
  end

  // Two CRC errors in a row and one alone must leave the link running.
  task automatic tag_test;
    longint first_n;
    int     dropped = 0;
    sector_delay <= 3'd0;
    model_on     = 1'b1;
    start_link(0);
    phase_ps     = crossing0_ps % CROSSING_PS + 4 * BIT_PS;
    while (!running) @(posedge clk);
    repeat (40) @(posedge clk);
    first_n      = ($time - phase_ps) / CROSSING_PS + 10;
    corrupted[first_n]     = 1'b1;
    corrupted[first_n + 1] = 1'b1;
    corrupted[first_n + 4] = 1'b1;
    shift_from   = first_n + 10;
    tag_shift    = 5;
    repeat (2 * 60) begin
      @(posedge clk);
      if (!running) dropped++;
    end
    model_on     = 1'b0;
    corrupted.delete();
    shift_from   = -1;
    $display("tag test: %0d words, slips %0d (model %0d), CRC errors %0d (model %0d)", counted,
             count_slips, model_slips, count_crc_errors, model_crc);
    check("CRC errors counted", count_crc_errors == 32'(model_crc) && model_crc == 3);
    check("two CRC errors in a row leave the link running", dropped == 0);
    check("slips counted as interface 3.3", count_slips == 32'(model_slips) && model_slips >= 1);
    check("expected tag as interface 3.3 in every crossing", tag_errors == 0 && counted > 50);
  endtask

  // ==========================================================================
  // Constant lane: the former all-zero idle words
  // ==========================================================================
  // Lane 2 then carries zeros in every crossing and reads the same one bit
  // off, so the receiver may stay unaligned but must never present a word
  // other than the one sent.
  task automatic zero_idle_test;
    int aligned_trials = 0, wrong_trials = 0;
    zero_idle    = 1'b1;
    sector_delay <= 3'd0;
    for (int r = 0; r < OLD_TRIALS; r++) begin
      longint limit;
      int     wrong;
      start_link(r);
      phase_ps = crossing0_ps % CROSSING_PS + longint'(r) * CROSSING_PS / OLD_TRIALS;
      limit = $time + OLD_LIMIT;
      wrong = 0;
      while ($time < limit) begin
        @(posedge clk);
        if (!bx_phase && word_valid) begin
          longint n, numbered;
          n = find_word(word, $time);
          numbered = n < 0 ? -1 : (phase_ps + n * CROSSING_PS - crossing0_ps) / CROSSING_PS;
          if (n < 0 || longint'(bx_count) != numbered + CAPTURE_C) wrong++;
        end
      end
      if (running) aligned_trials++;
      if (wrong != 0) wrong_trials++;
      $display("- zero idle words, offset %0d ps: %s, %0d wrong words", longint'(r) * CROSSING_PS / OLD_TRIALS,
               running ? "aligned" : "not aligned", wrong);
    end
    zero_idle = 1'b0;
    $display("zero idle words: %0d trials, %0d aligned, %0d with wrong words", OLD_TRIALS, aligned_trials,
             wrong_trials);
    check("zero idle words: no wrong alignment", wrong_trials == 0);
  endtask

  // ==========================================================================
  // Numbering at the seed manager
  // ==========================================================================
  // A resynchronization word and a candidate are sent in known pin crossings
  // X. The seed manager must load RS_OFFSET = X + RS_DELAY at the end of
  // X + 4 and start the candidate in S = X + L - 35 with window X - K.
  logic [11:0] rs_before, rs_at_end;

  task automatic schedule_test;
    longint n_resync, n_candidate;
    longint x_resync, x_candidate;
    int     starts, start_ok, rs_ok, window_ok;
    sector_delay <= 3'd0;
    start_link(1);
    phase_ps = crossing0_ps % CROSSING_PS + 4 * BIT_PS;
    while (!running) @(posedge clk);
    repeat (40) @(posedge clk);

    // resynchronization, then a candidate once the offset is stable
    n_resync    = ($time - phase_ps) / CROSSING_PS + 12;
    n_candidate = n_resync + 80;
    special[n_resync]    = model_sector_word(2, int'(n_resync) & 255, 0, 0);
    special[n_candidate] = model_sector_word(1, int'(n_candidate) & 255, 17, 5);
    x_resync    = (phase_ps + n_resync * CROSSING_PS - crossing0_ps) / CROSSING_PS;
    x_candidate = (phase_ps + n_candidate * CROSSING_PS - crossing0_ps) / CROSSING_PS;

    // offset just before and just after the end of crossing X + 4
    while (!(longint'(bx_count) == x_resync + CAPTURE_C && bx_phase)) @(posedge clk);
    rs_before = rs_offset;
    @(posedge clk);
    rs_at_end = rs_offset;
    rs_ok = rs_at_end == 12'(x_resync) + RS_DELAY && rs_before != rs_at_end;
    $display("resynchronization of pin crossing %0d: RS_OFFSET %0d in X + 4, %0d after it (expected %0d)",
             x_resync, rs_before, rs_at_end, 12'(x_resync) + RS_DELAY);

    // thread start in phase 0 of S
    starts = 0;
    start_ok = 0;
    window_ok = 0;
    while (longint'(bx_count) <= x_candidate + longint'(latency)) begin
      @(posedge clk);
      if (start != 0) begin
        starts++;
        if (!bx_phase && longint'(bx_count) == x_candidate + longint'(latency) - 35) start_ok = 1;
        if (seed_window == 12'(x_candidate - longint'(window_offset))) window_ok = 1;
        $display("candidate of pin crossing %0d: start in crossing %0d phase %0d, window %0d (expected %0d, %0d)",
                 x_candidate, bx_count, bx_phase, seed_window, x_candidate + longint'(latency) - 35,
                 x_candidate - longint'(window_offset));
      end
    end
    special.delete();
    check("RS_OFFSET = X + RS_DELAY loaded at the end of crossing X + 4", rs_ok);
    check("candidate started once, in phase 0 of S = X + L - 35", starts == 1 && start_ok == 1);
    check("seed window N = X - K", window_ok == 1);
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================
  // The sector domain stays out of reset, and the core reset is released on a
  // crossing boundary of the old count, as the clock block releases it. The
  // hold grows by one crossing per release, so the four releases meet the
  // four phases of the slot cycle. Every word from the first capture crossing
  // after a release on must be presented in phase 0 of A + 4, and candidates
  // sent in the first four crossings must reach the seed manager.
  localparam int CORE_RESETS = 4;
  localparam int CORE_HOLD   = 20;
  localparam int CORE_AFTER  = 48;
  localparam int FIRST_CANDIDATES = 4;

  function automatic longint floor_crossings(input longint time_ps);
    return time_ps >= 0 ? time_ps / CROSSING_PS : -((-time_ps + CROSSING_PS - 1) / CROSSING_PS);
  endfunction

  // word n whose pin crossing, counted from the SECTOR_DELAY point, is A
  function automatic longint word_of_crossing(input longint a, input longint base_ps);
    longint guess;
    guess = floor_crossings(base_ps + a * CROSSING_PS - phase_ps);
    for (longint n = guess - 2; n <= guess + 2; n++)
      if (floor_crossings(phase_ps + n * CROSSING_PS - base_ps - longint'(sector_delay) * BIT_PS) == a)
        return n;
    return -1;
  endfunction

  task automatic core_reset_test(input logic [2:0] point, input longint offset_ps);
    int dropped_total = 0, wrong_total = 0, lost_total = 0, base_errors = 0;
    int alarm_total = 0, tag_total = 0;
    sector_delay <= point;
    start_link(2);
    phase_ps = crossing0_ps % CROSSING_PS + offset_ps;
    while (!running) @(posedge clk);
    repeat (40) @(posedge clk);

    for (int r = 0; r < CORE_RESETS; r++) begin
      longint old_count, base_ps, words [FIRST_CANDIDATES];
      int     dropped = 0, wrong = 0, hold = CORE_HOLD + r;

      // release at the start of old crossing old_count + 1 + hold
      do @(posedge clk); while (!(bx_phase && bx_count[1:0] == 2'd3));
      old_count = longint'(bx_count);
      base_ps   = crossing0_ps + (old_count + 1 + longint'(hold)) * CROSSING_PS;
      for (int a = 0; a < FIRST_CANDIDATES; a++) begin
        words[a] = word_of_crossing(a, base_ps);
        special[words[a]] = model_sector_word(1, int'(words[a]) & 255, 40 + a, a - 2);
      end
      @(negedge clk);
      model_on = 1'b1;
      reset    = 1'b1;
      repeat (2 * hold) @(negedge clk);
      reset = 1'b0;
      if (crossing0_ps != base_ps) base_errors++;

      // phase 0 of crossings 4 to 4 + CORE_AFTER - 1 of the new count
      forever begin
        @(posedge clk);
        if (!bx_phase && bx_count >= 12'(CAPTURE_C)) begin
          longint a, n;
          if (bx_count >= 12'(CAPTURE_C + CORE_AFTER)) break;
          a = longint'(bx_count) - CAPTURE_C;
          n = word_of_crossing(a, base_ps);
          if (!word_valid) begin
            dropped++;
            $display("- core reset %0d, delay %0d: word of crossing %0d not presented", r, point, a);
          end else if (n < 0 || !sent.exists(n) || word != sent[n] || !crc_ok) begin
            wrong++;
            $display("- core reset %0d, delay %0d: word of crossing %0d wrong", r, point, a);
          end
        end
      end
      model_on = 1'b0;

      $write("core reset %0d at slot phase %0d, delay %0d: %0d dropped, %0d wrong, ", r,
             (old_count + 1 + hold) % 4, point, dropped, wrong);
      $display("%0d of %0d candidates, alarm %0d, tag errors %0d, slips %0d (model %0d)", seed_counts[0],
               FIRST_CANDIDATES, phase_alarm, tag_errors, count_slips, model_slips);
      dropped_total += dropped;
      wrong_total   += wrong;
      if (seed_counts[0] != 32'(FIRST_CANDIDATES)) lost_total++;
      if (phase_alarm || !running) alarm_total++;
      if (tag_errors != 0 || count_slips != 32'(model_slips)) tag_total++;
      for (int a = 0; a < FIRST_CANDIDATES; a++) special.delete(words[a]);
    end
    check($sformatf("delay %0d: core reset released on the crossing grid", point), base_errors == 0);
    check($sformatf("delay %0d: after %0d core resets every word from A = 0 in phase 0 of A + 4", point,
                    CORE_RESETS), dropped_total == 0 && wrong_total == 0);
    check($sformatf("delay %0d: candidates of the first %0d crossings after a core reset reach the seed manager",
                    point, FIRST_CANDIDATES), lost_total == 0);
    check($sformatf("delay %0d: link running without alarm through core resets", point), alarm_total == 0);
    check($sformatf("delay %0d: expected tag and slips as interface 3.3 after core resets", point), tag_total == 0);
  endtask

  // ==========================================================================
  // Forwarded clock stopped and restarted
  // ==========================================================================
  // Each stop starts at another cycle of the slot order. Every presented word
  // must be the one sent for its crossing, so no slot written before the stop
  // may come again. Running must fall within 8 crossings of the stop and
  // rise again once the clock is back. The last stop begins in a core reset,
  // so the core never presents a word before the clock stops.
  localparam int STOPS      = 4;
  localparam int STOP_CYCLES = 400;

  int stop_wrong = 0, stop_presented = 0;

  task automatic check_presented;
    longint n, numbered;
    if (!bx_phase && word_valid) begin
      n = find_word(word, $time);
      numbered = (phase_ps + n * CROSSING_PS - crossing0_ps - longint'(sector_delay) * BIT_PS) / CROSSING_PS;
      if (n < 0 || bx_count != 12'(numbered + CAPTURE_C) || !crc_ok) stop_wrong++;
      stop_presented++;
    end
  endtask

  task automatic resume_clock(output bit again);
    longint limit;
    clock_held = 1'b0;
    limit = $time + ALIGN_LIMIT;
    while (!running && $time < limit) begin
      @(posedge clk);
      check_presented();
    end
    again = running;
    repeat (2 * 40) begin
      @(posedge clk);
      check_presented();
    end
  endtask

  task automatic clock_stop_test;
    int still_running = 0, not_again = 0, held_words = 0, reset_running = 0;
    bit again;
    sector_delay <= 3'd0;
    stop_wrong     = 0;
    stop_presented = 0;
    start_link(3);
    phase_ps = crossing0_ps % CROSSING_PS + 4 * BIT_PS;
    while (!running) @(posedge clk);

    for (int s = 0; s < STOPS; s++) begin
      int presented_before;
      repeat (40 + 3 * s) @(posedge clk);
      clock_held = 1'b1;
      presented_before = stop_presented;
      repeat (16) begin
        @(posedge clk);
        check_presented();
      end
      if (running) still_running++;
      repeat (STOP_CYCLES - 16) begin
        @(posedge clk);
        check_presented();
      end
      held_words += stop_presented - presented_before;
      $display("- clock stop %0d: %0d words presented after the stop", s, stop_presented - presented_before);
      resume_clock(again);
      if (!again) not_again++;
    end

    // stop in a core reset, released while the clock is still stopped
    @(negedge clk);
    reset = 1'b1;
    repeat (20) @(negedge clk);
    clock_held = 1'b1;
    repeat (20) @(negedge clk);
    reset = 1'b0;
    repeat (STOP_CYCLES) begin
      @(posedge clk);
      check_presented();
      if (running) reset_running++;
    end
    resume_clock(again);
    if (!again) not_again++;
    $display("clock stops: %0d words presented, %0d wrong, %0d after the stops", stop_presented,
             stop_wrong, held_words);
    check("clock stop: running clear within 8 crossings", still_running == 0);
    check("clock stop: no word presented that was not sent for its crossing", stop_wrong == 0 &&
          stop_presented > 100);
    check("clock stop: at most 3 words presented after each stop", held_words <= 3 * STOPS);
    check("clock stop in a core reset: never running while stopped", reset_running == 0);
    check("clock stop: running again after every return", not_again == 0);
  endtask

  // ==========================================================================
  // Loss of the link with the clock running
  // ==========================================================================
  // A slip of the word cut leaves the write count running, so the stale
  // slot and the silent count never see it. Each trial records when running
  // falls, the words presented as good that were not sent for their
  // crossing, and whether every word is right once the link runs again.
  localparam int LOSS_LIMIT = 12;   // crossings from the disturbed word to running clear
  localparam int AFTER_WORDS = 40;

  typedef struct {
    int lost_after;
    int false_good;
    int crc_words;
    int unlocked;
    int not_presented;
    bit again;
    int wrong_after;
  } loss_trial_t;

  // word n with a good CRC presented in its capture crossing
  function automatic bit word_right(input longint now);
    longint n, numbered;
    n = find_word(word, now);
    if (n < 0) return 1'b0;
    numbered = (phase_ps + n * CROSSING_PS - crossing0_ps - longint'(sector_delay) * BIT_PS) / CROSSING_PS;
    return bx_count == 12'(numbered + CAPTURE_C);
  endfunction

  // from the first bit of word n, disturbed by the caller
  task automatic watch_loss(input longint n, output loss_trial_t trial);
    longint limit;
    int     crc_before, unlocked_before;
    trial.lost_after    = -1;
    trial.false_good    = 0;
    trial.crc_words     = 0;
    trial.not_presented = 0;
    trial.again         = 1'b0;
    trial.wrong_after   = 0;
    crc_before      = int'(count_crc_errors);
    unlocked_before = int'(seed_counts[7]);
    limit = $time + ALIGN_LIMIT;
    while ($time < limit) begin
      @(posedge clk);
      if (!running && trial.lost_after < 0)
        trial.lost_after = int'(($time - phase_ps) / CROSSING_PS - n);
      if (running && trial.lost_after >= 0) break;
      if (!bx_phase && word_valid && crc_ok && !word_right($time)) begin
        trial.false_good++;
        $display("- word %08h presented as good in crossing %0d, %0d crossings after word %0d", word,
                 bx_count, ($time - phase_ps) / CROSSING_PS - n, n);
      end
      if (!bx_phase && !word_valid) trial.not_presented++;
    end
    trial.crc_words = int'(count_crc_errors) - crc_before;
    trial.unlocked  = int'(seed_counts[7]) - unlocked_before;
    trial.again     = running;
    repeat (2 * AFTER_WORDS) begin
      @(posedge clk);
      if (!bx_phase && (!word_valid || !crc_ok || !word_right($time))) trial.wrong_after++;
    end
  endtask

  // A stop of 2 to 7 bit times starting 1, 9 or 17 ns into a word. A stop
  // that only moves edges may disturb one word and leave the link running.
  task automatic short_stop_test(input int word_phase);
    int late = 0, false_good = 0, not_again = 0, wrong_after = 0, uncounted = 0, trials = 0;
    int longest = 0;
    sector_delay <= 3'd0;
    start_link(1);
    phase_ps = crossing0_ps % CROSSING_PS + longint'(word_phase) * BIT_PS;
    for (int offset = 1000; offset <= 17000; offset += 8000) begin
      for (int bits = 2; bits <= 7; bits++) begin
        longint      n, limit;
        loss_trial_t t;
        limit = $time + ALIGN_LIMIT;
        while (!running && $time < limit) @(posedge clk);
        repeat (60 + 2 * bits) @(posedge clk);
        n = ($time - phase_ps) / CROSSING_PS + 2;
        fork
          begin
            #(phase_ps + n * CROSSING_PS + longint'(offset) - $time);
            clock_gap = 1'b1;
            #(longint'(bits) * BIT_PS);
            clock_gap = 1'b0;
          end
        join_none
        watch_loss(n, t);
        $display("- phase %0d, stop of %0d bits %0d ps into word %0d: lost after %0d crossings, %0d CRC errors, %0d unlocked of %0d, %0d words good but not sent, %0d wrong after",
                 word_phase, bits, offset, n, t.lost_after, t.crc_words, t.unlocked, t.not_presented, t.false_good, t.wrong_after);
        trials++;
        if (t.lost_after < 0 ? t.crc_words > 2 || t.wrong_after != 0 : t.lost_after > LOSS_LIMIT) late++;
        if (t.lost_after > longest) longest = t.lost_after;
        false_good += t.false_good;
        if (!t.again) not_again++;
        wrong_after += t.wrong_after;
        if (t.unlocked != t.not_presented || (t.lost_after >= 0) != (t.unlocked > 0)) uncounted++;
      end
    end
    $display("short stops, word phase %0d: %0d trials, link lost at most %0d crossings after the stopped word, %0d words good but not sent",
             word_phase, trials, longest, false_good);
    check($sformatf("short stops, word phase %0d: link lost within %0d crossings, or at most two CRC errors",
                    word_phase, LOSS_LIMIT), late == 0);
    check($sformatf("short stops, word phase %0d: no word presented as good that was not sent for its crossing",
                    word_phase), false_good == 0);
    check($sformatf("short stops, word phase %0d: crossings of the lost link counted in SECTOR_UNLOCKED",
                    word_phase), uncounted == 0);
    check($sformatf("short stops, word phase %0d: aligned again and every word presented at latency L",
                    word_phase), not_again == 0 && wrong_after == 0);
  endtask

  // Three CRC errors in a row drop the link, the third still counted as one.
  task automatic crc_run_test;
    longint      n;
    loss_trial_t t;
    sector_delay <= 3'd0;
    start_link(2);
    phase_ps = crossing0_ps % CROSSING_PS + 4 * BIT_PS;
    while (!running) @(posedge clk);
    repeat (40) @(posedge clk);
    n = ($time - phase_ps) / CROSSING_PS + 2;
    for (int k = 0; k < 3; k++) corrupted[n + k] = 1'b1;
    watch_loss(n, t);
    corrupted.delete();
    $display("three CRC errors from word %0d: lost after %0d crossings, %0d CRC errors, %0d unlocked",
             n, t.lost_after, t.crc_words, t.unlocked);
    check("three CRC errors in a row: link lost, all three counted as CRC errors",
          t.lost_after >= 0 && t.lost_after <= LOSS_LIMIT && t.crc_words == 3 && t.false_good == 0);
    check("three CRC errors in a row: aligned again and every word presented at latency L",
          t.again && t.wrong_after == 0 && t.unlocked == t.not_presented);
  endtask

  // ==========================================================================
  // Realignment at every clock phase and lane lag
  // ==========================================================================
  // The clock phase is the time from a bit edge of the lanes to the next
  // clock edge at the pins. A trial powers up at that phase, or aligns at a
  // reference phase, moves the clock and then takes the link down by a
  // sector reset, three CRC errors or a stop of the clock. It counts the
  // crossings from the release, the loss or the clock's return to the first
  // word presented at latency L. Lags of lanes 1 to 3 are written as three
  // signs, so ++0 has lanes 1 and 2 one bit behind lane 0.
  localparam longint REALIGN_BOUND  = 2010;
  localparam longint REFERENCE_PS   = 1500;
  localparam int     HOLD_CROSSINGS = 20;
  localparam int     MOVE_CROSSINGS = 8;
  localparam int     STOP_CROSSINGS = 200;
  localparam int     CHECKED_AFTER  = 200;
  localparam int     ARRANGEMENTS   = 27;

  typedef enum {POWER_UP, SECTOR_RESET, CRC_LOSS, CLOCK_RETURN} realign_kind_t;

  typedef struct {
    longint crossings;
    int     wrong_after;
    string  fault;
  } realign_t;

  int realign_limit = 2500;   // crossings watched for the first word
  int setup_limit   = 4000;   // crossings allowed to align at the reference
  int release_tag   = 0;

  // The idle word's tag decides which words prove an alignment, so the word
  // starting at or after at_ps gets release_tag and a trial does not depend
  // on the time it runs at. The tags jump three words after the one on the
  // lanes, past any word the sender has already made.
  task automatic tag_from(input longint at_ps);
    longint now_n, at_n;
    now_n      = ($time - phase_ps) / CROSSING_PS;
    at_n       = (at_ps - phase_ps + CROSSING_PS - 1) / CROSSING_PS;
    tag_shift  = int'(((longint'(release_tag) - at_n) % 256 + 256) % 256);
    shift_from = now_n + 3;
  endtask

  function automatic string kind_name(input realign_kind_t kind);
    case (kind)
      POWER_UP:     return "power-up";
      SECTOR_RESET: return "sector reset";
      CRC_LOSS:     return "CRC loss";
      default:      return "clock return";
    endcase
  endfunction

  // arrangement 0 to 26, lane 1 the most significant of three digits
  task automatic set_lags(input int arrangement);
    lane_lag[1] = arrangement / 9 - 1;
    lane_lag[2] = arrangement / 3 % 3 - 1;
    lane_lag[3] = arrangement % 3 - 1;
  endtask

  function automatic string lag_name();
    string name = "";
    for (int lane = 1; lane < 4; lane++)
      name = {name, lane_lag[lane] > 0 ? "+" : lane_lag[lane] < 0 ? "-" : "0"};
    return name;
  endfunction

  // Core and sector reset together. The sender moves at the start of the
  // hold, and its phase is set from the crossing start the release will give.
  task automatic power_up(input longint clock_ps, output longint release_ps, output bit on_grid);
    reset          = 1'b1;
    sector_reset   = 1'b1;
    clock_phase_ps = clock_ps;
    @(posedge clk);
    phase_ps = ($time + 17 * CORE_PS) % CROSSING_PS + 4 * BIT_PS;
    tag_from($time + 16 * CORE_PS);
    repeat (16) @(posedge clk);
    sector_reset = 1'b0;
    release_ps   = $time;
    @(negedge clk);
    @(negedge clk);
    reset   = 1'b0;
    on_grid = phase_ps == crossing0_ps % CROSSING_PS + 4 * BIT_PS;
  endtask

  task automatic hold_sector_reset(output longint release_ps, output bit dropped);
    @(posedge clk);
    tag_from($time + 2 * HOLD_CROSSINGS * CORE_PS);
    sector_reset = 1'b1;
    repeat (2 * HOLD_CROSSINGS) @(posedge clk);
    dropped      = !running && !word_valid;
    sector_reset = 1'b0;
    release_ps   = $time;
  endtask

  // crossings to the first word at latency L, then the words after it
  task automatic watch_realign(input longint from_ps, output longint crossings, output int wrong_after);
    longint limit;
    crossings   = -1;
    wrong_after = 0;
    limit = from_ps + longint'(realign_limit) * CROSSING_PS;
    while ($time < limit) begin
      @(posedge clk);
      if (!bx_phase && word_valid && crc_ok && word_right($time)) begin
        crossings = ($time - from_ps + CROSSING_PS - 1) / CROSSING_PS;
        break;
      end
    end
    if (crossings < 0) return;
    repeat (2 * CHECKED_AFTER) begin
      @(posedge clk);
      if (!bx_phase && (!word_valid || !crc_ok || !word_right($time))) wrong_after++;
    end
  endtask

  task automatic realign_trial(input realign_kind_t kind, input longint clock_ps,
                               input longint reference_ps, output realign_t result);
    longint from_ps, limit, n;
    bit     ok;
    result.crossings   = -1;
    result.wrong_after = 0;
    result.fault       = "";
    sector_delay <= 3'd0;
    if (kind == POWER_UP) begin
      power_up(clock_ps, from_ps, ok);
      if (!ok) result.fault = "core reset off the crossing grid";
    end else begin
      // aligned at the reference phase first
      clock_phase_ps = reference_ps;
      repeat (2 * 2) @(posedge clk);
      hold_sector_reset(from_ps, ok);
      limit = from_ps + longint'(setup_limit) * CROSSING_PS;
      while (!running && $time < limit) @(posedge clk);
      repeat (2 * MOVE_CROSSINGS) @(posedge clk);
      if (!running) begin
        result.fault = $sformatf("not aligned at the reference phase %0d ps", reference_ps);
        return;
      end

      clock_phase_ps = clock_ps;
      repeat (2 * MOVE_CROSSINGS) @(posedge clk);
      if (kind != SECTOR_RESET && !running) begin
        result.fault = "link lost by the move of the clock";
        return;
      end

      case (kind)
        SECTOR_RESET: begin
          hold_sector_reset(from_ps, ok);
          if (!ok) result.fault = "link still running in the sector reset";
        end
        CRC_LOSS: begin
          n = ($time - phase_ps) / CROSSING_PS + 4;
          tag_from(phase_ps + n * CROSSING_PS);
          for (int k = 0; k < 3; k++) corrupted[n + k] = 1'b1;
          limit = phase_ps + (n + LOSS_LIMIT) * CROSSING_PS;
          while (running && $time < limit) @(posedge clk);
          from_ps = $time;
          corrupted.delete();
          if (running) result.fault = "link not lost on three CRC errors";
        end
        default: begin
          tag_from($time + 2 * STOP_CROSSINGS * CORE_PS);
          clock_held = 1'b1;
          repeat (2 * STOP_CROSSINGS) @(posedge clk);
          ok         = !running;
          clock_held = 1'b0;
          from_ps    = $time;
          if (!ok) result.fault = "link still running with the clock stopped";
        end
      endcase
    end
    if (result.fault != "") return;
    watch_realign(from_ps, result.crossings, result.wrong_after);
  endtask

  function automatic bit realign_good(input realign_t result, input longint bound = REALIGN_BOUND);
    return result.fault == "" && result.crossings >= 0 && result.crossings <= bound;
  endfunction

  function automatic string realign_text(input realign_t result);
    if (result.fault != "") return result.fault;
    if (result.crossings < 0) return $sformatf("not realigned within %0d crossings", realign_limit);
    return $sformatf("%0d crossings, %0d wrong after", result.crossings, result.wrong_after);
  endfunction

  // One kind at a list of phases and arrangements, one check per phase.
  task automatic realign_test(input realign_kind_t kind, input longint phases [], input int arrangements []);
    longint   most = -1, release_ps;
    int       trials = 0, never = 0, wrong_trials = 0;
    realign_t result;
    bit       started_up;
    power_up(REFERENCE_PS, release_ps, started_up);
    foreach (phases[p]) begin
      string line, names;
      int    good = 0;
      line  = $sformatf("%s at clock phase %0d ps:", kind_name(kind), phases[p]);
      names = "";
      foreach (arrangements[a]) begin
        set_lags(arrangements[a]);
        realign_trial(kind, phases[p], REFERENCE_PS, result);
        $display("- trial %s phase %0d lags %s tag %0d: %s", kind_name(kind), phases[p], lag_name(),
                 release_tag, realign_text(result));
        line  = {line, " ", lag_name(), " ", result.fault != "" ? "fault" :
                 result.crossings < 0 ? "none" : $sformatf("%0d", result.crossings)};
        names = {names, " ", lag_name()};
        if (realign_good(result)) good++;
        if (result.crossings > most) most = result.crossings;
        if (result.crossings < 0) never++;
        if (result.crossings >= 0 && result.wrong_after != 0) wrong_trials++;
        trials++;
      end
      $display("%s", line);
      check($sformatf("%s at clock phase %0d ps: realigned within 2,010 crossings, lags%s",
                      kind_name(kind), phases[p], names),
            started_up && good == arrangements.size());
    end
    set_lags(13);
    clock_phase_ps = 0;
    shift_from     = -1;
    $display("%s: %0d trials, most %0d crossings when realigned, %0d not realigned, %0d with wrong words after",
             kind_name(kind), trials, most, never, wrong_trials);
    check($sformatf("%s: every word at latency L for %0d crossings after realignment", kind_name(kind),
                    CHECKED_AFTER), wrong_trials == 0 && trials > 0);
  endtask

  // ==========================================================================
  // Realignment with jitter
  // ==========================================================================
  // The search moves all lanes together over the search taps, 25 taps apart
  // from the default tap. The edges of a lane block at most one of them, so
  // one of the five is clear of all four lanes and the link realigns within
  // REALIGN_BOUND_JITTER (interface 3.3). With the default tap itself clear
  // the first search tap passes and REALIGN_BOUND holds. The I/O models
  // sample at an instant, so a lane's edges spread over the jitter alone.
  // Lags below add a fraction in ps to the whole bits of the arrangement.
  localparam longint REALIGN_BOUND_JITTER = 10380;
  localparam longint TAP_PS               = 25;
  localparam longint DEFAULT_TAP          = 64;
  localparam int     SEARCH_TAPS [5]      = '{64, 89, 39, 114, 14};
  localparam int     JITTER_WATCH         = 12000;   // crossings watched for the first word

  // distance from the tap's sampling point to the nearest nominal edge of any lane
  function automatic longint tap_clearance(input longint phase, input longint tap);
    longint clearance = BIT_PS;
    for (int lane = 0; lane < 4; lane++) begin
      longint offset;
      offset = ((phase - tap * TAP_PS - lane_lag_ps(lane)) % BIT_PS + BIT_PS) % BIT_PS;
      if (BIT_PS - offset < offset) offset = BIT_PS - offset;
      if (offset < clearance) clearance = offset;
    end
    return clearance;
  endfunction

  function automatic longint jitter_bound(input longint phase);
    return tap_clearance(phase, DEFAULT_TAP) > jitter_ps ? REALIGN_BOUND : REALIGN_BOUND_JITTER;
  endfunction

  function automatic string blocked_taps(input longint phase);
    string taps = "";
    foreach (SEARCH_TAPS[t])
      if (tap_clearance(phase, longint'(SEARCH_TAPS[t])) <= jitter_ps)
        taps = {taps, taps == "" ? "" : " ", $sformatf("%0d", SEARCH_TAPS[t])};
    return taps == "" ? "none" : taps;
  endfunction

  function automatic bit lags_in_bit();
    for (int lane = 1; lane < 4; lane++)
      if (lane_lag_ps(lane) < -BIT_PS || lane_lag_ps(lane) > BIT_PS) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string grouped(input longint value);
    return value >= 1000 ? $sformatf("%0d,%03d", value / 1000, value % 1000) : $sformatf("%0d", value);
  endfunction

  function automatic string lane_text();
    string draws = "shared";
    if (lane_jitter) draws = "lane";
    return $sformatf("lags %s %0d %0d %0d ps, %s draws, seed %0d", lag_name(), lag_fraction_ps[1],
                     lag_fraction_ps[2], lag_fraction_ps[3], draws, jitter_seed);
  endfunction

  longint jitter_most;
  int     jitter_trials, jitter_never;

  task automatic jitter_check(input realign_kind_t kind, input longint phase, input int arrangement,
                              input longint lag1, input longint lag2, input longint lag3, input longint jitter,
                              input int seed, input bit independent);
    realign_t result;
    longint   bound;
    set_lags(arrangement);
    lag_fraction_ps = '{0, lag1, lag2, lag3};
    jitter_ps       = jitter;
    jitter_seed     = seed;
    lane_jitter     = independent;
    bound           = jitter_bound(phase);
    realign_trial(kind, phase, REFERENCE_PS, result);
    $display("jitter %0d ps, %s at clock phase %0d ps, %s, taps blocked %s: %s", jitter, kind_name(kind), phase,
             lane_text(), blocked_taps(phase), realign_text(result));
    check($sformatf("jitter %0d ps, %s at clock phase %0d ps, %s: word at latency L within %s crossings, %0d after it right",
                    jitter, kind_name(kind), phase, lane_text(), grouped(bound), CHECKED_AFTER),
          lags_in_bit() && realign_good(result, bound) && result.wrong_after == 0);
    if (result.crossings > jitter_most) jitter_most = result.crossings;
    if (result.crossings < 0) jitter_never++;
    jitter_trials++;
  endtask

  task automatic jitter_test;
    longint saved_jitter = jitter_ps, saved_seed = jitter_seed, saved_fraction [4] = lag_fraction_ps;
    bit     saved_lanes = lane_jitter;
    int     saved_limit = realign_limit;
    longint release_ps;
    bit     started_up;
    int     cycle [] = '{13, 26, 23, 25, 0, 22, 16, 14};
    int     seed = 100;
    jitter_most   = -1;
    jitter_trials = 0;
    jitter_never  = 0;
    realign_limit = JITTER_WATCH;
    power_up(REFERENCE_PS, release_ps, started_up);

    // clock centred on the bits
    jitter_check(POWER_UP, 1562, 13, 0, 0, 0, 50, 1, 1'b0);
    jitter_check(POWER_UP, 1562, 26, 0, 0, 0, 50, 2, 1'b0);
    jitter_check(POWER_UP, 1562, 23, 0, 0, 0, 50, 3, 1'b0);
    jitter_check(POWER_UP, 1562, 25, 0, 0, 0, 50, 4, 1'b0);
    jitter_check(POWER_UP, 1562, 13, 60, 60, 60, 50, 5, 1'b0);
    jitter_check(POWER_UP, 1562, 13, 60, 0, 60, 50, 6, 1'b0);

    // clock phases about the default tap
    for (int p = 0; p <= 15; p++)
      jitter_check(POWER_UP, 1540 + 8 * p, cycle[p % cycle.size()], 0, 0, 0, 50, seed++, 1'b0);

    // small jitter on the default tap
    foreach (cycle[a]) begin
      if (a > 1) break;
      jitter_check(POWER_UP, 1600, cycle[a], 0, 0, 0, 2, seed++, 1'b0);
      jitter_check(POWER_UP, 1600, cycle[a], 0, 0, 0, 5, seed++, 1'b0);
      jitter_check(POWER_UP, 1600, cycle[a], 0, 0, 0, 10, seed++, 1'b0);
      jitter_check(POWER_UP, 1594, cycle[a], 0, 0, 0, 10, seed++, 1'b0);
      jitter_check(POWER_UP, 1606, cycle[a], 0, 0, 0, 10, seed++, 1'b0);
    end

    // lane edges on three and on four search taps
    jitter_check(POWER_UP, 1600, 13, -625, 625, 0, 50, seed++, 1'b0);
    jitter_check(POWER_UP, 1600, 13, -625, 625, -1250, 50, seed++, 1'b0);
    jitter_check(POWER_UP, 1600, 15, -1250, -2500, 2500, 50, seed++, 1'b0);
    jitter_check(POWER_UP, 1590, 15, -1255, -2510, 2490, 50, seed++, 1'b0);
    jitter_check(POWER_UP, 1562, 5, 607, -693, -1278, 50, seed++, 1'b0);
    jitter_check(POWER_UP, 1600, 13, -625, 625, -1250, 50, seed++, 1'b1);

    // default tap clear
    jitter_check(POWER_UP, 500, 13, 0, 0, 0, 50, seed++, 1'b0);
    jitter_check(POWER_UP, 500, 26, 0, 0, 0, 50, seed++, 1'b0);
    jitter_check(POWER_UP, 500, 5, 0, 0, 0, 50, seed++, 1'b1);
    jitter_check(POWER_UP, 2700, 13, 0, 0, 0, 50, seed++, 1'b0);

    // sector reset and loss of the link
    jitter_check(SECTOR_RESET, 1562, 26, 0, 0, 0, 50, seed++, 1'b0);
    jitter_check(CRC_LOSS, 1562, 13, 0, 0, 0, 50, seed++, 1'b0);

    $display("jitter: %0d trials, most %0d crossings when realigned, %0d not realigned", jitter_trials,
             jitter_most, jitter_never);
    set_lags(13);
    lag_fraction_ps = saved_fraction;
    jitter_ps       = saved_jitter;
    jitter_seed     = saved_seed;
    lane_jitter     = saved_lanes;
    realign_limit   = saved_limit;
    clock_phase_ps  = 0;
    shift_from      = -1;
  endtask

  // ==========================================================================
  // Realignment sweep outside CI
  // ==========================================================================
  // One clock phase and one kind per run, every arrangement or one
  // (+ARRANGEMENT), judged trial by trial.
  realign_kind_t sweep_kind = POWER_UP;
  longint        sweep_phase_ps = REFERENCE_PS;
  longint        sweep_reference_ps = REFERENCE_PS;
  int            sweep_arrangement = -1;
  bit            sweep_arguments_ok = 1'b1;

  task automatic read_sweep_arguments;
    string kind = "power";
    void'($value$plusargs("KIND=%s", kind));
    void'($value$plusargs("CLOCK_PHASE=%d", sweep_phase_ps));
    void'($value$plusargs("REFERENCE=%d", sweep_reference_ps));
    void'($value$plusargs("ARRANGEMENT=%d", sweep_arrangement));
    void'($value$plusargs("LIMIT=%d", realign_limit));
    void'($value$plusargs("SETUP_LIMIT=%d", setup_limit));
    void'($value$plusargs("TAG=%d", release_tag));
    case (kind)
      "power": sweep_kind = POWER_UP;
      "reset": sweep_kind = SECTOR_RESET;
      "loss":  sweep_kind = CRC_LOSS;
      "clock": sweep_kind = CLOCK_RETURN;
      default: sweep_arguments_ok = 1'b0;
    endcase
    if (sweep_phase_ps < 0 || sweep_phase_ps >= BIT_PS || sweep_reference_ps < 0 ||
        sweep_reference_ps >= BIT_PS || sweep_arrangement >= ARRANGEMENTS || realign_limit <= 0 ||
        release_tag < 0 || release_tag > 255 || !sender_arguments_ok)
      sweep_arguments_ok = 1'b0;
  endtask

  // Without jitter every trial is held to REALIGN_BOUND, with it as the
  // default tap's clearance decides. Arrangements that the lags in ps take
  // beyond one bit run only when asked for by ARRANGEMENT, and then fail.
  task automatic realign_sweep;
    realign_t result;
    longint   release_ps, bound;
    bit       started_up;
    if (!sweep_arguments_ok) begin
      check("sweep arguments", 1'b0);
      return;
    end
    power_up(sweep_reference_ps, release_ps, started_up);
    for (int a = 0; a < ARRANGEMENTS; a++) begin
      if (sweep_arrangement >= 0 && a != sweep_arrangement) continue;
      set_lags(a);
      if (sweep_arrangement < 0 && !lags_in_bit()) continue;
      bound = jitter_ps == 0 ? REALIGN_BOUND : jitter_bound(sweep_phase_ps);
      if (lags_in_bit()) begin
        realign_trial(sweep_kind, sweep_phase_ps, sweep_reference_ps, result);
      end else begin
        result.crossings   = -1;
        result.wrong_after = 0;
        result.fault       = "lag beyond one bit";
      end
      $display("trial %s phase %0d lags %s tag %0d: %s", kind_name(sweep_kind), sweep_phase_ps, lag_name(),
               release_tag, realign_text(result));
      check($sformatf("%s at clock phase %0d ps, lags %s: realigned within %s crossings",
                      kind_name(sweep_kind), sweep_phase_ps, lag_name(), grouped(bound)),
            started_up && realign_good(result, bound) && result.wrong_after == 0);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    // phases about the window where the default tap samples next to an edge
    longint window_phases [] = '{1566, 1572, 1578, 1584, 1590, 1596, 1602, 1608};
    longint edge_phases [] = '{1572, 1578, 1584, 1590, 1596, 1602};

    // level, then one, two or three of lanes 1 to 3 one bit behind
    int     behind [] = '{13, 22, 16, 14, 25, 23, 17, 26};
    int     loss_arrangements [] = '{13, 25, 26};

    if ($test$plusargs("SECTOR_SWEEP")) begin
      read_sweep_arguments();
      realign_sweep();
    end else if ($test$plusargs("JITTER_CHECKS")) begin
      check("sender arguments", sender_arguments_ok);
      jitter_test();
    end else begin
      sweep(3'd0, 1'b1);
      sweep(3'd4, 1'b0);
      tag_test();
      schedule_test();
      core_reset_test(3'd0, 4 * BIT_PS);
      core_reset_test(3'd4, BIT_PS / 2);
      zero_idle_test();
      clock_stop_test();
      crc_run_test();
      for (int word_phase = 3; word_phase <= 5; word_phase++)
        short_stop_test(word_phase);
      realign_test(SECTOR_RESET, window_phases, behind);
      realign_test(POWER_UP, edge_phases, '{25});
      realign_test(CRC_LOSS, edge_phases, loss_arrangements);
      realign_test(CLOCK_RETURN, edge_phases, loss_arrangements);
      check("sender arguments", sender_arguments_ok);
      jitter_test();
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // The sweep's limit covers every trial failing at its longest.
  initial begin
    longint limit_ps = 64'd80000000000;
    int     limit = 2500, setup = 4000;
    if ($test$plusargs("SECTOR_SWEEP")) begin
      void'($value$plusargs("LIMIT=%d", limit));
      void'($value$plusargs("SETUP_LIMIT=%d", setup));
      limit_ps = longint'(ARRANGEMENTS) * longint'(limit + setup + 1000) * CROSSING_PS;
    end
    #(limit_ps);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
