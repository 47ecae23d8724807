// ============================================================================
// sf_framer.sv
// Output frames, fixed-latency crossing and lane serializers
// ============================================================================

module sf_framer
  import sf_pkg::*;
(
  // core domain
  input  logic                                          core_clk,
  input  logic                                          core_reset,
  input  logic [1:0]                                    bx_count_low,
  input  logic                                          bx_phase,
  input  logic                                          frame_valid,
  input  logic                                          frame_processed,
  input  logic [7:0]                                    frame_tag,
  input  logic [1:0]                                    frame_thread,
  input  segment_t [NUM_STATIONS-1:0][NUM_THREADS-1:0]  segment,
  output logic [OUT_FRAME_BITS-9:0]                     frame_body,

  // output domain
  input  logic                                          out_sclk,
  input  logic                                          out_eclk,
  input  logic                                          out_ref,
  input  logic                                          out_reset,
  input  logic                                          clock_reset,
  input  logic                                          marker_edge,
  input  logic [2:0]                                    marker_delay,
  output logic [NUM_LANES_OUT-1:0]                      seg_out,
  output logic                                          seg_clk,

  // status, output domain
  output logic                                          out_locked,
  output logic [1:0]                                    marker_quarter,
  output logic                                          phase_alarm,
  output logic [15:0]                                   realign_count
);

  localparam int BODY_BITS = OUT_FRAME_BITS - 8;

  // ==========================================================================
  // Core domain
  // ==========================================================================
  // The body is formed in phase 1 of the output crossing, because the odd
  // threads' results arrive only then, and the frame with its CRC is written
  // to the store slot of its crossing in the same cycle.
  logic [BODY_BITS-1:0]      body;
  logic [OUT_FRAME_BITS-1:0] frame_store [4];
  logic                      marker;
  logic [7:0]                body_crc;

  // The CRC is linear with a zero start, so each of its bits is the parity of
  // a fixed set of body bits. The sets are worked out here, which gives a
  // balanced XOR tree instead of a chain of 76 steps. The masks are one flat
  // vector, because Icarus cannot evaluate a packed array constant.
  typedef logic [8*BODY_BITS-1:0] crc_masks_t;

  function automatic crc_masks_t crc_masks();
    crc_masks_t masks;
    logic [7:0] crc;
    masks = '0;
    for (int i = 0; i < BODY_BITS; i++) begin
      crc = '0;
      for (int j = BODY_BITS - 1; j >= 0; j--)
        crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ (j == i)) ? 8'h07 : 8'h00);
      for (int b = 0; b < 8; b++)
        masks[BODY_BITS * b + i] = crc[b];
    end
    return masks;
  endfunction

  localparam crc_masks_t CRC_MASKS = crc_masks();

  always_comb begin
    segment_t [NUM_THREADS-1:0] station_segment;
    body                   = '0;
    body[BODY_BITS-1]      = frame_valid;
    body[BODY_BITS-2]      = frame_processed;
    body[BODY_BITS-3 -: 8] = frame_tag;
    for (int s = 0; s < NUM_STATIONS; s++) begin
      station_segment = segment[s];
      if (frame_processed)
        body[BODY_BITS-11-SEGMENT_BITS*s -: SEGMENT_BITS] = station_segment[frame_thread];
    end
  end

  always_comb
    for (int b = 0; b < 8; b++)
      body_crc[b] = ^(body & CRC_MASKS[BODY_BITS * b +: BODY_BITS]);

  assign frame_body = body;

  always_ff @(posedge core_clk) begin
    if (bx_phase)
      frame_store[bx_count_low] <= {body, body_crc};
  end

  // Crossing marker, bit 1 of the count, changes with the count. It is
  // cleared only after four cycles of reset, when the output side already
  // sees the reset, so the clearing edge is never taken for a crossing.
  logic [3:0] reset_history;

  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[2:0], core_reset};
    if (&reset_history)
      marker <= 1'b0;
    else if (bx_phase && !core_reset)
      marker <= bx_count_low[1] ^ bx_count_low[0];
  end

  // ==========================================================================
  // Marker samplers
  // ==========================================================================
  // out_ref is the 120 MHz reference at 270 degrees of out_sclk, so the four
  // samplers below take the marker at 0, 1/4, 1/2 and 3/4 of an out_sclk
  // cycle. Each transition of the marker is placed in one quarter.
  (* keep *) logic sample_rise, sample_fall, sample_ref_rise, sample_ref_fall;

  always_ff @(posedge out_sclk) sample_rise     <= marker;
  always_ff @(negedge out_sclk) sample_fall     <= marker;
  always_ff @(posedge out_ref)  sample_ref_rise <= marker;
  always_ff @(negedge out_ref)  sample_ref_fall <= marker;

  logic [3:0] samples_meta, samples;
  logic       previous, reference, reference_last;

  always_ff @(posedge out_sclk) begin
    samples_meta   <= {sample_ref_rise, sample_fall, sample_ref_fall, sample_rise};
    samples        <= samples_meta;
    previous       <= samples[3];
    reference_last <= reference;
  end

  // ==========================================================================
  // Phase measurement
  // ==========================================================================
  // samples[0] is the earliest. The quarter is counted from the rising edge
  // of out_sclk, quarter 3 ending at the edge.
  logic       transition, thermometer;
  logic [1:0] quarter;

  always_comb begin
    transition  = samples != {4{previous}};
    thermometer = 1'b0;
    quarter     = '0;
    case (samples ^ {4{previous}})
      4'b1111: begin thermometer = 1'b1; quarter = 2'd3; end
      4'b1110: begin thermometer = 1'b1; quarter = 2'd0; end
      4'b1100: begin thermometer = 1'b1; quarter = 2'd1; end
      4'b1000: begin thermometer = 1'b1; quarter = 2'd2; end
      default: ;
    endcase
  end

  // a rising reference needs the marker away from the rising edge
  logic quarter_allowed;
  assign quarter_allowed = marker_edge ? (quarter == 2'd3 || quarter == 2'd0)
                                       : (quarter == 2'd1 || quarter == 2'd2);

  // ==========================================================================
  // Output reset
  // ==========================================================================
  // The host's reset of the output domain reaches the gearbox only at the
  // end of the frame on the lanes, because a frame cut in its last third
  // still carries a whole clock pattern. A reset of the clock start acts at
  // once. The serializers follow two cycles later, once the last nibble has
  // left them.
  (* keep *) logic [1:0] reset_stages;
  logic                  frame_end, gearbox_reset;
  logic [1:0]            slot;
  logic                  sending;

  /* verilator lint_off PROCASSINIT */
  logic       lanes_reset      = 1'b1;
  logic [1:0] serializer_reset = 2'b11;
  /* verilator lint_on PROCASSINIT */

  assign frame_end     = !sending || slot == 2'd2;
  assign gearbox_reset = clock_reset || lanes_reset;

  always_ff @(posedge out_sclk) begin
    reset_stages     <= {reset_stages[0], out_reset};
    serializer_reset <= {serializer_reset[0], gearbox_reset};
    if (clock_reset || (reset_stages[1] && frame_end))
      lanes_reset <= 1'b1;
    else if (!reset_stages[1])
      lanes_reset <= 1'b0;
  end

  // ==========================================================================
  // Read delay
  // ==========================================================================
  // OUTPUT_DELAY comes from the core domain. A value is taken once two
  // samples agree, so the bits of one write never mix.
  (* keep *) logic [2:0] delay_meta, delay_sync;
  logic [2:0]            delay_last, delay;
  logic                  delay_update;

  always_ff @(posedge out_sclk) begin
    delay_meta <= marker_delay;
    delay_sync <= delay_meta;
    delay_last <= delay_sync;
    if (gearbox_reset || delay_update)
      delay <= delay_sync;
  end

  assign delay_update = delay_sync == delay_last && delay_sync != delay;

  // ==========================================================================
  // Output crossing counter
  // ==========================================================================
  // The rising reference taps the line one place earlier. Its sample of a
  // marker change in quarter 1, where the marker changes in simulation,
  // comes one cycle after the falling one, so each OUTPUT_DELAY keeps the
  // frame start it had with the falling edge.
  logic       event_now;
  logic [7:0] event_pipe, value_pipe;
  logic [8:0] event_line, value_line;
  logic [3:0] tap;
  logic       event_delayed, value_delayed;
  logic [1:0] label, slot_next, label_next;
  logic       core_idle, label_known, relock, misaligned;

  // while the core domain is in reset the lanes send idle frames with tag 0
  sf_sync_bit #(.RESET_VALUE(1'b1)) core_reset_sync (
    .clk      (out_sclk),
    .reset    (gearbox_reset),
    .data_in  (core_reset),
    .data_out (core_idle)
  );

  assign reference = marker_edge ? samples[2] : samples[0];
  assign event_now = reference != reference_last;

  always_ff @(posedge out_sclk) begin
    if (gearbox_reset) begin
      event_pipe <= '0;
      value_pipe <= '0;
    end else begin
      event_pipe <= {event_pipe[6:0], event_now};
      value_pipe <= {value_pipe[6:0], reference};
    end
  end

  assign event_line    = {event_pipe, event_now};
  assign value_line    = {value_pipe, reference};
  assign tap           = 4'(delay) + 4'(marker_edge);
  assign event_delayed = event_line[tap];
  assign value_delayed = value_line[tap];

  always_comb begin
    slot_next  = slot == 2'd2 ? 2'd0 : slot + 2'd1;
    label_next = slot == 2'd2 ? label + 2'd1 : label;
    misaligned = slot_next != '0 || (label_known && label_next != {value_delayed, 1'b0});
  end

  always_ff @(posedge out_sclk) begin
    if (gearbox_reset) begin
      slot           <= '0;
      label          <= '0;
      out_locked     <= 1'b0;
      label_known    <= 1'b0;
      relock         <= 1'b0;
      marker_quarter <= '0;
      phase_alarm    <= 1'b0;
      realign_count  <= '0;
    end else begin
      slot  <= slot_next;
      label <= label_next;
      if (core_idle)
        label_known <= 1'b0;

      // the marker cleared by a core reset is no crossing and is not measured
      if (transition && !core_idle) begin
        marker_quarter <= quarter;
        if (!thermometer || !quarter_allowed)
          phase_alarm <= 1'b1;
      end

      // A new delay or a marker off the count stops the frames at the next
      // frame boundary, and the following marker locks again, so the lanes
      // never jump inside a frame. The marker's new value gives bit 1 of the
      // crossing that began. The count restarts with a core reset, so only
      // the slot is checked on the first marker after one.
      if (relock && slot == 2'd2) begin
        relock     <= 1'b0;
        out_locked <= 1'b0;
      end else if (delay_update) begin
        relock <= 1'b1;
      end else if (event_delayed && !core_idle && !relock) begin
        if (out_locked && misaligned) begin
          relock        <= 1'b1;
          phase_alarm   <= 1'b1;
          realign_count <= realign_count + 16'd1;
        end else begin
          out_locked  <= 1'b1;
          label_known <= 1'b1;
          slot        <= '0;
          label       <= {value_delayed, 1'b0};
        end
      end
    end
  end

  // ==========================================================================
  // Gearbox
  // ==========================================================================
  // The frame_store slot of crossing X is written at the end of X and read in
  // the last cycle of output crossing X, well inside its stable window.
  logic [OUT_FRAME_BITS-1:0] frame;
  logic [3:0]                nibble [NUM_LANES_OUT + 1];

  // lanes stay idle until the first whole frame is loaded
  always_ff @(posedge out_sclk) begin
    if (gearbox_reset || !out_locked) begin
      frame   <= '0;
      sending <= 1'b0;
    end else if (slot == 2'd2) begin
      frame   <= label_known ? frame_store[label] : '0;
      sending <= 1'b1;
    end
  end

  always_ff @(posedge out_sclk) begin
    if (gearbox_reset || !out_locked || !sending) begin
      for (int k = 0; k <= NUM_LANES_OUT; k++)
        nibble[k] <= '0;
    end else begin
      for (int k = 0; k < NUM_LANES_OUT; k++)
        nibble[k] <= frame[OUT_FRAME_BITS-1-12*k-4*int'(slot) -: 4];
      case (slot)
        2'd0:    nibble[NUM_LANES_OUT] <= 4'b1111;
        2'd1:    nibble[NUM_LANES_OUT] <= 4'b1100;
        default: nibble[NUM_LANES_OUT] <= 4'b0000;
      endcase
    end
  end

  // ==========================================================================
  // Serializers, first bit on D0
  // ==========================================================================
  logic [NUM_LANES_OUT:0] lane;

  for (genvar k = 0; k <= NUM_LANES_OUT; k++) begin : g_lane
    ODDRX2F serializer (
      .SCLK (out_sclk),
      .ECLK (out_eclk),
      .RST  (clock_reset || serializer_reset[1]),
      .D0   (nibble[k][3]),
      .D1   (nibble[k][2]),
      .D2   (nibble[k][1]),
      .D3   (nibble[k][0]),
      .Q    (lane[k])
    );
  end

  assign seg_out = lane[NUM_LANES_OUT-1:0];
  assign seg_clk = lane[NUM_LANES_OUT];

endmodule
