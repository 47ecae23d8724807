// ============================================================================
// sf_eth_bridge_core.sv
// Register bridge, core_clk side with the run-state check
// ============================================================================

module sf_eth_bridge_core
  import sf_eth_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]  run_state,

  // request from the eth_clk side
  input  logic        request_toggle,
  input  logic [23:0] held_address,
  input  logic        held_write,
  input  logic [31:0] held_data,
  input  logic        held_bad_value,
  input  logic        local_refused_toggle,

  // acknowledge to the eth_clk side
  output logic        acknowledge_toggle,
  output logic [2:0]  acknowledge_status,
  output logic [31:0] acknowledge_data,
  output logic        ready,

  // core register bus
  output logic        bus_request,
  output logic [23:0] bus_address,
  output logic        bus_write,
  output logic [31:0] bus_write_data,
  input  logic        bus_done,
  input  logic [31:0] bus_read_data,
  input  logic [2:0]  bus_status,
  output logic        refused,
  output logic        local_refused
);

  (* keep *) logic [1:0] request_sync;
  (* keep *) logic [1:0] local_refused_sync;
  logic       local_refused_seen;
  logic       seen, busy;
  logic [1:0] startup;

  always_ff @(posedge clk) begin
    request_sync       <= {request_sync[0], request_toggle};
    local_refused_sync <= {local_refused_sync[0], local_refused_toggle};
    local_refused_seen <= local_refused_sync[1];
  end

  // One toggle for each request that the register file refused itself.
  // Accesses are at least five eth_clk cycles (40 ns) apart, so no toggle is
  // missed, and it crosses beside the request toggle, so it is counted before
  // the next request arrives.
  assign local_refused = local_refused_sync[1] != local_refused_seen;

  // --------------------------------------------------------------------------
  // Address classes
  // --------------------------------------------------------------------------
  logic table_access, processing_write, run_write, configure_only;

  // processing registers as a map of the low address bits
  function automatic logic [63:0] processing_words();
    logic [63:0] map;
    for (int word = 0; word < 64; word++)
      map[word] = (word >= int'(ADDRESS_LATENCY) && word <= int'(ADDRESS_TRAIN_LEN)) ||
                  (word >= int'(ADDRESS_LINK_OFFSET) && word < int'(ADDRESS_LINK_OFFSET) + 12) ||
                  word == int'(ADDRESS_SECTOR_DELAY) || word == int'(ADDRESS_OUTPUT_DELAY);
    return map;
  endfunction

  localparam logic [63:0] PROCESSING_WORDS = processing_words();

  always_comb begin
    table_access     = held_address[23:18] == '0 && held_address[17:16] != 2'd0;
    processing_write = held_write && held_address[23:6] == '0 &&
                       PROCESSING_WORDS[held_address[5:0]];
    run_write        = held_write && held_address == ADDRESS_RUN;
    configure_only   = table_access || processing_write;
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  // After reset the toggle seen so far is taken as answered, so a request
  // left from before the reset is never executed.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      seen               <= 1'b0;
      busy               <= 1'b0;
      startup            <= '0;
      ready              <= 1'b0;
      acknowledge_toggle <= 1'b0;
      acknowledge_status <= '0;
      acknowledge_data   <= '0;
      bus_request        <= 1'b0;
      bus_address        <= '0;
      bus_write          <= 1'b0;
      bus_write_data     <= '0;
      refused            <= 1'b0;
    end else begin
      bus_request <= 1'b0;
      refused     <= 1'b0;

      if (!ready) begin
        startup <= startup + 2'd1;
        if (startup == 2'd3) begin
          seen               <= request_sync[1];
          acknowledge_toggle <= request_sync[1];
          ready              <= 1'b1;
        end
      end else if (!busy && request_sync[1] != seen) begin
        seen <= request_sync[1];
        if (configure_only && run_state != RUN_STATE_CONFIGURE) begin
          acknowledge_status <= (run_state == RUN_STATE_DRAINING) ? 3'(STATUS_DRAINING) :
                                                                    3'(STATUS_RUNNING);
          acknowledge_data   <= '0;
          acknowledge_toggle <= request_sync[1];
          refused            <= 1'b1;
        end else if (run_write && run_state == RUN_STATE_DRAINING) begin
          acknowledge_status <= 3'(STATUS_DRAINING);
          acknowledge_data   <= '0;
          acknowledge_toggle <= request_sync[1];
          refused            <= 1'b1;
        end else if (held_bad_value) begin
          acknowledge_status <= 3'(STATUS_BAD_VALUE);
          acknowledge_data   <= '0;
          acknowledge_toggle <= request_sync[1];
          refused            <= 1'b1;
        end else begin
          bus_request    <= 1'b1;
          bus_address    <= held_address;
          bus_write      <= held_write;
          bus_write_data <= held_data;
          busy           <= 1'b1;
        end
      end else if (busy && bus_done) begin
        busy               <= 1'b0;
        acknowledge_status <= bus_status;
        acknowledge_data   <= bus_read_data;
        acknowledge_toggle <= seen;
      end
    end
  end

endmodule
