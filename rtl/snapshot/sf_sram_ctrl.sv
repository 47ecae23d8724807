// ============================================================================
// sf_sram_ctrl.sv
// Pipelined SRAM controller, arbiter and pin registers
// ============================================================================

module sf_sram_ctrl #(
  parameter int REPLAY_DEPTH_LOG2 = 9,
  parameter int HOST_DEPTH_LOG2   = 4,
  parameter int READ_LATENCY      = 6
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          core_up,

  // capture FIFO, read side, a popped word two cycles after its pop
  input  logic [71:0]                   capture_data,
  input  logic                          capture_empty,
  output logic                          capture_pop,

  // capture control, toggles synchronized to this clock
  input  logic                          capture_start_toggle,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]                   capture_base,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          header_toggle,
  input  logic                          header_final,
  input  logic [35:0]                   header [8],
  output logic                          header_acknowledge,

  // replay FIFO, write side
  input  logic                          replay_toggle,
  input  logic                          replay_run,
  output logic                          replay_acknowledge,
  output logic                          replay_write,
  output logic [71:0]                   replay_data,
  input  logic [REPLAY_DEPTH_LOG2:0]    replay_level,

  // host requests and responses
  input  logic                          host_busy,
  input  logic                          host_empty,
  input  logic [57:0]                   host_request,
  output logic                          host_pop,
  output logic                          host_write,
  output logic [38:0]                   host_response,
  input  logic [HOST_DEPTH_LOG2:0]      host_level,

  // pins
  output logic [19:0]                   sram_addr,
  output logic [71:0]                   sram_dq_out,
  output logic [71:0]                   sram_dq_release,
  input  logic [71:0]                   sram_dq_in,
  output logic [7:0]                    sram_bw_n,
  output logic                          sram_ce_n,
  output logic                          sram_we_n,
  output logic                          sram_adv,
  output logic                          sram_oe_n
);

  localparam logic [2:0] STATUS_OK   = 3'd0;
  localparam logic [2:0] STATUS_BUSY = 3'd7;

  // Room is checked against registered levels that trail the true ones by
  // up to four words (one issue not yet counted, the return register, the
  // FIFO write and its level register), so four entries stay spare.
  localparam int REPLAY_LIMIT = (1 << REPLAY_DEPTH_LOG2) - 4;
  localparam int HOST_LIMIT   = (1 << HOST_DEPTH_LOG2) - 4;

  // ==========================================================================
  // Commands from the core domain
  // ==========================================================================
  logic        capture_start_seen, header_seen, replay_seen;
  logic        capture_start_event, header_event, replay_event;
  logic [19:0] capture_address;
  logic        header_pending;
  logic [1:0]  header_index;
  logic        replay_active, replay_stopping, replay_count_known, replay_count_pending;
  logic [19:0] replay_address;
  logic [2:0]  replay_header_issued;
  logic [20:0] replay_left, replay_total;
  logic [3:0]  replay_in_flight;
  logic [2:0]  host_in_flight;
  logic [1:0]  returned_index;
  logic [71:0] sram_dq_in_q;

  assign capture_start_event = capture_start_toggle != capture_start_seen;
  assign header_event        = header_toggle != header_seen;
  assign replay_event        = replay_toggle != replay_seen;

  // ==========================================================================
  // Arbiter
  // ==========================================================================
  // Capture comes first, replay second and the host third. A write waits
  // two cycles after a read, because the SRAMs hold their read data until
  // after the edge at which the write data would leave the pins (the SRAM
  // timing budget, section on bus turnaround). A read may follow a write
  // at once. Every ready flag is a register or a gate of registers, and
  // the decision is registered before it reaches the pins.
  typedef enum logic [2:0] {
    ACCESS_NONE, ACCESS_HEADER, ACCESS_CAPTURE, ACCESS_REPLAY, ACCESS_HOST_READ,
    ACCESS_HOST_WRITE, ACCESS_HOST_REFUSE
  } access_t;

  access_t     access, access_q;
  logic [1:0]  recent_reads;
  logic        last_was_read;
  logic        header_ready, capture_ready, replay_ready, host_ready;
  logic        replay_more, replay_room, host_room, host_idle;
  logic        host_is_write;
  logic        issue_read;

  assign host_is_write = host_request[57];
  assign last_was_read = |recent_reads;
  assign header_ready  = header_pending && (!header_final || capture_empty);
  assign capture_ready = !capture_empty && !header_pending;
  assign replay_ready  = replay_active && !replay_stopping && replay_more && replay_room;
  assign host_ready    = !host_empty && !host_pop && (host_is_write ? host_idle : host_room);

  // Each grant is built from its own ready flags, so that its users do
  // not wait for the decode of an access code, which only goes to the
  // issue register.
  logic grant_header, grant_capture, grant_replay, grant_host_read, grant_host_write, grant_host_refuse;
  logic lower_free, host_free;

  assign grant_header      = header_ready && !last_was_read;
  assign grant_capture     = capture_ready && !last_was_read;
  assign lower_free        = !header_ready && !capture_ready;
  assign grant_replay      = lower_free && replay_ready;
  assign host_free         = lower_free && !replay_ready && host_ready;
  assign grant_host_read   = host_free && !host_is_write;
  assign grant_host_refuse = host_free && host_is_write && host_busy;
  assign grant_host_write  = host_free && host_is_write && !host_busy && !last_was_read;

  always_comb begin
    access = ACCESS_NONE;
    if (grant_header)
      access = ACCESS_HEADER;
    else if (grant_capture)
      access = ACCESS_CAPTURE;
    else if (grant_replay)
      access = ACCESS_REPLAY;
    else if (grant_host_read)
      access = ACCESS_HOST_READ;
    else if (grant_host_refuse)
      access = ACCESS_HOST_REFUSE;
    else if (grant_host_write)
      access = ACCESS_HOST_WRITE;
  end

  assign issue_read  = grant_replay || grant_host_read;
  assign capture_pop = grant_capture;

  // The host FIFO is popped a cycle after its grant, so that the decision
  // does not reach the FIFO's head register within the cycle. Its old head
  // is still shown in that cycle and is not granted again.
  always_ff @(posedge clk) begin
    if (reset) begin
      recent_reads <= '0;
      host_pop     <= 1'b0;
    end else begin
      recent_reads <= {recent_reads[0], issue_read};
      host_pop     <= grant_host_read || grant_host_write || grant_host_refuse;
    end
  end

  // ==========================================================================
  // Issue stage, one cycle after the decision
  // ==========================================================================
  // The candidates of every source are sampled in the decision cycle, when
  // the FIFO heads still hold the words taken. The capture word comes
  // later, from the output register of the FIFO's block RAM.
  logic [19:0] header_address_q, capture_address_q, replay_address_q, host_address_q;
  logic [71:0] header_word_q;
  logic [36:0] host_word_q;

  always_ff @(posedge clk) begin
    if (reset)
      access_q <= ACCESS_NONE;
    else
      access_q <= access;
    header_address_q  <= {capture_base[20:3], header_index};
    header_word_q     <= {header[2 * header_index + 1], header[2 * header_index]};
    capture_address_q <= capture_address;
    replay_address_q  <= replay_address;
    host_address_q    <= host_request[56:37];
    host_word_q       <= host_request[36:0];
  end

  // ==========================================================================
  // Command state
  // ==========================================================================
  logic [READ_LATENCY:1] read_valid;
  logic [READ_LATENCY:1] read_host;
  logic [READ_LATENCY:1] read_device;
  logic                  returned_replay, returned_host;

  assign returned_replay = read_valid[READ_LATENCY] && !read_host[READ_LATENCY];
  assign returned_host   = read_valid[READ_LATENCY] && read_host[READ_LATENCY];

  // Commands are ignored while the core domain is down, so the toggles it
  // clears in its reset are not taken as requests.
  always_ff @(posedge clk) begin
    if (reset || !core_up) begin
      capture_start_seen   <= capture_start_toggle;
      header_seen          <= header_toggle;
      replay_seen          <= replay_toggle;
      header_acknowledge   <= header_toggle;
      replay_acknowledge   <= replay_toggle;
      header_pending       <= 1'b0;
      header_index         <= '0;
      capture_address      <= '0;
      replay_active        <= 1'b0;
      replay_stopping      <= 1'b0;
      replay_count_known   <= 1'b0;
      replay_count_pending <= 1'b0;
      replay_address       <= '0;
      replay_header_issued <= '0;
      replay_left          <= '0;
      replay_more          <= 1'b0;
    end else begin

      // capture
      if (capture_start_event) begin
        capture_start_seen <= capture_start_toggle;
        capture_address    <= capture_base[20:1] + 20'd4;
      end else if (grant_capture) begin
        capture_address <= capture_address + 20'd1;
      end

      if (header_event && !header_pending) begin
        header_seen    <= header_toggle;
        header_pending <= 1'b1;
        header_index   <= '0;
      end else if (grant_header) begin
        header_index <= header_index + 2'd1;
        if (header_index == 2'd3) begin
          header_pending     <= 1'b0;
          header_acknowledge <= header_toggle;
        end
      end

      // replay
      if (replay_event && !replay_stopping) begin
        replay_seen <= replay_toggle;
        if (replay_run) begin
          replay_active        <= 1'b1;
          replay_count_known   <= 1'b0;
          replay_count_pending <= 1'b0;
          replay_address       <= capture_base[20:1];
          replay_header_issued <= '0;
          replay_more          <= 1'b1;
          replay_acknowledge   <= replay_toggle;
        end else begin
          replay_stopping <= 1'b1;
        end
      end else if (replay_stopping && replay_in_flight == '0) begin
        replay_stopping    <= 1'b0;
        replay_active      <= 1'b0;
        replay_acknowledge <= replay_toggle;
      end

      // The first four reads fetch the header. Word 4 holds the count and
      // comes back in device 0 of the third memory word, and from then on
      // a down count of the memory words left decides the next issue.
      if (grant_replay)
        replay_address <= replay_address + 20'd1;

      // The count is taken once all four header reads have been issued,
      // so no read of the same cycle has to be subtracted.
      if (!replay_count_known) begin
        if (grant_replay && replay_header_issued != 3'd4)
          replay_header_issued <= replay_header_issued + 3'd1;
        if (replay_count_pending && replay_header_issued == 3'd4) begin
          replay_count_pending <= 1'b0;
          replay_count_known   <= 1'b1;
          replay_left          <= replay_total;
          replay_more          <= replay_total != '0;
        end else begin
          replay_more <= !(replay_header_issued == 3'd3 && grant_replay) &&
                         replay_header_issued != 3'd4;
        end
      end else if (grant_replay) begin
        replay_left <= replay_left - 21'd1;
        replay_more <= replay_left != 21'd1;
      end else begin
        replay_more <= replay_left != '0;
      end

      if (returned_replay && replay_in_flight != '0 && !replay_count_known && !replay_count_pending &&
          returned_index == 2'd2) begin
        replay_count_pending <= 1'b1;
        replay_total         <= 21'((22'(sram_dq_in_q[20:0]) + 22'd1) >> 1);
      end
    end
  end

  // memory word index of each returning replay read, up to the third
  always_ff @(posedge clk) begin
    if (reset || !core_up || (replay_event && replay_run))
      returned_index <= '0;
    else if (returned_replay && returned_index != 2'd3)
      returned_index <= returned_index + 2'd1;
  end

  // ==========================================================================
  // Read returns and room
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
      read_host  <= '0;
    end else begin
      read_valid <= {read_valid[READ_LATENCY-1:1], issue_read};
      read_host  <= {read_host[READ_LATENCY-1:1], grant_host_read};
    end
    read_device <= {read_device[READ_LATENCY-1:1], host_request[36]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_in_flight <= '0;
      host_in_flight   <= '0;
      replay_room      <= 1'b0;
      host_room        <= 1'b0;
      host_idle        <= 1'b1;
    end else begin
      replay_in_flight <= replay_in_flight + 4'(grant_replay) - 4'(returned_replay);
      host_in_flight   <= host_in_flight + 3'(grant_host_read) - 3'(returned_host);
      replay_room      <= int'(replay_level) + int'(replay_in_flight) < REPLAY_LIMIT;
      host_room        <= int'(host_level) + int'(host_in_flight) < HOST_LIMIT;
      host_idle        <= host_in_flight == 3'(returned_host) && !grant_host_read;
    end
  end

  // words read after a stop are still counted down, and dropped
  always_ff @(posedge clk) begin
    if (reset) begin
      replay_write  <= 1'b0;
      host_write    <= 1'b0;
      host_response <= '0;
    end else begin
      replay_write <= returned_replay && replay_active && !replay_stopping;
      host_write   <= returned_host || access_q == ACCESS_HOST_WRITE || access_q == ACCESS_HOST_REFUSE;
      if (returned_host)
        host_response <= {STATUS_OK, read_device[READ_LATENCY] ? sram_dq_in_q[71:36] : sram_dq_in_q[35:0]};
      else
        host_response <= {access_q == ACCESS_HOST_REFUSE ? STATUS_BUSY : STATUS_OK, 36'd0};
    end
    replay_data <= sram_dq_in_q;
  end

  // ==========================================================================
  // Pin registers
  // ==========================================================================
  // Write data follows its command by two cycles, as the pipelined SRAM
  // expects, and the read data is in the input register READ_LATENCY
  // cycles after the decision.
  logic        issue_write_q, issue_read_q;
  logic [71:0] write_data_1, write_data_2;
  logic        write_1, write_2;
  logic [19:0] address_next;
  logic [7:0]  bytes_n_next;
  logic [71:0] data_next;

  assign issue_read_q  = access_q == ACCESS_REPLAY || access_q == ACCESS_HOST_READ;
  assign issue_write_q = access_q == ACCESS_HEADER || access_q == ACCESS_CAPTURE ||
                         access_q == ACCESS_HOST_WRITE;

  always_comb begin
    address_next = '0;
    bytes_n_next = 8'hFF;
    data_next    = '0;
    case (access_q)
      ACCESS_HEADER: begin
        address_next = header_address_q;
        bytes_n_next = 8'h00;
        data_next    = header_word_q;
      end
      ACCESS_CAPTURE: begin
        address_next = capture_address_q;
        bytes_n_next = 8'h00;
      end
      ACCESS_REPLAY:     address_next = replay_address_q;
      ACCESS_HOST_READ:  address_next = host_address_q;
      ACCESS_HOST_WRITE: begin
        address_next = host_address_q;
        bytes_n_next = host_word_q[36] ? 8'h0F : 8'hF0;
        data_next    = {host_word_q[35:0], host_word_q[35:0]};
      end
      default: ;
    endcase
  end

  // A write already at the pins when the domain reset comes still drives
  // its data, so the SRAMs never take a word from a floating bus. The
  // write pipeline and the data pin registers therefore have no reset.
  // The capture word leaves the FIFO's output register two cycles after
  // the decision and joins the pipeline in its second stage.
  logic capture_1;

  always_ff @(posedge clk) begin
    write_1      <= issue_write_q;
    write_2      <= write_1;
    capture_1    <= access_q == ACCESS_CAPTURE;
    write_data_1 <= data_next;
    write_data_2 <= capture_1 ? capture_data : write_data_1;
  end

  sf_sram_pins pins (
    .clk(clk), .reset(reset),
    .command(issue_read_q || issue_write_q), .write(issue_write_q),
    .address(address_next), .bytes_n(bytes_n_next),
    .drive(write_2), .data(write_data_2), .data_in(sram_dq_in_q),
    .sram_addr(sram_addr), .sram_dq_out(sram_dq_out), .sram_dq_release(sram_dq_release), .sram_dq_in(sram_dq_in),
    .sram_bw_n(sram_bw_n), .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv(sram_adv),
    .sram_oe_n(sram_oe_n)
  );

endmodule
