// ============================================================================
// boulia_sf_top.sv
// Segment-finder board top level
// ============================================================================

module boulia_sf_top
  import sf_pkg::*;
#(
  parameter logic [47:0] BOARD_MAC = sf_eth_pkg::BOARD_MAC_DEFAULT,
  parameter logic [31:0] BOARD_IP  = sf_eth_pkg::BOARD_IP_DEFAULT
) (
  // crossing clock and hit links, left side
  input  logic                        bc_clk,
  input  logic [11:0]                 hit_in,
  output logic [11:0]                 replay_out,

  // sector link and segment output, right side
  input  logic                        sector_clk,
  input  logic [3:0]                  sector_in,
  output logic [6:0]                  seg_out,
  output logic                        seg_clk,

  // snapshot SRAM
  output logic [1:0]                  sram_clk,
  output logic [19:0]                 sram_addr,
  inout  wire  [71:0]                 sram_dq,
  output logic [7:0]                  sram_bw_n,
  output logic                        sram_ce_n,
  output logic                        sram_we_n,
  output logic                        sram_adv,
  output logic                        sram_oe_n,

  // Ethernet PHY
  input  logic                        eth_osc,
  output logic                        rgmii_txc,
  output logic [3:0]                  rgmii_txd,
  output logic                        rgmii_tx_ctl,
  input  logic                        rgmii_rxc,
  input  logic [3:0]                  rgmii_rxd,
  input  logic                        rgmii_rx_ctl,
  output logic                        mdc,
  inout  wire                         mdio,
  output logic                        phy_reset_n
);

  // ==========================================================================
  // Installation settings
  // ==========================================================================
  // Output marker edge, the reset value of OUTPUT_EDGE (rising). The
  // register map has no register for it, so every installation takes this.
  localparam logic OUTPUT_MARKER_EDGE = 1'b0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic link_eclk, core_clk, sram_clock, sram_pin_clock, out_eclk, out_sclk, out_ref;
  logic eth_clk, eth_clk90;
  logic core_reset, sram_reset, out_reset, out_clock_reset, eth_reset, sector_reset;
  logic left_locked, right_locked, eth_locked;
  logic core_align_error, core_phase_error, out_align_error;
  logic [3:0] reset_control;

  sf_clocks clocks (
    .bc_clk           (bc_clk),
    .eth_osc          (eth_osc),
    .reset_request    (reset_control),
    .link_eclk        (link_eclk),
    .core_clk         (core_clk),
    .sram_clk         (sram_clock),
    .sram_pin_clk     (sram_pin_clock),
    .out_eclk         (out_eclk),
    .out_sclk         (out_sclk),
    .out_ref          (out_ref),
    .eth_clk          (eth_clk),
    .eth_clk90        (eth_clk90),
    .core_reset       (core_reset),
    .sram_reset       (sram_reset),
    .out_reset        (out_reset),
    .out_clock_reset  (out_clock_reset),
    .eth_reset        (eth_reset),
    .sector_reset     (sector_reset),
    .left_locked      (left_locked),
    .right_locked     (right_locked),
    .eth_locked       (eth_locked),
    .core_align_error (core_align_error),
    .core_phase_error (core_phase_error),
    .out_align_error  (out_align_error)
  );

  logic [11:0] bx_count;
  logic        bx_phase;

  sf_timing timing (
    .clk      (core_clk),
    .reset    (core_reset),
    .bx_count (bx_count),
    .bx_phase (bx_phase)
  );

  // ==========================================================================
  // Ethernet control path and register file
  // ==========================================================================
  sf_eth_pkg::register_copy_t register_copy;

  logic        mdio_in, mdio_out, mdio_oe;
  logic [7:0]  clock_status, alarm_set;
  logic [1:0]  core_run_state;
  logic        bus_request, bus_write, bus_done, bus_refused, local_refused;
  logic [23:0] bus_address;
  logic [31:0] bus_write_data, bus_read_data;
  logic [2:0]  bus_status;

  sf_eth #(
    .BOARD_MAC (BOARD_MAC),
    .BOARD_IP  (BOARD_IP)
  ) control_path (
    .eth_clk            (eth_clk),
    .eth_clk90          (eth_clk90),
    .eth_reset          (eth_reset),
    .rgmii_rxc          (rgmii_rxc),
    .rgmii_rxd          (rgmii_rxd),
    .rgmii_rx_ctl       (rgmii_rx_ctl),
    .rgmii_txc          (rgmii_txc),
    .rgmii_txd          (rgmii_txd),
    .rgmii_tx_ctl       (rgmii_tx_ctl),
    .mdc                (mdc),
    .mdio_in            (mdio_in),
    .mdio_out           (mdio_out),
    .mdio_oe            (mdio_oe),
    .phy_reset_n        (phy_reset_n),
    .clock_status       (clock_status),
    .alarm_set          (alarm_set),
    .reset_control      (reset_control),
    .register_copy      (register_copy),
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .core_locked        (left_locked),
    .core_run_state     (core_run_state),
    .core_request       (bus_request),
    .core_address       (bus_address),
    .core_write         (bus_write),
    .core_write_data    (bus_write_data),
    .core_done          (bus_done),
    .core_read_data     (bus_read_data),
    .core_status        (bus_status),
    .core_refused       (bus_refused),
    .core_local_refused (local_refused)
  );

  assign mdio    = mdio_oe ? mdio_out : 1'bz;
  assign mdio_in = mdio;

  // ==========================================================================
  // Registers and run state
  // ==========================================================================
  logic [5:0]                  latency, window_offset, close_delay;
  logic [1:0]                  max_remove;
  logic [11:0]                 rs_delay, rs_offset;
  // the receivers take no window start
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]                 train_start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]                  sector_delay;
  logic [1:0]                  output_delay;
  logic [NUM_LINKS-1:0][11:0]  link_offset;
  logic [6:0]                  train_len;
  logic                        running, draining, configure;
  logic                        resync;
  logic                        config_request, config_write, config_done, config_error;
  logic [5:0]                  config_address;
  logic [31:0]                 config_write_data, config_read_data;
  logic                        replay_offset_load;
  logic [11:0]                 replay_offset;

  sf_config #(
    .USE_COPY (1'b1)
  ) config_registers (
    .clk                (core_clk),
    .reset              (core_reset),
    .bx_count           (bx_count),
    .bx_phase           (bx_phase),
    .host_request       (config_request),
    .host_write         (config_write),
    .host_address       (config_address),
    .host_write_data    (config_write_data),
    .host_done          (config_done),
    .host_error         (config_error),
    .host_read_data     (config_read_data),
    .resync             (resync),
    .offset_load        (replay_offset_load),
    .offset_value       (replay_offset),
    .copy_run           (register_copy.run),
    .copy_latency       (register_copy.latency),
    .copy_window_offset (register_copy.window_offset),
    .copy_close_delay   (register_copy.close_delay),
    .copy_max_remove    (register_copy.max_remove),
    .copy_rs_delay      (register_copy.rs_delay),
    .copy_link_offset   (register_copy.link_offset),
    .copy_train_start   (register_copy.train_start),
    .copy_train_len     (register_copy.train_len),
    .copy_sector_delay  (register_copy.sector_delay),
    .copy_output_delay  (register_copy.output_delay),
    .latency            (latency),
    .window_offset      (window_offset),
    .close_delay        (close_delay),
    .max_remove         (max_remove),
    .rs_delay           (rs_delay),
    .link_offset        (link_offset),
    .train_start        (train_start),
    .train_len          (train_len),
    .rs_offset          (rs_offset),
    .sector_delay       (sector_delay),
    .output_delay       (output_delay),
    .running            (running),
    .draining           (draining),
    .configure          (configure)
  );

  assign core_run_state = {running, draining};

  // ==========================================================================
  // Hit links, calibration and station stores
  // ==========================================================================
  logic [NUM_LINKS-1:0]        hit_valid, decoded_valid, calib_valid;
  logic [31:0]                 hit_word   [NUM_LINKS];
  logic [31:0]                 calib_word [NUM_LINKS];
  decoded_hit_t                decoded    [NUM_LINKS];
  // status without a register
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_LINKS-1:0]        link_locked, link_range_alarm, calib_table_done, calib_table_error;
  logic [6:0]                  link_delay_tap [NUM_LINKS];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_LINKS-1:0]        absent_tube;
  logic [31:0]                 link_count [NUM_LINKS];
  logic [2:0]                  link_count_select;
  logic                        counter_clear;

  logic                        replay_active;
  logic [NUM_LINKS-1:0]        replay_hit_valid;
  logic [31:0]                 replay_hit_word [NUM_LINKS];

  logic [31:0]                 table_data;
  logic [NUM_LINKS-1:0]        tubemap_write;
  logic [8:0]                  tubemap_address;

  for (genvar i = 0; i < NUM_LINKS; i++) begin : g_link
    sf_hit_rx receiver (
      .clk                 (core_clk),
      .reset               (core_reset),
      .link_eclk           (link_eclk),
      .serial_in           (hit_in[i]),
      .train_len           (train_len),
      .hit_valid           (hit_valid[i]),
      .hit_word            (hit_word[i]),
      .absent_tube         (absent_tube[i]),
      .locked              (link_locked[i]),
      .delay_tap           (link_delay_tap[i]),
      .range_alarm         (link_range_alarm[i]),
      .counter_clear       (counter_clear),
      .count_select        (link_count_select),
      .count_value         (link_count[i])
    );

    // replayed hits replace the receiver output
    assign calib_valid[i] = replay_active ? replay_hit_valid[i] : hit_valid[i];
    assign calib_word[i]  = replay_active ? replay_hit_word[i] : hit_word[i];

    // A one-digit name starts with a NUL character to match the width of a
    // two-digit name. Every file name conversion drops it.
    sf_calib #(
      .TUBEMAP_FILE (i < 10 ? {8'd0, "tables/tubemap_", 8'("0" + i), ".hex"}
                            : {"tables/tubemap_1", 8'("0" + i - 10), ".hex"}),
      .CHAMBER      (2'(i % 4))
    ) calibration (
      .clk           (core_clk),
      .reset         (core_reset),
      .hit_valid     (calib_valid[i]),
      .hit_word      (calib_word[i]),
      .link_offset   (link_offset[i]),
      .rs_offset     (rs_offset),
      .configure     (configure),
      .table_write   (tubemap_write[i]),
      .table_address (tubemap_address),
      .table_data    (table_data),
      .table_done    (calib_table_done[i]),
      .table_error   (calib_table_error[i]),
      .decoded_valid (decoded_valid[i]),
      .decoded       (decoded[i]),
      .absent_tube   (absent_tube[i])
    );
  end

  logic [3:0]          bcast_valid      [NUM_STATIONS];
  ring_entry_t [NUM_STATIONS-1:0][3:0] bcast_entry;
  logic                bcast_slot_start [NUM_STATIONS];
  logic [11:0]         bcast_slot       [NUM_STATIONS];
  logic [31:0]         store_counts     [NUM_STATIONS][6];
  logic [31:0]         store_late       [NUM_STATIONS];
  logic [31:0]         store_early      [NUM_STATIONS];
  logic [31:0]         store_overflow   [NUM_STATIONS];
  logic [3:0]          ring_bank_write     [NUM_STATIONS];
  logic [3:0][8:0]     ring_bank_row       [NUM_STATIONS];
  ring_entry_t [3:0]   ring_bank_data      [NUM_STATIONS];
  logic                ring_index_write    [NUM_STATIONS];
  logic [5:0]          ring_index_address  [NUM_STATIONS];
  logic [10:0]         ring_index_data     [NUM_STATIONS];

  for (genvar s = 0; s < NUM_STATIONS; s++) begin : g_store
    decoded_hit_t station_hits  [4];
    ring_entry_t  station_bcast [4];
    for (genvar c = 0; c < 4; c++) begin : g_chamber
      assign station_hits[c]   = decoded[4 * s + c];
      assign bcast_entry[s][c] = station_bcast[c];
    end

    sf_store store (
      .clk                  (core_clk),
      .reset                (core_reset),
      .bx_count             (bx_count),
      .bx_phase             (bx_phase),
      .close_delay          (close_delay),
      .hit_valid            (decoded_valid[4 * s +: 4]),
      .hit                  (station_hits),
      .bcast_valid          (bcast_valid[s]),
      .bcast_entry          (station_bcast),
      .bcast_slot_start     (bcast_slot_start[s]),
      .bcast_slot           (bcast_slot[s]),
      .counter_clear        (counter_clear),
      .count_stored         (store_counts[s][0]),
      .count_late           (store_counts[s][1]),
      .count_late_at_write  (store_counts[s][2]),
      .count_early          (store_counts[s][3]),
      .count_overflow       (store_counts[s][4]),
      .count_queue_overflow (store_counts[s][5])
    );

    // one append side for the rings of the station's four finders
    sf_ring_writer ring_writer (
      .clk              (core_clk),
      .rst              (core_reset),
      .bcast_valid      (bcast_valid[s]),
      .bcast_entry      (bcast_entry[s]),
      .bcast_slot_start (bcast_slot_start[s]),
      .bcast_slot       (bcast_slot[s][5:0]),
      .bank_write       (ring_bank_write[s]),
      .bank_row         (ring_bank_row[s]),
      .bank_data        (ring_bank_data[s]),
      .index_write      (ring_index_write[s]),
      .index_address    (ring_index_address[s]),
      .index_data       (ring_index_data[s])
    );

    assign store_late[s]       = store_counts[s][1];
    assign store_early[s]      = store_counts[s][3];
    assign store_overflow[s]   = store_counts[s][4];
  end

  // ==========================================================================
  // Sector link and seed manager
  // ==========================================================================
  // the seed manager keeps its own tag and counts
  /* verilator lint_off UNUSEDSIGNAL */
  logic        sl_clk, sector_valid, sector_crc_ok, sector_running, sector_alarm;
  logic [31:0] sector_word, sector_slips, sector_crc_errors;
  logic [7:0]  sector_expected_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  sector_phase;

  sf_sector_rx sector_receiver (
    .sector_clk       (sector_clk),
    .sector_in        (sector_in[NUM_LANES_SECT-1:0]),
    .sector_reset     (sector_reset),
    .sl_clk           (sl_clk),
    .clk              (core_clk),
    .reset            (core_reset),
    .bx_count         (bx_count),
    .bx_phase         (bx_phase),
    .sector_delay     (sector_delay),
    .word_valid       (sector_valid),
    .word             (sector_word),
    .crc_ok           (sector_crc_ok),
    .expected_tag     (sector_expected_tag),
    .running          (sector_running),
    .phase_alarm      (sector_alarm),
    .measured_phase   (sector_phase),
    .count_slips      (sector_slips),
    .count_crc_errors (sector_crc_errors)
  );

  // Replayed seeds replace the sector words. A crossing whose word the
  // receiver does not present is answered as one of an unaligned link.
  logic        replay_sector_valid, seed_present, seed_aligned;
  logic [31:0] replay_sector_word, seed_word_in;

  assign seed_present = replay_active ? replay_sector_valid : sector_valid;
  assign seed_word_in = replay_active ? replay_sector_word : sector_word;
  assign seed_aligned = replay_active || sector_valid;

  logic [NUM_THREADS-1:0]               start;
  logic [11:0]                          seed_window;
  station_seed_t [NUM_STATIONS-1:0]     seed;
  logic                                 frame_valid, frame_processed;
  logic [7:0]                           frame_tag, seed_expected_tag;
  logic [1:0]                           frame_thread;
  // table writes are timed by the register port
  /* verilator lint_off UNUSEDSIGNAL */
  logic                                 seed_table_done, seed_table_error;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]                          seed_counts [9];
  logic                                 seed_write;
  logic [1:0]                           seed_select, seed_skip;
  logic [9:0]                           seed_address;
  logic [59:0]                          seed_data;
  logic                                 replay_thread_load, replay_offset_seen;
  logic [6:0]                           replay_offset_since;
  logic [4:0]                           replay_thread_remaining [NUM_THREADS];
  logic [4:0]                           thread_remaining [NUM_THREADS];

  sf_seed seed_manager (
    .clk                (core_clk),
    .reset              (core_reset),
    .bx_count           (bx_count),
    .bx_phase           (bx_phase),
    .latency            (latency),
    .window_offset      (window_offset),
    .running            (running),
    .configure          (configure),
    .sector_aligned     (seed_aligned),
    .sector_present     (seed_present),
    .sector_word        (seed_word_in),
    .resync             (resync),
    .expected           (seed_expected_tag),
    .thread_load        (replay_thread_load),
    .thread_value       (replay_thread_remaining),
    .thread_remaining   (thread_remaining),
    .offset_load        (replay_offset_load),
    .offset_seen        (replay_offset_seen),
    .offset_since       (replay_offset_since),
    .start              (start),
    .seed_window        (seed_window),
    .seed               (seed),
    .frame_valid        (frame_valid),
    .frame_processed    (frame_processed),
    .frame_tag          (frame_tag),
    .frame_thread       (frame_thread),
    .table_write        (seed_write),
    .table_select       (seed_select),
    .table_skip         (seed_skip),
    .table_address      (seed_address),
    .table_data         (seed_data),
    .table_done         (seed_table_done),
    .table_error        (seed_table_error),
    .counter_clear      (counter_clear),
    .count_candidates   (seed_counts[0]),
    .count_unprocessed  (seed_counts[1]),
    .count_busy         (seed_counts[2]),
    .count_crc          (seed_counts[3]),
    .count_reserved     (seed_counts[4]),
    .count_slips        (seed_counts[5]),
    .count_resyncs      (seed_counts[6]),
    .count_unlocked     (seed_counts[7]),
    .count_latency_loss (seed_counts[8])
  );

  // ==========================================================================
  // Segment finders, station by thread pair
  // ==========================================================================
  logic [NUM_STATIONS-1:0][7:0][11:0]   zq;
  logic [NUM_STATIONS-1:0][8:0][23:0]   chi2_cut;
  // table writes are timed by the register port
  /* verilator lint_off UNUSEDSIGNAL */
  logic                                 constants_done, constants_error;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                 constants_write, constants_select;
  logic [4:0]                           constants_address;
  logic [23:0]                          constants_read_data;

  sf_constants constants (
    .clk             (core_clk),
    .configure       (configure),
    .table_write     (constants_write),
    .table_select    (constants_select),
    .table_address   (constants_address),
    .table_data      (table_data[23:0]),
    .table_done      (constants_done),
    .table_error     (constants_error),
    .table_read_data (constants_read_data),
    .zq              (zq),
    .chi2_cut        (chi2_cut)
  );

  segment_t [NUM_STATIONS-1:0][NUM_THREADS-1:0] segment;
  // schedule_error has no register
  /* verilator lint_off UNUSEDSIGNAL */
  logic     [NUM_STATIONS-1:0][NUM_THREADS-1:0] segment_valid, schedule_error;
  /* verilator lint_on UNUSEDSIGNAL */
  logic     [7:0]                               window_drop [NUM_STATIONS][NUM_THREADS];
  logic     [5:0]                               road_drop   [NUM_STATIONS][NUM_THREADS];
  logic     [NUM_STATIONS-1:0]                  rt_write, inverse_write;
  logic     [10:0]                              rt_address;
  logic     [7:0]                               inverse_address;

  // The odd threads start one core cycle behind, in phase 1, so that the two
  // finders of a pair never use their shared fit engine in the same cycle.
  // Their seed is held here, because the seed manager's root bypass is valid
  // in phase 0 only.
  logic [NUM_THREADS/2-1:0]         late_start;
  logic [11:0]                      late_window;
  station_seed_t [NUM_STATIONS-1:0] late_seed;

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < NUM_THREADS / 2; p++)
      late_start[p] <= start[2 * p + 1] && !core_reset;
    late_window <= seed_window;
    late_seed   <= seed;
  end

  // height sums of every layer subset, filled again after each constants write
  logic [NUM_STATIONS-1:0] height_write;
  logic [4:0]              height_address;
  logic [32:0]             height_data;

  sf_height_fill #(.STATIONS(NUM_STATIONS)) height_fill (
    .clk           (core_clk),
    .rst           (core_reset),
    .restart       (constants_write && configure),
    .zq            (zq),
    .table_write   (height_write),
    .table_address (height_address),
    .table_data    (height_data)
  );

  for (genvar s = 0; s < NUM_STATIONS; s++) begin : g_station
    // a table write reaches the copies of all four threads
    for (genvar p = 0; p < NUM_THREADS / 2; p++) begin : g_pair
      segment_t [1:0]  pair_result;
      logic [1:0]      pair_valid, pair_error;
      logic [1:0][7:0] pair_window_drop;
      logic [1:0][5:0] pair_road_drop;

      sf_finder_pair #(
        .RT_FILE  ({"tables/rt_", 8'("0" + s), ".hex"}),
        .INV_FILE ({"tables/inv_", 8'("0" + s), ".hex"})
      ) finders (
        .clk              (core_clk),
        .rst              (core_reset),
        .bank_write       (ring_bank_write[s]),
        .bank_row         (ring_bank_row[s]),
        .bank_data        (ring_bank_data[s]),
        .index_write      (ring_index_write[s]),
        .index_address    (ring_index_address[s]),
        .index_data       (ring_index_data[s]),
        .start            ({late_start[p], start[2 * p]}),
        .window           ({late_window, seed_window}),
        .seed             ({late_seed[s], seed[s]}),
        .zq               (zq[s]),
        .chi2_cut         (chi2_cut[s]),
        .max_remove       (max_remove),
        .height_write     (height_write[s]),
        .height_address   (height_address),
        .height_data      (height_data),
        .configure        (configure),
        .rt_write         (rt_write[s]),
        .rt_address       (rt_address),
        .rt_data          (table_data[8:0]),
        .inv_write        (inverse_write[s]),
        .inv_address      (inverse_address),
        .inv_data         (table_data[17:0]),
        .result           (pair_result),
        .result_valid     (pair_valid),
        .window_drop      (pair_window_drop),
        .road_drop        (pair_road_drop),
        .schedule_error   (pair_error)
      );

      for (genvar t = 0; t < 2; t++) begin : g_thread
        assign segment[s][2 * p + t]        = pair_result[t];
        assign segment_valid[s][2 * p + t]  = pair_valid[t];
        assign schedule_error[s][2 * p + t] = pair_error[t];
        assign window_drop[s][2 * p + t]    = pair_window_drop[t];
        assign road_drop[s][2 * p + t]      = pair_road_drop[t];
      end
    end
  end

  // ==========================================================================
  // Output framer
  // ==========================================================================
  logic [75:0] frame_body;

  // status without a register
  /* verilator lint_off UNUSEDSIGNAL */
  logic        out_locked, output_alarm;
  logic [1:0]  marker_quarter;
  logic [15:0] realign_count;
  /* verilator lint_on UNUSEDSIGNAL */

  sf_framer framer (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .bx_count_low    (bx_count[1:0]),
    .bx_phase        (bx_phase),
    .frame_valid     (frame_valid),
    .frame_processed (frame_processed),
    .frame_tag       (frame_tag),
    .frame_thread    (frame_thread),
    .segment         (segment),
    .frame_body      (frame_body),
    .out_sclk        (out_sclk),
    .out_eclk        (out_eclk),
    .out_ref         (out_ref),
    .out_reset       (out_reset),
    .clock_reset     (out_clock_reset),
    .marker_edge     (OUTPUT_MARKER_EDGE),
    .marker_delay    ({1'b0, output_delay}),
    .seg_out         (seg_out),
    .seg_clk         (seg_clk),
    .out_locked      (out_locked),
    .marker_quarter  (marker_quarter),
    .phase_alarm     (output_alarm),
    .realign_count   (realign_count)
  );

  // measured output phase, read in the core domain
  logic [1:0] output_phase, output_phase_sync, output_phase_last;

  for (genvar b = 0; b < 2; b++) begin : g_output_phase
    sf_sync_bit sync_output_phase (
      .clk      (core_clk),
      .reset    (core_reset),
      .data_in  (marker_quarter[b]),
      .data_out (output_phase_sync[b])
    );
  end

  // Both bits of the quarter can change at once, and the two synchronizers
  // may resolve a cycle apart. The quarter changes at most once a crossing,
  // so a value is taken only when two samples a cycle apart agree.
  always_ff @(posedge core_clk) begin
    output_phase_last <= output_phase_sync;
    if (core_reset)
      output_phase <= '0;
    else if (output_phase_sync == output_phase_last)
      output_phase <= output_phase_sync;
  end

  // ==========================================================================
  // Snapshot taps
  // ==========================================================================
  // Hit tap, one cycle after the store input. The receiver delivers a link's
  // hits at least 8 cycles apart, so the word taken with the calibration
  // input still holds five cycles later.
  logic [NUM_LINKS-1:0] tap_hit_valid;
  logic [31:0]          tap_hit_word     [NUM_LINKS];
  logic [11:0]          tap_hit_crossing [NUM_LINKS];
  logic [11:0]          tap_hit_offset   [NUM_LINKS];

  for (genvar i = 0; i < NUM_LINKS; i++) begin : g_hit_tap
    // only the slot of the tapped hit is used
    /* verilator lint_off UNUSEDSIGNAL */
    decoded_hit_t       tap_hit;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [11:0] distance;

    assign tap_hit  = decoded[i];
    assign distance = $signed(bx_count - tap_hit.slot);

    always_ff @(posedge core_clk) begin
      if (core_reset)
        tap_hit_valid[i] <= 1'b0;
      else
        tap_hit_valid[i] <= decoded_valid[i] && distance >= -12'sd8 &&
                            distance < $signed({6'd0, close_delay});
      if (calib_valid[i])
        tap_hit_word[i] <= calib_word[i];
      tap_hit_crossing[i] <= bx_count;
      tap_hit_offset[i]   <= link_offset[i] + rs_offset;
    end
  end

  // Seed tap, phase 0 of A + 4. A crossing of an unaligned link is recorded
  // with a failing CRC, so it reads back as answered unprocessed.
  function automatic logic [7:0] sector_crc(input logic [23:0] data);
    logic [7:0] crc;
    crc = '0;
    for (int i = 23; i >= 0; i--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ data[i]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  logic        tap_seed_valid;
  logic [31:0] tap_seed_word;

  assign tap_seed_valid = !bx_phase && (seed_present || !seed_aligned);
  assign tap_seed_word  = seed_aligned ? seed_word_in :
                          {seed_word_in[31:8], ~sector_crc(seed_word_in[31:8])};

  // Frame tap, the framer's body in phase 1 of its crossing, when the framer
  // writes the frame for the output domain
  logic [83:0] frame_tap;

  assign frame_tap = {frame_body, 8'd0};

  // ==========================================================================
  // Snapshot, replay and SRAM control
  // ==========================================================================
  logic [11:0]  snapshot_link_offset [NUM_LINKS];
  logic [20:0]  capture_base, capture_words;
  logic [19:0]  capture_crossings;
  logic         run_stop, running_before;
  // no re-framing of replayed hits to use it
  /* verilator lint_off UNUSEDSIGNAL */
  logic         replay_links;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         control_write, control_done;
  logic [2:0]   control_value, control_status;
  logic [7:0]   snapshot_status;
  logic [31:0]  snapshot_counts [3];
  logic         sram_ready;
  logic [71:0]  sram_dq_out, sram_dq_release, sram_dq_in;

  for (genvar i = 0; i < NUM_LINKS; i++) begin : g_snapshot_offset
    assign snapshot_link_offset[i] = link_offset[i];
  end

  // a RUN = 0 write accepted while running aborts a capture
  always_ff @(posedge core_clk) begin
    if (core_reset)
      running_before <= 1'b0;
    else
      running_before <= running;
  end

  assign run_stop = running_before && !running;

  // The host memory port of the snapshot unit is not reached from the
  // control path, whose memory space answers BAD_ADDRESS.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        host_request_ready, host_response_valid;
  logic [2:0]  host_response_status;
  logic [35:0] host_response_data;
  /* verilator lint_on UNUSEDSIGNAL */

  sf_snapshot snapshot (
    .core_clk                (core_clk),
    .core_reset              (core_reset),
    .sram_clk                (sram_clock),
    .sram_reset              (sram_reset),
    .sram_pin_clk            (sram_pin_clock),
    .eth_clk                 (eth_clk),
    .eth_reset               (eth_reset),
    .bx_count                (bx_count),
    .bx_phase                (bx_phase),
    .latency                 (latency),
    .window_offset           (window_offset),
    .rs_delay                (rs_delay),
    .link_offset             (snapshot_link_offset),
    .capture_base            (capture_base),
    .capture_crossings       (capture_crossings),
    .running                 (running),
    .run_stop                (run_stop),
    .counter_clear           (counter_clear),
    .control_write           (control_write),
    .control_value           (control_value),
    .control_done            (control_done),
    .control_status          (control_status),
    .snapshot_status         (snapshot_status),
    .capture_words           (capture_words),
    .count_capture_drops     (snapshot_counts[0]),
    .count_compared          (snapshot_counts[1]),
    .count_mismatches        (snapshot_counts[2]),
    .sram_ready              (sram_ready),
    .tap_hit_valid           (tap_hit_valid),
    .tap_hit_word            (tap_hit_word),
    .tap_hit_crossing        (tap_hit_crossing),
    .tap_hit_offset          (tap_hit_offset),
    .tap_seed_valid          (tap_seed_valid),
    .tap_seed_word           (tap_seed_word),
    .tap_seed_expected_tag   (seed_expected_tag),
    .tap_resync              (resync),
    .tap_rs_offset           (rs_offset),
    .tap_thread_remaining    (thread_remaining),
    .tap_frame_valid         (frame_valid && bx_phase),
    .tap_frame               (frame_tap),
    .replay_active           (replay_active),
    .replay_hit_valid        (replay_hit_valid),
    .replay_hit_word         (replay_hit_word),
    .replay_sector_valid     (replay_sector_valid),
    .replay_sector_word      (replay_sector_word),
    .replay_offset_load      (replay_offset_load),
    .replay_offset           (replay_offset),
    .replay_offset_seen      (replay_offset_seen),
    .replay_offset_since     (replay_offset_since),
    .replay_thread_load      (replay_thread_load),
    .replay_thread_remaining (replay_thread_remaining),
    .host_request_valid      (1'b0),
    .host_request_write      (1'b0),
    .host_request_address    (21'd0),
    .host_request_data       (36'd0),
    .host_request_ready      (host_request_ready),
    .host_response_valid     (host_response_valid),
    .host_response_status    (host_response_status),
    .host_response_data      (host_response_data),
    .sram_clk_out            (sram_clk),
    .sram_addr               (sram_addr),
    .sram_dq_out             (sram_dq_out),
    .sram_dq_release         (sram_dq_release),
    .sram_dq_in              (sram_dq_in),
    .sram_bw_n               (sram_bw_n),
    .sram_ce_n               (sram_ce_n),
    .sram_we_n               (sram_we_n),
    .sram_adv                (sram_adv),
    .sram_oe_n               (sram_oe_n)
  );

  // The release register drives T of the pin buffer directly, so synthesis
  // instantiates the buffer. The simulation models have no BB.
  for (genvar i = 0; i < 72; i++) begin : g_sram_dq
`ifdef SYNTHESIS
    BB data_pin (
      .I (sram_dq_out[i]),
      .T (sram_dq_release[i]),
      .O (sram_dq_in[i]),
      .B (sram_dq[i])
    );
`else
    assign sram_dq[i]    = sram_dq_release[i] ? 1'bz : sram_dq_out[i];
    assign sram_dq_in[i] = sram_dq[i];
`endif
  end

  // ==========================================================================
  // Replay outputs
  // ==========================================================================
  // The snapshot unit has no re-framing of replayed hits, so the lanes are
  // held low whatever REPLAY_LINKS says.
  for (genvar i = 0; i < NUM_LINKS; i++) begin : g_replay
    ODDRX2F replay_serializer (
      .SCLK (core_clk),
      .ECLK (link_eclk),
      .RST  (core_reset),
      .D0   (1'b0),
      .D1   (1'b0),
      .D2   (1'b0),
      .D3   (1'b0),
      .Q    (replay_out[i])
    );
  end

  // ==========================================================================
  // Core register port
  // ==========================================================================
  sf_register_port register_port (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .bus_request            (bus_request),
    .bus_address            (bus_address),
    .bus_write              (bus_write),
    .bus_write_data         (bus_write_data),
    .bus_done               (bus_done),
    .bus_read_data          (bus_read_data),
    .bus_status             (bus_status),
    .bus_refused            (bus_refused),
    .local_refused          (local_refused),
    .running                (running),
    .configure              (configure),
    .config_request         (config_request),
    .config_write           (config_write),
    .config_address         (config_address),
    .config_write_data      (config_write_data),
    .config_done            (config_done),
    .config_error           (config_error),
    .config_read_data       (config_read_data),
    .copy_capture_base      (register_copy.capture_base),
    .copy_capture_crossings (register_copy.capture_crossings),
    .copy_replay_links      (register_copy.replay_links),
    .capture_base           (capture_base),
    .capture_crossings      (capture_crossings),
    .replay_links           (replay_links),
    .control_write          (control_write),
    .control_value          (control_value),
    .control_done           (control_done),
    .control_status         (control_status),
    .snapshot_status        (snapshot_status),
    .capture_words          (capture_words),
    .sector_phase           (sector_phase),
    .output_phase           (output_phase),
    .counter_clear          (counter_clear),
    .link_count_select      (link_count_select),
    .link_count             (link_count),
    .store_late             (store_late),
    .store_early            (store_early),
    .store_overflow         (store_overflow),
    .result_valid           (segment_valid),
    .window_drop            (window_drop),
    .road_drop              (road_drop),
    .seed_count             (seed_counts),
    .snapshot_count         (snapshot_counts),
    .table_data             (table_data),
    .tubemap_write          (tubemap_write),
    .tubemap_address        (tubemap_address),
    .rt_write               (rt_write),
    .rt_address             (rt_address),
    .inverse_write          (inverse_write),
    .inverse_address        (inverse_address),
    .constants_write        (constants_write),
    .constants_select       (constants_select),
    .constants_address      (constants_address),
    .constants_read_data    (constants_read_data),
    .seed_write             (seed_write),
    .seed_select            (seed_select),
    .seed_skip              (seed_skip),
    .seed_address           (seed_address),
    .seed_data              (seed_data)
  );

  // ==========================================================================
  // Clock status and alarms, sampled in the Ethernet domain
  // ==========================================================================
  // Lock lost is a fall of the left PLL lock after it was once held.
  logic left_locked_eth, left_was_locked, left_lock_lost;

  sf_sync_bit sync_left_lock (
    .clk      (eth_clk),
    .reset    (1'b0),
    .data_in  (left_locked),
    .data_out (left_locked_eth)
  );

  always_ff @(posedge eth_clk) begin
    left_lock_lost <= left_was_locked && !left_locked_eth;
    if (left_locked_eth)
      left_was_locked <= 1'b1;
  end

  initial left_was_locked = 1'b0;

  // bit 4 is replaced by the bridge's own view of the core domain
  assign clock_status = {!sector_reset, !out_reset, sram_ready, !core_reset,
                         sector_running, eth_locked, right_locked, left_locked};

  assign alarm_set = {snapshot_status[6], snapshot_status[4], left_lock_lost, 1'b0,
                      out_align_error, core_align_error || core_phase_error, output_alarm,
                      sector_alarm};

endmodule
