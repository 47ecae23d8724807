// ============================================================================
// sf_snapshot_replay.sv
// Replay decoder, injection and output comparison, core domain
// ============================================================================

module sf_snapshot_replay
  import sf_pkg::*;
#(
  parameter int HIT_INJECT_LEAD   = 4,
  parameter int FRAME_TAP_DELAY   = 0,
  parameter int REPLAY_DEPTH_LOG2 = 9,
  parameter int COMPARE_MARGIN    = 10
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic [11:0]                   bx_count,
  input  logic                          bx_phase,

  // control
  input  logic                          start,
  input  logic                          stop,
  input  logic                          sram_down,
  input  logic                          counter_clear,
  input  logic [5:0]                    latency,
  input  logic [5:0]                    window_offset,
  input  logic [11:0]                   rs_delay,
  input  logic [11:0]                   link_offset [NUM_LINKS],

  // replay FIFO, read side, and its command to the SRAM domain
  input  logic [71:0]                   fifo_data,
  input  logic                          fifo_empty,
  input  logic [REPLAY_DEPTH_LOG2:0]    fifo_level,
  output logic                          fifo_pop,
  output logic                          command_toggle,
  output logic                          command_run,
  input  logic                          command_acknowledge,

  // injection
  output logic                          active,
  output logic [NUM_LINKS-1:0]          hit_valid,
  output logic [31:0]                   hit_word [NUM_LINKS],
  output logic                          sector_valid,
  output logic [31:0]                   sector_word,
  output logic                          offset_load,
  output logic [11:0]                   offset_value,
  output logic                          offset_seen,
  output logic [6:0]                    offset_since,
  output logic                          thread_load,
  output logic [4:0]                    thread_remaining [NUM_THREADS],

  // replayed frames
  input  logic                          frame_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [83:0]                   frame,
  /* verilator lint_on UNUSEDSIGNAL */

  // status
  output logic                          underrun,
  output logic                          aborted,
  output logic [31:0]                   count_compared,
  output logic [31:0]                   count_mismatches
);

  // The first seed can be due in the first cycle of the start crossing,
  // and every slot of the time wheels is read seven cycles before its hits
  // leave, so the start lies eight crossings on, past the decoder's
  // stages and the first wheel read.
  localparam int START_LEAD = 8;

  localparam logic [3:0] CODE_SEED   = 4'd12;
  localparam logic [3:0] CODE_OUTPUT = 4'd13;
  localparam logic [3:0] CODE_MARKER = 4'd14;
  localparam logic [3:0] CODE_HEADER = 4'd15;

  function automatic logic [7:0] crc8_24(input logic [23:0] data);
    logic [7:0] crc;
    crc = '0;
    for (int i = 23; i >= 0; i--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ data[i]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  // ==========================================================================
  // Control
  // ==========================================================================
  typedef enum logic [2:0] {
    IDLE, HEADER, PREFILL, RUN, STOP, DRAIN
  } state_t;

  // A wheel slot is read READ_AHEAD cycles before its hits leave, which
  // covers the block RAM read, a register after it, the output register
  // and the lead of the hits over their recorded cycle.
  localparam int READ_AHEAD = 3 + HIT_INJECT_LEAD;

  state_t      state;
  logic [2:0]  header_count;
  logic [35:0] header [8];
  logic [11:0] z0, z1_offset, last_crossing;
  logic [20:0] stream_words;
  logic [19:0] entries_left;
  logic [11:0] start_bx;
  logic [23:0] now, read_cycle;
  logic [8:0]  clear_slot;
  logic        clearing;
  logic [23:0] now_line [READ_AHEAD];
  logic [3:0]  drain_wait;
  logic        header_bad;
  logic        decoder_done, pipeline_idle, late, finished, prefilled;
  logic [23:0] last_relative;
  logic        last_known;
  logic        command_pending;
  logic [71:0] entry;
  logic        entry_valid, entry_take, header_pop;

  assign command_pending = command_toggle != command_acknowledge;
  assign active          = state != IDLE;

  always_comb begin
    header_bad = 1'b0;
    for (int k = 0; k < 8; k++)
      if (header[k][35:28] != {CODE_HEADER, 4'(k)})
        header_bad = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= IDLE;
      command_toggle <= 1'b0;
      command_run    <= 1'b0;
      header_count   <= '0;
      start_bx       <= '0;
      read_cycle     <= '0;
      drain_wait     <= '0;
      underrun       <= 1'b0;
      aborted        <= 1'b0;
    end else if (sram_down) begin
      if (state != IDLE)
        aborted <= 1'b1;
      state <= IDLE;
    end else begin
      read_cycle <= read_cycle + 24'd1;
      case (state)
        IDLE: begin
          if (start) begin
            state          <= HEADER;
            header_count   <= '0;
            underrun       <= 1'b0;
            aborted        <= 1'b0;
            command_run    <= 1'b1;
            command_toggle <= !command_toggle;
          end
        end

        HEADER: begin
          if (stop) begin
            state <= STOP;
          end else if (header_count == 3'd4 && !command_pending) begin
            if (header_bad) begin
              aborted <= 1'b1;
              state   <= STOP;
            end else begin
              state <= PREFILL;
            end
          end else if (header_pop) begin
            header_count <= header_count + 3'd1;
          end
        end

        // The replay starts once the FIFO holds a lead of words or all of
        // them, in a phase 0 cycle START_LEAD crossings on.
        PREFILL: begin
          if (stop) begin
            state <= STOP;
          end else if (!bx_phase && prefilled && !clearing) begin
            state    <= RUN;
            start_bx <= bx_count + 12'(START_LEAD);
            read_cycle <= -24'(2 * START_LEAD - 1 - READ_AHEAD);
          end
        end

        RUN: begin
          if (late)
            underrun <= 1'b1;
          if (stop || late || finished)
            state <= STOP;
        end

        STOP: begin
          if (!command_pending) begin
            command_run    <= 1'b0;
            command_toggle <= !command_toggle;
            state          <= DRAIN;
            drain_wait     <= '0;
          end
        end

        DRAIN: begin
          // The acknowledge comes after the last read has entered the FIFO,
          // and a few more cycles let its pointer arrive.
          if (!command_pending && drain_wait != 4'd15)
            drain_wait <= drain_wait + 4'd1;
          if (drain_wait == 4'd15 && fifo_empty && !entry_valid)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // the replay cycle trails the wheel read by READ_AHEAD cycles
  always_ff @(posedge clk) begin
    if (state == PREFILL) begin
      for (int k = 0; k < READ_AHEAD; k++)
        now_line[k] <= -24'(2 * START_LEAD - READ_AHEAD + k);
    end else begin
      now_line[0] <= read_cycle;
      for (int k = 1; k < READ_AHEAD; k++)
        now_line[k] <= now_line[k - 1];
    end
  end
  assign now = now_line[READ_AHEAD - 1];

  // ==========================================================================
  // FIFO head
  // ==========================================================================
  // The FIFO's block RAM output is slow, so its head word is registered
  // before the header and the entry window take it.
  sf_snapshot_head #(.WIDTH(72)) fifo_head (
    .clk(clk), .reset(reset || state == IDLE),
    .queue_head(fifo_data), .queue_empty(fifo_empty), .queue_pop(fifo_pop),
    .head(entry), .valid(entry_valid), .take(entry_take)
  );

  // ==========================================================================
  // Header
  // ==========================================================================
  assign header_pop = state == HEADER && header_count != 3'd4 && entry_valid;

  always_ff @(posedge clk) begin
    if (header_pop) begin
      header[2 * header_count]     <= entry[35:0];
      header[2 * header_count + 1] <= entry[71:36];
    end
  end

  assign z0            = header[0][27:16];
  assign z1_offset     = header[0][11:0] - header[0][27:16];
  assign last_crossing = header[3][11:0];
  assign stream_words  = header[4][20:0];

  // offset state at the start crossing, thread occupancy at its Z1
  logic [11:0] shift;
  logic        first_cycle;
  logic [11:0] thread_load_crossing;
  assign shift       = start_bx - z0;
  assign first_cycle = state == RUN && now == 24'hFFFFFF;

  always_ff @(posedge clk) begin
    if (reset) begin
      offset_load  <= 1'b0;
      thread_load  <= 1'b0;
    end else begin
      offset_load <= first_cycle;
      thread_load <= state == RUN && now_line[READ_AHEAD - 2] == {11'd0, thread_load_crossing, 1'b0};
    end
    thread_load_crossing <= z1_offset - 12'd1;
    offset_value     <= header[1][27:16] + shift;
    offset_seen  <= header[1][15];
    offset_since <= header[1][14:8];
    // counters as they stood one crossing before Z1, when the first start
    // of Z1 is decided
    for (int t = 0; t < NUM_THREADS; t++)
      thread_remaining[t] <= header[2][5 * t +: 5] == '0 ? 5'd0 : header[2][5 * t +: 5] + 5'd1;
  end

  // ==========================================================================
  // Entry window
  // ==========================================================================
  // Up to three FIFO entries wait in order, the next word in the upper half
  // of the first while offset is set. An entry is taken from the FIFO head
  // only while the third place is free, a registered condition, so the
  // decoder never reaches the FIFO's read address. The decoder takes two
  // words a cycle at most, and each place loads from one fixed source.
  logic [71:0] window [3];
  logic [2:0]  window_valid;
  logic        offset, advance, window_take, entries_more;
  logic [1:0]  insert_place;
  logic [1:0]  consumed;

  assign entries_more = entries_left != '0;
  assign window_take  = (state == PREFILL || state == RUN) && entry_valid && entries_more && !window_valid[2];
  assign entry_take   = header_pop || window_take || (state == DRAIN && entry_valid);
  assign advance      = window_valid[0] && 2'(offset) + consumed >= 2'd2;
  assign insert_place = 2'(window_valid[0]) + 2'(window_valid[1]) + 2'(window_valid[2]) - 2'(advance);

  always_ff @(posedge clk) begin
    if (reset || (state != PREFILL && state != RUN)) begin
      window_valid <= '0;
      offset       <= 1'b0;
    end else begin
      if (advance) begin
        window_valid <= {1'b0, window_valid[2:1]};
        offset       <= offset ^ consumed[0];
      end else if (consumed[0]) begin
        offset <= 1'b1;
      end
      if (window_take)
        window_valid[insert_place] <= 1'b1;
    end
    if (window_take && insert_place == 2'd0)
      window[0] <= entry;
    else if (advance)
      window[0] <= window[1];
    if (window_take && insert_place == 2'd1)
      window[1] <= entry;
    else if (advance)
      window[1] <= window[2];
    if (window_take && insert_place == 2'd2)
      window[2] <= entry;
  end

  always_ff @(posedge clk) begin
    if (reset || state == IDLE)
      entries_left <= '0;
    else if (state == HEADER)
      entries_left <= 20'((22'(stream_words) + 22'd1) >> 1);
    else if (window_take)
      entries_left <= entries_left - 20'd1;
  end

  // ==========================================================================
  // Decoder, up to two items a cycle
  // ==========================================================================
  // Stage 1 takes the items from the window and keeps the running cycle,
  // stage 2 keeps the offset state, and stage 3 writes the time wheels. A
  // marker is only taken as a first item, so the cycle of a second item is
  // the cycle plus both deltas. An output takes two cycles, its first two
  // words and then its last.
  localparam int LANES      = 4;
  localparam int WHEEL_LOG2 = 9;
  localparam int ROOM_LIMIT = (1 << WHEEL_LOG2) - 160;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [4:0] delta_of(input logic [35:0] word);
    return word[35:32] == CODE_OUTPUT ? word[26:22] : word[4:0];
  endfunction

  function automatic logic [23:0] marker_cycle(input logic [23:0] from, input logic [35:0] word,
                                               input logic [11:0] first);
    return from + 24'(13'(word[12:0] - 13'({first, 1'b0}) - 13'(from)));
  endfunction

  function automatic logic [31:0] sector_for(input logic [35:0] word);
    logic [23:0] body;
    case (word[31:30])
      2'd0:    body = {2'd1, word[29:22], word[21:8]};
      2'd1:    body = {2'd2, word[29:22], 14'd0};
      default: body = {2'd3, word[29:22], 14'd0};
    endcase
    return {body, crc8_24(body)};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [1:0] lane_of(input logic [3:0] code);
    return 2'(code % 4'(LANES));
  endfunction

  logic [23:0]          cycle;
  logic [20:0]          words_left;
  logic [2:0]           left_is;
  logic                 left_zero, left_one, left_two;
  logic                 room, fresh, bubble;

  assign left_zero = left_is[0];
  assign left_one  = left_is[1];
  assign left_two  = left_is[2];

  // stage 1, items of the window
  logic [35:0] word0, word1;
  logic [3:0]  code1, code2;
  logic [4:0]  delta1, delta2;
  logic        valid1, valid2, item1, new1, new2, last_item, second_ready, resync1;
  logic [20:0] words_next;
  logic [1:0]  distance, distance1, distance2;
  logic        marker1, output_first;
  logic [23:0] cycle_after1, cycle_after2;

  always_comb begin
    logic can1;
    word0        = offset ? window[0][71:36] : window[0][35:0];
    word1        = offset ? window[1][35:0] : window[0][71:36];
    second_ready = !offset || window_valid[1];
    code1        = word0[35:32];
    code2        = word1[35:32];
    delta1       = delta_of(word0);
    delta2       = word1[4:0];
    marker1      = code1 == CODE_MARKER;
    output_first = code1 == CODE_OUTPUT && word0[31:30] == 2'd0;
    new1         = fresh || delta1 != '0;
    new2         = delta2 != '0;
    can1         = state == RUN && window_valid[0] && !left_zero && !bubble;

    cycle_after1 = marker1 ? marker_cycle(cycle, word0, z0) : cycle + 24'(delta1);
    cycle_after2 = cycle + 24'(6'(delta1) + 6'(delta2));

    valid1 = can1 && (room || code1 > CODE_OUTPUT) && (!output_first || (second_ready && !left_one));
    item1  = valid1 && code1 <= CODE_OUTPUT;
    valid2 = valid1 && code1 < 4'd12 && second_ready && !left_one && code2 < 4'd12 &&
             lane_of(code2) != lane_of(code1);

    consumed  = valid1 ? ((valid2 || output_first) ? 2'd2 : 2'd1) : 2'd0;
    words_next = words_left - 21'(consumed);

    // cycles from the last resynchronization word, two meaning two or more
    resync1   = code1 == CODE_SEED && word0[31:30] == 2'd1;
    distance1 = marker1 || delta1[4:1] != '0 || distance[1] || (distance[0] && delta1[0]) ? 2'd2 :
                {1'b0, distance[0] || delta1[0]};
    distance2 = delta2[4:1] != '0 || distance1[1] || (distance1[0] && delta2[0]) ? 2'd2 :
                {1'b0, distance1[0] || delta2[0]};
    last_item = valid1 && ((consumed == 2'd1 && left_one) || (consumed == 2'd2 && left_two));
  end

  logic        s1_valid1, s1_valid2, s1_new1, s1_new2, s1_reach1, s1_reach2;
  logic [3:0]  s1_code1, s1_code2;
  logic [35:0] s1_word0, s1_word1;
  logic [23:0] s1_when1, s1_when2;
  logic        last_pending;
  logic [22:0] last_when;

  always_ff @(posedge clk) begin
    if (reset || state != RUN) begin
      cycle        <= '0;
      words_left   <= stream_words;
      for (int j = 0; j < 3; j++)
        left_is[j] <= stream_words == 21'(j);
      s1_valid1    <= 1'b0;
      s1_valid2    <= 1'b0;
      distance     <= 2'd2;
      fresh        <= 1'b0;
      bubble       <= 1'b0;
      last_pending <= 1'b0;
      last_known   <= 1'b0;
    end else begin
      s1_valid1 <= item1;
      s1_valid2 <= valid2;
      bubble    <= valid1 && marker1;
      if (valid1) begin
        cycle      <= valid2 ? cycle_after2 : cycle_after1;
        fresh      <= marker1 || (fresh && !item1);
        words_left <= words_next;
        for (int j = 0; j < 3; j++)
          left_is[j] <= words_next == 21'(j);
        distance   <= resync1 ? 2'd0 : valid2 ? distance2 : distance1;
      end
      if (last_item) begin
        last_pending <= 1'b1;
        last_when    <= valid2 ? cycle_after2[23:1] : cycle_after1[23:1];
      end else if (left_zero && !last_pending) begin
        last_pending <= 1'b1;
        last_when    <= cycle[23:1];
      end
      // The seeds of the last crossing are seen CAPTURE_C crossings after it,
      // so the last crossing lies at most that far before the last word.
      if (last_pending && !last_known) begin
        last_known    <= 1'b1;
        last_relative <= 24'(last_when) - 24'(CAPTURE_C) +
                         24'(12'(last_crossing - z0 - 12'(last_when) + 12'(CAPTURE_C)));
      end
    end
    s1_code1 <= code1;
    s1_code2 <= code2;
    s1_new1   <= new1;
    s1_new2   <= new2;
    s1_reach1 <= distance1 == 2'd2;
    s1_reach2 <= distance2 == 2'd2;
    s1_word0 <= word0;
    s1_word1 <= word1;
    s1_when1 <= cycle_after1;
    s1_when2 <= cycle_after2;
  end

  // stage 2, offset in force when each hit reaches its store
  // The offset is kept as its distance below the start crossing, because
  // the start cancels from the crossing of every replayed hit.
  logic [11:0] below_current, below_pending;
  logic        rs_pending_valid;
  logic        reach1, reach2;
  logic        s2_valid1, s2_valid2, s2_new1, s2_new2;
  logic [3:0]  s2_code1, s2_code2;
  logic [35:0] s2_word0, s2_word1;
  logic [23:0] s2_when1, s2_when2;
  logic [11:0] s2_base1, s2_base2;

  // a new offset holds from the second cycle after its word
  assign reach1 = rs_pending_valid && s1_reach1;
  assign reach2 = rs_pending_valid && s1_reach2;

  always_ff @(posedge clk) begin
    logic [11:0] below1, below2;
    if (reset || state != RUN) begin
      below_current    <= z0 - header[1][27:16];
      rs_pending_valid <= 1'b0;
      below_pending    <= '0;
      s2_valid1        <= 1'b0;
      s2_valid2        <= 1'b0;
    end else begin
      s2_valid1 <= s1_valid1;
      s2_valid2 <= s1_valid2;
      if ((s1_valid1 && s1_code1 < 4'd12 && reach1) || (s1_valid2 && reach2)) begin
        below_current    <= below_pending;
        rs_pending_valid <= 1'b0;
      end
      if (s1_valid1 && s1_code1 == CODE_SEED && s1_word0[31:30] == 2'd1) begin
        rs_pending_valid <= 1'b1;
        below_pending    <= 12'(CAPTURE_C) - rs_delay - 12'(s1_when1 >> 1);
      end
    end
    below1 = reach1 ? below_pending : below_current;
    below2 = reach2 ? below_pending : below_current;
    s2_code1 <= s1_code1;
    s2_code2 <= s1_code2;
    s2_new1  <= s1_new1;
    s2_new2  <= s1_new2;
    s2_word0 <= s1_word0;
    s2_word1 <= s1_word1;
    s2_when1 <= s1_when1;
    s2_when2 <= s1_when2;
    s2_base1 <= below1 + 12'(s1_when1 >> 1) - {{5{s1_word0[22]}}, s1_word0[22:16]};
    s2_base2 <= below2 + 12'(s1_when2 >> 1) - {{5{s1_word1[22]}}, s1_word1[22:16]};
  end

  assign decoder_done = left_zero && !s1_valid1 && !s2_valid1;

  // ==========================================================================
  // Hit lanes
  // ==========================================================================
  // Link l is written through lane l mod LANES, and the two items of a
  // cycle never share a lane, so every wheel has one fixed write source.
  localparam int GROUPS = NUM_LINKS / LANES;

  logic [LANES-1:0] lane_write;
  logic [1:0]       lane_group [LANES];
  logic [8:0]       lane_slot [LANES];
  logic [31:0]      lane_word [LANES];

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      logic        first, second;
      logic [3:0]  code;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [35:0] word;
      logic [23:0] when;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [11:0] base, link_base;
      first  = s2_valid1 && s2_code1 < 4'd12 && lane_of(s2_code1) == 2'(k);
      second = s2_valid2 && lane_of(s2_code2) == 2'(k);
      code   = second ? s2_code2 : s2_code1;
      word   = second ? s2_word1 : s2_word0;
      when   = second ? s2_when2 : s2_when1;
      base   = second ? s2_base2 : s2_base1;
      link_base = link_offset[k];
      for (int g = 1; g < GROUPS; g++)
        if (code / 4'(LANES) == 4'(g))
          link_base = link_offset[g * LANES + k];
      if (reset || state != RUN)
        lane_write[k] <= 1'b0;
      else
        lane_write[k] <= first || second;
      lane_group[k] <= 2'(code / 4'(LANES));
      lane_slot[k]  <= when[8:0];
      lane_word[k]  <= {word[31:23], base - link_base, word[15:11], word[10:5]};
    end
  end

  // ==========================================================================
  // Group of a recorded cycle
  // ==========================================================================
  // The group holds which links, seed and output a recorded cycle has, with
  // the seed word and the recorded output. It is written to its wheel slot
  // when the next cycle opens, or at once in a cycle without items. A
  // group written again with more items only adds to itself. When both
  // items of a cycle open a recorded cycle, the first is a group of one
  // hit alone and goes to a second, narrow wheel, so that every cycle
  // writes each wheel at most once.
  localparam int MASK_SEED   = NUM_LINKS;
  localparam int MASK_OUTPUT = NUM_LINKS + 1;

  logic [23:0] group_cycle;
  logic [13:0] group_mask;
  logic [31:0] group_seed;
  logic [74:0] group_output;
  logic [52:0] output_first_words;
  logic        group_open;
  logic        group_write, single_write;
  logic [8:0]  group_slot, single_slot;
  logic [23:0] group_write_cycle, single_cycle;
  logic [135:0] group_word;
  logic [3:0]  single_link;

  always_ff @(posedge clk) begin
    logic [13:0] bit1, bit2;
    logic        output_last, close_old, close_first, both_open;
    bit1 = '0;
    bit2 = '0;
    output_last = s2_valid1 && s2_code1 == CODE_OUTPUT && s2_word0[31:30] == 2'd2;
    if (s2_valid1 && s2_code1 < 4'd12)
      bit1[s2_code1] = 1'b1;
    if (s2_valid1 && s2_code1 == CODE_SEED)
      bit1[MASK_SEED] = 1'b1;
    if (output_last)
      bit1[MASK_OUTPUT] = 1'b1;
    if (s2_valid2)
      bit2[s2_code2] = 1'b1;

    // a first item that opens a cycle closes the group before it, and a
    // second item that opens one closes the group of the first
    close_old   = s2_valid1 && s2_new1 && group_open;
    close_first = s2_valid2 && s2_new2 && !s2_new1;
    both_open   = s2_valid1 && s2_new1 && s2_valid2 && s2_new2;

    // Before a replay every slot of both wheels is cleared, so that no
    // group of an earlier replay is taken for one of this replay.
    if (reset || state != RUN) begin
      group_open   <= 1'b0;
      group_write  <= clearing;
      single_write <= clearing;
      group_cycle  <= '0;
      group_mask   <= '0;
    end else begin
      group_write  <= close_old || close_first || (!s2_valid1 && group_open);
      single_write <= both_open;
      if (!s2_valid1)
        group_open <= 1'b0;
      if (both_open) begin
        group_open  <= 1'b1;
        group_cycle <= s2_when2;
        group_mask  <= bit2;
      end else if (s2_valid1 && s2_new1) begin
        group_open  <= 1'b1;
        group_cycle <= s2_when1;
        group_mask  <= bit1 | bit2;
      end else if (close_first) begin
        group_open  <= 1'b1;
        group_cycle <= s2_when2;
        group_mask  <= bit2;
      end else if (s2_valid1) begin
        group_open  <= 1'b1;
        group_mask  <= group_mask | bit1 | bit2;
      end
    end

    group_slot        <= state == RUN ? group_cycle[8:0] : clear_slot;
    group_write_cycle <= group_cycle;
    group_word        <= {group_cycle[23:9], state == RUN ? group_mask | (close_first ? bit1 : 14'd0) : 14'd0,
                          group_seed, group_output};
    single_slot       <= state == RUN ? s2_when1[8:0] : clear_slot;
    single_cycle      <= s2_when1;
    single_link       <= state == RUN ? s2_code1 : 4'd15;

    if (s2_valid1 && s2_code1 == CODE_SEED)
      group_seed <= sector_for(s2_word0);
    if (s2_valid1 && s2_code1 == CODE_OUTPUT && s2_word0[31:30] == 2'd0)
      output_first_words <= {s2_word0[29], s2_word1[29:22], s2_word0[21:0], s2_word1[21:0]};
    if (output_last)
      group_output <= {output_first_words, s2_word0[21:0]};
  end

  always_ff @(posedge clk) begin
    if (reset || state == IDLE) begin
      clear_slot <= '0;
      clearing   <= 1'b1;
    end else if (clearing) begin
      clear_slot <= clear_slot + 9'd1;
      if (clear_slot == '1)
        clearing <= 1'b0;
    end
  end

  // A group reaching its slot as late as the slot's read is an underrun.
  // Both cycles start below zero, so they are compared by their difference.
  logic        group_late;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] group_margin, single_margin;
  /* verilator lint_on UNUSEDSIGNAL */

  // a - b - 1 is written as a + ~b, a single carry chain
  assign group_margin  = group_write_cycle + ~read_cycle;
  assign single_margin = single_cycle + ~read_cycle;

  always_ff @(posedge clk) begin
    if (reset || state != RUN)
      group_late <= 1'b0;
    else
      group_late <= (group_write && group_margin[23]) || (single_write && single_margin[23]);
  end

  assign pipeline_idle = !s1_valid1 && !s2_valid1 && !group_open && !group_write && !single_write;

  // the decoder stays less than ROOM_LIMIT cycles ahead of the wheel read
  always_ff @(posedge clk) begin
    logic [23:0] ahead;
    ahead = cycle - read_cycle;
    if (reset || state != RUN)
      room <= 1'b1;
    else
      room <= ahead[23] || int'(ahead[22:0]) < ROOM_LIMIT;
  end

  // ==========================================================================
  // Time wheels
  // ==========================================================================
  // One block RAM per link holds its hit words and one wide wheel the
  // groups, each by recorded cycle modulo 512. A slot is read once, and the
  // group's cycle in the upper bits tells a group of this lap from an old
  // one. Hits leave at once, the seed four cycles later and the recorded
  // output when its frame is due. A slot written in the cycle of its read
  // is an underrun, so synthesis needs no bypass for it.
  logic [135:0] group_read, group_held;
  logic [18:0]  single_read, single_held;
  logic [23:9]  slot_cycle, slot_held;
  logic         slot_current, single_current;

  // Each wheel keeps its own read and held registers. In arrays indexed
  // by link, synthesis took them for memories and built the block RAM
  // read in logic.
  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_hit_wheel
    (* no_rw_check *) logic [31:0] wheel [1 << WHEEL_LOG2];
    logic [31:0] read_word, held_word;

    always_ff @(posedge clk) begin
      if (lane_write[l % LANES] && lane_group[l % LANES] == 2'(l / LANES))
        wheel[lane_slot[l % LANES]] <= lane_word[l % LANES];
      read_word   <= wheel[read_cycle[WHEEL_LOG2-1:0]];
      held_word   <= read_word;
      hit_word[l] <= held_word;
    end
  end

  (* no_rw_check *) logic [135:0] group_wheel [1 << WHEEL_LOG2];
  (* no_rw_check *) logic [18:0]  single_wheel [1 << WHEEL_LOG2];

  always_ff @(posedge clk) begin
    if (group_write)
      group_wheel[group_slot] <= group_word;
    if (single_write)
      single_wheel[single_slot] <= {single_cycle[23:9], single_link};
    group_read  <= group_wheel[read_cycle[WHEEL_LOG2-1:0]];
    single_read <= single_wheel[read_cycle[WHEEL_LOG2-1:0]];
    slot_cycle  <= read_cycle[23:9];
  end

  // the block RAM outputs are registered before any logic
  always_ff @(posedge clk) begin
    group_held  <= group_read;
    single_held <= single_read;
    slot_held   <= slot_cycle;
  end

  assign slot_current   = state == RUN && group_held[135:121] == slot_held;
  assign single_current = state == RUN && single_held[18:4] == slot_held;

  // seed and recorded output wait for their cycles
  localparam int OUTPUT_WAIT = HIT_INJECT_LEAD + 1 + FRAME_TAP_DELAY;

  logic        seed_line_valid [HIT_INJECT_LEAD];
  logic [31:0] seed_line [HIT_INJECT_LEAD];
  logic        output_line_valid [OUTPUT_WAIT];
  logic [74:0] output_line [OUTPUT_WAIT];
  logic        output_due;
  logic [74:0] output_recorded;

  always_ff @(posedge clk) begin
    if (reset || state != RUN) begin
      for (int k = 0; k < HIT_INJECT_LEAD; k++)
        seed_line_valid[k] <= 1'b0;
      for (int k = 0; k < OUTPUT_WAIT; k++)
        output_line_valid[k] <= 1'b0;
    end else begin
      seed_line_valid[0]   <= slot_current && group_held[MASK_SEED + 107];
      output_line_valid[0] <= slot_current && group_held[MASK_OUTPUT + 107];
      for (int k = 1; k < HIT_INJECT_LEAD; k++)
        seed_line_valid[k] <= seed_line_valid[k - 1];
      for (int k = 1; k < OUTPUT_WAIT; k++)
        output_line_valid[k] <= output_line_valid[k - 1];
    end
    seed_line[0]   <= group_held[106:75];
    output_line[0] <= group_held[74:0];
    for (int k = 1; k < HIT_INJECT_LEAD; k++)
      seed_line[k] <= seed_line[k - 1];
    for (int k = 1; k < OUTPUT_WAIT; k++)
      output_line[k] <= output_line[k - 1];
  end

  assign output_due      = output_line_valid[OUTPUT_WAIT - 1];
  assign output_recorded = output_line[OUTPUT_WAIT - 1];

  // prefill, end of replay and underrun, registered and taken a cycle later
  always_ff @(posedge clk) begin
    if (reset || state != PREFILL)
      prefilled <= 1'b0;
    else
      prefilled <= int'(fifo_level) >= 64 || 20'(fifo_level) + 20'(entry_valid) >= entries_left;
  end

  always_ff @(posedge clk) begin
    if (reset || state != RUN)
      finished <= 1'b0;
    else
      finished <= decoder_done && pipeline_idle && last_known &&
                  now[23:1] > last_relative[22:0] + 23'(CAPTURE_C + 2);
  end

  always_ff @(posedge clk) begin
    if (reset || state != RUN)
      late <= 1'b0;
    else
      late <= group_late;
  end

  // injection registers
  always_ff @(posedge clk) begin
    if (reset) begin
      hit_valid    <= '0;
      sector_valid <= 1'b0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++)
        hit_valid[l] <= (slot_current && group_held[107 + l]) || (single_current && single_held[3:0] == 4'(l));
      sector_valid <= state == RUN && seed_line_valid[HIT_INJECT_LEAD - 1];
    end
    sector_word <= seed_line[HIT_INJECT_LEAD - 1];
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================
  // A candidate is compared when its window starts COMPARE_MARGIN crossings
  // after Z1 or later and its output crossing is captured. Its seed word
  // was seen CAPTURE_C crossings after its capture crossing A, and its
  // frame is due from the framer LATENCY - CAPTURE_C - FRAMER_F crossings
  // later. The expectation runs along a line that moves once a crossing,
  // with the crossing of the frame due, and is taken from the place that
  // lies that many crossings back.
  localparam int EXPECT_BACK = CAPTURE_C + FRAMER_F + 1 - (FRAME_TAP_DELAY + 1) / 2;

  logic [63:0] expected;
  logic [23:0] seed_crossing, tap_cycle, compare_from;
  logic        seed_compared, seed_waiting;
  logic        compare_now, compare_expected, compare_equal, compare_in_range;
  logic [5:0]  expect_place;
  logic [23:0] output_crossing;
  logic        overflowed;

  // a capture that lost words is replayed but never compared
  assign overflowed = header[3][13];

  // a seed counts in the cycle it is injected, a resynchronization word never
  assign seed_crossing  = 24'(now[23:1]);
  assign seed_compared  = sector_valid && sector_word[31:30] != 2'd2 &&
                          seed_crossing >= compare_from;
  assign tap_cycle      = now - 24'(FRAME_TAP_DELAY);
  assign compare_now    = state == RUN && tap_cycle[0] && now[23:22] != 2'b11;
  assign output_crossing = 24'(tap_cycle[23:1]) + 24'(FRAMER_F);
  assign compare_in_range = !last_known || output_crossing <= last_relative;
  assign compare_expected = compare_now && expected[expect_place] && compare_in_range && !overflowed;
  assign compare_equal  = output_due && frame_valid && frame[83] &&
                          frame[82:8] == output_recorded;

  always_ff @(posedge clk) begin
    compare_from <= 24'(window_offset) + 24'(z1_offset) + 24'(COMPARE_MARGIN + CAPTURE_C);
    expect_place <= latency - 6'(EXPECT_BACK);
    if (reset || state != RUN) begin
      expected     <= '0;
      seed_waiting <= 1'b0;
    end else begin
      if (compare_now) begin
        expected     <= {expected[62:0], seed_waiting || seed_compared};
        seed_waiting <= 1'b0;
      end else if (seed_compared) begin
        seed_waiting <= 1'b1;
      end
    end
  end

  // the counts follow one cycle after the compare
  logic counted, mismatched;

  always_ff @(posedge clk) begin
    if (reset || counter_clear) begin
      counted          <= 1'b0;
      mismatched       <= 1'b0;
      count_compared   <= '0;
      count_mismatches <= '0;
    end else begin
      counted    <= compare_expected;
      mismatched <= compare_expected && !compare_equal;
      if (counted)
        count_compared <= count_compared + 32'd1;
      if (mismatched)
        count_mismatches <= count_mismatches + 32'd1;
    end
  end

endmodule
