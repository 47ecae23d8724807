// ============================================================================
// sf_register_port.sv
// Core side of the register bus, decode and read-back
// ============================================================================

module sf_register_port
  import sf_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset,

  // bus from the register bridge, held from the request to the done
  input  logic                                          bus_request,
  input  logic [23:0]                                   bus_address,
  input  logic                                          bus_write,
  input  logic [31:0]                                   bus_write_data,
  output logic                                          bus_done,
  output logic [31:0]                                   bus_read_data,
  output logic [2:0]                                    bus_status,
  input  logic                                          bus_refused,
  input  logic                                          local_refused,

  // run state
  input  logic                                          running,
  input  logic                                          configure,

  // processing registers
  output logic                                          config_request,
  output logic                                          config_write,
  output logic [5:0]                                    config_address,
  output logic [31:0]                                   config_write_data,
  input  logic                                          config_done,
  input  logic                                          config_error,
  input  logic [31:0]                                   config_read_data,

  // snapshot registers, reset from the register file copy
  input  logic [20:0]                                   copy_capture_base,
  input  logic [19:0]                                   copy_capture_crossings,
  input  logic                                          copy_replay_links,
  output logic [20:0]                                   capture_base,
  output logic [19:0]                                   capture_crossings,
  output logic                                          replay_links,
  output logic                                          control_write,
  output logic [2:0]                                    control_value,
  input  logic                                          control_done,
  input  logic [2:0]                                    control_status,
  input  logic [7:0]                                    snapshot_status,
  input  logic [20:0]                                   capture_words,

  // read-only status
  input  logic [2:0]                                    sector_phase,
  input  logic [1:0]                                    output_phase,

  // counters
  output logic                                          counter_clear,
  output logic [2:0]                                    link_count_select,
  input  logic [31:0]                                   link_count [NUM_LINKS],
  input  logic [31:0]                                   store_late [NUM_STATIONS],
  input  logic [31:0]                                   store_early [NUM_STATIONS],
  input  logic [31:0]                                   store_overflow [NUM_STATIONS],
  input  logic [NUM_STATIONS-1:0][NUM_THREADS-1:0]      result_valid,
  input  logic [7:0]                                    window_drop [NUM_STATIONS][NUM_THREADS],
  input  logic [5:0]                                    road_drop [NUM_STATIONS][NUM_THREADS],
  input  logic [31:0]                                   seed_count [9],
  input  logic [31:0]                                   snapshot_count [3],

  // table writes, data shared by every table
  output logic [31:0]                                   table_data,
  output logic [NUM_LINKS-1:0]                          tubemap_write,
  output logic [8:0]                                    tubemap_address,
  output logic [NUM_STATIONS-1:0]                       rt_write,
  output logic [10:0]                                   rt_address,
  output logic [NUM_STATIONS-1:0]                       inverse_write,
  output logic [7:0]                                    inverse_address,
  output logic                                          constants_write,
  output logic                                          constants_select,
  output logic [4:0]                                    constants_address,
  input  logic [23:0]                                   constants_read_data,
  output logic                                          seed_write,
  output logic [1:0]                                    seed_select,
  output logic [1:0]                                    seed_skip,
  output logic [9:0]                                    seed_address,
  output logic [59:0]                                   seed_data
);

  localparam logic [2:0] STATUS_OK          = 3'd0;
  localparam logic [2:0] STATUS_RUNNING     = 3'd1;
  localparam logic [2:0] STATUS_DRAINING    = 3'd2;
  localparam logic [2:0] STATUS_IN_RESET    = 3'd3;
  localparam logic [2:0] STATUS_BAD_ADDRESS = 3'd4;
  localparam logic [2:0] STATUS_BAD_VALUE   = 3'd5;
  localparam logic [2:0] STATUS_READ_ONLY   = 3'd6;
  localparam logic [2:0] STATUS_BUSY        = 3'd7;

  // link counters refresh their read port only between additions
  localparam logic [4:0] LINK_COUNT_WAIT = 5'd16;

  // ==========================================================================
  // Decode, one registered step
  // ==========================================================================
  logic [23:0] address;
  logic [7:0]  low;
  logic        low_word;

  assign address = bus_address;
  assign low     = address[7:0];
  assign low_word   = address[23:8] == '0;

  logic is_clear, is_config, is_phase, is_snapshot_register, is_control, is_snapshot_read;
  logic is_link_counter, is_misc_counter, is_tubemap, is_rt, is_z, is_inverse, is_chi2;
  logic is_road, is_root;
  logic [4:0] chi2_index;

  always_ff @(posedge clk) begin
    is_clear             <= low_word && low == 8'h05;
    is_config            <= low_word && ((low >= 8'h10 && low <= 8'h17) ||
                                      (low >= 8'h20 && low < 8'h20 + 8'(NUM_LINKS)) ||
                                      low == 8'h30 || low == 8'h32);
    is_phase             <= low_word && (low == 8'h31 || low == 8'h33);
    is_snapshot_register <= low_word && (low == 8'h38 || low == 8'h39 || low == 8'h3B);
    is_control           <= low_word && low == 8'h3A;
    is_snapshot_read     <= low_word && (low == 8'h3C || low == 8'h3D);
    is_link_counter      <= address[23:8] == 16'h0001 && address[7:4] <= 4'h6 &&
                            int'(address[3:0]) < NUM_LINKS;
    is_misc_counter      <= address[23:8] == 16'h0001 && address[7:0] >= 8'h70 &&
                            address[7:0] <= 8'h91 &&
                            (address[7:0] >= 8'h84 || address[1:0] != 2'd3);
    is_tubemap           <= address[23:13] == 11'h008 && int'(address[12:9]) < NUM_LINKS;
    is_rt                <= address[23:13] == 11'h010 && int'(address[12:11]) < NUM_STATIONS;
    is_z                 <= address[23:5] == 19'h01800 && int'(address[4:0]) < NUM_STATIONS * 8;
    is_inverse           <= address[23:10] == 14'h00C4 && int'(address[9:8]) < NUM_STATIONS;
    is_chi2              <= address[23:6] == 18'h00C80 && int'(address[5:4]) < NUM_STATIONS &&
                            address[3:0] <= 4'd8;
    chi2_index           <= 5'(9 * int'(address[5:4]) + int'(address[3:0]));
    is_road              <= address[23:11] == 13'h0066 && int'(address[10:9]) < NUM_STATIONS;
    is_root              <= address[23:10] == 14'h00D0;
  end

  // ==========================================================================
  // Counters of this port and of the finders
  // ==========================================================================
  logic [31:0] refused_count;
  logic [31:0] window_overflow [NUM_STATIONS];
  logic [31:0] road_overflow [NUM_STATIONS];
  logic        refusal;

  // Each finder result is held until its drops are added, one thread per
  // station and cycle, lowest first. A thread starts at most once in 32
  // cycles, so a held result is added before the next one of its thread. A
  // clear drops the held results, as it drops the additions of its cycle.
  logic [NUM_THREADS-1:0] drop_held [NUM_STATIONS];
  logic [7:0]             held_window [NUM_STATIONS][NUM_THREADS];
  logic [5:0]             held_road   [NUM_STATIONS][NUM_THREADS];
  logic [NUM_THREADS-1:0] drop_pick [NUM_STATIONS];
  logic [7:0]             window_add [NUM_STATIONS];
  logic [5:0]             road_add   [NUM_STATIONS];
  logic                   drops_held;

  always_comb begin
    drops_held = 1'b0;
    for (int s = 0; s < NUM_STATIONS; s++) begin
      drop_pick[s]  = drop_held[s] & ~(drop_held[s] - 1'b1);
      window_add[s] = '0;
      road_add[s]   = '0;
      for (int t = 0; t < NUM_THREADS; t++) begin
        window_add[s] = window_add[s] | (drop_pick[s][t] ? held_window[s][t] : '0);
        road_add[s]   = road_add[s] | (drop_pick[s][t] ? held_road[s][t] : '0);
      end
      drops_held = drops_held || drop_held[s] != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_STATIONS; s++) begin
      logic [NUM_THREADS-1:0] station_valid;
      station_valid = result_valid[s];
      for (int t = 0; t < NUM_THREADS; t++)
        if (station_valid[t]) begin
          held_window[s][t] <= window_drop[s][t];
          held_road[s][t]   <= road_drop[s][t];
        end
      if (reset || counter_clear)
        drop_held[s] <= '0;
      else
        drop_held[s] <= (drop_held[s] & ~drop_pick[s]) | station_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || counter_clear) begin
      refused_count <= '0;
      for (int s = 0; s < NUM_STATIONS; s++) begin
        window_overflow[s] <= '0;
        road_overflow[s]   <= '0;
      end
    end else begin
      refused_count <= refused_count + 32'(bus_refused || refusal) + 32'(local_refused);
      for (int s = 0; s < NUM_STATIONS; s++) begin
        window_overflow[s] <= window_overflow[s] + 32'(window_add[s]);
        road_overflow[s]   <= road_overflow[s] + 32'(road_add[s]);
      end
    end
  end

  // The stores clear their own counters. A store's late count already holds
  // its late writes, so LATE is that count alone.
  // addresses 0x170 to 0x191
  logic [31:0] misc_value [34];

  always_comb begin
    for (int i = 0; i < 34; i++)
      misc_value[i] = '0;
    for (int s = 0; s < NUM_STATIONS; s++) begin
      misc_value[s]       = store_late[s];
      misc_value[4 + s]   = store_early[s];
      misc_value[8 + s]   = store_overflow[s];
      misc_value[12 + s]  = window_overflow[s];
      misc_value[16 + s]  = road_overflow[s];
    end
    // seed manager counters in the order of its ports, OUTPUT_DROPS at
    // 0x18C has no source and reads zero
    misc_value[20] = seed_count[0];
    misc_value[21] = seed_count[1];
    misc_value[22] = seed_count[2];
    misc_value[23] = seed_count[3];
    misc_value[24] = seed_count[5];
    misc_value[25] = seed_count[4];
    misc_value[26] = seed_count[6];
    misc_value[27] = seed_count[7];
    misc_value[29] = seed_count[8];
    misc_value[30] = snapshot_count[0];
    misc_value[31] = snapshot_count[1];
    misc_value[32] = snapshot_count[2];
    misc_value[33] = refused_count;
  end

  // ==========================================================================
  // Read data, registered before the access ends
  // ==========================================================================
  logic [31:0] misc_pick, link_pick, register_pick, config_pick;
  logic [3:0]  link_index;

  assign link_index = address[3:0];

  // One-hot selects are registered with the decode, so every pick is an
  // AND-OR of its sources in place of a binary multiplexer tree.
  logic [33:0]             misc_select;
  logic [NUM_LINKS-1:0]    link_select;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 34; i++)
      misc_select[i] <= address[7:0] == 8'(8'h70 + i);
    for (int l = 0; l < NUM_LINKS; l++)
      link_select[l] <= link_index == 4'(l);
  end

  always_ff @(posedge clk) begin
    logic [31:0] misc_or, link_or;
    misc_or  = '0;
    link_or  = '0;
    for (int i = 0; i < 34; i++)
      misc_or = misc_or | (misc_select[i] ? misc_value[i] : '0);
    for (int l = 0; l < NUM_LINKS; l++)
      link_or = link_or | (link_select[l] ? link_count[l] : '0);
    misc_pick  <= misc_or;
    link_pick  <= link_count_select != 3'd6 ? link_or : '0;
    case (low)
      8'h31:   register_pick <= 32'(sector_phase);
      8'h33:   register_pick <= 32'(output_phase);
      8'h3C:   register_pick <= 32'(snapshot_status);
      8'h3D:   register_pick <= 32'(capture_words);
      default: register_pick <= '0;
    endcase
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_ACT,
    STATE_WAIT,
    STATE_CONFIG,
    STATE_CONTROL,
    STATE_READ
  } state_t;

  state_t      state;
  logic [4:0]  wait_count;
  logic [2:0]  status;
  logic        snapshot_active;
  logic        read_misc, read_link, read_table, read_register;

  assign snapshot_active = snapshot_status[0] || snapshot_status[1];
  // an answer of a domain in reset is not counted in REFUSED
  assign refusal         = bus_done && bus_status != STATUS_OK && bus_status != STATUS_IN_RESET;

  assign table_data        = bus_write_data;
  assign tubemap_address   = address[8:0];
  assign rt_address        = address[10:0];
  assign inverse_address   = address[7:0];
  assign constants_address = constants_select ? chi2_index : address[4:0];
  assign seed_address      = seed_select == 2'd3 ? address[9:0] : {2'd0, address[8:1]};
  assign seed_data         = {bus_write_data[27:0], bus_write_data};
  assign config_address    = address[5:0];
  assign config_write      = bus_write;
  assign config_write_data = bus_write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      state             <= STATE_IDLE;
      wait_count        <= '0;
      status            <= STATUS_OK;
      bus_done          <= 1'b0;
      bus_status        <= STATUS_OK;
      bus_read_data     <= '0;
      config_request    <= 1'b0;
      control_write     <= 1'b0;
      control_value     <= '0;
      counter_clear     <= 1'b0;
      tubemap_write     <= '0;
      rt_write          <= '0;
      inverse_write     <= '0;
      constants_write   <= 1'b0;
      constants_select  <= 1'b0;
      seed_write        <= 1'b0;
      seed_select       <= '0;
      seed_skip         <= '0;
      link_count_select <= '0;
      read_misc         <= 1'b0;
      read_link         <= 1'b0;
      read_table        <= 1'b0;
      read_register     <= 1'b0;
      config_pick       <= '0;
      capture_base      <= copy_capture_base;
      capture_crossings <= copy_capture_crossings;
      replay_links      <= copy_replay_links;
    end else begin
      bus_done        <= 1'b0;
      config_request  <= 1'b0;
      control_write   <= 1'b0;
      counter_clear   <= 1'b0;
      tubemap_write   <= '0;
      rt_write        <= '0;
      inverse_write   <= '0;
      constants_write <= 1'b0;
      seed_write      <= 1'b0;

      case (state)
        STATE_IDLE:
          if (bus_request)
            state <= STATE_DECODE;

        STATE_DECODE:
          state <= STATE_ACT;

        STATE_ACT: begin
          status        <= STATUS_OK;
          read_misc     <= 1'b0;
          read_link     <= 1'b0;
          read_table    <= 1'b0;
          read_register <= 1'b0;
          wait_count    <= 5'd2;
          state         <= STATE_WAIT;

          // processing registers and RUN go to the configuration unit
          if (is_config) begin
            config_request <= 1'b1;
            state          <= STATE_CONFIG;

          end else if (is_clear) begin
            if (bus_write)
              counter_clear <= bus_write_data[0];

          end else if (is_phase || is_snapshot_read) begin
            if (bus_write)
              status <= STATUS_READ_ONLY;
            read_register <= 1'b1;

          end else if (is_snapshot_register) begin
            if (bus_write && snapshot_active) begin
              status <= STATUS_BUSY;
            end else if (bus_write) begin
              case (low)
                8'h38:   capture_base      <= bus_write_data[20:0];
                8'h39:   capture_crossings <= bus_write_data[19:0];
                default: replay_links      <= bus_write_data[0];
              endcase
            end

          end else if (is_control) begin
            // SNAPSHOT_CTRL reads 0
            if (bus_write) begin
              control_write <= 1'b1;
              control_value <= bus_write_data[2:0];
              state         <= STATE_CONTROL;
            end

          end else if (is_link_counter || is_misc_counter) begin
            if (bus_write) begin
              status <= STATUS_READ_ONLY;
            end else begin
              link_count_select <= address[6:4];
              read_misc         <= is_misc_counter;
              read_link         <= is_link_counter;
              wait_count        <= LINK_COUNT_WAIT;
            end

          // tables, reached only in the configure state
          end else if (is_tubemap || is_rt || is_z || is_inverse || is_chi2 || is_road ||
                       is_root) begin
            if (!configure) begin
              status <= running ? STATUS_RUNNING : STATUS_DRAINING;
            end else if (!bus_write) begin
              // only the constant tables have a read port, a block RAM copy
              // addressed as for a write
              if (is_z || is_chi2) begin
                read_table       <= 1'b1;
                constants_select <= is_chi2;
              end else
                status <= STATUS_BAD_ADDRESS;
            end else begin
              for (int l = 0; l < NUM_LINKS; l++)
                tubemap_write[l] <= is_tubemap && address[12:9] == 4'(l);
              for (int s = 0; s < NUM_STATIONS; s++) begin
                rt_write[s]      <= is_rt && address[12:11] == 2'(s);
                inverse_write[s] <= is_inverse && address[9:8] == 2'(s);
              end
              constants_write  <= is_z || is_chi2;
              constants_select <= is_chi2;
              seed_write       <= is_road || is_root;
              seed_select      <= is_root ? 2'd3 : address[10:9];
              seed_skip        <= is_root ? 2'b00 : (address[0] ? 2'b01 : 2'b10);
            end

          end else begin
            status <= STATUS_BAD_ADDRESS;
          end
        end

        // the bridge has checked the run state, so a refusal here is a
        // value that breaks a schedule rule
        STATE_CONFIG:
          if (config_done) begin
            config_pick <= config_read_data;
            if (!config_error)
              status <= STATUS_OK;
            else if (low == 8'h17 || !configure)
              status <= running ? STATUS_RUNNING : STATUS_DRAINING;
            else
              status <= STATUS_BAD_VALUE;
            state <= STATE_READ;
          end

        STATE_CONTROL:
          if (control_done) begin
            status <= control_status;
            state  <= STATE_READ;
          end

        // a counter read is sampled only with no finder drop held
        STATE_WAIT:
          if (wait_count != 5'd1) begin
            wait_count <= wait_count - 5'd1;
          end else if (!(read_misc && drops_held)) begin
            wait_count <= '0;
            state      <= STATE_READ;
          end

        default: begin
          bus_done   <= 1'b1;
          bus_status <= status;
          state      <= STATE_IDLE;
          if (status != STATUS_OK || bus_write)
            bus_read_data <= '0;
          else if (read_misc)
            bus_read_data <= misc_pick;
          else if (read_link)
            bus_read_data <= link_pick;
          else if (read_table)
            bus_read_data <= 32'(constants_read_data);
          else if (read_register)
            bus_read_data <= register_pick;
          else if (is_config)
            bus_read_data <= config_pick;
          else
            bus_read_data <= '0;
        end
      endcase
    end
  end

endmodule
