// ============================================================================
// sf_eth_registers.sv
// Register file of the Ethernet domain and word access
// ============================================================================

module sf_eth_registers
  import sf_eth_pkg::*;
#(
  parameter logic [47:0] BOARD_MAC  = BOARD_MAC_DEFAULT,
  parameter logic [31:0] BOARD_IP   = BOARD_IP_DEFAULT,
  parameter logic [15:0] BOARD_PORT = BOARD_PORT_DEFAULT
) (
  input  logic           clk,
  input  logic           reset,

  // word access
  input  logic           access_start,
  input  logic [31:0]    access_address,
  input  logic           access_write,
  input  logic [31:0]    access_data,
  output logic           access_done,
  output logic [7:0]     access_status,
  output logic [31:0]    access_read_data,

  // protocol state
  input  logic [31:0]    proto_status,
  input  logic [31:0]    proto_executed,
  input  logic [31:0]    proto_duplicates,
  input  logic [31:0]    proto_stale,
  input  logic [31:0]    proto_malformed,
  output logic           counter_clear,

  // board address
  output logic [47:0]    board_mac,
  output logic [31:0]    board_ip,
  output logic [15:0]    board_port,

  // domain status, asynchronous
  input  logic [7:0]     clock_status_in,
  input  logic [7:0]     alarm_in,
  input  logic [1:0]     run_state_in,
  output logic [1:0]     run_state,
  output logic [3:0]     reset_control,
  output register_copy_t register_copy,

  // bridge
  output logic           bridge_start,
  output logic [23:0]    bridge_address,
  output logic           bridge_write,
  output logic [31:0]    bridge_data,
  output logic           bridge_bad_value,
  input  logic           bridge_done,
  input  logic [7:0]     bridge_status,
  input  logic [31:0]    bridge_read_data,
  input  logic           bridge_ready,

  // one change for each register-space request refused here
  output logic           refused_toggle
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  // bit 4 of the clock status is the bridge's own view of the core domain
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [7:0] clock_meta, clock_sync;
  /* verilator lint_on UNUSEDSIGNAL */
  (* keep *) logic [7:0] alarm_meta, alarm_sync;
  (* keep *) logic [1:0] run_meta, run_sync;
  logic [1:0] run_previous;

  always_ff @(posedge clk) begin
    clock_meta   <= clock_status_in;
    clock_sync   <= clock_meta;
    alarm_meta   <= alarm_in;
    alarm_sync   <= alarm_meta;
    run_meta     <= run_state_in;
    run_sync     <= run_meta;
    run_previous <= run_sync;
  end

  // the run state has two bits that can change together, so a value is
  // taken only when two samples agree; it holds while the core is down
  always_ff @(posedge clk) begin
    if (reset)
      run_state <= RUN_STATE_RUNNING;
    else if (run_sync == run_previous && bridge_ready && run_sync != 2'd3)
      run_state <= run_sync;
  end

  // ==========================================================================
  // Register copies, with the link offsets as their own array
  // ==========================================================================
  /* verilator lint_off UNUSEDSIGNAL */
  register_copy_t    copy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0]       link_offset [12];
  logic [11:0][11:0] link_packed;

  for (genvar link = 0; link < 12; link++) begin : link_copy
    assign link_packed[link] = link_offset[link];
  end

  always_comb begin
    register_copy             = copy;
    register_copy.link_offset = link_packed;
  end

  // ==========================================================================
  // Address decode, in two registered steps
  // ==========================================================================
  logic [23:0] word;
  logic        address_known, is_local, is_shadow, local_read_only;
  logic [79:0] select;

  localparam logic [6:0] LINK_FIRST = ADDRESS_LINK_OFFSET[6:0];

  assign word = access_address[23:0];

  // the access address is held from its start to its end, and the decode
  // takes two cycles
  logic       space_registers, large_word;
  logic [6:0] low;

  always_ff @(posedge clk) begin
    space_registers <= access_address[31:24] == 8'h00;
    large_word      <= word[23:8] != '0;
    low             <= word[6:0];
  end

  // word classes of the low address bits, as constant maps
  function automatic logic [127:0] words(input logic [6:0] first, input logic [6:0] last);
    logic [127:0] map;
    map = '0;
    for (int word_index = 0; word_index < 128; word_index++)
      map[word_index] = word_index >= int'(first) && word_index <= int'(last);
    return map;
  endfunction

  localparam logic [127:0] LOCAL_WORDS =
    words(ADDRESS_BOARD_ID[6:0], ADDRESS_COUNTER_CLEAR[6:0]) |
    words(ADDRESS_PROTO_STATUS[6:0], ADDRESS_UDP_PORT[6:0]);
  localparam logic [127:0] SHADOW_WORDS =
    words(ADDRESS_LATENCY[6:0], ADDRESS_RUN[6:0]) |
    words(LINK_FIRST, LINK_FIRST + 7'd11) |
    words(ADDRESS_SECTOR_DELAY[6:0], ADDRESS_SECTOR_DELAY[6:0]) |
    words(ADDRESS_OUTPUT_DELAY[6:0], ADDRESS_OUTPUT_DELAY[6:0]) |
    words(ADDRESS_CAPTURE_BASE[6:0], ADDRESS_CAPTURE_CROSSINGS[6:0]) |
    words(ADDRESS_REPLAY_LINKS[6:0], ADDRESS_REPLAY_LINKS[6:0]);
  localparam logic [127:0] READ_ONLY_WORDS =
    words(ADDRESS_BOARD_ID[6:0], ADDRESS_RUN_STATE[6:0]) |
    words(ADDRESS_CLOCK_STATUS[6:0], ADDRESS_CLOCK_STATUS[6:0]) |
    words(ADDRESS_PROTO_STATUS[6:0], ADDRESS_PROTO_MALFORMED[6:0]);
  localparam logic [127:0] CORE_WORDS =
    words(7'h31, 7'h31) | words(7'h33, 7'h33) | words(7'h3A, 7'h3A) | words(7'h3C, 7'h3D);

  // The one-hot select of the words that are written or read live and the
  // word classes are a table in block RAM, read with the held address and
  // registered once. Words 0x31, 0x33, 0x3A, 0x3C, 0x3D and from 0x100 on
  // live in the core.
  localparam int SELECTED = 39;

  localparam logic [SELECTED*7-1:0] SELECTED_WORDS = {
    ADDRESS_RUN_STATE[6:0], ADDRESS_RESET_CTRL[6:0], ADDRESS_CLOCK_STATUS[6:0],
    ADDRESS_ALARM[6:0], ADDRESS_COUNTER_CLEAR[6:0], ADDRESS_LATENCY[6:0],
    ADDRESS_WINDOW_OFS[6:0], ADDRESS_CLOSE[6:0], ADDRESS_MAX_REMOVE[6:0],
    ADDRESS_RS_DELAY[6:0], ADDRESS_TRAIN_START[6:0], ADDRESS_TRAIN_LEN[6:0],
    ADDRESS_RUN[6:0], LINK_FIRST, LINK_FIRST + 7'd1, LINK_FIRST + 7'd2, LINK_FIRST + 7'd3,
    LINK_FIRST + 7'd4, LINK_FIRST + 7'd5, LINK_FIRST + 7'd6, LINK_FIRST + 7'd7,
    LINK_FIRST + 7'd8, LINK_FIRST + 7'd9, LINK_FIRST + 7'd10, LINK_FIRST + 7'd11,
    ADDRESS_SECTOR_DELAY[6:0], ADDRESS_OUTPUT_DELAY[6:0], ADDRESS_CAPTURE_BASE[6:0],
    ADDRESS_CAPTURE_CROSSINGS[6:0], ADDRESS_REPLAY_LINKS[6:0], ADDRESS_PROTO_STATUS[6:0],
    ADDRESS_PROTO_EXECUTED[6:0], ADDRESS_PROTO_DUPLICATES[6:0], ADDRESS_PROTO_STALE[6:0],
    ADDRESS_PROTO_MALFORMED[6:0], ADDRESS_MAC_HIGH[6:0], ADDRESS_MAC_LOW[6:0],
    ADDRESS_IP[6:0], ADDRESS_UDP_PORT[6:0]};

  localparam int DECODE_BITS = SELECTED + 4;

  // the table is a flat constant, which every tool reads as a memory image
  function automatic logic [256*DECODE_BITS-1:0] decode_entries();
    logic [256*DECODE_BITS-1:0] entries;
    for (int entry = 0; entry < 256; entry++) begin
      logic [7:0]          bits;
      logic                short_word;
      logic [SELECTED-1:0] used_select;
      bits       = 8'(entry);
      short_word = bits[7];
      for (int used = 0; used < SELECTED; used++)
        used_select[used] = short_word && bits[6:0] == SELECTED_WORDS[used*7 +: 7];
      entries[entry*DECODE_BITS +: DECODE_BITS] =
        {short_word && (LOCAL_WORDS[bits[6:0]] || SHADOW_WORDS[bits[6:0]] ||
                        CORE_WORDS[bits[6:0]]),
         short_word && LOCAL_WORDS[bits[6:0]], short_word && SHADOW_WORDS[bits[6:0]],
         READ_ONLY_WORDS[bits[6:0]], used_select};
    end
    return entries;
  endfunction

  localparam logic [256*DECODE_BITS-1:0] DECODE_ENTRIES = decode_entries();

  logic [DECODE_BITS-1:0] decode_table [256];
  logic [DECODE_BITS-1:0] decode_read;
  logic                   known_small;
  logic [SELECTED-1:0]    selected;

  initial
    for (int entry = 0; entry < 256; entry++)
      decode_table[entry] = DECODE_ENTRIES[entry*DECODE_BITS +: DECODE_BITS];

  always_ff @(posedge clk) begin
    decode_read <= decode_table[{word[23:7] == '0, word[6:0]}];
    {known_small, is_local, is_shadow, local_read_only, selected} <= decode_read;
  end

  always_comb begin
    select = '0;
    for (int used = 0; used < SELECTED; used++)
      select[SELECTED_WORDS[used*7 +: 7]] = selected[used];
  end

  assign address_known = space_registers && (large_word || known_small);

  // --------------------------------------------------------------------------
  // Schedule rules of interface section 11.3
  // --------------------------------------------------------------------------
  logic [5:0] new_latency, new_window, new_close;
  logic       schedule_write, remove_bad;
  logic       value_bad;

  always_comb begin
    new_latency = select[ADDRESS_LATENCY[6:0]] ? access_data[5:0] : copy.latency;
    new_window  = select[ADDRESS_WINDOW_OFS[6:0]] ? access_data[5:0] : copy.window_offset;
    new_close   = select[ADDRESS_CLOSE[6:0]] ? access_data[5:0] : copy.close_delay;
  end

  // The window rules compare close + 68 and close + 99 with window +
  // latency, so one margin window + latency - close (-63 to 126) is formed in
  // one cycle and compared in the next.
  logic       latency_bad, close_bad;
  logic [8:0] margin;

  always_ff @(posedge clk) begin
    schedule_write <= select[ADDRESS_LATENCY[6:0]] || select[ADDRESS_WINDOW_OFS[6:0]] ||
                      select[ADDRESS_CLOSE[6:0]];
    remove_bad     <= select[ADDRESS_MAX_REMOVE[6:0]] && access_data[1:0] == 2'd3;
    latency_bad    <= below(16'(new_latency), 16'd41) || !below(16'(new_latency), 16'd61);
    close_bad      <= !below(16'(new_close), 16'd55);
    margin         <= 9'(new_window) + 9'(new_latency) - 9'(new_close);

    value_bad <= remove_bad ||
                 (schedule_write && (latency_bad || close_bad || margin[8] ||
                                     below(16'(margin), 16'd68) ||
                                     !below(16'(margin), 16'd100)));
  end

  // ==========================================================================
  // Local read
  // ==========================================================================
  // The registers that only an access writes are read back from an image in
  // block RAM, masked to their width by a table of the same depth. Only the
  // registers that change by themselves are an AND-OR of the one-hot select.
  localparam int IMAGE_WORDS = 128;

  (* no_rw_check *) logic [31:0] image [IMAGE_WORDS];
  logic [31:0] width_mask [IMAGE_WORDS];
  logic [31:0] image_data, image_held, mask_data, mask_held;
  logic [31:0] live_data, local_data;
  logic [7:0]  alarm;
  logic        image_write;

  initial begin
    for (int address = 0; address < IMAGE_WORDS; address++) begin
      image[address]      = '0;
      width_mask[address] = '0;
    end
    for (int link = 0; link < 12; link++)
      width_mask[LINK_FIRST + 7'(link)] = 32'h0000_0FFF;

    image[ADDRESS_BOARD_ID[6:0]]          = BOARD_ID;
    image[ADDRESS_LATENCY[6:0]]           = 32'd60;
    image[ADDRESS_WINDOW_OFS[6:0]]        = 32'd40;
    image[ADDRESS_CLOSE[6:0]]             = 32'd32;
    image[ADDRESS_MAX_REMOVE[6:0]]        = 32'd2;
    image[ADDRESS_RUN[6:0]]               = 32'd1;
    image[ADDRESS_SECTOR_DELAY[6:0]]      = 32'd4;
    image[ADDRESS_OUTPUT_DELAY[6:0]]      = 32'd1;
    image[ADDRESS_CAPTURE_CROSSINGS[6:0]] = 32'd131072;
    image[ADDRESS_MAC_HIGH[6:0]]          = 32'(BOARD_MAC[47:32]);
    image[ADDRESS_MAC_LOW[6:0]]           = BOARD_MAC[31:0];
    image[ADDRESS_IP[6:0]]                = BOARD_IP;
    image[ADDRESS_UDP_PORT[6:0]]          = 32'(BOARD_PORT);

    width_mask[ADDRESS_BOARD_ID[6:0]]          = 32'hFFFF_FFFF;
    width_mask[ADDRESS_RESET_CTRL[6:0]]        = 32'h0000_000F;
    width_mask[ADDRESS_LATENCY[6:0]]           = 32'h0000_003F;
    width_mask[ADDRESS_WINDOW_OFS[6:0]]        = 32'h0000_003F;
    width_mask[ADDRESS_CLOSE[6:0]]             = 32'h0000_003F;
    width_mask[ADDRESS_MAX_REMOVE[6:0]]        = 32'h0000_0003;
    width_mask[ADDRESS_RS_DELAY[6:0]]          = 32'h0000_0FFF;
    width_mask[ADDRESS_TRAIN_START[6:0]]       = 32'h0000_0FFF;
    width_mask[ADDRESS_TRAIN_LEN[6:0]]         = 32'h0000_007F;
    width_mask[ADDRESS_RUN[6:0]]               = 32'h0000_0001;
    width_mask[ADDRESS_SECTOR_DELAY[6:0]]      = 32'h0000_0007;
    width_mask[ADDRESS_OUTPUT_DELAY[6:0]]      = 32'h0000_0003;
    width_mask[ADDRESS_CAPTURE_BASE[6:0]]      = 32'h001F_FFFF;
    width_mask[ADDRESS_CAPTURE_CROSSINGS[6:0]] = 32'h000F_FFFF;
    width_mask[ADDRESS_REPLAY_LINKS[6:0]]      = 32'h0000_0001;
    width_mask[ADDRESS_PROTO_SCRATCH[6:0]]     = 32'hFFFF_FFFF;
    width_mask[ADDRESS_MAC_HIGH[6:0]]          = 32'h0000_FFFF;
    width_mask[ADDRESS_MAC_LOW[6:0]]           = 32'hFFFF_FFFF;
    width_mask[ADDRESS_IP[6:0]]                = 32'hFFFF_FFFF;
    width_mask[ADDRESS_UDP_PORT[6:0]]          = 32'h0000_FFFF;
  end

  always_ff @(posedge clk)
    if (image_write)
      image[low] <= access_data;

  // the block RAM outputs are registered once before they are used
  always_ff @(posedge clk) begin
    image_data <= image[low];
    mask_data  <= width_mask[low];
    image_held <= image_data;
    mask_held  <= mask_data;
  end

  function automatic logic [31:0] pick(input logic chosen, input logic [31:0] value);
    return chosen ? value : '0;
  endfunction

  always_ff @(posedge clk) begin
    live_data <= pick(select[ADDRESS_RUN_STATE[6:0]],        32'(run_state)) |
                 pick(select[ADDRESS_CLOCK_STATUS[6:0]],
                      32'({clock_sync[7:5], bridge_ready, clock_sync[3:0]})) |
                 pick(select[ADDRESS_ALARM[6:0]],            32'(alarm)) |
                 pick(select[ADDRESS_PROTO_STATUS[6:0]],     proto_status) |
                 pick(select[ADDRESS_PROTO_EXECUTED[6:0]],   proto_executed) |
                 pick(select[ADDRESS_PROTO_DUPLICATES[6:0]], proto_duplicates) |
                 pick(select[ADDRESS_PROTO_STALE[6:0]],      proto_stale) |
                 pick(select[ADDRESS_PROTO_MALFORMED[6:0]],  proto_malformed);

    local_data <= (image_held & mask_held) | live_data;
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================
  // decode, select and read take one cycle each before the access acts
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_SELECT,
    ACCESS_READ,
    ACCESS_ACT,
    ACCESS_BRIDGE,
    ACCESS_DONE
  } access_state_t;

  access_state_t access_state;
  logic          local_write, copy_write;

  assign local_write = access_state == ACCESS_ACT && access_write && address_known &&
                       is_local && !local_read_only;
  assign image_write = local_write || copy_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_state     <= ACCESS_IDLE;
      access_done      <= 1'b0;
      access_status    <= STATUS_OK;
      access_read_data <= '0;
      bridge_start     <= 1'b0;
      counter_clear    <= 1'b0;
    end else begin
      access_done   <= 1'b0;
      bridge_start  <= 1'b0;
      counter_clear <= 1'b0;

      case (access_state)
        ACCESS_IDLE:
          if (access_start)
            access_state <= ACCESS_DECODE;

        ACCESS_DECODE:
          access_state <= ACCESS_SELECT;

        ACCESS_SELECT:
          access_state <= ACCESS_READ;

        ACCESS_READ:
          access_state <= ACCESS_ACT;

        ACCESS_ACT: begin
          access_read_data <= '0;
          access_status    <= STATUS_OK;
          access_state     <= ACCESS_IDLE;

          if (!address_known) begin
            access_status <= STATUS_BAD_ADDRESS;
            access_done   <= 1'b1;
            if (space_registers)
              refused_toggle <= !refused_toggle;
          end else if (!access_write && (is_local || is_shadow)) begin
            access_read_data <= local_data;
            access_done      <= 1'b1;
          end else if (access_write && is_local && local_read_only) begin
            access_status  <= STATUS_READ_ONLY;
            access_done    <= 1'b1;
            refused_toggle <= !refused_toggle;
          end else if (access_write && is_local) begin
            // counters of the other domains are cleared through the bridge
            if (select[ADDRESS_COUNTER_CLEAR[6:0]] && access_data[0]) begin
              counter_clear <= 1'b1;
              bridge_start  <= 1'b1;
              access_state  <= ACCESS_BRIDGE;
            end else begin
              access_done <= 1'b1;
            end
          end else begin
            bridge_start <= 1'b1;
            access_state <= ACCESS_BRIDGE;
          end
        end

        ACCESS_BRIDGE:
          if (bridge_done) begin
            access_status    <= bridge_status;
            access_read_data <= bridge_read_data;
            access_state     <= ACCESS_DONE;
          end

        default: begin
          access_done  <= 1'b1;
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Local registers, kept through a reset of the Ethernet domain
  // ==========================================================================
  // the refusal toggle is never reset, so a reset is not seen as a refusal
  initial begin
    refused_toggle = 1'b0;
    alarm          = '0;
    reset_control  = '0;
    board_mac     = BOARD_MAC;
    board_ip      = BOARD_IP;
    board_port    = BOARD_PORT;
  end

  always_ff @(posedge clk) begin
    alarm <= alarm | alarm_sync;
    if (local_write) begin
      if (select[ADDRESS_RESET_CTRL[6:0]])    reset_control    <= access_data[3:0];
      if (select[ADDRESS_ALARM[6:0]])         alarm            <= (alarm & ~access_data[7:0]) | alarm_sync;
      if (select[ADDRESS_MAC_HIGH[6:0]])      board_mac[47:32] <= access_data[15:0];
      if (select[ADDRESS_MAC_LOW[6:0]])       board_mac[31:0]  <= access_data;
      if (select[ADDRESS_IP[6:0]])            board_ip         <= access_data;
      if (select[ADDRESS_UDP_PORT[6:0]])      board_port       <= access_data[15:0];
    end
  end

  // the request fields are held until the next access
  assign bridge_address   = word;
  assign bridge_write     = access_write;
  assign bridge_data      = access_data;
  assign bridge_bad_value = access_write && value_bad;

  // ==========================================================================
  // Register copies, written once the target has taken the value
  // ==========================================================================
  // Only configuration of the device initializes them, as the register file
  // must keep its contents through a reset of the Ethernet domain.
  initial begin
    copy                   = '0;
    copy.latency           = 6'd60;
    copy.window_offset     = 6'd40;
    copy.close_delay       = 6'd32;
    copy.max_remove        = 2'd2;
    copy.run               = 1'b1;
    copy.sector_delay      = 3'd4;
    copy.output_delay      = 2'd1;
    copy.capture_crossings = 20'd131072;
    for (int link = 0; link < 12; link++)
      link_offset[link] = '0;
  end

  always_ff @(posedge clk) begin
    copy_write <= access_state == ACCESS_BRIDGE && bridge_done && bridge_status == STATUS_OK &&
                  access_write && is_shadow;
    if (copy_write) begin
      if (select[ADDRESS_LATENCY[6:0]])           copy.latency           <= access_data[5:0];
      if (select[ADDRESS_WINDOW_OFS[6:0]])        copy.window_offset     <= access_data[5:0];
      if (select[ADDRESS_CLOSE[6:0]])             copy.close_delay       <= access_data[5:0];
      if (select[ADDRESS_MAX_REMOVE[6:0]])        copy.max_remove        <= access_data[1:0];
      if (select[ADDRESS_RS_DELAY[6:0]])          copy.rs_delay          <= access_data[11:0];
      if (select[ADDRESS_TRAIN_START[6:0]])       copy.train_start       <= access_data[11:0];
      if (select[ADDRESS_TRAIN_LEN[6:0]])         copy.train_len         <= access_data[6:0];
      if (select[ADDRESS_RUN[6:0]])               copy.run               <= access_data[0];
      if (select[ADDRESS_SECTOR_DELAY[6:0]])      copy.sector_delay      <= access_data[2:0];
      if (select[ADDRESS_OUTPUT_DELAY[6:0]])      copy.output_delay      <= access_data[1:0];
      if (select[ADDRESS_CAPTURE_BASE[6:0]])      copy.capture_base      <= access_data[20:0];
      if (select[ADDRESS_CAPTURE_CROSSINGS[6:0]]) copy.capture_crossings <= access_data[19:0];
      if (select[ADDRESS_REPLAY_LINKS[6:0]])      copy.replay_links      <= access_data[0];
      for (int link = 0; link < 12; link++)
        if (select[LINK_FIRST + 7'(link)])
          link_offset[link] <= access_data[11:0];
    end
  end

endmodule
