// ============================================================================
// sf_snapshot_capture.sv
// Capture word encoder and capture control, core domain
// ============================================================================

module sf_snapshot_capture
  import sf_pkg::*;
#(
  parameter int HIT_TAP_DELAY   = 1,
  parameter int SEED_TAP_DELAY  = 0,
  parameter int FRAME_TAP_DELAY = 0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [11:0]           bx_count,
  input  logic                  bx_phase,

  // control
  input  logic                  start,
  input  logic                  stop,
  input  logic                  abort,
  input  logic                  sram_down,
  input  logic [5:0]            latency,
  input  logic [19:0]           capture_crossings,
  input  logic                  counter_clear,

  // taps
  input  logic [NUM_LINKS-1:0]  hit_valid,
  input  logic [31:0]           hit_word [NUM_LINKS],
  input  logic [11:0]           hit_crossing [NUM_LINKS],
  input  logic [11:0]           hit_offset [NUM_LINKS],
  input  logic                  seed_valid,
  input  logic [31:0]           seed_word,
  input  logic [7:0]            seed_expected_tag,
  input  logic                  frame_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [83:0]           frame,
  /* verilator lint_on UNUSEDSIGNAL */

  // header sources
  input  logic [11:0]           rs_offset,
  input  logic                  resync,
  input  logic [4:0]            thread_remaining [NUM_THREADS],

  // capture FIFO
  output logic                  fifo_write,
  output logic [71:0]           fifo_data,
  input  logic                  fifo_full,

  // header to the SRAM domain
  output logic [35:0]           header [8],
  output logic                  header_request,
  output logic                  header_final,
  input  logic                  header_acknowledge,

  // status
  output logic                  active,
  output logic                  header_written,
  output logic                  complete,
  output logic                  overflow,
  output logic                  aborted,
  output logic [20:0]           words,
  output logic [31:0]           count_drops
);

  localparam int DELAY       = HIT_TAP_DELAY;
  localparam int SOURCES     = NUM_LINKS + 2;
  localparam int SEED_SOURCE = NUM_LINKS;
  localparam int OUT_SOURCE  = NUM_LINKS + 1;
  localparam logic [20:0] WORD_LIMIT = 21'h1FFFF8;

  localparam logic [3:0] CODE_SEED   = 4'd12;
  localparam logic [3:0] CODE_OUTPUT = 4'd13;
  localparam logic [3:0] CODE_MARKER = 4'd14;
  localparam logic [3:0] CODE_HEADER = 4'd15;

  // ==========================================================================
  // Tap alignment
  // ==========================================================================
  // Every tap is delayed to the hit tap, so the encoder sees the events of
  // one model cycle together, DELAY cycles late, with that cycle's count.
  // The seed and output payloads are formed before their delay, which
  // keeps the seed CRC out of the window path.
  logic [NUM_LINKS-1:0] aligned_hit_valid;
  logic [31:0]          aligned_hit_word [NUM_LINKS];
  logic [11:0]          aligned_hit_crossing [NUM_LINKS];
  logic [11:0]          aligned_hit_offset [NUM_LINKS];
  logic                 aligned_seed_valid;
  logic [23:0]          aligned_seed_payload;
  logic                 aligned_frame_valid;
  logic [74:0]          aligned_output_payload;
  logic [11:0]          event_bx;
  logic                 event_phase;

  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_hit_align
    assign aligned_hit_valid[l]    = hit_valid[l];
    assign aligned_hit_word[l]     = hit_word[l];
    assign aligned_hit_crossing[l] = hit_crossing[l];
    assign aligned_hit_offset[l]   = hit_offset[l];
  end

  logic        seed_good, seed_captured;
  logic [1:0]  seed_type, seed_kind;
  logic [23:0] seed_payload;
  logic [74:0] output_payload;

  always_comb begin
    seed_type     = seed_word[31:30];
    seed_good     = seed_crc(seed_word[31:8]) == seed_word[7:0];
    seed_captured = seed_valid && !(seed_good && seed_type == 2'd0);
    if (seed_good && seed_type == 2'd1)
      seed_kind = 2'd0;
    else if (seed_good && seed_type == 2'd2)
      seed_kind = 2'd1;
    else
      seed_kind = 2'd2;
    seed_payload   = {seed_kind, (seed_good && seed_type != 2'd0) ? seed_word[29:22] : seed_expected_tag,
                      seed_kind == 2'd0 ? seed_word[21:8] : 14'd0};
    output_payload = {frame[82], frame[81:74], frame[73:52], frame[51:30], frame[29:8]};
  end

  function automatic logic [7:0] seed_crc(input logic [23:0] data);
    logic [7:0] crc;
    crc = '0;
    for (int i = 23; i >= 0; i--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ data[i]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  sf_snapshot_delay #(.WIDTH(25), .CYCLES(DELAY - SEED_TAP_DELAY)) seed_align (
    .clk(clk),
    .data_in({seed_captured, seed_payload}),
    .data_out({aligned_seed_valid, aligned_seed_payload})
  );

  sf_snapshot_delay #(.WIDTH(76), .CYCLES(DELAY - FRAME_TAP_DELAY)) frame_align (
    .clk(clk),
    .data_in({frame_valid && frame[83], output_payload}),
    .data_out({aligned_frame_valid, aligned_output_payload})
  );

  sf_snapshot_delay #(.WIDTH(13), .CYCLES(DELAY)) count_align (
    .clk(clk),
    .data_in({bx_count, bx_phase}),
    .data_out({event_bx, event_phase})
  );

  // ==========================================================================
  // Control
  // ==========================================================================
  typedef enum logic [2:0] {
    IDLE, ARMED, RUNNING, DRAIN, SETTLE, FINAL, WAIT_FINAL
  } state_t;

  state_t      state;
  logic [11:0] z0, z1, stop_bx, last_bx;
  logic [5:0]  to_z1;
  logic [19:0] crossings_left;
  logic        hits_on, stop_pending, stop_abort, abort_now;
  logic        header_z0_pending, header_z1_pending, header_z1_request;
  logic [3:0]  settle_count;
  logic        ending, end_by_count, end_by_limit, stop_passed;
  logic        encoder_idle;
  logic        header_pending;
  logic        overflow_event;
  logic [20:0] words_queued;
  logic [11:0] stop_distance;
  logic        first_cycle, hits_start, crossing_open, seeds_window, hits_window;
  logic [2*CAPTURE_C-1:0] seeds_line;

  assign header_pending = header_request != header_acknowledge;
  assign header_final   = state == FINAL || state == WAIT_FINAL;
  assign stop_distance  = event_bx - stop_bx;
  assign stop_passed    = stop_pending && stop_distance != '0 && stop_distance[11:4] == '0;
  assign end_by_count   = hits_on && event_phase && crossings_left == 20'd1;
  assign end_by_limit   = words_queued >= WORD_LIMIT - 21'd256;
  assign first_cycle    = state == ARMED && event_bx == z0 && !event_phase && !(stop || abort);
  assign hits_start     = state == RUNNING && !hits_on && !event_phase && to_z1 == '0;
  assign crossing_open  = (first_cycle || state == RUNNING) && !stop_passed && !abort_now;
  assign hits_window    = state == RUNNING && (hits_on || hits_start) && !stop_passed && !abort_now;

  // An abort in phase 1 finds phase 0 of its own crossing on the taps, which
  // already lies after the last crossing, so those events are not taken.
  assign abort_now = abort && !stop_pending && event_bx == bx_count;

  // A seed word reaches the tap CAPTURE_C crossings after its capture
  // crossing, so the window of each crossing is delayed to meet its seeds,
  // and the last seeds are taken after hit capture has ended.
  always_ff @(posedge clk) begin
    if (reset || sram_down)
      seeds_line <= '0;
    else
      seeds_line <= {seeds_line[2*CAPTURE_C-2:0], crossing_open};
  end

  assign seeds_window = seeds_line[2*CAPTURE_C-1];

  always_comb begin
    ending = 1'b0;
    if (state == RUNNING)
      ending = end_by_count || end_by_limit || stop_passed ||
               (stop_pending && event_phase && event_bx == stop_bx);
  end

  assign active = state != IDLE;

  always_ff @(posedge clk) begin
    if (reset || sram_down) begin
      state             <= IDLE;
      hits_on           <= 1'b0;
      stop_pending      <= 1'b0;
      stop_abort        <= 1'b0;
      header_z0_pending <= 1'b0;
      header_z1_pending <= 1'b0;
      header_z1_request <= 1'b0;
      settle_count      <= '0;
      z0                <= '0;
      z1                <= '0;
      stop_bx           <= '0;
      last_bx           <= '0;
      to_z1             <= '0;
      crossings_left    <= '0;
      if (reset) begin
        header_written <= 1'b0;
        complete       <= 1'b0;
        overflow       <= 1'b0;
        aborted        <= 1'b0;
      end else if (state != IDLE) begin
        aborted <= 1'b1;
      end
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state             <= ARMED;
            z0                <= bx_count + 12'd1;
            z1                <= bx_count + 12'd1 + 12'(latency) - 12'(FINDER_P + FRAMER_F);
            stop_pending      <= 1'b0;
            stop_abort        <= 1'b0;
            stop_bx           <= '0;
            header_z0_pending <= 1'b1;
            header_written    <= 1'b0;
            complete          <= 1'b0;
            overflow          <= 1'b0;
            aborted           <= 1'b0;
          end
        end

        ARMED: begin
          if (stop || abort) begin
            state <= IDLE;
            if (abort)
              aborted <= 1'b1;
          end else if (event_bx == z0 && !event_phase) begin
            state <= RUNNING;
            to_z1 <= latency - 6'(FINDER_P + FRAMER_F);
          end
        end

        RUNNING: begin
          // crossing count of hit capture
          if (hits_start) begin
            hits_on        <= 1'b1;
            crossings_left <= capture_crossings;
          end
          if (event_phase && !hits_on && to_z1 != '0)
            to_z1 <= to_z1 - 6'd1;
          if (event_phase && hits_on)
            crossings_left <= crossings_left - 20'd1;

          if ((stop || abort) && !stop_pending) begin
            stop_pending <= 1'b1;
            stop_abort   <= abort;
            stop_bx      <= abort ? bx_count - 12'd1 : bx_count;
          end

          // An abort in phase 1 of the last counted crossing meets the end of
          // the count a cycle later. The abort wins, because that crossing
          // is no longer whole.
          if (ending) begin
            state    <= DRAIN;
            hits_on  <= 1'b0;
            last_bx  <= stop_passed ? stop_bx : event_bx;
            if (stop_pending && stop_abort)
              aborted <= 1'b1;
            else if (end_by_count)
              complete <= 1'b1;
          end
        end

        DRAIN: begin
          if (encoder_idle && seeds_line == '0) begin
            state        <= SETTLE;
            settle_count <= '0;
          end
        end

        SETTLE: begin
          // lets the last FIFO pointer reach the SRAM domain before the
          // header that closes the capture is requested
          settle_count <= settle_count + 4'd1;
          if (settle_count == 4'd15 && !header_pending && !header_z1_pending && !header_z1_request)
            state <= FINAL;
        end

        FINAL: begin
          state <= WAIT_FINAL;
        end

        WAIT_FINAL: begin
          if (!header_pending)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      // header of Z1, written once the occupancy is sampled
      if (header_z1_request && !header_pending)
        header_z1_request <= 1'b0;
      if (state == RUNNING && header_z1_pending && bx_count == z1 && !bx_phase) begin
        header_z1_pending <= 1'b0;
        header_z1_request <= 1'b1;
      end
      if (state == ARMED && header_z0_pending && bx_count == z0 && !bx_phase) begin
        header_z0_pending <= 1'b0;
        header_z1_pending <= 1'b1;
      end
      if (state != RUNNING && state != ARMED)
        header_z1_pending <= 1'b0;
      if (header_z1_request && !header_pending)
        header_written <= 1'b1;
      if (overflow_event)
        overflow <= 1'b1;
    end
  end

  // ==========================================================================
  // Header words
  // ==========================================================================
  logic       rs_seen;
  logic [6:0] rs_since;

  always_ff @(posedge clk) begin
    if (reset) begin
      rs_seen  <= 1'b0;
      rs_since <= 7'd127;
    end else begin
      if (resync) begin
        rs_seen  <= 1'b1;
        rs_since <= '0;
      end else if (bx_phase && rs_since != 7'd127) begin
        rs_since <= rs_since + 7'd1;
      end
    end
  end

  // fields of the header, the rest of its bits are constant
  logic [11:0] field_z0, field_z1, field_rs, field_last;
  logic        field_seen;
  logic [6:0]  field_since;
  logic [19:0] field_occupancy;
  logic [2:0]  field_status;
  logic [20:0] field_words;

  always_ff @(posedge clk) begin
    if (reset) begin
      field_z0        <= '0;
      field_z1        <= '0;
      field_rs        <= '0;
      field_seen      <= 1'b0;
      field_since     <= '0;
      field_occupancy <= '0;
      field_status    <= '0;
      field_last      <= '0;
      field_words     <= '0;
    end else begin
      if (state == ARMED && header_z0_pending && bx_count == z0 && !bx_phase) begin
        field_z0        <= z0;
        field_z1        <= z1;
        field_rs        <= rs_offset;
        field_seen      <= rs_seen;
        field_since     <= rs_seen ? rs_since : 7'd127;
        field_occupancy <= '0;
        field_status    <= '0;
        field_last      <= '0;
        field_words     <= '0;
      end
      if (state == RUNNING && header_z1_pending && bx_count == z1 && !bx_phase)
        field_occupancy <= {thread_remaining[3], thread_remaining[2], thread_remaining[1], thread_remaining[0]};
      if (state == SETTLE) begin
        field_status <= {aborted, overflow, complete};
        field_last   <= last_bx;
        field_words  <= words;
      end
    end
  end

  assign header[0] = {CODE_HEADER, 4'd0, field_z0, 4'd0, field_z1};
  assign header[1] = {CODE_HEADER, 4'd1, field_rs, field_seen, field_since, 8'd0};
  assign header[2] = {CODE_HEADER, 4'd2, 8'd0, field_occupancy};
  assign header[3] = {CODE_HEADER, 4'd3, 11'd0, 2'd0, field_status, field_last};
  assign header[4] = {CODE_HEADER, 4'd4, 7'd0, field_words};
  for (genvar k = 5; k < 8; k++) begin : g_header_zero
    assign header[k] = {CODE_HEADER, 4'(k), 28'd0};
  end

  always_ff @(posedge clk) begin
    if (reset)
      header_request <= 1'b0;
    else if ((header_z1_request && !header_pending) || state == FINAL)
      header_request <= !header_request;
  end

  // ==========================================================================
  // Events of the model cycle, registered
  // ==========================================================================
  logic [SOURCES-1:0] event_mask, mask_q;
  logic [26:0]        hit_payload [NUM_LINKS];
  logic [26:0]        hit_payload_q [NUM_LINKS];
  logic [23:0]        seed_payload_q;
  logic [74:0]        output_payload_q;
  logic [12:0]        stamp_q;
  logic               first_q;
  logic               clear;

  assign clear = reset || sram_down || state == IDLE;

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      logic [6:0] relative;
      relative       = 7'(aligned_hit_crossing[l] - aligned_hit_word[l][22:11] - aligned_hit_offset[l]);
      hit_payload[l] = {aligned_hit_word[l][31:23], relative[6:0], aligned_hit_word[l][10:6],
                        aligned_hit_word[l][5:0]};
      event_mask[l]  = aligned_hit_valid[l] && hits_window;
    end
    event_mask[SEED_SOURCE] = aligned_seed_valid && seeds_window;
    event_mask[OUT_SOURCE]  = aligned_frame_valid && hits_window;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      mask_q  <= '0;
      first_q <= 1'b0;
    end else begin
      mask_q  <= event_mask;
      first_q <= first_cycle;
    end
    for (int l = 0; l < NUM_LINKS; l++)
      hit_payload_q[l] <= hit_payload[l];
    seed_payload_q   <= aligned_seed_payload;
    output_payload_q <= aligned_output_payload;
    stamp_q          <= {event_bx, event_phase};
  end

  // ==========================================================================
  // Groups in block RAM
  // ==========================================================================
  // One group per model cycle with events: its count, its distance from the
  // previous group, the sources that have a word and all their payloads,
  // in one row of a block RAM. A group is taken whole or lost whole.
  localparam int ROW_LOG2    = 9;
  localparam int ROW_WIDTH   = 33 + NUM_LINKS * 27 + 24 + 75;
  localparam int ROW_LIMIT   = (1 << ROW_LOG2) - 4;

  logic [SOURCES-1:0] push_mask;
  logic [5:0]         since, since_now;
  logic               group_full, group_push;
  logic [SOURCES-1:0] lost_q;
  logic [4:0]         dropped_q;

  assign since_now  = first_q ? 6'd0 : since;
  assign push_mask  = group_full ? '0 : mask_q;
  assign group_push = |push_mask;

  // words of a set of sources, markers aside, in a balanced sum
  function automatic logic [4:0] source_words(input logic [SOURCES-1:0] sources);
    logic [1:0] pairs [6];
    logic [2:0] quads [3];
    for (int k = 0; k < 6; k++)
      pairs[k] = 2'(sources[2 * k]) + 2'(sources[2 * k + 1]);
    for (int k = 0; k < 3; k++)
      quads[k] = 3'(pairs[2 * k]) + 3'(pairs[2 * k + 1]);
    return 5'(quads[0]) + 5'(quads[1]) + 5'(quads[2]) + 5'(sources[SEED_SOURCE]) +
           (sources[OUT_SOURCE] ? 5'd3 : 5'd0);
  endfunction

  // Lost words are counted a cycle later. The words of every group taken
  // are counted as well, because the memory limit has to cover the up to
  // 508 groups still queued when it is reached.
  logic [SOURCES-1:0] taken_q;
  logic               taken_marker_q;
  logic [4:0]         taken_words_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      since          <= '0;
      lost_q         <= '0;
      dropped_q      <= '0;
      taken_q        <= '0;
      taken_marker_q <= 1'b0;
      taken_words_q  <= '0;
    end else begin
      lost_q         <= mask_q & ~push_mask;
      dropped_q      <= source_words(lost_q);
      taken_q        <= push_mask;
      taken_marker_q <= group_push && since_now == 6'd32;
      taken_words_q  <= source_words(taken_q) + 5'(taken_marker_q);
      if (group_push)
        since <= 6'd1;
      else if (since_now != 6'd32)
        since <= since_now + 6'd1;
      else
        since <= since_now;
    end
  end

  logic                 row_ready, row_fetch, rows_empty;
  logic [ROW_WIDTH-1:0] row_in, row_out;

  always_comb begin
    row_in = {stamp_q, since_now, push_mask, (NUM_LINKS * 27)'(0), output_payload_q, seed_payload_q};
    for (int l = 0; l < NUM_LINKS; l++)
      row_in[99 + 27 * l +: 27] = hit_payload_q[l];
  end

  sf_snapshot_queue #(.WIDTH(ROW_WIDTH), .DEPTH_LOG2(ROW_LOG2), .LIMIT(ROW_LIMIT)) group_rows (
    .clk(clk), .reset(clear),
    .push(group_push), .push_data(row_in),
    .pop(row_fetch), .head(row_out), .ready(row_ready), .full(group_full), .empty(rows_empty)
  );

  // ==========================================================================
  // Word items of a group
  // ==========================================================================
  // A group expands into up to 17 word items in memory order: a marker,
  // the hits by link, the seed and the three output words. Two items leave
  // in every cycle. The row read from the block RAM is registered, then
  // waits in a head register, where its lowest items are found one cycle
  // ahead.
  localparam int ITEMS       = NUM_LINKS + 5;
  localparam int ITEM_MARKER = 0;
  localparam int ITEM_SEED   = NUM_LINKS + 1;
  localparam int ITEM_OUT0   = NUM_LINKS + 2;
  localparam int ITEM_OUT2   = NUM_LINKS + 4;

  // lowest item in gates and not in a carry chain, so that logic
  // synthesis can balance it
  function automatic logic [ITEMS-1:0] lowest(input logic [ITEMS-1:0] items);
    logic [ITEMS-1:0] low;
    logic             below;
    below = 1'b0;
    for (int i = 0; i < ITEMS; i++) begin
      low[i] = items[i] && !below;
      below  = below || items[i];
    end
    return low;
  endfunction

  logic                 fetched, head_valid, head_take, fetched_move;
  logic [ROW_WIDTH-1:0] fetched_row, head_row;
  logic [ITEMS-1:0]     head_low, head_second, head_rest;
  logic                 head_rest_clear;

  assign fetched_move = fetched && (!head_valid || head_take);
  assign row_fetch    = row_ready && (!fetched || fetched_move);

  always_ff @(posedge clk) begin
    if (clear) begin
      fetched    <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (row_fetch)
        fetched <= 1'b1;
      else if (fetched_move)
        fetched <= 1'b0;
      if (fetched_move)
        head_valid <= 1'b1;
      else if (head_take)
        head_valid <= 1'b0;
    end
    if (row_fetch)
      fetched_row <= row_out;
    if (fetched_move) begin
      logic [ITEMS-1:0] items, rest;
      items       = {{3{fetched_row[OUT_SOURCE + 99 + 27 * NUM_LINKS]}}, fetched_row[SEED_SOURCE + 99 + 27 * NUM_LINKS],
                     fetched_row[99 + 27 * NUM_LINKS +: NUM_LINKS], fetched_row[ROW_WIDTH - 14 -: 6] == 6'd32};
      rest        = items & ~lowest(items);
      head_row    <= fetched_row;
      head_low    <= lowest(items);
      head_second <= lowest(rest);
      head_rest   <= rest & ~lowest(rest);
      head_rest_clear <= two_or_fewer(items);
    end
  end

  // ==========================================================================
  // Item selection, one cycle ahead of the words
  // ==========================================================================
  logic [ITEMS-1:0]          slot0, slot1, rest;
  logic                      rest_clear;
  logic [12:0]               stamp;
  logic [4:0]                delta;
  logic [ITEMS-1:0]          rest_low, rest_after, rest_second;
  logic [NUM_LINKS-1:0][26:0] hits;
  logic [23:0]               seed;
  logic [74:0]               frame_words;

  assign rest_low    = lowest(rest);
  assign rest_after  = rest & ~rest_low;
  assign rest_second = lowest(rest_after);
  assign head_take   = head_valid && rest_clear;

  // whether at most two items are set, in gates
  function automatic logic two_or_fewer(input logic [ITEMS-1:0] items);
    logic one, two, three;
    one   = 1'b0;
    two   = 1'b0;
    three = 1'b0;
    for (int i = 0; i < ITEMS; i++) begin
      three = three || (two && items[i]);
      two   = two || (one && items[i]);
      one   = one || items[i];
    end
    return !three;
  endfunction

  // The rest is known to be empty from a register, a cycle ahead, so that
  // the take of the next group does not wait for a test of all items.
  always_ff @(posedge clk) begin
    if (clear) begin
      slot0      <= '0;
      slot1      <= '0;
      rest       <= '0;
      rest_clear <= 1'b1;
    end else if (!rest_clear) begin
      slot0      <= rest_low;
      slot1      <= rest_second;
      rest       <= rest_after & ~rest_second;
      rest_clear <= two_or_fewer(rest);
    end else begin
      slot0      <= head_valid ? head_low : '0;
      slot1      <= head_valid ? head_second : '0;
      rest       <= head_valid ? head_rest : '0;
      rest_clear <= !head_valid || head_rest_clear;
    end
    if (head_take) begin
      stamp       <= head_row[ROW_WIDTH - 1 -: 13];
      delta       <= head_row[ROW_WIDTH - 14 -: 6] == 6'd32 ? 5'd0 : head_row[ROW_WIDTH - 15 -: 5];
      frame_words <= head_row[24 +: 75];
      seed        <= head_row[23:0];
      for (int l = 0; l < NUM_LINKS; l++)
        hits[l] <= head_row[99 + 27 * l +: 27];
    end
  end

  // ==========================================================================
  // Words of the cycle
  // ==========================================================================
  logic [35:0] word0, word1;
  logic        group_first;

  function automatic logic [35:0] item_word(input logic [ITEMS-1:0] slot, input logic [4:0] item_delta);
    logic [35:0] word;
    word = '0;
    if (slot[ITEM_MARKER])
      word = word | {CODE_MARKER, 19'd0, stamp};
    for (int l = 0; l < NUM_LINKS; l++)
      if (slot[l + 1])
        word = word | {4'(l), hits[l], item_delta};
    if (slot[ITEM_SEED])
      word = word | {CODE_SEED, seed, 3'd0, item_delta};
    if (slot[ITEM_OUT0])
      word = word | {CODE_OUTPUT, 2'd0, frame_words[74], 2'd0, item_delta, frame_words[65:44]};
    if (slot[ITEM_OUT0 + 1])
      word = word | {CODE_OUTPUT, 2'd1, frame_words[73:66], frame_words[43:22]};
    if (slot[ITEM_OUT2])
      word = word | {CODE_OUTPUT, 2'd2, 8'd0, frame_words[21:0]};
    return word;
  endfunction

  // Only the first item of a group carries the delta. After a marker the
  // delta is zero, as the marker gives the cycle.
  always_ff @(posedge clk) begin
    if (clear)
      group_first <= 1'b0;
    else
      group_first <= head_take;
  end

  // A marker is always the lowest item, so the second slot never holds one
  assign word0 = item_word(slot0, group_first ? delta : 5'd0);
  assign word1 = item_word(slot1 & ~ITEMS'(1 << ITEM_MARKER), 5'd0);

  // ==========================================================================
  // Memory words
  // ==========================================================================
  // The words of the cycle are registered once, then a single word waits
  // for the next. The pad word after an odd count is beyond the count of
  // header word 4.
  logic        held_valid, flush;
  logic [35:0] held, word0_q, word1_q;
  logic        valid0_q, valid1_q;
  logic        write_q;
  logic [1:0]  write_count_q;
  logic [71:0] write_data_q;

  assign flush = state == SETTLE && settle_count == 4'd0 && held_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      valid0_q <= 1'b0;
      valid1_q <= 1'b0;
    end else begin
      valid0_q <= slot0 != '0;
      valid1_q <= slot1 != '0;
    end
    word0_q <= word0;
    word1_q <= word1;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      held_valid    <= 1'b0;
      write_q       <= 1'b0;
      write_count_q <= '0;
    end else begin
      write_q       <= 1'b0;
      write_count_q <= 2'd2;
      if (flush) begin
        write_q       <= 1'b1;
        write_count_q <= 2'd1;
        write_data_q  <= {36'd0, held};
        held_valid    <= 1'b0;
      end else if (held_valid && valid0_q) begin
        write_q      <= 1'b1;
        write_data_q <= {word0_q, held};
        held         <= word1_q;
        held_valid   <= valid1_q;
      end else if (valid0_q && valid1_q) begin
        write_q      <= 1'b1;
        write_data_q <= {word1_q, word0_q};
      end else if (valid0_q) begin
        held       <= word0_q;
        held_valid <= 1'b1;
      end
    end
  end

  assign fifo_write     = write_q && !fifo_full;
  assign fifo_data      = write_data_q;
  assign encoder_idle   = mask_q == '0 && lost_q == '0 && rows_empty && !fetched && !head_valid &&
                          slot0 == '0 && !valid0_q && rest_clear && !write_q;
  assign overflow_event = (write_q && fifo_full) || dropped_q != '0;

  always_ff @(posedge clk) begin
    if (reset || sram_down) begin
      words        <= '0;
      words_queued <= '0;
    end else begin
      if (state == ARMED)
        words <= '0;
      else if (write_q && !fifo_full)
        words <= words + 21'(write_count_q);
      if (state == ARMED)
        words_queued <= '0;
      else
        words_queued <= words_queued + 21'(taken_words_q);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || counter_clear)
      count_drops <= '0;
    else
      count_drops <= count_drops + 32'(dropped_q) + ((write_q && fifo_full) ? 32'(write_count_q) : 32'd0);
  end

endmodule
