// ============================================================================
// sf_snapshot.sv
// Snapshot and test memory unit
// ============================================================================

module sf_snapshot
  import sf_pkg::*;
#(
  parameter int HIT_TAP_DELAY   = 1,
  parameter int SEED_TAP_DELAY  = 0,
  parameter int FRAME_TAP_DELAY = 0,
  parameter int HIT_INJECT_LEAD = 4
) (
  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  sram_clk,
  input  logic                  sram_reset,
  input  logic                  sram_pin_clk,
  input  logic                  eth_clk,
  input  logic                  eth_reset,

  // ==========================================================================
  // Core domain
  // ==========================================================================
  input  logic [11:0]           bx_count,
  input  logic                  bx_phase,

  // registers
  input  logic [5:0]            latency,
  input  logic [5:0]            window_offset,
  input  logic [11:0]           rs_delay,
  input  logic [11:0]           link_offset [NUM_LINKS],
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]           capture_base,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [19:0]           capture_crossings,
  input  logic                  running,
  input  logic                  run_stop,
  input  logic                  counter_clear,

  // SNAPSHOT_CTRL write and its status, one cycle later
  input  logic                  control_write,
  input  logic [2:0]            control_value,
  output logic                  control_done,
  output logic [2:0]            control_status,

  // status
  output logic [7:0]            snapshot_status,
  output logic [20:0]           capture_words,
  output logic [31:0]           count_capture_drops,
  output logic [31:0]           count_compared,
  output logic [31:0]           count_mismatches,
  output logic                  sram_ready,

  // station store taps: hit accepted, its word, arrival crossing and offset
  input  logic [NUM_LINKS-1:0]  tap_hit_valid,
  input  logic [31:0]           tap_hit_word [NUM_LINKS],
  input  logic [11:0]           tap_hit_crossing [NUM_LINKS],
  input  logic [11:0]           tap_hit_offset [NUM_LINKS],

  // seed manager tap: sector word presented in phase 0 of its crossing
  input  logic                  tap_seed_valid,
  input  logic [31:0]           tap_seed_word,
  input  logic [7:0]            tap_seed_expected_tag,
  input  logic                  tap_resync,
  input  logic [11:0]           tap_rs_offset,
  input  logic [4:0]            tap_thread_remaining [NUM_THREADS],

  // framer tap: frame passed to the output domain
  input  logic                  tap_frame_valid,
  input  logic [83:0]           tap_frame,

  // replay injection
  output logic                  replay_active,
  output logic [NUM_LINKS-1:0]  replay_hit_valid,
  output logic [31:0]           replay_hit_word [NUM_LINKS],
  output logic                  replay_sector_valid,
  output logic [31:0]           replay_sector_word,
  output logic                  replay_offset_load,
  output logic [11:0]           replay_offset,
  output logic                  replay_offset_seen,
  output logic [6:0]            replay_offset_since,
  output logic                  replay_thread_load,
  output logic [4:0]            replay_thread_remaining [NUM_THREADS],

  // ==========================================================================
  // Ethernet domain host memory port
  // ==========================================================================
  input  logic                  host_request_valid,
  input  logic                  host_request_write,
  input  logic [20:0]           host_request_address,
  input  logic [35:0]           host_request_data,
  output logic                  host_request_ready,
  output logic                  host_response_valid,
  output logic [2:0]            host_response_status,
  output logic [35:0]           host_response_data,

  // ==========================================================================
  // SRAM pins
  // ==========================================================================
  output logic [1:0]            sram_clk_out,
  output logic [19:0]           sram_addr,
  output logic [71:0]           sram_dq_out,
  // high releases a data pin, straight to the T input of its BB
  output logic [71:0]           sram_dq_release,
  input  logic [71:0]           sram_dq_in,
  output logic [7:0]            sram_bw_n,
  output logic                  sram_ce_n,
  output logic                  sram_we_n,
  output logic                  sram_adv,
  output logic                  sram_oe_n
);

  localparam int REPLAY_DEPTH_LOG2 = 9;
  localparam int HOST_DEPTH_LOG2   = 4;

  localparam logic [2:0] STATUS_OK        = 3'd0;
  localparam logic [2:0] STATUS_RUNNING   = 3'd1;
  localparam logic [2:0] STATUS_IN_RESET  = 3'd3;
  localparam logic [2:0] STATUS_BAD_VALUE = 3'd5;
  localparam logic [2:0] STATUS_BUSY      = 3'd7;

  // ==========================================================================
  // Domain links
  // ==========================================================================
  // Each side of a FIFO runs only while both domains are out of reset, as
  // seen through two flops, so both pointer pairs restart from zero.
  logic sram_up_core, core_link, core_link_sram, sram_link;
  logic sram_up_eth, eth_link, eth_link_sram, host_link_sram;

  sf_sync_bit sync_sram_up_core (.clk(core_clk), .reset(core_reset), .data_in(!sram_reset),
                                 .data_out(sram_up_core));
  assign core_link  = !core_reset && sram_up_core;
  assign sram_ready = sram_up_core;

  sf_sync_bit sync_core_link (.clk(sram_clk), .reset(sram_reset), .data_in(core_link),
                              .data_out(core_link_sram));
  assign sram_link = !sram_reset && core_link_sram;

  sf_sync_bit sync_sram_up_eth (.clk(eth_clk), .reset(eth_reset), .data_in(!sram_reset),
                                .data_out(sram_up_eth));
  assign eth_link = !eth_reset && sram_up_eth;

  sf_sync_bit sync_eth_link (.clk(sram_clk), .reset(sram_reset), .data_in(eth_link),
                             .data_out(eth_link_sram));
  assign host_link_sram = !sram_reset && eth_link_sram;

  // ==========================================================================
  // Control register
  // ==========================================================================
  logic       capture_active, replay_running;
  logic       capture_start, capture_stop, replay_start, replay_stop;
  logic [7:0] run_age;
  logic       running_before;
  logic [2:0] status_now;

  // crossings of the running state, which begins at reset
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      run_age        <= '0;
      running_before <= 1'b1;
    end else begin
      running_before <= running;
      if (!running || (running && !running_before))
        run_age <= '0;
      else if (bx_phase && run_age != 8'd128)
        run_age <= run_age + 8'd1;
    end
  end

  always_comb begin
    capture_start  = 1'b0;
    capture_stop   = 1'b0;
    replay_start   = 1'b0;
    replay_stop    = 1'b0;
    status_now     = STATUS_OK;
    case (control_value)
      3'd0: ;
      3'd1: begin
        if (!sram_up_core)
          status_now = STATUS_IN_RESET;
        else if (capture_active || replay_running)
          status_now = STATUS_BUSY;
        else if (!running || run_age != 8'd128)
          status_now = STATUS_RUNNING;
        else
          capture_start = control_write;
      end
      3'd2: capture_stop = control_write;
      3'd3: begin
        if (!sram_up_core)
          status_now = STATUS_IN_RESET;
        else if (capture_active || replay_running)
          status_now = STATUS_BUSY;
        else
          replay_start = control_write;
      end
      3'd4: replay_stop = control_write;
      default: status_now = STATUS_BAD_VALUE;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      control_done <= 1'b0;
    else
      control_done <= control_write;
    control_status <= status_now;
  end

  // ==========================================================================
  // Capture, core domain
  // ==========================================================================
  logic        capture_fifo_write, capture_fifo_full;
  logic [71:0] capture_fifo_data;
  logic [35:0] header [8];
  logic        header_request, header_final, header_acknowledge, header_acknowledge_core;
  logic        header_written, capture_complete, capture_overflow, capture_aborted;
  logic        capture_start_toggle;
  logic [20:0] capture_base_held;

  sf_snapshot_capture #(
    .HIT_TAP_DELAY(HIT_TAP_DELAY),
    .SEED_TAP_DELAY(SEED_TAP_DELAY),
    .FRAME_TAP_DELAY(FRAME_TAP_DELAY)
  ) capture (
    .clk(core_clk), .reset(core_reset), .bx_count(bx_count), .bx_phase(bx_phase),
    .start(capture_start), .stop(capture_stop), .abort(run_stop), .sram_down(!sram_up_core),
    .latency(latency), .capture_crossings(capture_crossings), .counter_clear(counter_clear),
    .hit_valid(tap_hit_valid), .hit_word(tap_hit_word), .hit_crossing(tap_hit_crossing),
    .hit_offset(tap_hit_offset),
    .seed_valid(tap_seed_valid), .seed_word(tap_seed_word), .seed_expected_tag(tap_seed_expected_tag),
    .frame_valid(tap_frame_valid), .frame(tap_frame),
    .rs_offset(tap_rs_offset), .resync(tap_resync), .thread_remaining(tap_thread_remaining),
    .fifo_write(capture_fifo_write), .fifo_data(capture_fifo_data), .fifo_full(capture_fifo_full),
    .header(header), .header_request(header_request), .header_final(header_final),
    .header_acknowledge(header_acknowledge_core),
    .active(capture_active), .header_written(header_written), .complete(capture_complete),
    .overflow(capture_overflow), .aborted(capture_aborted), .words(capture_words),
    .count_drops(count_capture_drops)
  );

  // base address and start toggle, held for the SRAM domain
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      capture_start_toggle <= 1'b0;
      capture_base_held    <= '0;
    end else if (capture_start || replay_start) begin
      capture_base_held <= {capture_base[20:3], 3'd0};
      if (capture_start)
        capture_start_toggle <= !capture_start_toggle;
    end
  end

  sf_sync_bit sync_header_acknowledge (.clk(core_clk), .reset(core_reset),
                                       .data_in(header_acknowledge), .data_out(header_acknowledge_core));

  // ==========================================================================
  // Capture FIFO, core to SRAM
  // ==========================================================================
  logic [71:0] capture_read_data;
  logic        capture_read_empty, capture_pop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] capture_write_level, capture_read_level;
  /* verilator lint_on UNUSEDSIGNAL */

  sf_snapshot_fifo #(.WIDTH(72), .DEPTH_LOG2(10), .OUTPUT_REGISTER(1'b1)) capture_fifo (
    .write_clk(core_clk), .write_reset(!core_link), .write_enable(capture_fifo_write),
    .write_data(capture_fifo_data), .write_full(capture_fifo_full), .write_level(capture_write_level),
    .read_clk(sram_clk), .read_reset(!sram_link), .read_enable(capture_pop),
    .read_data(capture_read_data), .read_empty(capture_read_empty), .read_level(capture_read_level)
  );

  // ==========================================================================
  // Replay, core domain
  // ==========================================================================
  logic [71:0]                  replay_read_data;
  logic                         replay_read_empty, replay_pop;
  logic [REPLAY_DEPTH_LOG2:0]   replay_read_level, replay_write_level;
  logic                         replay_command_toggle, replay_command_run;
  logic                         replay_acknowledge, replay_acknowledge_core;
  logic                         replay_underrun, replay_aborted;
  logic                         replay_fifo_write;
  logic [71:0]                  replay_fifo_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                         replay_write_full;
  /* verilator lint_on UNUSEDSIGNAL */

  sf_snapshot_replay #(
    .HIT_INJECT_LEAD(HIT_INJECT_LEAD),
    .FRAME_TAP_DELAY(FRAME_TAP_DELAY),
    .REPLAY_DEPTH_LOG2(REPLAY_DEPTH_LOG2)
  ) replay (
    .clk(core_clk), .reset(core_reset), .bx_count(bx_count), .bx_phase(bx_phase),
    .start(replay_start), .stop(replay_stop || run_stop), .sram_down(!sram_up_core),
    .counter_clear(counter_clear), .latency(latency), .window_offset(window_offset),
    .rs_delay(rs_delay), .link_offset(link_offset),
    .fifo_data(replay_read_data), .fifo_empty(replay_read_empty), .fifo_level(replay_read_level),
    .fifo_pop(replay_pop), .command_toggle(replay_command_toggle), .command_run(replay_command_run),
    .command_acknowledge(replay_acknowledge_core),
    .active(replay_running), .hit_valid(replay_hit_valid), .hit_word(replay_hit_word),
    .sector_valid(replay_sector_valid), .sector_word(replay_sector_word),
    .offset_load(replay_offset_load), .offset_value(replay_offset), .offset_seen(replay_offset_seen),
    .offset_since(replay_offset_since), .thread_load(replay_thread_load),
    .thread_remaining(replay_thread_remaining),
    .frame_valid(tap_frame_valid), .frame(tap_frame),
    .underrun(replay_underrun), .aborted(replay_aborted),
    .count_compared(count_compared), .count_mismatches(count_mismatches)
  );

  assign replay_active = replay_running;

  sf_sync_bit sync_replay_acknowledge (.clk(core_clk), .reset(core_reset),
                                       .data_in(replay_acknowledge), .data_out(replay_acknowledge_core));

  sf_snapshot_fifo #(.WIDTH(72), .DEPTH_LOG2(REPLAY_DEPTH_LOG2)) replay_fifo (
    .write_clk(sram_clk), .write_reset(!sram_link), .write_enable(replay_fifo_write),
    .write_data(replay_fifo_data), .write_full(replay_write_full), .write_level(replay_write_level),
    .read_clk(core_clk), .read_reset(!core_link), .read_enable(replay_pop),
    .read_data(replay_read_data), .read_empty(replay_read_empty), .read_level(replay_read_level)
  );

  // ==========================================================================
  // Status
  // ==========================================================================
  always_comb begin
    snapshot_status = {replay_aborted, replay_underrun, capture_aborted, capture_overflow,
                       capture_complete, header_written, replay_running, capture_active};
  end

  // ==========================================================================
  // SRAM domain
  // ==========================================================================
  logic capture_start_sram, header_request_sram, replay_command_sram, busy_sram;

  sf_sync_bit sync_capture_start (.clk(sram_clk), .reset(sram_reset), .data_in(capture_start_toggle),
                                  .data_out(capture_start_sram));
  sf_sync_bit sync_header_request (.clk(sram_clk), .reset(sram_reset), .data_in(header_request),
                                   .data_out(header_request_sram));
  sf_sync_bit sync_replay_command (.clk(sram_clk), .reset(sram_reset), .data_in(replay_command_toggle),
                                   .data_out(replay_command_sram));
  sf_sync_bit sync_busy (.clk(sram_clk), .reset(sram_reset), .data_in(capture_active || replay_running),
                         .data_out(busy_sram));

  logic [57:0] host_request_sram;
  logic        host_request_empty, host_request_pop;
  logic        host_response_write;
  logic [38:0] host_response_sram;
  logic [HOST_DEPTH_LOG2:0] host_response_level;

  sf_sram_ctrl #(
    .REPLAY_DEPTH_LOG2(REPLAY_DEPTH_LOG2),
    .HOST_DEPTH_LOG2(HOST_DEPTH_LOG2)
  ) controller (
    .clk(sram_clk), .reset(sram_reset), .core_up(sram_link),
    .capture_data(capture_read_data), .capture_empty(capture_read_empty), .capture_pop(capture_pop),
    .capture_start_toggle(capture_start_sram), .capture_base(capture_base_held),
    .header_toggle(header_request_sram), .header_final(header_final),
    .header(header), .header_acknowledge(header_acknowledge),
    .replay_toggle(replay_command_sram), .replay_run(replay_command_run),
    .replay_acknowledge(replay_acknowledge),
    .replay_write(replay_fifo_write), .replay_data(replay_fifo_data), .replay_level(replay_write_level),
    .host_busy(busy_sram), .host_empty(host_request_empty),
    .host_request(host_request_sram), .host_pop(host_request_pop),
    .host_write(host_response_write), .host_response(host_response_sram),
    .host_level(host_response_level),
    .sram_addr(sram_addr), .sram_dq_out(sram_dq_out), .sram_dq_release(sram_dq_release), .sram_dq_in(sram_dq_in),
    .sram_bw_n(sram_bw_n), .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv(sram_adv),
    .sram_oe_n(sram_oe_n)
  );

  // The SRAM clocks leave without a register, straight from the right PLL's
  // pin clock, which leads sram_clk by 3.385 ns on the same VCO. The SRAM
  // timing budget rests on that phase and on this direct path.
  assign sram_clk_out = {2{sram_pin_clk}};

  // ==========================================================================
  // Host memory port, Ethernet to SRAM and back
  // ==========================================================================
  logic        host_fifo_write, host_fifo_full, host_response_empty, host_response_pop;
  logic [57:0] host_fifo_request;
  logic [38:0] host_response_eth;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HOST_DEPTH_LOG2:0] host_request_write_level, host_request_read_level, host_response_read_level;
  logic                     host_response_full;
  /* verilator lint_on UNUSEDSIGNAL */

  sf_snapshot_host #(.DEPTH_LOG2(HOST_DEPTH_LOG2)) host (
    .clk(eth_clk), .reset(eth_reset), .link_up(eth_link),
    .request_valid(host_request_valid), .request_write(host_request_write),
    .request_address(host_request_address), .request_data(host_request_data),
    .request_ready(host_request_ready),
    .response_valid(host_response_valid), .response_status(host_response_status),
    .response_data(host_response_data),
    .fifo_write(host_fifo_write), .fifo_request(host_fifo_request), .fifo_full(host_fifo_full),
    .fifo_response(host_response_eth), .fifo_empty(host_response_empty), .fifo_pop(host_response_pop)
  );

  sf_snapshot_fifo #(.WIDTH(58), .DEPTH_LOG2(HOST_DEPTH_LOG2)) host_request_fifo (
    .write_clk(eth_clk), .write_reset(!eth_link), .write_enable(host_fifo_write),
    .write_data(host_fifo_request), .write_full(host_fifo_full), .write_level(host_request_write_level),
    .read_clk(sram_clk), .read_reset(!host_link_sram), .read_enable(host_request_pop),
    .read_data(host_request_sram), .read_empty(host_request_empty), .read_level(host_request_read_level)
  );

  sf_snapshot_fifo #(.WIDTH(39), .DEPTH_LOG2(HOST_DEPTH_LOG2)) host_response_fifo (
    .write_clk(sram_clk), .write_reset(!host_link_sram), .write_enable(host_response_write),
    .write_data(host_response_sram), .write_full(host_response_full), .write_level(host_response_level),
    .read_clk(eth_clk), .read_reset(!eth_link), .read_enable(host_response_pop),
    .read_data(host_response_eth), .read_empty(host_response_empty), .read_level(host_response_read_level)
  );

endmodule
