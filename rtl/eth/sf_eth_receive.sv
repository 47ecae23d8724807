// ============================================================================
// sf_eth_receive.sv
// Frame parser for ARP, IPv4, UDP and control requests
// ============================================================================

module sf_eth_receive
  import sf_eth_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // board address
  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,
  input  logic [15:0] board_port,

  // receive FIFO
  input  logic        frame_ready,
  output logic        read_next,
  input  logic [7:0]  read_data,
  output logic        frame_taken,

  // ARP request for the board address
  output logic        arp_valid,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,

  // request in decode, held until taken
  output logic        request_valid,
  input  logic        request_take,
  output logic [15:0] request_seq,
  output logic [7:0]  request_opcode,
  output logic [15:0] request_length,
  output logic [31:0] request_address,
  output logic        request_buffer,
  output logic [47:0] request_mac,
  output logic [31:0] request_ip,
  output logic [15:0] request_port,
  input  logic [1:0]  buffer_release,

  // request data buffer
  output logic        buffer_write,
  output logic [9:0]  buffer_address,
  output logic [31:0] buffer_data,

  output logic        malformed
);

  typedef enum logic [3:0] {
    PARSE_IDLE,
    PARSE_LENGTH_LOW,
    PARSE_LENGTH_HIGH,
    PARSE_LENGTH_WAIT,
    PARSE_LENGTH_DONE,
    PARSE_BODY,
    PARSE_SUM,
    PARSE_SIZE,
    PARSE_CHECK,
    PARSE_EMIT
  } parse_state_t;

  parse_state_t parse_state;
  logic [11:0]  frame_length, issued, index;
  logic [7:0]   length_low;
  logic         data_valid, data_issued;
  logic [7:0]   data;
  logic [1:0]   buffer_busy;
  logic         next_buffer;

  // header fields
  logic         mac_unicast, mac_broadcast;
  logic [15:0]  ether_type;
  logic         arp_fixed_ok;
  logic [47:0]  source_mac;
  logic [31:0]  arp_sender_ip, arp_target_ip;
  logic         ip_fixed_ok;
  logic [15:0]  ip_total_length;
  logic [31:0]  source_ip, destination_ip;
  logic [15:0]  source_port, destination_port, udp_length, udp_checksum;
  // ones' complement sums, the carry added back in the next cycle
  logic [16:0]  ip_sum, udp_sum;
  logic [15:0]  magic, seq, length;
  logic [7:0]   opcode;
  logic [31:0]  address;
  logic [23:0]  word_shift;
  logic [11:0]  udp_end;
  logic [9:0]   word_count;

  assign data = read_data;

  // ==========================================================================
  // Byte position decode, one cycle ahead of the field extraction
  // ==========================================================================
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic [15:0] byte_term, ip_term, udp_term;
  logic        at_destination_mac, at_source_mac, at_ether_type;
  logic        at_arp_fixed, at_arp_sender, at_arp_target;
  logic        at_ip_fixed, at_ip_length, at_source_ip, at_destination_ip;
  logic        at_source_port, at_destination_port, at_udp_length, at_udp_checksum;
  logic        at_payload, at_magic, at_seq, at_opcode, at_length, at_address;
  logic        at_word;
  logic [7:0]  expected_byte, ip_expected, ip_mask;
  logic        at_ip_flags;

  // bit 6 of the IPv4 flags byte is don't fragment, which may be set
  assign ip_mask = {1'b1, !at_ip_flags, 6'h3F};

  // header bytes below 64 are decoded from the low index bits
  logic        index_near, near_next;
  logic [11:0] index_next;

  function automatic logic in_bytes(input logic [5:0] first, input logic [5:0] after);
    logic [63:0] map;
    for (int position = 0; position < 64; position++)
      map[position] = position >= int'(first) && position < int'(after);
    return index_near && map[index[5:0]];
  endfunction

  // The field flags are a table in block RAM, read with the index of the
  // next cycle and registered once, so they follow the index as a decode
  // would. The table is addressed by the low six index bits and whether the
  // index has passed 63.
  localparam int FLAG_BITS = 30;

  function automatic logic in_range(input logic near, input logic [5:0] low,
                                    input int first, input int after);
    return near && int'(low) >= first && int'(low) < after;
  endfunction

  function automatic logic [FLAG_BITS-1:0] position_flags(input logic near,
                                                          input logic [5:0] low);
    return {in_range(near, low, 0, 6), in_range(near, low, 6, 12), in_range(near, low, 12, 14),
            in_range(near, low, 28, 32), in_range(near, low, 38, 42), in_range(near, low, 16, 18),
            in_range(near, low, 26, 30), in_range(near, low, 30, 34), in_range(near, low, 34, 36),
            in_range(near, low, 36, 38), in_range(near, low, 38, 40), in_range(near, low, 40, 42),
            !in_range(near, low, 0, 42), in_range(near, low, 42, 44), in_range(near, low, 44, 46),
            in_range(near, low, 46, 47), in_range(near, low, 48, 50), in_range(near, low, 50, 54),
            !in_range(near, low, 0, 54) && low[1:0] == 2'd1,
            in_range(near, low, 14, 22),
            in_range(near, low, 14, 15) || in_range(near, low, 20, 22) ||
              in_range(near, low, 23, 24),
            in_range(near, low, 20, 21),
            in_range(near, low, 14, 15) ? 8'h45 : in_range(near, low, 23, 24) ? 8'h11 : 8'h00};
  endfunction

  // the table is a flat constant, which every tool reads as a memory image
  function automatic logic [128*FLAG_BITS-1:0] flag_entries();
    logic [128*FLAG_BITS-1:0] entries;
    for (int entry = 0; entry < 128; entry++) begin
      logic [6:0] bits;
      bits = 7'(entry);
      entries[entry*FLAG_BITS +: FLAG_BITS] = position_flags(!bits[6], bits[5:0]);
    end
    return entries;
  endfunction

  localparam logic [128*FLAG_BITS-1:0] FLAG_ENTRIES = flag_entries();

  logic [FLAG_BITS-1:0] position_table [128];
  logic [FLAG_BITS-1:0] position_read;

  initial
    for (int entry = 0; entry < 128; entry++)
      position_table[entry] = FLAG_ENTRIES[entry*FLAG_BITS +: FLAG_BITS];

  always_ff @(posedge clk)
    position_read <= position_table[{!near_next, index_next[5:0]}];

  always_comb begin
    index_next = index;
    near_next  = index_near;
    if (reset) begin
      index_next = '0;
    end else if (data_valid) begin
      index_next = index + 12'd1;
      near_next  = below(16'(index), 16'd63);
    end else if (parse_state == PARSE_LENGTH_DONE) begin
      index_next = '0;
      near_next  = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    index      <= index_next;
    index_near <= near_next;
  end

  // Checksum terms are zero outside their bytes, so the sums add in every
  // cycle and settle their last carry after the frame. The UDP length counts
  // twice for the pseudo-header, which in ones' complement is a rotation.
  assign byte_term = index[0] ? {8'h00, data} : {data, 8'h00};

  always_ff @(posedge clk) begin
    byte_valid          <= data_valid;
    byte_data           <= data;
    ip_term             <= data_valid && in_bytes(14, 34) ? byte_term : '0;

    // udp_end settles two cycles after byte 39, just when byte 42 is here
    udp_term            <= !data_valid ? '0 :
                           in_bytes(38, 40) ? {byte_term[14:0], byte_term[15]} :
                           in_bytes(26, 42) || (!in_bytes(0, 42) && index < udp_end) ? byte_term :
                           '0;

    // field flags
    {at_destination_mac, at_source_mac, at_ether_type, at_arp_sender, at_arp_target,
     at_ip_length, at_source_ip, at_destination_ip, at_source_port, at_destination_port,
     at_udp_length, at_udp_checksum, at_payload, at_magic, at_seq, at_opcode, at_length,
     at_address, at_word, at_arp_fixed, at_ip_fixed, at_ip_flags, ip_expected} <= position_read;

    // the board address
    case (index[4:0])
      5'd0:    expected_byte <= board_mac[47:40];
      5'd1:    expected_byte <= board_mac[39:32];
      5'd2:    expected_byte <= board_mac[31:24];
      5'd3:    expected_byte <= board_mac[23:16];
      5'd4:    expected_byte <= board_mac[15:8];
      5'd5:    expected_byte <= board_mac[7:0];
      5'd15:   expected_byte <= 8'h01;
      5'd16:   expected_byte <= 8'h08;
      5'd18:   expected_byte <= 8'h06;
      5'd19:   expected_byte <= 8'h04;
      5'd21:   expected_byte <= 8'h01;
      default: expected_byte <= 8'h00;
    endcase
  end

  // ==========================================================================
  // Checks at the end of a frame, in three registered steps
  // ==========================================================================
  logic        type_arp, type_ip, arp_for_board, ip_for_board, port_for_board;
  logic        arp_length_ok, ip_length_ok, udp_length_ok, udp_checksum_zero;
  logic [13:0] data_words;
  logic        size_exact;
  logic        magic_ok, opcode_known;
  logic        ip_sum_ok, udp_sum_ok, size_ok, is_arp, udp_addressed;
  logic        is_udp;

  // The length limits are differences with a sign. The frame holds at least
  // 60 bytes, and a UDP length limit that wraps below an IPv4 length of 20
  // is refused by the IPv4 length check anyway.
  logic [16:0] ip_length_room, udp_length_room;

  always_ff @(posedge clk) begin
    ip_length_room    <= 17'(frame_length) - 17'(ip_total_length);
    udp_length_room   <= 17'(ip_total_length) - 17'(udp_length);
    type_arp          <= ether_type == 16'h0806;
    type_ip           <= ether_type == 16'h0800;
    arp_for_board     <= arp_target_ip == board_ip;
    ip_for_board      <= destination_ip == board_ip;
    port_for_board    <= destination_port == board_port;
    arp_length_ok     <= !below(16'(frame_length), 16'd42);
    ip_length_ok      <= !below(ip_total_length, 16'd28) && !ip_length_room[16] &&
                         !below(ip_length_room[15:0], 16'd14);
    udp_length_ok     <= !below(udp_length, 16'd8) && !udp_length_room[16] &&
                         !below(udp_length_room[15:0], 16'd20);
    udp_checksum_zero <= udp_checksum == 16'h0;

    // the payload is 12 header bytes and the data, 4 or 8 bytes a word
    data_words        <= udp_length[15:2] - 14'd5;
    size_exact        <= udp_length == 16'd20;
    if (opcode == OPCODE_WRITE || opcode == OPCODE_BLOCK_WRITE || opcode == OPCODE_RUN_STATE)
      size_exact <= udp_length[1:0] == 2'd0 &&
                    (address[31:24] == 8'h01 ?
                       !length[15] && 16'(data_words) == {length[14:0], 1'b0} :
                       16'(data_words) == length);
    magic_ok          <= magic == MAGIC_REQUEST;
    opcode_known      <= below(16'(opcode), 16'd6);

    ip_sum_ok     <= ip_sum[15:0] == 16'hFFFF;
    udp_sum_ok    <= udp_sum[15:0] == 16'hFFFF;
    size_ok       <= !below(udp_length, 16'd20) && magic_ok && (!opcode_known || size_exact);
    is_arp        <= type_arp && (mac_unicast || mac_broadcast) && arp_fixed_ok &&
                     arp_for_board && arp_length_ok;
    udp_addressed <= type_ip && mac_unicast && ip_fixed_ok && ip_for_board && ip_length_ok &&
                     udp_length_ok && port_for_board;
  end

  assign is_udp = udp_addressed && ip_sum_ok && (udp_checksum_zero || udp_sum_ok);

  // ==========================================================================
  // Parser
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      parse_state   <= PARSE_IDLE;
      frame_length  <= '0;
      issued        <= '0;
      length_low    <= '0;
      data_valid    <= 1'b0;
      data_issued   <= 1'b0;
      buffer_busy   <= '0;
      next_buffer   <= 1'b0;
      request_valid <= 1'b0;
      arp_valid     <= 1'b0;
      malformed     <= 1'b0;
      buffer_write  <= 1'b0;
    end else begin
      arp_valid    <= 1'b0;
      malformed    <= 1'b0;
      buffer_write <= 1'b0;
      data_issued  <= 1'b0;
      data_valid   <= data_issued;
      buffer_busy  <= buffer_busy & ~buffer_release;
      if (request_take)
        request_valid <= 1'b0;

      case (parse_state)
        PARSE_IDLE:
          if (frame_ready && !buffer_busy[next_buffer])
            parse_state <= PARSE_LENGTH_LOW;

        PARSE_LENGTH_LOW:
          parse_state <= PARSE_LENGTH_HIGH;

        PARSE_LENGTH_HIGH:
          parse_state <= PARSE_LENGTH_WAIT;

        PARSE_LENGTH_WAIT: begin
          length_low  <= data;
          parse_state <= PARSE_LENGTH_DONE;
        end

        PARSE_LENGTH_DONE: begin
          frame_length  <= {data[3:0], length_low};
          issued        <= '0;
          word_count    <= '0;
          mac_unicast   <= 1'b1;
          mac_broadcast <= 1'b1;
          arp_fixed_ok  <= 1'b1;
          ip_fixed_ok   <= 1'b1;
          ip_sum        <= '0;
          udp_sum       <= 17'h00011;
          udp_length    <= '0;
          udp_end       <= '0;
          parse_state   <= PARSE_BODY;
        end

        PARSE_BODY:
          if (read_next) begin
            issued      <= issued + 12'd1;
            data_issued <= 1'b1;
          end else if (!data_issued && !data_valid && !byte_valid) begin
            parse_state <= PARSE_SUM;
          end

        PARSE_SUM:
          parse_state <= PARSE_SIZE;

        PARSE_SIZE:
          parse_state <= PARSE_CHECK;

        PARSE_CHECK: begin
          if (is_arp) begin
            arp_valid   <= 1'b1;
            arp_mac     <= source_mac;
            arp_ip      <= arp_sender_ip;
            parse_state <= PARSE_IDLE;
          end else if (is_udp && !size_ok) begin
            malformed   <= 1'b1;
            parse_state <= PARSE_IDLE;
          end else if (is_udp) begin
            parse_state <= PARSE_EMIT;
          end else begin
            parse_state <= PARSE_IDLE;
          end
        end

        PARSE_EMIT:
          if (!request_valid) begin
            request_valid   <= 1'b1;
            request_seq     <= seq;
            request_opcode  <= opcode;
            request_length  <= length;
            request_address <= address;
            request_buffer  <= next_buffer;
            request_mac     <= source_mac;
            request_ip      <= source_ip;
            request_port    <= source_port;
            buffer_busy[next_buffer] <= 1'b1;
            next_buffer     <= !next_buffer;
            parse_state     <= PARSE_IDLE;
          end

        default:
          parse_state <= PARSE_IDLE;
      endcase

      // ----------------------------------------------------------------------
      // Field extraction, one byte a cycle
      // ----------------------------------------------------------------------
      if (byte_valid) begin
        if (at_destination_mac) begin
          if (byte_data != expected_byte)
            mac_unicast <= 1'b0;
          if (byte_data != 8'hFF)
            mac_broadcast <= 1'b0;
        end
        if (at_source_mac)
          source_mac <= {source_mac[39:0], byte_data};
        if (at_ether_type)
          ether_type <= {ether_type[7:0], byte_data};

        // ARP
        if (at_arp_fixed && byte_data != expected_byte)
          arp_fixed_ok <= 1'b0;
        if (at_arp_sender)
          arp_sender_ip <= {arp_sender_ip[23:0], byte_data};
        if (at_arp_target)
          arp_target_ip <= {arp_target_ip[23:0], byte_data};

        // IPv4 header
        if (at_ip_fixed && (byte_data & ip_mask) != ip_expected)
          ip_fixed_ok <= 1'b0;
        if (at_ip_length)
          ip_total_length <= {ip_total_length[7:0], byte_data};
        if (at_source_ip)
          source_ip <= {source_ip[23:0], byte_data};
        if (at_destination_ip)
          destination_ip <= {destination_ip[23:0], byte_data};

        // UDP header
        if (at_source_port)
          source_port <= {source_port[7:0], byte_data};
        if (at_destination_port)
          destination_port <= {destination_port[7:0], byte_data};
        if (at_udp_length)
          udp_length <= {udp_length[7:0], byte_data};
        if (at_udp_checksum)
          udp_checksum <= {udp_checksum[7:0], byte_data};

        // control header and data words
        if (at_payload)
          word_shift <= {word_shift[15:0], byte_data};
        if (at_magic)
          magic <= {magic[7:0], byte_data};
        if (at_seq)
          seq <= {seq[7:0], byte_data};
        if (at_opcode)
          opcode <= byte_data;
        if (at_length)
          length <= {length[7:0], byte_data};
        if (at_address)
          address <= {address[23:0], byte_data};
        if (at_word && !word_count[9]) begin
          buffer_write   <= 1'b1;
          buffer_address <= {next_buffer, word_count[8:0]};
          buffer_data    <= {word_shift[23:0], byte_data};
          word_count     <= word_count + 10'd1;
        end
      end

      udp_end <= 12'd34 + udp_length[11:0];
      if (parse_state != PARSE_LENGTH_DONE) begin
        ip_sum  <= {1'b0, ip_sum[15:0]} + {1'b0, ip_term} + 17'(ip_sum[16]);
        udp_sum <= {1'b0, udp_sum[15:0]} + {1'b0, udp_term} + 17'(udp_sum[16]);
      end
    end
  end

  assign frame_taken = parse_state == PARSE_SUM;

  // read one byte per cycle while the body is issued
  always_comb begin
    read_next = 1'b0;
    case (parse_state)
      PARSE_LENGTH_LOW, PARSE_LENGTH_HIGH: read_next = 1'b1;
      PARSE_BODY:                          read_next = issued != frame_length;
      default: ;
    endcase
  end

endmodule
