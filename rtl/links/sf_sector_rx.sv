// ============================================================================
// sf_sector_rx.sv
// Sector-lane receiver and fixed-latency crossing into core_clk
// ============================================================================
module sf_sector_rx
  import sf_pkg::*;
#(
  parameter int DELAY_DEFAULT  = 64,
  parameter int SEARCH_SPACING = 25,
  parameter int SEARCH_WORDS   = 320,
  parameter int CONFIRM_WORDS  = 124,
  parameter int CHECK_WORDS    = 128,
  parameter int SCAN_STEP      = 6,
  parameter int SETTLE_WORDS   = 3
) (
  // sector side
  input  logic        sector_clk,
  input  logic [3:0]  sector_in,
  input  logic        sector_reset,
  output logic        sl_clk,
  // core side
  input  logic        clk,
  input  logic        reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] bx_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        bx_phase,
  input  logic [2:0]  sector_delay,
  // word of capture crossing A, phase 0 of A + 4
  output logic        word_valid,
  output logic [31:0] word,
  output logic        crc_ok,
  output logic [7:0]  expected_tag,
  // status
  output logic        running,
  output logic        phase_alarm,
  output logic [2:0]  measured_phase,
  output logic [31:0] count_slips,
  output logic [31:0] count_crc_errors
);
  // ==========================================================================
  // Short sums and compares in LUTs
  // ==========================================================================
  function automatic logic [7:0] ripple_sum(input logic [7:0] a, input logic [7:0] b,
                                            input logic carry_in);
    logic [7:0] sum;
    logic       carry;
    carry = carry_in;
    for (int i = 0; i < 8; i++) begin
      sum[i] = a[i] ^ b[i] ^ carry;
      carry  = (a[i] & b[i]) | (carry & (a[i] ^ b[i]));
    end
    return sum;
  endfunction

  // a < b, unsigned
  function automatic logic ripple_below(input logic [7:0] a, input logic [7:0] b);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 8; i++)
      carry = (a[i] & !b[i]) | (carry & (a[i] ^ !b[i]));
    return !carry;
  endfunction

  // ==========================================================================
  // Clocks and deserializers
  // ==========================================================================
  logic        sector_eclk;
  logic        sl_reset;
  logic [3:0]  delay_loadn;
  logic [3:0]  delay_move;
  logic [3:0]  delay_direction;
  logic [3:0]  delayed;
  logic [3:0]  group [4];

  ECLKSYNCB edge_sync (
    .ECLKI (sector_clk),
    .STOP  (1'b0),
    .ECLKO (sector_eclk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) divider (
    .CLKI    (sector_eclk),
    .RST     (sector_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (sl_clk)
  );

  // A lost link holds the sector logic in reset from the core side, so the
  // reset is asserted while sl_clk is stopped and released on its return.
  logic link_lost;

  sf_reset_sync sl_reset_sync (
    .clk       (sl_clk),
    .reset_in  (sector_reset || link_lost),
    .reset_out (sl_reset)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (DELAY_DEFAULT)
    ) input_delay (
      .A         (sector_in[lane]),
      .LOADN     (delay_loadn[lane]),
      .MOVE      (delay_move[lane]),
      .DIRECTION (delay_direction[lane]),
      .Z         (delayed[lane]),
      /* verilator lint_off PINCONNECTEMPTY */
      .CFLAG     ()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    IDDRX2F deserializer (
      .D       (delayed[lane]),
      .SCLK    (sl_clk),
      .ECLK    (sector_eclk),
      .RST     (sl_reset),
      .ALIGNWD (1'b0),
      .Q0      (group[lane][0]),
      .Q1      (group[lane][1]),
      .Q2      (group[lane][2]),
      .Q3      (group[lane][3])
    );
  end

  // ==========================================================================
  // Word assembly, sl_clk
  // ==========================================================================
  // The word is cut straight from the deserializer outputs and nine older
  // bits per lane, so its first bit at the pins lies 13 + lead_index bit
  // times before the write edge. The search takes the smallest lead index
  // first, which keeps the write within 16 bit times of the first bit when
  // the lanes are level and within 17 when they are skewed.

  // The lane index lead_index + lane_skew - 1 is read from a table on the
  // next hypothesis and registered beside it, so the cut selects come
  // straight from flops.
  function automatic logic [127:0] lane_index_table();
    logic [127:0] table_value;
    for (int entry = 0; entry < 32; entry++)
      table_value[4 * entry +: 4] = 4'(entry / 4 + entry % 4 - 1);
    return table_value;
  endfunction

  localparam logic [127:0] LANE_INDEX = lane_index_table();

  logic [8:0]  history [4];
  logic [12:0] window [4];
  logic        word_cycle;
  logic        write_parity;
  logic [2:0]  lead_index;
  logic [1:0]  lane_skew [4];
  logic [3:0]  lane_index [4];
  logic [2:0]  lead_next;
  logic        parity_next;
  logic [1:0]  skew_next [4];
  logic [31:0] cut;
  logic        write_now;
  logic        assembled_strobe;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      window[lane] = {history[lane], group[lane][0], group[lane][1], group[lane][2], group[lane][3]};
      // skew 0, 1, 2 is one bit newer, level or one bit older than lane 0
      cut[31 - 8 * lane -: 8] = lane_index[lane] > 4'd5 ? 8'd0 : window[lane][lane_index[lane] +: 8];
    end
    write_now = word_cycle == write_parity;
  end

  always_ff @(posedge sl_clk) begin
    if (sl_reset) begin
      word_cycle       <= 1'b0;
      assembled_strobe <= 1'b0;
      for (int lane = 0; lane < 4; lane++)
        history[lane] <= '0;
    end else begin
      word_cycle       <= !word_cycle;
      assembled_strobe <= write_now;
      for (int lane = 0; lane < 4; lane++)
        history[lane] <= window[lane][8:0];
    end
  end

  function automatic logic [7:0] crc8(input logic [23:0] data);
    logic [7:0] value;
    value = 8'h00;
    for (int i = 23; i >= 0; i--)
      value = (value[7] ^ data[i]) ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
    return value;
  endfunction

  // The CRC is linear, so each syndrome bit is the parity of a fixed set
  // of word bits. Written as masks the parities map to balanced XOR trees,
  // where the bit-serial form above had left a chain of LUTs.
  function automatic logic [255:0] syndrome_masks();
    logic [255:0] masks;
    logic [7:0]   column;
    masks = '0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      column = crc8(24'(1) << bit_index);
      for (int check = 0; check < 8; check++)
        masks[32 * check + 8 + bit_index] = column[check];
    end
    for (int check = 0; check < 8; check++)
      masks[32 * check + check] = 1'b1;
    return masks;
  endfunction

  localparam logic [255:0] SYNDROME_MASK = syndrome_masks();

  // A lane byte of all zeros or all ones reads the same one bit off, so
  // a word proves the alignment only when every lane byte holds both a 0
  // and a 1. Idle words of constant lanes then never align the link.
  logic cut_error;
  logic cut_proof;
  logic assembled_good;
  logic assembled_proof;

  logic [7:0] syndrome;

  always_comb begin
    for (int check = 0; check < 8; check++)
      syndrome[check] = ^(cut & SYNDROME_MASK[32 * check +: 32]);
    cut_error = syndrome != 8'd0;
    cut_proof = !cut_error;
    for (int lane = 0; lane < 4; lane++)
      if (cut[31 - 8 * lane -: 8] == 8'h00 || cut[31 - 8 * lane -: 8] == 8'hFF)
        cut_proof = 1'b0;
  end

  always_ff @(posedge sl_clk) begin
    if (sl_reset) begin
      assembled_good  <= 1'b0;
      assembled_proof <= 1'b0;
    end else if (write_now) begin
      assembled_good  <= !cut_error;
      assembled_proof <= cut_proof;
    end
  end

  // ==========================================================================
  // Link-up, sl_clk
  // ==========================================================================
  // Word and lane alignment are searched with every lane at one search
  // tap and confirmed on CONFIRM_WORDS more words. Each lane's eye is then
  // scanned down and up from the search tap on CRC errors, with the other
  // lanes fixed, and the lane is set to the middle. A check of CHECK_WORDS
  // words ends the alignment. Only words with a proof count as good. The
  // scan spans at most 124 taps, less than one bit, so its middle never
  // lies one bit away.
  //
  // The search taps 64, 89, 39, 114 and 14 lie a fifth of a bit apart, so
  // a lane whose edges, jitter included, spread over less than that can
  // block only one of them, and one is clear of all four lanes. A search
  // that passes no hypothesis in SEARCH_WORDS words, a confirmation that
  // fails, a search tap that fails the first word of a down scan, or a
  // check that fails reloads every lane and moves them together to the next
  // search tap, where the search starts again from its first hypothesis.
  //
  // A search tap that an edge reaches only now and then can pass the
  // search, and the other lanes' errors there would end a scan early. The
  // confirmation turns such a tap away unless its errors are rare, and a
  // scan takes a failed word as an edge only when the next word at the
  // same tap fails too.
  //
  // A delay that moves across a bit edge repeats or drops a bit, and a
  // word holds bits up to three sl_clk cycles older than the deserializer
  // group. Every move is therefore followed by SETTLE_WORDS words that are
  // not judged, two for the word pipeline and one for a deserializer
  // slower than its model. The up scan starts one step above the search
  // tap, which the down scan judged first, so the middle always lies
  // between taps judged good.
  function automatic logic [34:0] search_table(input int offset);
    logic [34:0] table_value;
    for (int entry = 0; entry < 5; entry++)
      table_value[7 * entry +: 7] = 7'(DELAY_DEFAULT + offset +
                                       SEARCH_SPACING * ((entry + 1) / 2) * (entry % 2 == 1 ? 1 : -1));
    return table_value;
  endfunction

  localparam logic [34:0] SEARCH_TAP  = search_table(0);
  localparam logic [34:0] UP_START    = search_table(SCAN_STEP);
  localparam logic [8:0]  SEARCH_LAST  = 9'(SEARCH_WORDS - 1);
  localparam logic [6:0]  CONFIRM_LAST = 7'(CONFIRM_WORDS - 1);
  localparam logic [6:0]  CHECK_LAST   = 7'(CHECK_WORDS - 1);

  typedef enum logic [2:0] {
    SEARCH,
    CONFIRM,
    SCAN_DOWN,
    SCAN_UP,
    CENTRE,
    VERIFY,
    READY
  } align_state_t;

  align_state_t align_state;
  logic [6:0]   good_run;
  logic         doubt;
  logic [1:0]   scan_lane;
  logic [6:0]   tap [4];
  logic [6:0]   goal;
  logic [6:0]   edge_low;
  logic [6:0]   scan_limit;
  logic [1:0]   settle;
  logic         scan_first;
  logic         reload;
  logic         restart;
  logic [2:0]   search_index;
  logic [2:0]   search_next;
  logic [6:0]   up_start;
  logic [8:0]   search_count;
  logic         search_pass;
  logic         judge;
  logic         move_phase;
  logic         direction;
  logic         at_goal;
  logic         lane_idle;
  logic         rotate;
  logic [6:0]   scan_middle;
  logic         scan_below;
  logic [7:0]   tap_up;
  logic         sl_aligned;

  // Only the scanned lane moves, so the taps are held as a ring with the
  // scanned lane in tap[0] and one goal and one mover serve all lanes. The
  // ring turns when the scan passes to the next lane and when a new search
  // leaves lane 3 for lane 0. Every other lane rests at its goal.
  always_comb begin
    at_goal     = tap[0] == goal && !move_phase;

    // The middle edge_low + ((tap - edge_low) mod 128) / 2 is half the sum,
    // moved by 64 when tap lies below edge_low, which saves one carry path.
    scan_middle = 7'(ripple_sum(8'(tap[0]), 8'(edge_low), 1'b0) >> 1);
    scan_below  = ripple_below(8'(tap[0]), 8'(edge_low));

    tap_up      = ripple_sum(8'(tap[0]), 8'(SCAN_STEP), 1'b0);
    judge       = lane_idle && settle == 2'd0;
    rotate      = assembled_strobe && align_state == CENTRE && lane_idle && scan_lane != 2'd3;

    search_pass = assembled_good && assembled_proof && good_run == 7'd3;
    search_next = search_index == 3'd4 ? 3'd0 : 3'(ripple_sum(8'(search_index), 8'd1, 1'b0));
    restart     = assembled_strobe && judge &&
                  ((align_state == SEARCH && !search_pass && search_count == SEARCH_LAST) ||
                   (align_state == CONFIRM && !assembled_good) ||
                   (align_state == SCAN_DOWN && !assembled_good && doubt && scan_first) ||
                   (align_state == VERIFY && !assembled_good));
  end

  assign delay_direction = {4{direction}};

  // Goals, rotations and the last tap of a move all change on strobe
  // edges, so the idle flag taken a cycle early reads the same at a strobe.
  // Only after a reload does it come one strobe late.
  always_ff @(posedge sl_clk)
    lane_idle <= at_goal;

  // edge_low + 124 modulo 128 when edge_low is below 4
  always_ff @(posedge sl_clk)
    scan_limit <= edge_low[6:2] != 5'd0 ? 7'd127 : {5'b11111, edge_low[1:0]};

  // delay mover, one tap every second cycle, all lanes together while
  // the search runs
  always_ff @(posedge sl_clk) begin
    if (sl_reset) begin
      delay_loadn <= '0;
      delay_move  <= '0;
      direction   <= 1'b0;
      move_phase  <= 1'b0;
      for (int lane = 0; lane < 4; lane++)
        tap[lane] <= DELAY_DEFAULT[6:0];
    end else begin
      delay_loadn <= '1;
      delay_move  <= '0;
      move_phase  <= 1'b0;
      if (rotate) begin
        for (int lane = 0; lane < 4; lane++)
          tap[lane] <= tap[(lane + 1) % 4];
      end else if (!move_phase && tap[0] != goal) begin
        direction  <= ripple_below(8'(goal), 8'(tap[0]));
        move_phase <= 1'b1;
      end else if (move_phase && align_state == SEARCH) begin
        delay_move <= '1;
        for (int lane = 0; lane < 4; lane++)
          tap[lane] <= 7'(ripple_sum(8'(tap[0]), {8{direction}}, !direction));
      end else if (move_phase) begin
        delay_move[scan_lane] <= 1'b1;
        tap[0]                <= 7'(ripple_sum(8'(tap[0]), {8{direction}}, !direction));
      end
      if (reload) begin
        delay_loadn <= '0;
        delay_move  <= '0;
        move_phase  <= 1'b0;
        for (int lane = 0; lane < 4; lane++)
          tap[lane] <= DELAY_DEFAULT[6:0];
      end
    end
  end

  always_ff @(posedge sl_clk) begin
    if (sl_reset) begin
      align_state  <= SEARCH;
      good_run     <= '0;
      scan_lane    <= '0;
      edge_low     <= '0;
      settle       <= '0;
      scan_first   <= 1'b0;
      doubt        <= 1'b0;
      reload       <= 1'b0;
      sl_aligned   <= 1'b0;
      goal         <= DELAY_DEFAULT[6:0];
      search_index <= '0;
      search_count <= '0;
      up_start     <= UP_START[6:0];
    end else begin
      reload <= 1'b0;
      if (assembled_strobe) begin
        if (rotate)
          goal <= tap[1];
        if (lane_idle && settle != 2'd0)
          settle <= 2'(ripple_sum(8'(settle), 8'hFF, 1'b0));
        if (align_state == SEARCH && judge)
          search_count <= 9'(search_count + 9'd1);

        // next search tap, every lane reloaded first
        if (restart) begin
          align_state  <= SEARCH;
          good_run     <= '0;
          doubt        <= 1'b0;
          scan_lane    <= '0;
          search_count <= '0;
          search_index <= search_next;
          goal         <= SEARCH_TAP[7 * search_next +: 7];
          up_start     <= UP_START[7 * search_next +: 7];
          reload       <= 1'b1;
          settle       <= 2'(SETTLE_WORDS);
        end else case (align_state)
          SEARCH: begin
            if (!judge || (assembled_good && !assembled_proof)) begin
              good_run <= good_run;
            end else if (assembled_good) begin
              good_run <= 7'(ripple_sum(8'(good_run), 8'd1, 1'b0));
              if (good_run == 7'd3) begin
                align_state <= CONFIRM;
                good_run    <= '0;
              end
            end else begin
              good_run <= '0;
            end
          end
          CONFIRM: begin
            if (!judge || !assembled_proof) begin
              good_run <= good_run;
            end else if (good_run == CONFIRM_LAST) begin
              align_state <= SCAN_DOWN;
              scan_lane   <= '0;
              scan_first  <= 1'b1;
              good_run    <= '0;
            end else begin
              good_run <= 7'(ripple_sum(8'(good_run), 8'd1, 1'b0));
            end
          end
          SCAN_DOWN: begin
            if (judge) begin
              if (!assembled_good && !doubt) begin
                doubt <= 1'b1;
              end else if (!assembled_good || ripple_below(8'(tap[0]), 8'(SCAN_STEP))) begin
                // one step above the search tap, recrossing the edge just found
                edge_low    <= tap[0];
                goal        <= up_start;
                align_state <= SCAN_UP;
                settle      <= 2'(SETTLE_WORDS);
                doubt       <= 1'b0;
              end else if (assembled_proof) begin
                goal       <= 7'(ripple_sum(8'(tap[0]), 8'(-SCAN_STEP), 1'b0));
                settle     <= 2'(SETTLE_WORDS);
                scan_first <= 1'b0;
                doubt      <= 1'b0;
              end
            end
          end
          SCAN_UP: begin
            if (judge) begin
              if (!assembled_good && !doubt) begin
                doubt <= 1'b1;
              end else if (!assembled_good || !ripple_below(8'(tap[0]), 8'(scan_limit))) begin
                goal        <= {scan_middle[6] ^ scan_below, scan_middle[5:0]};
                align_state <= CENTRE;
                doubt       <= 1'b0;
              end else if (assembled_proof) begin
                goal   <= ripple_below(8'(scan_limit), tap_up) ? scan_limit : tap_up[6:0];
                settle <= 2'(SETTLE_WORDS);
                doubt  <= 1'b0;
              end
            end
          end
          CENTRE: begin
            if (lane_idle) begin
              settle <= 2'(SETTLE_WORDS);
              if (scan_lane == 2'd3) begin
                align_state <= VERIFY;
                good_run    <= '0;
              end else begin
                scan_lane   <= {scan_lane[1] ^ scan_lane[0], !scan_lane[0]};
                align_state <= SCAN_DOWN;
                scan_first  <= 1'b1;
              end
            end
          end
          VERIFY: begin
            if (!judge) begin
              good_run <= good_run;
            end else if (assembled_proof && good_run == CHECK_LAST) begin
              align_state <= READY;
              sl_aligned  <= 1'b1;
            end else if (assembled_proof) begin
              good_run <= 7'(ripple_sum(8'(good_run), 8'd1, 1'b0));
            end
          end
          default: ;
        endcase
      end
    end
  end

  // Hypotheses: lane skews, then write parity, then lead index. A word
  // with a CRC error in the search steps to the next one.
  always_comb begin
    lead_next   = lead_index;
    parity_next = write_parity;
    for (int lane = 0; lane < 4; lane++)
      skew_next[lane] = lane_skew[lane];

    if (restart) begin
      lead_next   = '0;
      parity_next = 1'b0;
      for (int lane = 0; lane < 4; lane++)
        skew_next[lane] = 2'd0;
    end else if (assembled_strobe && align_state == SEARCH && judge && !assembled_good) begin
      if (lane_skew[3] != 2'd2) begin
        skew_next[3] = {lane_skew[3][0], !lane_skew[3][0]};
      end else begin
        skew_next[3] = '0;
        if (lane_skew[2] != 2'd2) begin
          skew_next[2] = {lane_skew[2][0], !lane_skew[2][0]};
        end else begin
          skew_next[2] = '0;
          if (lane_skew[1] != 2'd2) begin
            skew_next[1] = {lane_skew[1][0], !lane_skew[1][0]};
          end else begin
            skew_next[1] = '0;
            parity_next  = !write_parity;
            if (write_parity)
              lead_next = lead_index == 3'd4 ? 3'd0 : 3'(ripple_sum(8'(lead_index), 8'd1, 1'b0));
          end
        end
      end
    end
  end

  always_ff @(posedge sl_clk) begin
    if (sl_reset) begin
      lead_index   <= '0;
      write_parity <= 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_skew[lane]  <= 2'd0;
        lane_index[lane] <= lane == 0 ? 4'd0 : LANE_INDEX[4 * {3'd0, 2'd0} +: 4];
      end
    end else begin
      lead_index   <= lead_next;
      write_parity <= parity_next;
      for (int lane = 0; lane < 4; lane++) begin
        lane_skew[lane]  <= skew_next[lane];
        lane_index[lane] <= lane == 0 ? 4'(lead_next) : LANE_INDEX[4 * {lead_next, skew_next[lane]} +: 4];
      end
    end
  end

  // ==========================================================================
  // Crossing FIFO, write side
  // ==========================================================================
  // Four LUT RAM slots of the word, its CRC error and bit 2 of the write
  // count, which tells the reader a slot written in this lap from one four
  // writes old. The count also crosses in Gray code, so its parity toggles
  // with every write and marks each write with its place. A core reset then
  // finds the slot order again within two crossings.
  logic [33:0] fifo [4];
  logic        crc_error;
  logic        slot_lap;
  logic [2:0]  write_count;
  logic [2:0]  write_next;
  logic [2:0]  write_gray;

  assign write_next = {write_count[2] ^ (write_count[1] & write_count[0]),
                       write_count[1] ^ write_count[0], !write_count[0]};

  always_ff @(posedge sl_clk) begin
    if (sl_reset) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (write_now) begin
      write_count <= write_next;
      write_gray  <= {write_next[2], write_next[2] ^ write_next[1], write_next[1] ^ write_next[0]};
    end
  end

  always_ff @(posedge sl_clk) begin
    if (write_now)
      fifo[write_count[1:0]] <= {write_count[2], cut_error, cut};
  end

  // ==========================================================================
  // Phase measurement, core_clk
  // ==========================================================================
  // The Gray count is sampled on both clock edges through two flops each. In
  // the cycle that starts at edge P, rise_3, fall_3 and rise_2 hold it as it
  // was 8, 6 and 4 eighths of a crossing before P, so a change of parity
  // between two of them places the write within a quarter crossing. Writes
  // are a crossing apart, so rise_2 then holds the count after that write.
  logic [2:0] rise_1, rise_2, rise_3;
  logic [2:0] fall_1, fall_2, fall_3;
  logic aligned_core;
  logic [2:0] lead_core;
  logic [2:0] point;

  always_ff @(posedge clk) begin
    rise_1 <= write_gray;
    rise_2 <= rise_1;
    rise_3 <= rise_2;
    fall_3 <= fall_2;
  end

  always_ff @(negedge clk) begin
    fall_1 <= write_gray;
    fall_2 <= fall_1;
  end

  sf_sync_bit aligned_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (sl_aligned),
    .data_out (aligned_core)
  );

  // lead_index changes only before alignment, so it is taken while the
  // aligned flag is clear and held while it is set. A sector reset then
  // cannot tear it in the cycles before the flag falls.
  always_ff @(posedge clk) begin
    if (!aligned_core)
      lead_core <= lead_index;
    point <= sector_delay;
  end

  logic       marker_seen;
  logic       marker_late;
  logic [5:0] write_time;
  logic [5:0] lead_term;
  logic [5:0] first_bit;
  logic [5:0] from_point;
  logic [2:0] point_offset;
  logic [2:0] marker_crossing;
  logic [2:0] marker_slot;
  logic [2:0] slot_offset;
  logic       in_guard;
  logic       in_time;

  always_comb begin
    marker_seen = ^rise_3 != ^fall_3 || ^fall_3 != ^rise_2;
    marker_late = ^rise_3 == ^fall_3;
    marker_slot = 3'(ripple_sum({5'd0, rise_2[2], rise_2[2] ^ rise_2[1], ^rise_2}, 8'hFF, 1'b0));

    // start of the quarter holding the write and centre estimate of the
    // first bit at the pins, in eighths modulo 64
    write_time = {bx_count[2] ^ !(bx_count[1] | bx_count[0]), bx_count[1] ^ !bx_count[0],
                  !bx_count[0], bx_phase, marker_late, 1'b0};
    lead_term  = 6'(ripple_sum(8'(6'(1 - 13)), {5'h1F, ~lead_core}, 1'b1));  // 1 - 13 - lead
    first_bit  = 6'(ripple_sum(8'(write_time), 8'(lead_term), 1'b0));

    from_point      = 6'(ripple_sum(8'(first_bit), {5'h1F, ~point}, 1'b1));
    point_offset    = from_point[2:0];
    marker_crossing = from_point[5:3];

    // the estimate is within one eighth of the first bit, so offsets 3 to 5
    // keep every first bit at least 2 eighths inside the crossing
    in_guard    = point_offset <= 3'd2 || point_offset >= 3'd6;
    // the write must come no later than the start of crossing X + 4
    in_time     = !ripple_below(8'(8 * CAPTURE_C - 1 - 13),
                                ripple_sum(ripple_sum(8'(lead_core), 8'(point), 1'b0),
                                           8'(point_offset), 1'b0));
    slot_offset = 3'(ripple_sum(ripple_sum(8'(marker_crossing), 8'(CAPTURE_C), 1'b0),
                                8'(~marker_slot), 1'b1));
  end

  logic [2:0] start_offset;
  logic [1:0] start_quarter;
  logic       started;
  logic       phase_jump;

  always_ff @(posedge clk) begin
    if (reset || !aligned_core || link_lost) begin
      started        <= 1'b0;
      phase_alarm    <= 1'b0;
      measured_phase <= '0;
      start_offset   <= '0;
      start_quarter  <= '0;
    end else if (marker_seen) begin
      measured_phase <= first_bit[2:0];
      if (!started) begin
        started       <= 1'b1;
        start_offset  <= slot_offset;
        start_quarter <= first_bit[2:1];
        phase_alarm   <= in_guard || !in_time;
      end else if (in_guard || !in_time || slot_offset != start_offset) begin
        phase_alarm <= 1'b1;
      end
    end
  end

  // A write two quarters away from the start phase means that sl_clk lost
  // edges, and the word cut may then hold whole words of the wrong crossing
  // with good CRCs. A move of one quarter is left to the CRC check, because
  // a phase at a quarter boundary can read either quarter.
  assign phase_jump = started && marker_seen && (first_bit[2:1] ^ start_quarter) == 2'b10;

  assign running = started;

  // ==========================================================================
  // Crossing FIFO, read side
  // ==========================================================================
  // The place of crossing A + 4 is set at the end of crossing A + 3 and the
  // word is read from the LUT RAM through phase 0. The next write to that
  // slot follows the first bit of word A + 4 by 13 bit times, in phase 1
  // of A + 5 at the earliest. The read is a crossing
  // from sl_clk, written at least one core cycle before phase 0 ends when
  // the alarm is clear, which is the 11.5 ns window of the crossing list.
  logic [2:0] read_place;
  logic       read_valid;
  logic       stale;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_place <= '0;
      read_valid <= 1'b0;
    end else begin
      if (bx_phase) begin
        read_place <= 3'(ripple_sum(ripple_sum(8'(bx_count[2:0]), 8'd1, 1'b0),
                                    8'(~start_offset), 1'b1));
        read_valid <= started && !link_lost;
      end else begin
        read_valid <= 1'b0;
      end
    end
  end

  // a slot never written reads as zero, a word with a good CRC
  assign {slot_lap, crc_error, word} = fifo[read_place[1:0]];
  assign crc_ok                      = !crc_error;

  // A slot of the previous lap holds a word four crossings old, so no word
  // was written for this crossing. It is not presented, and the link counts
  // as lost until the sector logic has been reset and aligned again.
  assign stale      = read_valid && slot_lap != read_place[2];
  assign word_valid = read_valid && !stale;

  // A cut that slipped by a few bits while the write count ran on gives CRC
  // errors in every crossing. The third CRC error in a row drops the link.
  // One disturbance of up to 9 bit times touches at most two words, so it
  // never drops the link.
  logic [1:0] crc_run;
  logic       crc_lost;

  assign crc_lost = word_valid && crc_error && crc_run[1];

  always_ff @(posedge clk) begin
    if (reset || !started)
      crc_run <= '0;
    else if (word_valid)
      crc_run <= crc_error ? {crc_run[0], 1'b1} : 2'b00;
  end

  // A running link writes once a crossing, so a marker comes at least every
  // third cycle. Longer silence means that sl_clk stopped, also before the
  // first word was presented.
  logic [1:0] quiet;

  always_ff @(posedge clk) begin
    if (reset || !aligned_core || marker_seen)
      quiet <= '0;
    else if (quiet != 2'd3)
      quiet <= 2'(ripple_sum(8'(quiet), 8'd1, 1'b0));
  end

  always_ff @(posedge clk) begin
    if (reset || !aligned_core)
      link_lost <= 1'b0;
    else if (stale || quiet == 2'd3 || phase_jump || crc_lost)
      link_lost <= 1'b1;
  end

  // ==========================================================================
  // Expected tag and counters, end of phase 0
  // ==========================================================================
  // The expected tag starts at the low bits of A = bx_count - 4. The
  // increments come before the select, so the lap compare meets only the mux.
  logic [7:0] tag_next;
  logic [7:0] word_tag_next;
  logic [7:0] expected_next;

  assign word_tag_next = ripple_sum(word[29:22], 8'd1, 1'b0);
  assign expected_next = ripple_sum(expected_tag, 8'd1, 1'b0);
  assign tag_next      = word_valid && crc_ok ? word_tag_next : expected_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      expected_tag     <= 8'(-CAPTURE_C);
      count_slips      <= '0;
      count_crc_errors <= '0;
    end else if (!bx_phase) begin
      expected_tag <= tag_next;
      if (word_valid && crc_ok) begin
        if (word[29:22] != expected_tag)
          count_slips <= count_slips + 32'd1;
      end else if (word_valid) begin
        count_crc_errors <= count_crc_errors + 32'd1;
      end
    end
  end

endmodule
