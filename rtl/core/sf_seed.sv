// ============================================================================
// sf_seed.sv
// Seed manager, road prediction and thread allocation
// ============================================================================

module sf_seed
  import sf_pkg::*;
#(
  parameter string TABLE_DIRECTORY = "tables"
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic [11:0]                             bx_count,
  input  logic                                    bx_phase,

  // registers and run state
  input  logic [5:0]                              latency,
  input  logic [5:0]                              window_offset,
  input  logic                                    running,
  input  logic                                    configure,

  // sector word of capture crossing A, phase 0 of crossing A + 4
  input  logic                                    sector_aligned,
  input  logic                                    sector_present,
  input  logic [31:0]                             sector_word,
  output logic                                    resync,
  output logic [7:0]                              expected,

  // replay preload, thread occupancy and resynchronization state
  input  logic                                    thread_load,
  input  logic [4:0]                              thread_value [NUM_THREADS],
  output logic [4:0]                              thread_remaining [NUM_THREADS],
  input  logic                                    offset_load,
  input  logic                                    offset_seen,
  input  logic [6:0]                              offset_since,

  // thread start, phase 0 of the start crossing
  output logic [NUM_THREADS-1:0]                  start,
  output logic [11:0]                             seed_window,
  output station_seed_t [NUM_STATIONS-1:0]        seed,

  // frame of pin crossing c + 3, whole crossing c
  output logic                                    frame_valid,
  output logic                                    frame_processed,
  output logic [7:0]                              frame_tag,
  output logic [1:0]                              frame_thread,

  // host table writes, select 0 to 2 road of a station, 3 root; a road
  // write leaves bits 31:0 unchanged with table_skip[0], 59:32 with [1]
  input  logic                                    table_write,
  input  logic [1:0]                              table_select,
  input  logic [1:0]                              table_skip,
  input  logic [9:0]                              table_address,
  input  logic [59:0]                             table_data,
  output logic                                    table_done,
  output logic                                    table_error,

  // counters
  input  logic                                    counter_clear,
  output logic [31:0]                             count_candidates,
  output logic [31:0]                             count_unprocessed,
  output logic [31:0]                             count_busy,
  output logic [31:0]                             count_crc,
  output logic [31:0]                             count_reserved,
  output logic [31:0]                             count_slips,
  output logic [31:0]                             count_resyncs,
  output logic [31:0]                             count_unlocked,
  output logic [31:0]                             count_latency_loss
);

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // A word of pin crossing A arrives in crossing R = A + 4. Its thread starts
  // in S = A + L - 35 and its frame leaves the pins in A + L, built in
  // A + L - 3. L is the latency of the capture crossing.
  localparam int START_OFFSET = FINDER_P + FRAMER_F;

  localparam logic [1:0] TYPE_CANDIDATE = 2'd1;
  localparam logic [1:0] TYPE_RESYNC    = 2'd2;
  localparam logic [1:0] TYPE_RESERVED  = 2'd3;

  typedef struct packed {
    logic [11:0] window;
    logic [7:0]  region;
    logic [5:0]  curv;
  } launch_t;

  typedef struct packed {
    logic        idle;
    logic [7:0]  tag;
    logic [11:0] capture;
  } idle_entry_t;

  typedef struct packed {
    logic        processed;
    logic [1:0]  thread;
  } result_entry_t;

  typedef struct packed {
    logic signed [19:0] pos0;
    logic signed [11:0] dpos;
    logic signed [15:0] slope0;
    logic signed [11:0] dslope;
  } road_t;

  function automatic logic [7:0] crc8_24(input logic [23:0] data);
    logic [7:0] crc;
    crc = '0;
    for (int i = 23; i >= 0; i--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ data[i]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  function automatic logic signed [19:0] saturate20(input logic signed [20:0] value);
    if (value > 21'sd524287)
      return 20'sd524287;
    else if (value < -21'sd524288)
      return -20'sd524288;
    else
      return value[19:0];
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [16:0] value);
    if (value > 17'sd32767)
      return 16'sd32767;
    else if (value < -17'sd32768)
      return -16'sd32768;
    else
      return value[15:0];
  endfunction

  logic phase0, phase1;
  assign phase0 = !bx_phase;
  assign phase1 = bx_phase;

  // crossings since reset, saturated
  logic [6:0] elapsed;
  always_ff @(posedge clk) begin
    if (reset)
      elapsed <= '0;
    else if (phase1 && elapsed != '1)
      elapsed <= elapsed + 7'd1;
  end

  // ==========================================================================
  // History of the crossings from capture to arrival
  // ==========================================================================
  // A candidate is flagged when its capture crossing was not running or lay
  // within K + 8 crossings of the start of running, and it keeps the latency
  // of that crossing.
  logic [6:0]           run_age;
  logic [CAPTURE_C-1:0] flag_history;
  logic [5:0]           latency_history [CAPTURE_C];
  logic                 capture_flag;

  always_ff @(posedge clk) begin
    if (reset) begin
      run_age      <= '0;
      flag_history <= '1;
      for (int i = 0; i < CAPTURE_C; i++)
        latency_history[i] <= LATENCY_DEFAULT;
    end else if (phase1) begin
      if (!running)
        run_age <= '0;
      else if (run_age != '1)
        run_age <= run_age + 7'd1;
      flag_history       <= {flag_history[CAPTURE_C-2:0],
                             !running || int'(run_age) < int'(window_offset) + 8};
      latency_history[0] <= latency;
      for (int i = 1; i < CAPTURE_C; i++)
        latency_history[i] <= latency_history[i-1];
    end
  end

  assign capture_flag = flag_history[CAPTURE_C-1];

  // ==========================================================================
  // Arrival, phase 0 of R = A + 4
  // ==========================================================================
  logic [11:0] capture;
  logic [5:0]  capture_latency;
  logic        arrival;
  logic [1:0]  word_type;
  logic [7:0]  word_tag;
  logic        crc_good, word_good;
  logic        frame_wanted, eligible;
  logic [7:0]  expected_tag, answer_tag;
  logic [11:0] output_crossing;
  logic [4:0]  start_crossing;

  assign capture         = bx_count - 12'(CAPTURE_C);
  assign capture_latency = latency_history[CAPTURE_C-1];
  assign arrival         = phase0 && int'(elapsed) >= CAPTURE_C;
  assign word_type       = sector_word[31:30];
  assign word_tag        = sector_word[29:22];
  assign crc_good        = crc8_24(sector_word[31:8]) == sector_word[7:0];
  assign word_good       = sector_aligned && sector_present && crc_good;
  assign resync          = arrival && word_good && word_type == TYPE_RESYNC;

  // an unaligned link is answered as a CRC error
  always_comb begin
    frame_wanted    = !sector_aligned || (sector_present && !crc_good) ||
                      (word_good && (word_type == TYPE_CANDIDATE || word_type == TYPE_RESERVED));
    eligible        = word_good && word_type == TYPE_CANDIDATE && !capture_flag;
    answer_tag      = (word_good && (word_type == TYPE_CANDIDATE || word_type == TYPE_RESERVED))
                      ? word_tag : expected_tag;
    output_crossing = capture + 12'(capture_latency);
    start_crossing  = 5'(output_crossing - 12'(START_OFFSET));
  end

  assign expected = expected_tag;

  // expected tag, A[7:0] until the first good word
  always_ff @(posedge clk) begin
    if (reset)
      expected_tag <= 8'(-CAPTURE_C);
    else if (phase0)
      expected_tag <= arrival && word_good ? word_tag + 8'd1 : expected_tag + 8'd1;
  end

  // ==========================================================================
  // Idle tags by capture crossing, frames by output crossing
  // ==========================================================================
  idle_entry_t   idle_line   [64];
  logic [7:0]    frame_line  [64];
  result_entry_t result_line [64];
  logic [63:0]   frame_pending;
  logic          result_write;
  logic [5:0]    result_address;
  result_entry_t result_data;

  always_ff @(posedge clk) begin
    if (arrival)
      idle_line[capture[5:0]] <= '{!frame_wanted, answer_tag, capture};
    if (arrival && frame_wanted)
      frame_line[output_crossing[5:0]] <= answer_tag;
    if (result_write)
      result_line[result_address] <= result_data;
  end

  // ==========================================================================
  // Launch line, by start crossing
  // ==========================================================================
  // An eligible candidate waits in the launch line and enters the seed
  // pipeline in phase 0 of S - 2, straight from the arrival when S = R + 2.
  // The line holds only the region, curvature and window, and the seed is
  // complete in phase 0 of S.
  (* no_rw_check *)
  (* ram_style = "block" *)
  launch_t     launch_line [32];
  launch_t     line_read;
  launch_t     arriving;
  launch_t     launched;
  logic [31:0] launch_pending;
  logic [4:0]  launch_crossing;
  logic        queued, from_arrival, from_line;

  always_comb begin
    arriving        = '{capture - 12'(window_offset), sector_word[21:14], sector_word[13:8]};
    launch_crossing = 5'(bx_count + 12'd2);
    queued          = arrival && eligible && capture_latency != 6'(START_OFFSET + CAPTURE_C + 2);
    from_arrival    = arrival && eligible && capture_latency == 6'(START_OFFSET + CAPTURE_C + 2);
    from_line       = launch_pending[launch_crossing];
    launched        = from_arrival ? arriving : line_read;
  end

  // written in phase 0 and read in phase 1, so a write and a read never meet
  always_ff @(posedge clk) begin
    if (phase0 && arrival && eligible)
      launch_line[start_crossing] <= arriving;
    if (phase1)
      line_read <= launch_line[5'(bx_count + 12'd3)];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_pending <= '0;
    end else if (phase0) begin
      if (from_line)
        launch_pending[launch_crossing] <= 1'b0;
      if (queued)
        launch_pending[start_crossing] <= 1'b1;
    end
  end

  // ==========================================================================
  // Seed, S - 2 to S
  // ==========================================================================
  // phase 0 of S - 2: road read
  logic [NUM_STATIONS*60-1:0] road_data;

  for (genvar s = 0; s < NUM_STATIONS; s++) begin : g_road
    // host writes come only in the configure state, when no read is used
    (* no_rw_check *)
    logic [59:0] road_table [256];
    logic [59:0] road_read;
    logic        road_write;

    initial $readmemh($sformatf("%s/road_%0d.hex", TABLE_DIRECTORY, s), road_table);

    assign road_write = table_write && configure && table_select == 2'(s);

    always_ff @(posedge clk) begin
      if (road_write && !table_skip[0])
        road_table[table_address[7:0]][31:0] <= table_data[31:0];
      if (road_write && !table_skip[1])
        road_table[table_address[7:0]][59:32] <= table_data[59:32];
      road_read <= road_table[launched.region];
    end

    assign road_data[s*60 +: 60] = road_read;
  end

  logic        stage1_valid, stage2_valid, stage3_valid;
  logic [11:0] stage1_window, stage2_window, stage3_window;
  logic [5:0]  stage1_curv, stage2_curv;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else if (phase0) begin
      stage1_valid  <= from_arrival || from_line;
      stage1_window <= launched.window;
      stage1_curv   <= launched.curv;
    end
  end

  // phase 1 of S - 2: road entry registered
  road_t [NUM_STATIONS-1:0] road_q;

  always_ff @(posedge clk) begin
    if (phase1) begin
      for (int s = 0; s < NUM_STATIONS; s++)
        road_q[s] <= road_data[s*60 +: 60];
      stage2_valid  <= stage1_valid && !reset;
      stage2_window <= stage1_window;
      stage2_curv   <= stage1_curv;
    end
  end

  // phase 0 of S - 1: products
  logic signed [19:0] pos0_q   [NUM_STATIONS];
  logic signed [15:0] slope0_q [NUM_STATIONS];
  logic signed [17:0] dpos_product   [NUM_STATIONS];
  logic signed [17:0] dslope_product [NUM_STATIONS];

  always_ff @(posedge clk) begin
    if (phase0) begin
      for (int s = 0; s < NUM_STATIONS; s++) begin
        dpos_product[s]   <= road_q[s].dpos * $signed(stage2_curv);
        dslope_product[s] <= road_q[s].dslope * $signed(stage2_curv);
        pos0_q[s]         <= road_q[s].pos0;
        slope0_q[s]       <= road_q[s].slope0;
      end
      stage3_valid  <= stage2_valid && !reset;
      stage3_window <= stage2_window;
    end
  end

  // phase 1 of S - 1: sums, saturation and roots, held through S
  logic signed [19:0] b0     [NUM_STATIONS];
  logic signed [15:0] m      [NUM_STATIONS];
  logic signed [19:0] b0_next [NUM_STATIONS];
  logic signed [15:0] m_next  [NUM_STATIONS];

  always_comb
    for (int s = 0; s < NUM_STATIONS; s++) begin
      b0_next[s] = saturate20(21'(pos0_q[s]) + 21'(dpos_product[s]));
      m_next[s]  = saturate16(17'(slope0_q[s]) + 17'(dslope_product[s] >>> 4));
    end

  always_ff @(posedge clk) begin
    if (phase1) begin
      for (int s = 0; s < NUM_STATIONS; s++) begin
        b0[s] <= b0_next[s];
        m[s]  <= m_next[s];
      end
    end
  end

  // one root copy per station, all read in the same cycle
  logic [15:0] root_read [NUM_STATIONS];
  logic        root_write;

  assign root_write = table_write && configure && table_select == 2'd3;

  for (genvar s = 0; s < NUM_STATIONS; s++) begin : g_root
    (* no_rw_check *)
    logic [15:0] root_table [1024];
    logic [15:0] root_q;

    initial $readmemh({TABLE_DIRECTORY, "/root.hex"}, root_table);

    always_ff @(posedge clk) begin
      if (root_write)
        root_table[table_address] <= table_data[15:0];
      if (phase1)
        root_q <= root_table[m_next[s][15:6]];
    end

    assign root_read[s] = root_q;
  end

  always_comb
    for (int s = 0; s < NUM_STATIONS; s++)
      seed[s] = {b0[s], m[s], root_read[s]};

  // ==========================================================================
  // Thread allocation, decided in S - 1, started in phase 0 of S
  // ==========================================================================
  logic                   candidate_ready;
  logic [4:0]             busy_left [NUM_THREADS];
  logic [NUM_THREADS-1:0] idle_next;
  logic [NUM_THREADS-1:0] start_planned;
  logic [7:0]             since_load, since_load_next, span;
  logic                   loaded, loaded_next, resync_seen, offset_stable;
  logic                   decided_eligible, decided_stable, decided_idle;

  assign candidate_ready = stage3_valid;

  always_comb begin
    for (int t = 0; t < NUM_THREADS; t++)
      idle_next[t] = busy_left[t] <= 5'd1;

    // loads up to the end of S - 1, a load in S itself is gated below
    since_load_next = resync_seen ? 8'd1 : (since_load == 8'hFF ? since_load : since_load + 8'd1);
    loaded_next     = loaded || resync_seen;
    span            = 8'(latency) - 8'(START_OFFSET) + 8'(window_offset);
    offset_stable   = loaded_next && since_load_next > span;
  end

  // The replay load comes in phase 0 of the crossing that stands for Z0 and
  // sets the state that the live run had in that phase.
  always_ff @(posedge clk) begin
    if (reset) begin
      since_load  <= '0;
      loaded      <= 1'b0;
      resync_seen <= 1'b0;
    end else if (phase0 && offset_load) begin
      since_load  <= 8'(offset_since);
      loaded      <= offset_seen;
      resync_seen <= 1'b0;
    end else if (phase0) begin
      resync_seen <= resync;
    end else begin
      since_load  <= since_load_next;
      loaded      <= loaded_next;
      resync_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start_planned    <= '0;
      decided_eligible <= 1'b0;
      decided_stable   <= 1'b0;
      decided_idle     <= 1'b0;
      seed_window      <= '0;
    end else if (phase1) begin
      start_planned <= '0;
      if (candidate_ready && offset_stable) begin
        for (int t = NUM_THREADS - 1; t >= 0; t--)
          if (idle_next[t])
            start_planned <= NUM_THREADS'(1) << t;
      end
      decided_eligible <= candidate_ready;
      decided_stable   <= offset_stable;
      decided_idle     <= |idle_next;
      seed_window      <= stage3_window;
    end else begin
      start_planned <= '0;
    end
  end

  // A resynchronization word arriving in S loads the offset at the end of S,
  // so it still withdraws the start in the same cycle.
  assign start = start_planned & {NUM_THREADS{!resync}};

  for (genvar t = 0; t < NUM_THREADS; t++) begin : g_remaining
    assign thread_remaining[t] = busy_left[t];
  end

  logic [1:0] start_thread;
  always_comb begin
    start_thread = '0;
    for (int t = NUM_THREADS - 1; t >= 0; t--)
      if (start[t])
        start_thread = 2'(t);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int t = 0; t < NUM_THREADS; t++)
        busy_left[t] <= '0;
    end else begin
      for (int t = 0; t < NUM_THREADS; t++) begin
        if (thread_load)
          busy_left[t] <= thread_value[t];
        else if (start[t])
          busy_left[t] <= 5'(THREAD_T);
        else if (phase1 && busy_left[t] != '0)
          busy_left[t] <= busy_left[t] - 5'd1;
      end
    end
  end

  // ==========================================================================
  // Frame results, cleared on arrival and set in phase 1 of S
  // ==========================================================================
  logic       started;
  logic [1:0] started_thread;

  always_ff @(posedge clk) begin
    if (reset) begin
      started        <= 1'b0;
      started_thread <= '0;
    end else if (phase0) begin
      started        <= |start;
      started_thread <= start_thread;
    end
  end

  always_comb begin
    result_write   = 1'b0;
    result_address = output_crossing[5:0];
    result_data    = '0;
    if (arrival && frame_wanted) begin
      result_write = 1'b1;
    end else if (phase1 && started) begin
      result_write   = 1'b1;
      result_address = 6'(bx_count + 12'(START_OFFSET));
      result_data    = '{1'b1, started_thread};
    end
  end

  // ==========================================================================
  // Framing of pin crossing c + 3, read in phase 1 of c - 1
  // ==========================================================================
  // A crossing without a candidate answers the idle word of A = Y - L, with
  // tag 0 before the first capture after reset.
  logic [11:0]   frame_crossing, idle_capture;
  logic          frame_taken, idle_known;
  idle_entry_t   idle_read;
  logic [7:0]    frame_read;
  result_entry_t result_read;

  assign frame_crossing = bx_count + 12'd4;
  assign idle_capture   = frame_crossing - 12'(latency);
  assign idle_read      = idle_line[idle_capture[5:0]];
  assign frame_read     = frame_line[frame_crossing[5:0]];
  assign result_read    = result_line[frame_crossing[5:0]];
  assign frame_taken    = frame_pending[frame_crossing[5:0]];
  assign idle_known     = int'(elapsed) + 4 >= int'(latency) && idle_read.idle &&
                          idle_read.capture == idle_capture;

  logic loss;
  assign loss = arrival && frame_wanted && frame_pending[output_crossing[5:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_pending <= '0;
    end else begin
      if (phase1)
        frame_pending[frame_crossing[5:0]] <= 1'b0;
      if (arrival && frame_wanted)
        frame_pending[output_crossing[5:0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_valid     <= 1'b0;
      frame_processed <= 1'b0;
      frame_tag       <= '0;
      frame_thread    <= '0;
    end else if (phase1) begin
      frame_valid     <= frame_taken;
      frame_processed <= frame_taken && result_read.processed;
      frame_thread    <= frame_taken ? result_read.thread : 2'd0;
      frame_tag       <= frame_taken ? frame_read : (idle_known ? idle_read.tag : 8'd0);
    end
  end

  // ==========================================================================
  // Table write status
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      table_done  <= 1'b0;
      table_error <= 1'b0;
    end else begin
      table_done  <= table_write;
      table_error <= table_write && !configure;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset || counter_clear) begin
      count_candidates   <= '0;
      count_unprocessed  <= '0;
      count_busy         <= '0;
      count_crc          <= '0;
      count_reserved     <= '0;
      count_slips        <= '0;
      count_resyncs      <= '0;
      count_unlocked     <= '0;
      count_latency_loss <= '0;
    end else begin
      if (arrival) begin
        if (word_good && word_type == TYPE_CANDIDATE)
          count_candidates <= count_candidates + 32'd1;
        if (word_good && word_type == TYPE_RESERVED)
          count_reserved <= count_reserved + 32'd1;
        if (word_good && word_type == TYPE_RESYNC)
          count_resyncs <= count_resyncs + 32'd1;
        if (sector_aligned && sector_present && !crc_good)
          count_crc <= count_crc + 32'd1;
        if (word_good && word_tag != expected_tag)
          count_slips <= count_slips + 32'd1;
        if (!sector_aligned)
          count_unlocked <= count_unlocked + 32'd1;
        if (loss)
          count_latency_loss <= count_latency_loss + 32'd1;
      end
      if (phase0 && decided_eligible && decided_stable && !resync && !decided_idle)
        count_busy <= count_busy + 32'd1;
      if (phase1 && frame_taken && !result_read.processed)
        count_unprocessed <= count_unprocessed + 32'd1;
    end
  end

endmodule
