// ============================================================================
// sf_config.sv
// Processing registers, run state and resynchronization offset
// ============================================================================

module sf_config
  import sf_pkg::*;
#(
  // reset values from the register file copy instead of the defaults
  parameter bit USE_COPY = 1'b0
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic [11:0]                   bx_count,
  input  logic                          bx_phase,

  // host port, core side of the register bridge
  input  logic                          host_request,
  input  logic                          host_write,
  input  logic [5:0]                    host_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   host_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          host_done,
  output logic                          host_error,
  output logic [31:0]                   host_read_data,

  // good resynchronization word of capture crossing A, phase 0 of A + 4
  input  logic                          resync,

  // replay start, offset of the recorded run shifted to the replay
  input  logic                          offset_load,
  input  logic [11:0]                   offset_value,

  // register file copy, static while the core domain is in reset
  input  logic                          copy_run,
  input  logic [5:0]                    copy_latency,
  input  logic [5:0]                    copy_window_offset,
  input  logic [5:0]                    copy_close_delay,
  input  logic [1:0]                    copy_max_remove,
  input  logic [11:0]                   copy_rs_delay,
  input  logic [NUM_LINKS-1:0][11:0]    copy_link_offset,
  input  logic [11:0]                   copy_train_start,
  input  logic [6:0]                    copy_train_len,
  input  logic [2:0]                    copy_sector_delay,
  input  logic [1:0]                    copy_output_delay,

  // registers
  output logic [5:0]                    latency,
  output logic [5:0]                    window_offset,
  output logic [5:0]                    close_delay,
  output logic [1:0]                    max_remove,
  output logic [11:0]                   rs_delay,
  output logic [NUM_LINKS-1:0][11:0]    link_offset,
  output logic [11:0]                   train_start,
  output logic [6:0]                    train_len,
  output logic [11:0]                   rs_offset,
  output logic [2:0]                    sector_delay,
  output logic [1:0]                    output_delay,

  // run state, one of the three is set
  output logic                          running,
  output logic                          draining,
  output logic                          configure
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  // word addresses of the register space, low 6 bits
  localparam logic [5:0] ADDRESS_STATE        = 6'h01;
  localparam logic [5:0] ADDRESS_LATENCY      = 6'h10;
  localparam logic [5:0] ADDRESS_WINDOW_OFS   = 6'h11;
  localparam logic [5:0] ADDRESS_CLOSE        = 6'h12;
  localparam logic [5:0] ADDRESS_MAX_REMOVE   = 6'h13;
  localparam logic [5:0] ADDRESS_RS_DELAY     = 6'h14;
  localparam logic [5:0] ADDRESS_TRAIN_START  = 6'h15;
  localparam logic [5:0] ADDRESS_TRAIN_LEN    = 6'h16;
  localparam logic [5:0] ADDRESS_RUN          = 6'h17;
  localparam logic [5:0] ADDRESS_LINK_OFFSET  = 6'h20;
  localparam logic [5:0] ADDRESS_SECTOR_DELAY = 6'h30;
  localparam logic [5:0] ADDRESS_OUTPUT_DELAY = 6'h32;

  typedef enum logic [1:0] {
    STATE_CONFIGURE = 2'd0,
    STATE_DRAINING  = 2'd1,
    STATE_RUNNING   = 2'd2
  } run_state_t;

  run_state_t state;
  logic       run;
  logic [5:0] drain_count;
  logic       resync_pending;
  logic       crossing_end;

  assign crossing_end = bx_phase;

  // --------------------------------------------------------------------------
  // Schedule rule of a candidate register set
  // --------------------------------------------------------------------------
  // The rule 68 <= K + L - CLOSE <= 99 is one test of the top bits of
  // K + L - CLOSE - 68, and the bounds on L and CLOSE are table lookups,
  // which keeps every compare off the carry chains.
  function automatic logic [63:0] range_mask(input int low, input int high);
    logic [63:0] mask;
    for (int value = 0; value < 64; value++)
      mask[value] = value >= low && value <= high;
    return mask;
  endfunction

  localparam logic [63:0] LATENCY_OK = range_mask(41, 60);
  localparam logic [63:0] CLOSE_OK   = range_mask(0, 54);

  // address classes as tables over the word address
  localparam logic [63:0] LINK_MASK = range_mask(int'(ADDRESS_LINK_OFFSET),
                                                 int'(ADDRESS_LINK_OFFSET) + NUM_LINKS - 1);
  localparam logic [63:0] PROCESSING_MASK =
      LINK_MASK | range_mask(int'(ADDRESS_LATENCY), int'(ADDRESS_TRAIN_LEN)) |
      range_mask(int'(ADDRESS_SECTOR_DELAY), int'(ADDRESS_SECTOR_DELAY)) |
      range_mask(int'(ADDRESS_OUTPUT_DELAY), int'(ADDRESS_OUTPUT_DELAY));
  localparam logic [63:0] KNOWN_MASK = PROCESSING_MASK |
      range_mask(int'(ADDRESS_RUN), int'(ADDRESS_RUN)) |
      range_mask(int'(ADDRESS_STATE), int'(ADDRESS_STATE));

  // short sums in LUTs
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

  function automatic logic set_valid(input logic [5:0] l, input logic [5:0] k,
                                     input logic [5:0] c, input logic [1:0] r);
    logic [7:0] excess;
    excess = 8'(k) + 8'(l) - 8'(c) - 8'd68;
    return LATENCY_OK[l] && CLOSE_OK[c] && (excess >> 5) == 8'd0 && r != 2'd3;
  endfunction

  logic [5:0] new_latency, new_window_offset, new_close;
  logic [1:0] new_max_remove;
  logic       address_known, address_processing, write_refused;
  logic       run_written, run_effective;

  always_comb begin
    new_latency       = latency;
    new_window_offset = window_offset;
    new_close         = close_delay;
    new_max_remove    = max_remove;
    address_processing = PROCESSING_MASK[host_address];
    address_known      = KNOWN_MASK[host_address];

    case (host_address)
      ADDRESS_LATENCY:    new_latency       = host_write_data[5:0];
      ADDRESS_WINDOW_OFS: new_window_offset = host_write_data[5:0];
      ADDRESS_CLOSE:      new_close         = host_write_data[5:0];
      ADDRESS_MAX_REMOVE: new_max_remove    = host_write_data[1:0];
      default: ;
    endcase

    // processing registers only in the configure state, RUN never while
    // draining, read-only never
    write_refused = !address_known || host_address == ADDRESS_STATE ||
                    (address_processing && state != STATE_CONFIGURE) ||
                    (host_address == ADDRESS_RUN && state == STATE_DRAINING) ||
                    !set_valid(new_latency, new_window_offset, new_close, new_max_remove);

    // a RUN write in the last cycle of a crossing still counts for it
    run_written   = host_request && host_write && !write_refused &&
                    host_address == ADDRESS_RUN;
    run_effective = run_written ? host_write_data[0] : run;
  end

  // --------------------------------------------------------------------------
  // Host access
  // --------------------------------------------------------------------------
  // Every register is gated by its own address decode and the results are
  // ORed, which maps to fewer LUTs than a multiplexer tree on the address.
  logic [11:0] read_value;

  always_comb begin
    read_value = '0;
    for (int link = 0; link < NUM_LINKS; link++)
      if (host_address == ADDRESS_LINK_OFFSET + 6'(link))
        read_value = read_value | link_offset[link];
    if (host_address == ADDRESS_LATENCY)      read_value = read_value | 12'(latency);
    if (host_address == ADDRESS_WINDOW_OFS)   read_value = read_value | 12'(window_offset);
    if (host_address == ADDRESS_CLOSE)        read_value = read_value | 12'(close_delay);
    if (host_address == ADDRESS_MAX_REMOVE)   read_value = read_value | 12'(max_remove);
    if (host_address == ADDRESS_RS_DELAY)     read_value = read_value | rs_delay;
    if (host_address == ADDRESS_TRAIN_START)  read_value = read_value | train_start;
    if (host_address == ADDRESS_TRAIN_LEN)    read_value = read_value | 12'(train_len);
    if (host_address == ADDRESS_RUN)          read_value = read_value | 12'(run);
    if (host_address == ADDRESS_SECTOR_DELAY) read_value = read_value | 12'(sector_delay);
    if (host_address == ADDRESS_OUTPUT_DELAY) read_value = read_value | 12'(output_delay);
    if (host_address == ADDRESS_STATE)        read_value = read_value | 12'(state);
  end

  logic write_accept;

  assign write_accept = host_request && host_write && !write_refused;

  always_ff @(posedge clk) begin
    if (reset) begin
      host_done      <= 1'b0;
      host_error     <= 1'b0;
      host_read_data <= '0;
    end else begin
      host_done      <= host_request;
      host_error     <= host_request && (host_write ? write_refused : !address_known);
      host_read_data <= host_request && !host_write ? 32'(read_value) : '0;
    end
  end

  // registers, loaded from the register file copy or the defaults in reset
  always_ff @(posedge clk) begin
    if (reset) begin
      run           <= USE_COPY ? copy_run           : 1'b1;
      latency       <= USE_COPY ? copy_latency       : LATENCY_DEFAULT;
      window_offset <= USE_COPY ? copy_window_offset : WINDOW_OFS_DEFAULT;
      close_delay   <= USE_COPY ? copy_close_delay   : CLOSE_DEFAULT;
      max_remove    <= USE_COPY ? copy_max_remove    : MAX_REMOVE_DEFAULT;
      rs_delay      <= USE_COPY ? copy_rs_delay      : '0;
      link_offset   <= USE_COPY ? copy_link_offset   : '0;
      train_start   <= USE_COPY ? copy_train_start   : '0;
      train_len     <= USE_COPY ? copy_train_len     : '0;
      sector_delay  <= USE_COPY ? copy_sector_delay  : 3'd4;
      output_delay  <= USE_COPY ? copy_output_delay  : 2'd1;
    end else if (write_accept) begin
      if (host_address == ADDRESS_RUN)          run           <= host_write_data[0];
      if (host_address == ADDRESS_LATENCY)      latency       <= host_write_data[5:0];
      if (host_address == ADDRESS_WINDOW_OFS)   window_offset <= host_write_data[5:0];
      if (host_address == ADDRESS_CLOSE)        close_delay   <= host_write_data[5:0];
      if (host_address == ADDRESS_MAX_REMOVE)   max_remove    <= host_write_data[1:0];
      if (host_address == ADDRESS_RS_DELAY)     rs_delay      <= host_write_data[11:0];
      if (host_address == ADDRESS_TRAIN_START)  train_start   <= host_write_data[11:0];
      if (host_address == ADDRESS_TRAIN_LEN)    train_len     <= host_write_data[6:0];
      if (host_address == ADDRESS_SECTOR_DELAY) sector_delay  <= host_write_data[2:0];
      if (host_address == ADDRESS_OUTPUT_DELAY) output_delay  <= host_write_data[1:0];
      for (int link = 0; link < NUM_LINKS; link++)
        if (host_address == ADDRESS_LINK_OFFSET + 6'(link))
          link_offset[link] <= host_write_data[11:0];
    end
  end

  // --------------------------------------------------------------------------
  // Run state, changed at crossing boundaries
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= run_state_t'((USE_COPY && !copy_run) ? STATE_CONFIGURE : STATE_RUNNING);
      drain_count <= '0;
    end else if (crossing_end) begin
      if (run_effective) begin
        state <= STATE_RUNNING;
      end else begin
        case (state)
          STATE_RUNNING: begin
            state       <= STATE_DRAINING;
            drain_count <= 6'd1;
          end
          // draining crossings counted up to LATENCY
          STATE_DRAINING: begin
            if (drain_count == latency)
              state <= STATE_CONFIGURE;
            else
              drain_count <= 6'(ripple_sum(8'(drain_count), 8'd1, 1'b0));
          end
          default: state <= STATE_CONFIGURE;
        endcase
      end
    end
  end

  assign running   = state == STATE_RUNNING;
  assign draining  = state == STATE_DRAINING;
  assign configure = state == STATE_CONFIGURE;

  // --------------------------------------------------------------------------
  // Resynchronization offset, A + RS_DELAY loaded at the end of A + 4
  // --------------------------------------------------------------------------
  // CAPTURE_C is a multiple of 4, so it is taken from the upper ten bits
  // together with the carry of the low two, which leaves one carry chain.
  if (CAPTURE_C % 4 != 0) begin : capture_check
    $error("sf_config: CAPTURE_C must be a multiple of 4");
  end

  logic [2:0]  resync_low;
  logic [11:0] resync_value;

  always_comb begin
    resync_low   = {1'b0, bx_count[1:0]} + {1'b0, rs_delay[1:0]};
    resync_value = {bx_count[11:2] + rs_delay[11:2] + 10'(resync_low[2]) - 10'(CAPTURE_C / 4),
                    resync_low[1:0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rs_offset      <= '0;
      resync_pending <= 1'b0;
    end else if (offset_load) begin
      rs_offset      <= offset_value;
      resync_pending <= 1'b0;
    end else if (crossing_end) begin
      resync_pending <= 1'b0;
      if (resync || resync_pending)
        rs_offset <= resync_value;
    end else if (resync) begin
      resync_pending <= 1'b1;
    end
  end

endmodule
