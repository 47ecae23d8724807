// ============================================================================
// sf_hit_rx.sv
// Hit-link receiver with eye tracking and frame lock
// ============================================================================
module sf_hit_rx
  import sf_pkg::*;
#(
  parameter int DELAY_DEFAULT = 64
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        link_eclk,
  input  logic        serial_in,
  input  logic [6:0]  train_len,
  // hit, core cycle 12 after the deserializer delivered the frame end
  output logic        hit_valid,
  output logic [31:0] hit_word,
  // tube-map drop of this link, counted here
  input  logic        absent_tube,
  // status
  output logic        locked,
  output logic [6:0]  delay_tap,
  output logic        range_alarm,
  // counters
  input  logic        counter_clear,
  input  logic [2:0]  count_select,
  output logic [31:0] count_value
);
  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int   HIT_DELAY      = 12;   // frame-end cycle to hit_valid
  localparam int   HOLD_CYCLES    = HIT_DELAY - 5;
  localparam int   TAP_LAST       = 127;
  localparam int   LOCK_RUN       = 64;
  localparam int   LOSS_ERRORS    = 16;
  localparam int   SCAN_RUN       = 16;
  // More failures than frame positions means the tap sits on an edge, so
  // the hunt moves the tap half a bit.
  localparam int   HUNT_LIMIT     = 40;
  // Two eye edges found closer than a quarter bit are the jitter of one bit
  // edge, which the hunt tap sits on.
  localparam int   NARROW_EYE     = 32;
  localparam int   HALF_BIT       = 62;
  // An eye cut off by a range end shows the scan one edge only. Its centre
  // is measured from a probe's edge with a half width of 50 taps, that of
  // an eye with 300 ps of jitter, so a wider eye is centred up to 12 taps
  // towards the probed edge and keeps 50 taps on that side. Centres near a
  // range end are held from it as for a half width of 56 taps, between the
  // jitter-free eye and that one.
  localparam int   PROBE_HALF     = 50;
  localparam int   HOLD_HALF      = 56;
  localparam int   CUT_GUARD      = 20;
  localparam int   SCAN_STEP      = 3;   // one step per frame
  localparam int   SETTLE_FRAMES  = 2;
  localparam int   PROBE_GUARD    = 8;
  localparam int   PROBE_MINIMUM  = 2;
  localparam int   DWELL_CYCLES   = 10;
  localparam int   WRAP_LENGTH    = 44;
  localparam int   REACH_LIMIT    = 17;
  localparam int   LINK_HOLD      = REACH_LIMIT + 3;
  localparam int   STAY_WINDOWS   = 3;
  localparam int   SHIFT_MARGIN   = 2;
  localparam int   WRAP_LEAD      = 6;
  localparam int   EDGE_LAG       = 6;

  // ==========================================================================
  // Arithmetic in LUTs
  // ==========================================================================
  // Short sums and compares are rippled through LUTs. A carry chain costs
  // two carry cells at its ends, more than such an operation in LUTs, and
  // a compare with a constant folds to a few LUTs.
  function automatic logic [9:0] ripple_sum(input logic [9:0] a, input logic [9:0] b,
                                            input logic carry_in);
    logic [9:0] sum;
    logic       carry;
    carry = carry_in;
    for (int i = 0; i < 10; i++) begin
      sum[i] = a[i] ^ b[i] ^ carry;
      carry  = (a[i] & b[i]) | (carry & (a[i] ^ b[i]));
    end
    return sum;
  endfunction

  // a < b, unsigned
  function automatic logic ripple_below(input logic [9:0] a, input logic [9:0] b);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 10; i++)
      carry = (a[i] & !b[i]) | (carry & (a[i] ^ !b[i]));
    return !carry;
  endfunction

  // A constant is chosen through masks, not a mux. Synthesis maps a mux to
  // a constant onto the flop reset, which gives the register a reset net
  // apart from the receiver reset and so logic tiles apart.
  function automatic logic [9:0] choose(input logic select, input logic [9:0] constant,
                                        input logic [9:0] value);
    return (constant & {10{select}}) | (value & ~{10{select}});
  endfunction

  // ==========================================================================
  // Input delay and deserializer
  // ==========================================================================
  logic       delay_loadn;
  logic       delay_move;
  logic       delay_direction;
  logic       delayed;
  logic [3:0] group;

  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (DELAY_DEFAULT)
  ) input_delay (
    .A         (serial_in),
    .LOADN     (delay_loadn),
    .MOVE      (delay_move),
    .DIRECTION (delay_direction),
    .Z         (delayed),
    /* verilator lint_off PINCONNECTEMPTY */
    .CFLAG     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  IDDRX2F deserializer (
    .D       (delayed),
    .SCLK    (clk),
    .ECLK    (link_eclk),
    .RST     (reset),
    .ALIGNWD (1'b0),
    .Q0      (group[0]),
    .Q1      (group[1]),
    .Q2      (group[2]),
    .Q3      (group[3])
  );

  // ==========================================================================
  // Frame extraction, cycle 1
  // ==========================================================================
  // The frame boundary is a fabric pointer, so every bit slip is a pointer
  // step and the deserializer's word boundary never moves. Slips arrive at
  // least two cycles after a frame, so a frame always ends 1 to 4 bits from
  // the end of its group and the frame is one of four windows.
  logic [3:0]  group_q;
  logic [32:0] history_bits;
  logic [36:0] window_bits;
  logic [5:0]  remaining;
  logic        frame_strobe;
  logic [33:0] frame_bits;
  logic [1:0]  frame_end;
  logic [34:0] half_shifted;
  logic        slip_later;
  logic        slip_earlier;
  logic        frame_due;
  logic [5:0]  remaining_step;

  always_ff @(posedge clk) group_q <= group;

  assign window_bits = {history_bits, group_q[0], group_q[1], group_q[2], group_q[3]};
  assign frame_end   = {remaining[1] ^ remaining[0], remaining[0]};
  assign frame_due   = ripple_below(10'(remaining), 10'd5);

  // 30 after a frame, else -4, one more for a later slip, one less for an earlier
  always_comb
    case ({frame_due, slip_later, slip_earlier})
      3'b001:  remaining_step = 6'd59;
      3'b010:  remaining_step = 6'd61;
      3'b101:  remaining_step = 6'd29;
      3'b110:  remaining_step = 6'd31;
      3'b100,
      3'b111:  remaining_step = 6'd30;
      default: remaining_step = 6'd60;
    endcase

  // two shift steps share their first level between neighbouring bits
  assign half_shifted = frame_end[1] ? window_bits[36:2] : window_bits[34:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      history_bits <= '0;
      remaining    <= 6'd34;
      frame_strobe <= 1'b0;
      frame_bits   <= '0;
    end else begin
      history_bits <= window_bits[32:0];
      frame_strobe <= frame_due;
      remaining    <= 6'(ripple_sum(10'(remaining), 10'(remaining_step), 1'b0));
      if (frame_due)
        frame_bits <= frame_end[0] ? half_shifted[34:1] : half_shifted[33:0];
    end
  end

  // A delay load or pointer slip reaches the window bits two or three
  // cycles later, so the frame ending in that cycle and the next two are
  // marked. A single tap move leaves every bit in place while the sampling
  // point is inside the eye, and the window budget ends every excursion
  // into an eye edge early enough that no frame after the window holds a
  // bit sampled there, so moves mark nothing.
  logic [1:0] touch_frames;
  logic       delay_change;
  logic       frame_touched;

  assign delay_change = !delay_loadn || slip_later || slip_earlier;

  always_ff @(posedge clk) begin
    if (reset) begin
      touch_frames  <= '0;
      frame_touched <= 1'b0;
    end else begin
      if (delay_change)
        touch_frames <= 2'd2;
      else if (frame_due && touch_frames != 0)
        touch_frames <= touch_frames - 2'd1;
      if (frame_due)
        frame_touched <= delay_change || touch_frames != 0;
    end
  end

  // ==========================================================================
  // Descrambler, cycle 2
  // ==========================================================================
  logic [57:0] scrambler_state;
  logic [89:0] extended;
  logic        decoded_strobe;
  logic [1:0]  decoded_header;
  logic [31:0] decoded_payload;
  logic        decoded_touched;

  assign extended = {scrambler_state, frame_bits[31:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      scrambler_state <= '0;
      decoded_strobe  <= 1'b0;
      decoded_header  <= '0;
      decoded_payload <= '0;
      decoded_touched <= 1'b0;
    end else begin
      decoded_strobe <= frame_strobe;
      if (frame_strobe) begin
        scrambler_state <= extended[57:0];
        decoded_touched <= frame_touched;
        decoded_header  <= frame_bits[33:32];
        for (int i = 0; i < 32; i++)
          decoded_payload[i] <= extended[i] ^ extended[i+39] ^ extended[i+58];
      end
    end
  end

  // ==========================================================================
  // Frame checks, cycle 3
  // ==========================================================================
  function automatic logic [15:0] crc16_nibble(input logic [15:0] crc, input logic [3:0] data);
    logic [15:0] value;
    value = crc;
    for (int i = 3; i >= 0; i--) begin
      if (value[15] ^ data[i])
        value = {value[14:0], 1'b0} ^ 16'h1021;
      else
        value = {value[14:0], 1'b0};
    end
    return value;
  endfunction

  logic        header_valid;
  logic        is_hit;
  logic        is_control;
  logic [3:0]  control_type;
  logic [15:0] crc_running;
  logic [2:0]  crc_nibble;
  logic        crc_busy;
  logic        crc_armed;
  logic        crc_match;
  logic        is_training;

  assign header_valid = decoded_header == 2'b01 || decoded_header == 2'b10;
  assign is_hit       = decoded_header == 2'b01;
  assign is_control   = decoded_header == 2'b10;
  assign control_type = decoded_payload[31:28];
  assign crc_match    = decoded_payload[15:0] == crc_running;
  assign is_training  = is_control && control_type == 4'd1 && crc_match;

  // ==========================================================================
  // Delay mover
  // ==========================================================================
  logic [6:0] tap;
  logic [6:0] goal;
  logic       load_request;
  logic       move_phase;
  logic       mover_idle;

  assign mover_idle = tap == goal && !load_request && !move_phase;
  assign delay_tap  = tap;

  always_ff @(posedge clk) begin
    if (reset) begin
      // the delay line has no reset of its own
      tap             <= DELAY_DEFAULT[6:0];
      delay_loadn     <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
      move_phase      <= 1'b0;
    end else begin
      delay_loadn <= !load_request;
      delay_move  <= !load_request && move_phase;
      move_phase  <= !load_request && !move_phase && tap != goal;
      if (!load_request && !move_phase && tap != goal)
        delay_direction <= ripple_below(10'(goal), 10'(tap));
      if (load_request || move_phase)
        tap <= load_request ? DELAY_DEFAULT[6:0]
             : 7'(ripple_sum(10'(tap), delay_direction ? 10'h3FF : 10'd1, 1'b0));
    end
  end

  // ==========================================================================
  // Lock and eye tracking
  // ==========================================================================
  // Link-up: the frame boundary is hunted at the default tap, the eye is
  // scanned down and then up from that tap to its first header errors, and
  // the tap is set to the middle, or half a bit from the one edge found
  // and then held from the range end so that both probes have their reach.
  // The scan spans at most 124 taps, less than one bit, because a span over
  // one bit can end past both edges and leave the middle one bit away from
  // the hunted boundary. Errors are ignored on the walks back, which
  // recross an edge on purpose. A lock loss or a failed lock check walks
  // back to the default tap and hunts again, so the eye taken depends on
  // the pin phase alone. At the default tap, header errors count as hunt
  // failures only once a valid header has been seen there. A still line at
  // link-up then holds the hunt at the default tap, where it would
  // otherwise alternate with the tap half a bit lower and take whichever
  // eye lay there when the frames began. Locked, the
  // tap moves only inside training windows. Each window probes one side at
  // the largest offset the window length allows and returns. A probe turns
  // back at its first error, which places that eye edge, and the centre is
  // set half the eye width from it. The return goes on towards the new
  // centre while the window has time left, and later windows walk the rest.
  // The side with errors is probed in the next 3 windows too. A centre
  // outside the delay range is taken one bit away: the delay is reloaded
  // and walked there, and the frame pointer slips one bit the other way,
  // so no frame moves. The sampling point is held far enough inside the
  // range that a probe fails once the centre lies at most 12 taps past an
  // end, so every slip follows a measured centre. An action starts only
  // on the first training frame of a window, and the window budget ends it
  // before the first frame after the window is decoded.
  typedef enum logic [2:0] {
    HUNT,
    SCAN_DOWN,
    SCAN_UP,
    CENTRE,
    LOCKED
  } link_state_t;

  typedef enum logic [1:0] {
    ACTION_NONE,
    ACTION_PROBE_OUT,
    ACTION_PROBE_DWELL,
    ACTION_RETURN
  } action_t;

  // counter numbers of the read port
  localparam int COUNT_LOCK_LOSS = 0;
  localparam int COUNT_HEADER    = 1;
  localparam int COUNT_CRC       = 2;
  localparam int COUNT_SLIPS     = 3;
  localparam int COUNT_ABSENT    = 4;
  localparam int COUNT_TRAINING  = 5;
  localparam int COUNT_LOCKS     = 6;
  localparam int COUNT_TYPE      = 7;

  link_state_t state;
  action_t     action;
  logic [7:0]  events;
  logic [6:0]  good_run;
  logic [5:0]  hunt_failures;
  logic        framed;
  logic [6:0]  edge_low;
  logic        floor_reached;
  logic [6:0]  half_width;
  logic [1:0]  settle;
  logic [6:0]  scan_limit;
  logic [5:0]  block_frames;
  logic [3:0]  block_errors;
  logic [6:0]  target;
  logic        probe_high;
  logic        probe_failed;
  logic [6:0]  edge_tap;
  logic [6:0]  turn_tap;
  logic [2:0]  edge_age;
  logic        shifted;
  logic [2:0]  stay;
  logic        probing;
  logic [3:0]  dwell;
  logic        disturbed;
  logic        window_used;
  logic        wrap_pending;
  logic        wrap_up;
  logic        hit_pending;

  // window budget in core cycles
  logic [7:0] spent;
  logic [6:0] probe_reach;
  logic [6:0] walk_budget;
  logic [6:0] shift_budget;
  logic       wrap_allowed;
  logic [6:0] wrap_destination;
  logic       deliver;
  logic [6:0] window_reach;
  logic [6:0] width_reach;

  // The budgets of a training window follow TRAIN_LEN alone, so they come
  // from a table in block RAM. Every frame that starts in the window is a
  // training frame, so the first frame after it starts at least
  // 34 * ceil((8 * TRAIN_LEN - 33) / 34) bits after the first training
  // frame and is decoded that many bits, less a cycle, after the action
  // starts (first). The frame that ends a disturbance is decoded up to 9
  // cycles after the action, so an action of first - 12 cycles ends the
  // disturbance before that frame, which counts in the lock blocks. That
  // window gives a walk budget of half its last 4 cycles and a probe reach
  // of a quarter of what its dwell leaves. The payload of the first frame
  // after the window is descrambled with bits sampled up to 27 cycles
  // before its decode, and a probe is back inside the eye 24 cycles after
  // twice its reach, which holds the reach to (first - 50) / 2. The reach
  // is held to 17 taps, less than the hold of 33 taps, so that a probe
  // from the hold towards the range end keeps its reach. A slip
  // walks from the default tap, which can lie in an edge, so it is made
  // only from TRAIN_LEN 44 on. The shift budget is the walk budget less a
  // margin for the late sample of the cycles spent.
  function automatic logic [20:0] budget_entry(input int length);
    int         frames;
    int         first;
    int         window;
    logic [6:0] walk;
    logic [6:0] shift;
    logic [5:0] reach;
    frames = 8 * length <= 33 ? 0 : (8 * length - 33 + 33) / 34;
    first  = 34 * frames / 4 - 1;
    window = first - 12;
    walk   = window <= 4 ? 7'd0 : 7'((window - 4) / 2);
    shift  = walk <= 7'(SHIFT_MARGIN) ? 7'd0 : walk - 7'(SHIFT_MARGIN);
    reach  = window < DWELL_CYCLES ? 6'd0 : 6'((window - DWELL_CYCLES) / 4);
    if ((first - 50) / 2 < int'(reach))
      reach = first < 50 ? 6'd0 : 6'((first - 50) / 2);
    if (int'(reach) > REACH_LIMIT)
      reach = 6'(REACH_LIMIT);
    return {shift, walk, reach, length >= WRAP_LENGTH};
  endfunction

  (* rom_style = "block" *)
  logic [20:0] budget_table [128];
  logic [20:0] budget_read;
  logic [20:0] budget_word;

  initial
    for (int i = 0; i < 128; i++)
      budget_table[i] = budget_entry(i);

  // registered once more, away from the slow block RAM output
  always_ff @(posedge clk) begin
    budget_read <= budget_table[train_len];
    budget_word <= budget_read;
  end

  assign shift_budget = budget_word[20:14];
  assign walk_budget  = budget_word[13:7];
  assign window_reach = {1'b0, budget_word[6:1]};
  assign wrap_allowed = budget_word[0];

  // reach allowed by the eye
  assign width_reach = 7'(ripple_sum(10'(half_width), -10'(PROBE_GUARD), 1'b0));

  // a probe is made only with a reach of 2 or more
  always_ff @(posedge clk)
    probe_reach <= 7'(choose(ripple_below(10'(half_width), 10'(PROBE_GUARD)), '0,
                             ripple_below(10'(width_reach), 10'(window_reach)) ? 10'(width_reach)
                                                                               : 10'(window_reach)));

  // The scan limit is edge_low + 124 held at the last tap, one bit less a
  // tap above the low edge. It lies between 124 and 127 and needs no sum.
  assign scan_limit = {5'b11111, edge_low[1:0] | {2{edge_low[6:2] != 0}}};

  // One adder moves the tap for the action of a training window, in every
  // case by a signed step, over three registered stages. A wrap walks from
  // the default tap towards its destination and a return from goal towards
  // target, both by at most the walk budget, and a probe moves from goal by
  // the probe reach. A training action needs the mover idle, so the tap
  // equals goal, and goal, target, the wrap destination and the budgets
  // have been still for far longer than those three cycles.
  logic [6:0] walk_from;
  logic [6:0] walk_towards;
  logic       walk_needed;
  logic       walk_up;
  logic       step_up;
  logic       step_return;
  logic [7:0] stepped;
  logic [6:0] step_target;
  logic       passes_target;
  logic [6:0] action_goal;
  logic [9:0] tap_offset;
  logic [7:0] tap_moved;
  logic       edge_by_half;
  logic [7:0] edge_moved;
  logic [6:0] scan_centre;
  logic [6:0] scan_step;
  logic [6:0] eye_span;
  logic [6:0] eye_half;

  always_ff @(posedge clk) begin
    logic [6:0] from;
    logic [6:0] towards;
    logic [6:0] size;
    from         = wrap_pending ? 7'(DELAY_DEFAULT) : goal;
    towards      = wrap_pending ? wrap_destination : target;
    walk_from    <= from;
    walk_towards <= towards;
    walk_needed  <= target != goal || wrap_pending;
    walk_up      <= wrap_pending ? !ripple_below(10'(wrap_destination), 10'(DELAY_DEFAULT + 1))
                  : target != goal ? ripple_below(10'(goal), 10'(target)) : probe_high;

    size         = walk_needed ? walk_budget : probe_reach;
    step_up      <= walk_up;
    step_return  <= walk_needed;
    step_target  <= walk_towards;
    stepped      <= 8'(ripple_sum(10'(walk_from), walk_up ? 10'(size) : ~10'(size), !walk_up));

    action_goal  <= step_return ? (passes_target ? step_target : stepped[6:0])
                  : stepped[7] ? (step_up ? 7'(TAP_LAST) : 7'd0) : stepped[6:0];
  end

  // The eye centre measured by a failed probe lies half the eye width from
  // the edge, away from the probed side. The error is seen up to a frame
  // and three cycles after its bit, so the tap of the first error is taken
  // to lie 6 taps past the edge. A centre outside the delay range is taken
  // one bit away, and the return heads for the range end meanwhile. A
  // centre inside is held hold_low taps from the range ends, a half width
  // of HOLD_HALF less the probe reach and 6 taps. The return of the probe goes on
  // towards the centre by what the shift budget leaves. The shift waits
  // for the five stages that follow the error (edge_age).
  logic [6:0] edge_reach;
  logic [9:0] measured;
  logic       beyond_range;
  logic [7:0] hold_sum;
  logic [6:0] hold_low;
  logic [6:0] measured_tap;
  logic [6:0] alias_tap;
  logic [6:0] hold_high;
  logic [7:0] lag;
  logic [7:0] budget_left;
  logic [6:0] shift_step;
  logic [6:0] shift_goal;

  // 127 - hold_low, inverted on its own 7 bits before any widening
  assign hold_high = ~hold_low;

  always_ff @(posedge clk) begin
    edge_reach   <= 7'(ripple_sum(10'(half_width), 10'(EDGE_LAG), 1'b0));
    measured     <= ripple_sum(10'(edge_tap), probe_high ? ~10'(edge_reach) : 10'(edge_reach), probe_high);

    beyond_range <= measured[9] || measured[8:7] != 0;
    // A probe from the hold fails once the centre lies 0 to 12 taps past
    // the range end, for eyes of 300 ps of jitter down to none.
    hold_sum     <= 8'(ripple_sum(ripple_sum(10'(HOLD_HALF), ~10'(probe_reach), 1'b1),
                                  -10'(WRAP_LEAD), 1'b0));
    hold_low     <= hold_sum[7] ? 7'd0 : hold_sum[6:0];
    measured_tap <= measured[9] ? 7'd0 : measured[8:7] != 0 ? 7'(TAP_LAST)
                  : ripple_below(10'(measured[6:0]), 10'(hold_low)) ? hold_low
                  : ripple_below(10'(hold_high), 10'(measured[6:0])) ? hold_high
                  : measured[6:0];
    // The budget left lies in -63 to 127 and the lag in -127 to 127, so
    // eight bits hold each with its sign.
    budget_left  <= 8'(ripple_sum(10'(shift_budget), ~10'(spent[7:1]), 1'b1));

    // target - measured_tap for a high probe, as (127 - m) - (127 - t)
    lag          <= 8'(ripple_sum(10'(measured_tap ^ {7{probe_high}}), ~10'(target ^ {7{probe_high}}), 1'b1));
    shift_step   <= lag[7] || budget_left[7] ? 7'd0
                  : ripple_below(10'(lag[6:0]), 10'(budget_left[6:0])) ? lag[6:0] : budget_left[6:0];
    shift_goal   <= 7'(ripple_sum(10'(target), probe_high ? ~10'(shift_step) : 10'(shift_step),
                                  probe_high));
  end

  // A centre beyond the range is measured within 69 taps of its end, so its
  // alias one bit away lies at tap 3 to 124 and is taken modulo 128, where
  // 125 taps are 3 less than 128.
  assign alias_tap = 7'(ripple_sum(10'(measured[6:0]), measured[9] ? -10'd3 : 10'd3, 1'b0));

  // The slip destination is held as a measured centre is.
  function automatic logic [6:0] held(input logic [6:0] value, input logic [6:0] low);
    logic [6:0] high;
    high = ~low;
    return ripple_below(10'(value), 10'(low)) ? low
         : ripple_below(10'(high), 10'(value)) ? high : value;
  endfunction

  logic [6:0] held_alias;

  assign held_alias = held(alias_tap, hold_low);

  always_comb begin
    // one compare serves both ways, the operands inverted going down
    passes_target = !ripple_below(10'(stepped ^ {8{!step_up}}), 10'({1'b0, step_target} ^ {8{!step_up}}))
                    || (!step_up && stepped[7]);

    // link-up scan sums, one on the tap and one on the low edge
    case (state)
      HUNT:      tap_offset = ripple_below(10'(tap), 10'(HALF_BIT)) ? 10'(HALF_BIT) : -10'(HALF_BIT);
      SCAN_DOWN: tap_offset = -10'(SCAN_STEP);
      default:   tap_offset = floor_reached && !header_valid ? -10'(HALF_BIT) : 10'(SCAN_STEP);
    endcase
    tap_moved     = 8'(ripple_sum(10'(tap), tap_offset, 1'b0));

    // Only the up-scan can step past the scan limit. The hunt steps stay
    // within 62 taps of the middle and the down-scan below the tap.
    scan_step     = ripple_below(10'(scan_limit), 10'(tap_moved)) ? scan_limit : tap_moved[6:0];

    edge_by_half  = !floor_reached && header_valid && tap == 7'(TAP_LAST);
    // two sums in series, so both in carry chains for speed
    eye_span      = tap - edge_low;
    eye_half      = eye_span >> 1;
    edge_moved    = {1'b0, edge_low} + {1'b0, edge_by_half ? 7'(HALF_BIT) : eye_half};

    // An eye cut off at tap 0 or at the last tap is centred half a bit from
    // its one edge, held inside the delay range by the sign or carry of the sum.
    scan_centre = floor_reached && !header_valid ? tap_moved[6:0] & {7{!tap_moved[7]}}
                : edge_moved[6:0] | {7{edge_by_half && edge_moved[7]}};

    // A training frame cut one bit off by a delay load or slip can look
    // like a hit, so no frame marked by one is delivered.
    deliver = decoded_strobe && state == LOCKED && is_hit && action == ACTION_NONE && !decoded_touched;
  end

  // ==========================================================================
  // Frame events
  // ==========================================================================
  logic in_lock;
  logic hunt_slip;
  logic hunt_failure;
  logic centre_failed;
  logic rehunt;
  logic lock_gained;
  logic header_error;
  logic lock_lost;
  logic wrap_taken;
  logic clean_other;
  logic prior_clean;
  logic window_open;

  // The window budget counts from the window's first training frame, so an
  // action starts only on a training frame that follows a good hit or idle
  // frame. A window whose first training frames fail their CRC makes no
  // action. A frame marked by a load or slip can read as any kind, so it
  // neither opens nor closes a window.
  assign clean_other = header_valid && !decoded_touched
                       && (is_hit || (is_control && crc_match && control_type == 4'd0));

  always_ff @(posedge clk) begin
    if (reset)
      prior_clean <= 1'b0;
    else if (decoded_strobe)
      prior_clean <= clean_other;
  end

  assign window_open  = decoded_strobe && state == LOCKED && is_training && !window_used && !disturbed
                        && action == ACTION_NONE && mover_idle && prior_clean;

  // A single line error can turn a training frame into a good idle frame
  // two frames later, through the scrambler, so a window is closed again
  // only after 2 * TRAIN_LEN cycles, not by the next frame of another kind.
  logic [7:0] window_timer;

  always_ff @(posedge clk) begin
    if (reset)
      window_timer <= '0;
    else if (window_open)
      window_timer <= {train_len, 1'b0};
    else if (window_timer != 0)
      window_timer <= 8'(ripple_sum(10'(window_timer), 10'h3FF, 1'b0));
  end

  assign in_lock      = decoded_strobe && state == LOCKED && !disturbed;
  assign hunt_slip    = decoded_strobe && state == HUNT && !header_valid;
  // the hunt tap rests at 64 or 2, so bit 6 tells them apart
  assign hunt_failure = hunt_slip && mover_idle && (framed || !tap[6]);
  assign centre_failed = decoded_strobe && state == CENTRE && settle == 0 && !header_valid;
  assign lock_gained  = decoded_strobe && state == CENTRE && settle == 0 && header_valid
                        && good_run == 7'(LOCK_RUN - 1);
  assign header_error = in_lock && !header_valid;
  assign lock_lost    = header_error && block_errors == 4'(LOSS_ERRORS - 1);
  assign rehunt       = lock_lost || centre_failed;
  assign wrap_taken   = window_open && wrap_pending && wrap_allowed;

  always_ff @(posedge clk) begin
    if (reset) begin
      events       <= '0;
      slip_later   <= 1'b0;
      slip_earlier <= 1'b0;
      load_request <= 1'b0;
    end else begin
      events[COUNT_LOCK_LOSS] <= lock_lost;
      events[COUNT_HEADER]    <= header_error;
      events[COUNT_CRC]       <= in_lock && is_control && crc_armed && !crc_match;
      events[COUNT_SLIPS]     <= wrap_taken;
      events[COUNT_ABSENT]    <= 1'b0;
      events[COUNT_TRAINING]  <= decoded_strobe && state == LOCKED && is_training;
      events[COUNT_LOCKS]     <= lock_gained;
      events[COUNT_TYPE]      <= in_lock && is_control && !ripple_below(10'(control_type), 10'd2);
      slip_later              <= hunt_slip || (wrap_taken && wrap_up);
      slip_earlier            <= wrap_taken && !wrap_up;
      load_request            <= wrap_taken;
    end
  end

  // ==========================================================================
  // Goal and target
  // ==========================================================================
  // The actions of a training window run in LOCKED alone and start only
  // with no action running, so no two of these loads meet.
  logic       window_start;
  logic       probe_back;
  logic       centre_shift;
  logic       down_end;
  logic       up_end;
  logic       narrow_eye;
  logic       narrow_end;
  logic       centre_end;
  logic [6:0] hunt_other;
  logic       scan_move;
  logic       window_goal;
  logic       hunt_end;
  logic       verdict_move;
  logic [6:0] goal_next;
  logic [6:0] target_next;
  logic [6:0] cut_limit;
  logic       cut_low;
  logic       cut_high;
  logic [6:0] link_held;
  logic [6:0] link_centre;
  logic [2:0] link_stage;
  logic       link_apply;

  assign link_apply = link_stage[2];

  always_comb begin
    window_start = window_open;
    probe_back   = (action == ACTION_PROBE_OUT && probe_failed)
                   || (action == ACTION_PROBE_DWELL && (dwell == 0 || probe_failed));
    centre_shift = action == ACTION_RETURN && mover_idle && probing && probe_failed && !shifted
                   && edge_age == 3'd7 && shift_step != 0;
    down_end     = decoded_strobe && state == SCAN_DOWN
                   && (!header_valid || (mover_idle && ripple_below(10'(tap), 10'(SCAN_STEP))));
    up_end       = decoded_strobe && state == SCAN_UP && settle == 0
                   && (!header_valid || (mover_idle && !ripple_below(10'(tap), 10'(scan_limit))));
    narrow_end   = up_end && narrow_eye && !header_valid;
    centre_end   = up_end && !narrow_end;
    scan_move    = (hunt_failure && hunt_failures == 6'(HUNT_LIMIT))
                   || (decoded_strobe && state == SCAN_DOWN && !down_end && mover_idle)
                   || (decoded_strobe && state == SCAN_UP && settle == 0 && !up_end && mover_idle);
    window_goal  = window_start && (wrap_pending ? wrap_allowed
                                    : target != tap || !ripple_below(10'(probe_reach), 10'(PROBE_MINIMUM)));
    hunt_end     = decoded_strobe && state == HUNT && header_valid && mover_idle
                   && !ripple_below(10'(good_run), 10'(SCAN_RUN - 1));
    verdict_move = decoded_strobe && state == LOCKED && disturbed && action == ACTION_NONE && mover_idle
                   && !load_request && probing && probe_failed;

    goal_next    = ({7{probe_back || down_end}} & target) | ({7{centre_shift}} & shift_goal)
                   | ({7{scan_move}} & scan_step) | ({7{centre_end}} & scan_centre) | ({7{link_apply}} & link_centre)
                   | ({7{narrow_end}} & hunt_other)
                   | ({7{window_goal}} & action_goal) | ({7{rehunt}} & DELAY_DEFAULT[6:0]);
    target_next  = ({7{hunt_end}} & tap) | ({7{centre_end}} & scan_centre) | ({7{link_apply}} & link_centre)
                   | ({7{narrow_end}} & hunt_other)
                   | ({7{verdict_move}} & measured_tap) | ({7{wrap_taken}} & wrap_destination);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      goal   <= DELAY_DEFAULT[6:0];
      target <= DELAY_DEFAULT[6:0];
    end else begin
      if (probe_back || down_end || centre_shift || scan_move || up_end || link_apply || window_goal || rehunt)
        goal <= goal_next;
      if (hunt_end || up_end || link_apply || verdict_move || wrap_taken)
        target <= target_next;
    end
  end

  // An up-scan that ends on an edge less than a quarter bit above the low
  // edge found a sliver of jitter at a bit edge, so the hunt goes on half a
  // bit away, from the other hunt tap. The target holds the hunt tap
  // through both scans.
  always_ff @(posedge clk) begin
    narrow_eye <= !floor_reached && ripple_below(10'(eye_span), 10'(NARROW_EYE));
    hunt_other <= target[6] ? 7'(DELAY_DEFAULT - HALF_BIT) : 7'(DELAY_DEFAULT);
  end

  // A link-up centre next to a range end is held the longest probe reach
  // and 3 taps from it, so that the probe towards that end sees an edge
  // that enters the range. The hold does not follow TRAIN_LEN, because a
  // link can lock before the length of its later windows is written. The
  // centre comes no closer than CUT_GUARD to the one edge the scan found,
  // which for an eye cut off at tap 0 is the tap where the up-scan ends.
  // The scan centre goes to target at the end of the up-scan, and the held
  // centre replaces it over three registered stages, long before the
  // settle frames of the walk there have passed.
  always_ff @(posedge clk) begin
    if (reset) begin
      link_stage <= '0;
    end else begin
      link_stage <= {link_stage[1:0], centre_end};
    end
    if (up_end) begin
      cut_limit <= floor_reached ? 7'(ripple_sum(10'(tap), -10'(CUT_GUARD), 1'b0))
                                 : 7'(ripple_sum(10'(edge_low), 10'(CUT_GUARD), 1'b0));
      cut_low   <= floor_reached && !header_valid;
      cut_high  <= edge_by_half;
    end
    link_held   <= held(target, 7'(LINK_HOLD));
    link_centre <= cut_low && ripple_below(10'(cut_limit), 10'(link_held))
                     ? (ripple_below(10'(cut_limit), 10'(target)) ? target : cut_limit)
                 : cut_high && ripple_below(10'(link_held), 10'(cut_limit))
                     ? (ripple_below(10'(target), 10'(cut_limit)) ? target : cut_limit)
                 : link_held;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state               <= HUNT;
      action              <= ACTION_NONE;
      good_run            <= '0;
      hunt_failures       <= '0;
      framed              <= 1'b0;
      edge_low            <= '0;
      floor_reached       <= 1'b0;
      half_width          <= 7'd40;
      settle              <= '0;
      block_frames        <= '0;
      block_errors        <= '0;
      probe_high          <= 1'b0;
      probe_failed        <= 1'b0;
      shifted             <= 1'b0;
      stay                <= '0;
      spent               <= '0;
      probing             <= 1'b0;
      dwell               <= '0;
      disturbed           <= 1'b0;
      window_used         <= 1'b0;
      wrap_pending        <= 1'b0;
      wrap_up             <= 1'b0;
      wrap_destination    <= DELAY_DEFAULT[6:0];
      edge_tap            <= DELAY_DEFAULT[6:0];
      turn_tap            <= DELAY_DEFAULT[6:0];
      edge_age            <= '0;
      crc_running         <= 16'hFFFF;
      crc_nibble          <= '0;
      crc_busy            <= 1'b0;
      crc_armed           <= 1'b0;
      locked              <= 1'b0;
      range_alarm         <= 1'b0;
      hit_pending         <= 1'b0;
    end else begin
      // Probe motion. A probe that has failed turns back at once, which
      // leaves time in the window to move the centre on the return.
      spent <= 8'(choose(action == ACTION_NONE, '0,
                         spent == 8'd255 ? 10'(spent) : ripple_sum(10'(spent), 10'd1, 1'b0)));
      if (edge_age != 3'd7)
        edge_age <= 3'(ripple_sum(10'(edge_age), 10'd1, 1'b0));
      if (probe_back)
        turn_tap <= tap;
      case (action)
        ACTION_PROBE_OUT:
          if (probe_failed) begin
            action <= ACTION_RETURN;
          end else if (mover_idle) begin
            action <= ACTION_PROBE_DWELL;
            dwell  <= 4'(DWELL_CYCLES);
          end
        ACTION_PROBE_DWELL:
          if (dwell == 0 || probe_failed) begin
            action <= ACTION_RETURN;
          end else begin
            dwell <= 4'(ripple_sum(10'(dwell), 10'h3FF, 1'b0));
          end
        ACTION_RETURN:
          if (mover_idle) begin
            // failed probe, on towards the measured centre
            if (centre_shift) begin
              shifted <= 1'b1;
            end else begin
              action <= ACTION_NONE;
            end
          end
        default: ;
      endcase

      hit_pending <= deliver;

      // Running CRC over hit payloads, a nibble a cycle. Frames come at
      // least 8 cycles apart, so the payload stays in place and crc_nibble
      // is back at 0 when the next frame arrives. A control frame restarts
      // the CRC.
      if (crc_busy || (decoded_strobe && header_valid)) begin
        crc_running <= decoded_strobe && is_control ? 16'hFFFF
                       : crc16_nibble(crc_running, decoded_payload[{~crc_nibble, 2'b00} +: 4]);
        if (!(decoded_strobe && is_control))
          crc_nibble <= 3'(ripple_sum(10'(crc_nibble), 10'd1, 1'b0));
        crc_busy <= !(decoded_strobe && is_control) && crc_nibble != 3'd7;
      end

      if (decoded_strobe) begin

        case (state)
          // ------------------------------------------------------------------
          HUNT: begin
            if (header_valid) begin
              // The hunt ends at 16 good frames with the delay at rest, and
              // a walk in the hunt lasts at most 17 frames, so the count
              // never wraps.
              good_run <= 7'(ripple_sum(10'(good_run), 10'd1, 1'b0));
              framed   <= !hunt_end;
              if (hunt_end)
                state <= SCAN_DOWN;
            end else begin
              good_run <= '0;
              if (hunt_failure) begin
                hunt_failures <= 6'(ripple_sum(10'(hunt_failures), 10'd1, 1'b0));
                if (hunt_failures == 6'(HUNT_LIMIT)) begin
                  hunt_failures <= '0;
                  framed        <= 1'b0;
                end
              end
            end
          end
          // ------------------------------------------------------------------
          SCAN_DOWN: begin
            if (down_end) begin
              edge_low      <= tap;
              floor_reached <= header_valid;
              settle        <= 2'(SETTLE_FRAMES);
              state         <= SCAN_UP;
            end
          end
          // ------------------------------------------------------------------
          SCAN_UP: begin
            if (settle != 0) begin
              // the walk back to the hunt tap recrosses any edge found below
              if (mover_idle)
                settle <= settle - 2'd1;
            end else if (narrow_end) begin
              good_run      <= '0;
              hunt_failures <= '0;
              framed        <= 1'b0;
              state         <= HUNT;
            end else if (up_end) begin
              // An end of the delay range is no eye edge.
              half_width <= (floor_reached && !header_valid) || edge_by_half ? 7'(PROBE_HALF) : eye_half;
              settle     <= 2'(SETTLE_FRAMES);
              state      <= CENTRE;
            end
          end
          // ------------------------------------------------------------------
          CENTRE: begin
            if (settle != 0) begin
              // the walk to the centre recrosses any edge found above
              good_run <= '0;
              if (mover_idle)
                settle <= settle - 2'd1;
            end else if (!header_valid) begin
              good_run      <= '0;
              hunt_failures <= '0;
              state         <= HUNT;
            end else begin
              good_run <= 7'(ripple_sum(10'(good_run), 10'd1, 1'b0));
              if (good_run == 7'(LOCK_RUN - 1)) begin
                state        <= LOCKED;
                locked       <= 1'b1;
                // The first probe goes to the side of an edge the scan
                // found, the upper one for an eye cut off at tap 0, and the
                // sides alternate from there.
                probe_high   <= floor_reached;
                stay         <= '0;
                block_frames <= '0;
                block_errors <= '0;
                crc_armed    <= 1'b0;
                window_used  <= 1'b0;
                wrap_pending <= 1'b0;
              end
            end
          end
          // ------------------------------------------------------------------
          LOCKED: begin
            if (disturbed) begin
              // The probe or wrap made these errors on purpose. A tap in the
              // next eye reads every frame one bit off, and such a frame can
              // carry a valid hit or idle header, so while the tap is away
              // only a training frame counts as good. The tap of the first
              // error places the eye edge.
              // An error in a field that the frame check does not cover
              // shows only when the scrambler carries it into a checked bit,
              // up to 58 bits later, so a first error seen on the return is
              // placed at the tap where the probe turned.
              if (action != ACTION_NONE && !is_training) begin
                probe_failed <= 1'b1;
                if (!probe_failed) begin
                  edge_tap <= action == ACTION_RETURN ? turn_tap : tap;
                  edge_age <= '0;
                end
              end
              crc_armed <= 1'b0;
            end else begin
              block_frames <= 6'(ripple_sum(10'(block_frames), 10'd1, 1'b0));
              if (block_frames == 6'd63)
                block_errors <= '0;
              if (!header_valid) begin
                // Every action runs inside a disturbance, so action and
                // disturbed are idle when the lock is lost and need no clear.
                if (lock_lost) begin
                  state         <= HUNT;
                  locked        <= 1'b0;
                  good_run      <= '0;
                  hunt_failures <= '0;
                end else if (block_frames != 6'd63) begin
                  block_errors <= 4'(ripple_sum(10'(block_errors), 10'd1, 1'b0));
                end
              end else if (is_control) begin
                crc_armed <= 1'b1;
              end
            end

            // training window and its single action
            if (is_training) begin
              if (window_open) begin
                window_used <= 1'b1;
                if (wrap_pending) begin
                  if (wrap_allowed) begin
                    disturbed    <= 1'b1;
                    action       <= ACTION_RETURN;
                    wrap_pending <= 1'b0;
                  end else begin
                    range_alarm <= 1'b1;
                  end
                end else if (target != tap) begin
                  disturbed <= 1'b1;
                  action    <= ACTION_RETURN;
                end else if (!ripple_below(10'(probe_reach), 10'(PROBE_MINIMUM))) begin
                  disturbed    <= 1'b1;
                  probe_failed <= 1'b0;
                  probing      <= 1'b1;
                  action       <= ACTION_PROBE_OUT;
                end
              end
            end else if (!disturbed && clean_other && window_timer == 0) begin
              window_used <= 1'b0;
            end

            // end of a disturbance and the probe verdict
            if (disturbed && action == ACTION_NONE && mover_idle && !load_request) begin
              disturbed    <= 1'b0;
              probing      <= 1'b0;
              shifted      <= 1'b0;
              // the CRC restarts on this frame, which covers the hits after
              // the window
              crc_armed    <= is_control && header_valid && !decoded_touched;
              if (probing && probe_failed) begin
                // probe the same side in the next 3 windows, few enough that
                // a drift that reverses is met on the other side in time
                stay <= 3'(STAY_WINDOWS);
                // The slip lands held as far from the range end as a
                // measured centre, so both probes keep their reach.
                if (beyond_range) begin
                  wrap_pending     <= 1'b1;
                  wrap_up          <= measured[9];
                  wrap_destination <= held_alias;
                end
              end else if (probing) begin
                if (stay != 0)
                  stay <= 3'(ripple_sum(10'(stay), 10'h3FF, 1'b0));
                else
                  probe_high <= !probe_high;
              end
            end
          end
          default: state <= HUNT;
        endcase

      end

    end
  end

  // ==========================================================================
  // Fixed delay to cycle 12
  // ==========================================================================
  // Frames end at least 8 cycles apart, so one holding register suffices.
  logic [31:0] hold_word;
  logic [2:0]  hold_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_word  <= '0;
      hold_count <= '0;
      hit_valid  <= 1'b0;
      hit_word   <= '0;
    end else begin
      hit_valid <= !hit_pending && hold_count == 3'd1;
      if (hit_pending) begin
        hold_word  <= decoded_payload;
        hold_count <= 3'(HOLD_CYCLES);
      end else if (hold_count != 0) begin
        hold_count <= 3'(ripple_sum(10'(hold_count), 10'h3FF, 1'b0));
        if (hold_count == 3'd1)
          hit_word <= hold_word;
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  // The eight 32-bit counters share one block RAM and one incrementer.
  // Events wait as pending bits and are added lowest number first, one
  // every two cycles, as a read and then a write of the incremented value.
  // A counter sees at most one event per frame of 8 cycles and a frame
  // makes at most three, so no event is lost. The read port serves the
  // counter read in every cycle without an addition, and count_value
  // follows one cycle later. A read in a write cycle is never used, so
  // the collision of the two ports is left undefined. A reset or a
  // counter clear drops the waiting events and marks every counter zeroed.
  // A zeroed counter reads as zero and its next addition writes one, so
  // the events of the clear cycle and after it are added at once and none
  // waits for the clear.
  (* ram_style = "block", no_rw_check *)
  logic [31:0] counter_memory [8];
  logic [7:0]  pending;
  logic [7:0]  arriving;
  logic [7:0]  zeroed;
  logic        adding;
  logic        incrementing;
  logic        selected;
  logic [2:0]  add_index;
  logic [2:0]  increment_index;
  logic [2:0]  read_index;
  logic [31:0] read_value;

  always_comb begin
    arriving = events;
    arriving[COUNT_ABSENT] = absent_tube;
    adding    = pending != 0 && !incrementing;
    add_index = '0;
    for (int i = 7; i >= 0; i--)
      if (pending[i]) add_index = 3'(i);
    read_index = adding ? add_index : count_select;
  end

  // zeroed counters through the read register reset
  always_ff @(posedge clk) begin
    if (reset || counter_clear || zeroed[read_index])
      read_value <= '0;
    else
      read_value <= counter_memory[read_index];
  end

  always_ff @(posedge clk) begin
    if (incrementing)
      counter_memory[increment_index] <= read_value + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending         <= '0;
      zeroed          <= '1;
      incrementing    <= 1'b0;
      selected        <= 1'b0;
      increment_index <= '0;
      count_value     <= '0;
    end else begin
      pending         <= (pending & ~(adding ? 8'd1 << add_index : 8'd0) & ~{8{counter_clear}})
                         | arriving;
      incrementing    <= adding && !counter_clear;
      selected        <= !adding && !incrementing && !counter_clear;
      increment_index <= add_index;
      // an addition in the clear cycle carries an event from before it
      if (counter_clear)
        zeroed <= '1;
      else if (incrementing)
        zeroed[increment_index] <= 1'b0;
      if (counter_clear)
        count_value <= '0;
      else if (selected)
        count_value <= read_value;
    end
  end

endmodule
