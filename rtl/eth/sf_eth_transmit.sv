// ============================================================================
// sf_eth_transmit.sv
// Frame builder for ARP and control replies
// ============================================================================

module sf_eth_transmit
  import sf_eth_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // board address
  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,
  input  logic [15:0] board_port,

  // ARP reply
  input  logic        arp_valid,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,

  // control reply
  input  logic        reply_valid,
  output logic        reply_taken,
  output logic        busy,
  input  logic [47:0] reply_mac,
  input  logic [31:0] reply_ip,
  input  logic [15:0] reply_port,
  input  logic [15:0] reply_seq,
  input  logic [7:0]  reply_opcode,
  input  logic [7:0]  reply_status,
  input  logic [15:0] reply_length,
  input  logic [31:0] reply_address,
  input  logic        reply_immediate,
  input  logic [31:0] reply_word,
  output logic [8:0]  reply_read_address,
  input  logic [31:0] reply_read_data,

  // byte stream to the RGMII transmitter
  output logic [7:0]  tx_data,
  output logic        tx_enable
);

  localparam int GAP = 12;

  typedef enum logic [2:0] {
    TX_IDLE,
    TX_PREAMBLE,
    TX_BODY,
    TX_CHECK,
    TX_GAP
  } tx_state_t;

  tx_state_t   tx_state;
  logic [5:0]  position;
  logic        frame_arp;
  logic        frame_immediate;
  logic [31:0] frame_word, current_word;
  logic [31:0] crc;

  // byte stream ahead of the check sequence stage
  logic [7:0]  stream_byte;
  logic        stream_enable, stream_start, stream_body, stream_check;
  logic [1:0]  stream_index;

  // pending ARP reply
  logic        arp_pending;

  // ==========================================================================
  // Header fields, held from the start of the frame
  // ==========================================================================
  // A control reply goes ahead of an ARP reply. The parser holds the ARP
  // fields until its next ARP frame, and the board address can be written
  // while a frame leaves, so every field is held here.
  logic [47:0] held_board_mac, held_reply_mac, held_arp_mac;
  logic [31:0] held_board_ip, held_reply_ip, held_arp_ip, held_address;
  logic [15:0] held_board_port, held_reply_port, held_seq;
  logic [7:0]  held_opcode, held_status;
  logic [15:0] held_length, ip_total, udp_total;
  logic        short_frame, data_any, data_single;

  always_ff @(posedge clk) begin
    if (tx_state == TX_IDLE) begin
      held_board_mac  <= board_mac;
      held_board_ip   <= board_ip;
      held_board_port <= board_port;
      held_reply_mac  <= reply_mac;
      held_reply_ip   <= reply_ip;
      held_reply_port <= reply_port;
      held_seq        <= reply_seq;
      held_opcode     <= reply_opcode;
      held_status     <= reply_status;
      held_length     <= reply_length;
      held_address    <= reply_address;
      held_arp_mac    <= arp_mac;
      held_arp_ip     <= arp_ip;
      ip_total        <= 16'd40 + {reply_length[13:0], 2'b00};
      udp_total       <= 16'd20 + {reply_length[13:0], 2'b00};
      frame_arp       <= !reply_valid;
      frame_immediate <= reply_immediate;
      frame_word      <= reply_word;
      short_frame     <= !reply_valid || reply_length[15:1] == '0;
      data_any        <= reply_valid && reply_length != '0;
      data_single     <= reply_length == 16'd1;
    end
  end

  // ==========================================================================
  // Header words, one-hot select registered one word ahead
  // ==========================================================================
  typedef enum logic [5:0] {
    SOURCE_REPLY_MAC,
    SOURCE_REPLY_MAC_1,
    SOURCE_REPLY_MAC_2,
    SOURCE_BOARD_MAC,
    SOURCE_BOARD_MAC_1,
    SOURCE_BOARD_MAC_2,
    SOURCE_ARP_MAC,
    SOURCE_ARP_MAC_1,
    SOURCE_ARP_MAC_2,
    SOURCE_BOARD_IP,
    SOURCE_BOARD_IP_1,
    SOURCE_REPLY_IP,
    SOURCE_REPLY_IP_1,
    SOURCE_ARP_IP,
    SOURCE_ARP_IP_1,
    SOURCE_IP_TOTAL,
    SOURCE_CHECKSUM,
    SOURCE_BOARD_PORT,
    SOURCE_REPLY_PORT,
    SOURCE_UDP_TOTAL,
    SOURCE_SEQ,
    SOURCE_CODES,
    SOURCE_LENGTH,
    SOURCE_ADDRESS,
    SOURCE_ADDRESS_1,
    SOURCE_TYPE_IP,
    SOURCE_TYPE_ARP,
    SOURCE_IP_VERSION,
    SOURCE_ARP_HARDWARE,
    SOURCE_ARP_SIZES,
    SOURCE_ARP_OPERATION,
    SOURCE_IP_FLAGS,
    SOURCE_IP_PROTOCOL,
    SOURCE_MAGIC,
    SOURCE_NONE
  } source_t;

  localparam int SOURCES = 34;

  logic [15:0]        checksum;
  logic [15:0]        source_word [SOURCES];
  logic [SOURCES-1:0] select;
  logic [15:0]        header_word, selected_word;

  always_comb begin
    source_word[SOURCE_REPLY_MAC]     = held_reply_mac[47:32];
    source_word[SOURCE_REPLY_MAC_1]   = held_reply_mac[31:16];
    source_word[SOURCE_REPLY_MAC_2]   = held_reply_mac[15:0];
    source_word[SOURCE_BOARD_MAC]     = held_board_mac[47:32];
    source_word[SOURCE_BOARD_MAC_1]   = held_board_mac[31:16];
    source_word[SOURCE_BOARD_MAC_2]   = held_board_mac[15:0];
    source_word[SOURCE_ARP_MAC]       = held_arp_mac[47:32];
    source_word[SOURCE_ARP_MAC_1]     = held_arp_mac[31:16];
    source_word[SOURCE_ARP_MAC_2]     = held_arp_mac[15:0];
    source_word[SOURCE_BOARD_IP]      = held_board_ip[31:16];
    source_word[SOURCE_BOARD_IP_1]    = held_board_ip[15:0];
    source_word[SOURCE_REPLY_IP]      = held_reply_ip[31:16];
    source_word[SOURCE_REPLY_IP_1]    = held_reply_ip[15:0];
    source_word[SOURCE_ARP_IP]        = held_arp_ip[31:16];
    source_word[SOURCE_ARP_IP_1]      = held_arp_ip[15:0];
    source_word[SOURCE_IP_TOTAL]      = ip_total;
    source_word[SOURCE_CHECKSUM]      = ~checksum;
    source_word[SOURCE_BOARD_PORT]    = held_board_port;
    source_word[SOURCE_REPLY_PORT]    = held_reply_port;
    source_word[SOURCE_UDP_TOTAL]     = udp_total;
    source_word[SOURCE_SEQ]           = held_seq;
    source_word[SOURCE_CODES]         = {held_opcode, held_status};
    source_word[SOURCE_LENGTH]        = held_length;
    source_word[SOURCE_ADDRESS]       = held_address[31:16];
    source_word[SOURCE_ADDRESS_1]     = held_address[15:0];
    source_word[SOURCE_TYPE_IP]       = 16'h0800;
    source_word[SOURCE_TYPE_ARP]      = 16'h0806;
    source_word[SOURCE_IP_VERSION]    = 16'h4500;
    source_word[SOURCE_ARP_HARDWARE]  = 16'h0001;
    source_word[SOURCE_ARP_SIZES]     = 16'h0604;
    source_word[SOURCE_ARP_OPERATION] = 16'h0002;
    source_word[SOURCE_IP_FLAGS]      = 16'h4000;
    source_word[SOURCE_IP_PROTOCOL]   = 16'h4011;
    source_word[SOURCE_MAGIC]         = MAGIC_REPLY;

    selected_word = '0;
    for (int source = 0; source < SOURCES; source++)
      selected_word = selected_word | (select[source] ? source_word[source] : '0);
  end

  // source of header word 0 to 29, ARP words from 21 on are zero
  function automatic source_t reply_source(input logic [4:0] word);
    case (word)
      5'd0:    return SOURCE_REPLY_MAC;
      5'd1:    return SOURCE_REPLY_MAC_1;
      5'd2:    return SOURCE_REPLY_MAC_2;
      5'd3:    return SOURCE_BOARD_MAC;
      5'd4:    return SOURCE_BOARD_MAC_1;
      5'd5:    return SOURCE_BOARD_MAC_2;
      5'd6:    return SOURCE_TYPE_IP;
      5'd7:    return SOURCE_IP_VERSION;
      5'd8:    return SOURCE_IP_TOTAL;
      5'd10:   return SOURCE_IP_FLAGS;
      5'd11:   return SOURCE_IP_PROTOCOL;
      5'd12:   return SOURCE_CHECKSUM;
      5'd13:   return SOURCE_BOARD_IP;
      5'd14:   return SOURCE_BOARD_IP_1;
      5'd15:   return SOURCE_REPLY_IP;
      5'd16:   return SOURCE_REPLY_IP_1;
      5'd17:   return SOURCE_BOARD_PORT;
      5'd18:   return SOURCE_REPLY_PORT;
      5'd19:   return SOURCE_UDP_TOTAL;
      5'd21:   return SOURCE_MAGIC;
      5'd22:   return SOURCE_SEQ;
      5'd23:   return SOURCE_CODES;
      5'd24:   return SOURCE_LENGTH;
      5'd25:   return SOURCE_ADDRESS;
      5'd26:   return SOURCE_ADDRESS_1;
      default: return SOURCE_NONE;
    endcase
  endfunction

  function automatic source_t arp_source(input logic [4:0] word);
    case (word)
      5'd0:    return SOURCE_ARP_MAC;
      5'd1:    return SOURCE_ARP_MAC_1;
      5'd2:    return SOURCE_ARP_MAC_2;
      5'd3:    return SOURCE_BOARD_MAC;
      5'd4:    return SOURCE_BOARD_MAC_1;
      5'd5:    return SOURCE_BOARD_MAC_2;
      5'd6:    return SOURCE_TYPE_ARP;
      5'd7:    return SOURCE_ARP_HARDWARE;
      5'd8:    return SOURCE_TYPE_IP;
      5'd9:    return SOURCE_ARP_SIZES;
      5'd10:   return SOURCE_ARP_OPERATION;
      5'd11:   return SOURCE_BOARD_MAC;
      5'd12:   return SOURCE_BOARD_MAC_1;
      5'd13:   return SOURCE_BOARD_MAC_2;
      5'd14:   return SOURCE_BOARD_IP;
      5'd15:   return SOURCE_BOARD_IP_1;
      5'd16:   return SOURCE_ARP_MAC;
      5'd17:   return SOURCE_ARP_MAC_1;
      5'd18:   return SOURCE_ARP_MAC_2;
      5'd19:   return SOURCE_ARP_IP;
      5'd20:   return SOURCE_ARP_IP_1;
      default: return SOURCE_NONE;
    endcase
  endfunction

  // The select is a table in block RAM, read with the state, position and
  // frame type of the next cycle and registered once, so it holds the source
  // chosen by the present cycle as a decode would. The IPv4 checksum words
  // pass the same select in the preamble. Word n of the body is selected in
  // body byte 2n - 2 and loaded in byte 2n - 1.
  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_PREAMBLE,
    PHASE_BODY,
    PHASE_END
  } phase_t;

  function automatic source_t decode_source(input phase_t phase, input logic arp,
                                            input logic [5:0] at);
    case (phase)
      PHASE_IDLE:
        return SOURCE_IP_TOTAL;
      PHASE_PREAMBLE:
        case (at[2:0])
          3'd0:    return SOURCE_BOARD_IP;
          3'd1:    return SOURCE_BOARD_IP_1;
          3'd2:    return SOURCE_REPLY_IP;
          3'd3:    return SOURCE_REPLY_IP_1;
          3'd6:
            if (arp)
              return SOURCE_ARP_MAC;
            else
              return SOURCE_REPLY_MAC;
          default: return SOURCE_NONE;
        endcase
      PHASE_BODY:
        if (arp)
          return arp_source(at[5:1] + 5'd1);
        else
          return reply_source(at[5:1] + 5'd1);
      default:
        return SOURCE_NONE;
    endcase
  endfunction

  logic [SOURCES-1:0] select_table [512];
  logic [SOURCES-1:0] select_read;
  logic [8:0]         select_address;
  tx_state_t          next_state;
  logic [5:0]         next_position;
  logic               next_arp, at_last;
  phase_t             next_phase;

  // the table is a flat constant, which every tool reads as a memory image
  function automatic logic [512*SOURCES-1:0] select_entries();
    logic [512*SOURCES-1:0] entries;
    for (int entry = 0; entry < 512; entry++) begin
      logic [8:0] bits;
      source_t    source;
      bits   = 9'(entry);
      source = decode_source(phase_t'(bits[8:7]), bits[6], bits[5:0]);
      entries[entry*SOURCES +: SOURCES] = source == SOURCE_NONE ? '0 : SOURCES'(1) << source;
    end
    return entries;
  endfunction

  localparam logic [512*SOURCES-1:0] SELECT_ENTRIES = select_entries();

  initial
    for (int entry = 0; entry < 512; entry++)
      select_table[entry] = SELECT_ENTRIES[entry*SOURCES +: SOURCES];

  always_comb begin
    next_state    = tx_state;
    next_position = position + 6'd1;
    case (tx_state)
      TX_IDLE: begin
        next_position = '0;
        if ((reply_valid && !reply_taken) || (arp_pending && !arp_valid))
          next_state = TX_PREAMBLE;
      end
      TX_PREAMBLE:
        if (position[2:0] == 3'd7) begin
          next_position = '0;
          next_state    = TX_BODY;
        end
      TX_BODY:
        if (at_last) begin
          next_position = '0;
          next_state    = TX_CHECK;
        end
      TX_CHECK:
        if (position[1:0] == 2'd3) begin
          next_position = '0;
          next_state    = TX_GAP;
        end
      default:
        if (position[3:0] == 4'(GAP - 1))
          next_state = TX_IDLE;
    endcase
    if (reset) begin
      next_state    = TX_IDLE;
      next_position = '0;
    end

    case (next_state)
      TX_IDLE:     next_phase = PHASE_IDLE;
      TX_PREAMBLE: next_phase = PHASE_PREAMBLE;
      TX_BODY:     next_phase = PHASE_BODY;
      default:     next_phase = PHASE_END;
    endcase
    next_arp       = tx_state == TX_IDLE ? !reply_valid : frame_arp;
    select_address = {next_phase, next_arp, next_position};
  end

  always_ff @(posedge clk) begin
    select_read <= select_table[select_address];
    select      <= select_read;
  end

  // the word register takes a new word in every odd body byte
  always_ff @(posedge clk)
    if (!(tx_state == TX_BODY && !position[0]))
      header_word <= selected_word;

  // Ones' complement sum of the word register, which holds the checksum
  // words in preamble bytes 1 to 5 and zero in bytes 6 and 7. The carry is
  // added back in the next step, so the two zero steps settle the last one.
  logic [16:0] sum;

  assign checksum = sum[15:0];

  always_ff @(posedge clk) begin
    if (tx_state == TX_IDLE)
      sum <= 17'(16'h4500 + 16'h4000 + 16'h4011);
    else if (tx_state == TX_PREAMBLE && position[2:0] != 3'd0)
      sum <= {1'b0, sum[15:0]} + {1'b0, header_word} + 17'(sum[16]);
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // body position flags, registered one byte ahead
  logic in_header, in_data, fetch;

  always_ff @(posedge clk) begin
    tx_state <= next_state;
    position <= next_position;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy          <= 1'b0;
      reply_taken   <= 1'b0;
      arp_pending   <= 1'b0;
      stream_byte   <= '0;
      stream_enable <= 1'b0;
      stream_start  <= 1'b0;
      stream_body   <= 1'b0;
      stream_check  <= 1'b0;
      stream_index  <= '0;
      in_header     <= 1'b0;
      in_data       <= 1'b0;
      fetch         <= 1'b0;
      at_last       <= 1'b0;
    end else begin
      reply_taken   <= 1'b0;
      stream_byte   <= 8'h00;
      stream_enable <= 1'b0;
      stream_start  <= 1'b0;
      stream_body   <= 1'b0;
      stream_check  <= 1'b0;
      fetch         <= 1'b0;

      if (arp_valid)
        arp_pending <= 1'b1;

      case (tx_state)
        TX_IDLE: begin
          reply_read_address <= '0;
          if (reply_valid && !reply_taken) begin
            reply_taken <= 1'b1;
            busy        <= 1'b1;
          end else if (arp_pending && !arp_valid) begin
            arp_pending <= 1'b0;
            busy        <= 1'b1;
          end
        end

        TX_PREAMBLE: begin
          stream_enable <= 1'b1;
          stream_start  <= 1'b1;
          stream_byte   <= (position[2:0] == 3'd7) ? 8'hD5 : 8'h55;
          in_header     <= 1'b1;
          in_data       <= 1'b0;
          at_last       <= 1'b0;
        end

        // The position wraps at 64, which the flags below allow for.
        TX_BODY: begin
          stream_enable <= 1'b1;
          stream_body   <= 1'b1;
          if (in_header)
            stream_byte <= position[0] ? header_word[7:0] : header_word[15:8];
          else if (in_data)
            stream_byte <= current_word[31:24];

          // flags of the next byte, header bytes 0 to 53, data from byte 54
          in_header <= in_header && position != 6'd53;
          if (in_header && position == 6'd53)
            in_data <= data_any;
          else if (data_single && position == 6'd57)
            in_data <= 1'b0;
          fetch   <= (position == 6'd52 || !in_header) && position[1:0] == 2'd0;
          // a reply holds at most 256 words, so nine length bits suffice
          at_last <= short_frame ? position == 6'd58 :
                     reply_read_address == held_length[8:0] && position[1:0] == 2'd0;

          // next data word, fetched one word ahead
          if (fetch)
            reply_read_address <= reply_read_address + 9'd1;
        end

        TX_CHECK: begin
          stream_enable <= 1'b1;
          stream_check  <= 1'b1;
          stream_index  <= position[1:0];
        end

        default:
          if (position[3:0] == 4'(GAP - 1))
            busy <= 1'b0;
      endcase
    end
  end

  // data shift register without an enable
  always_ff @(posedge clk)
    current_word <= fetch ? (frame_immediate ? frame_word : reply_read_data) : current_word << 8;

  // --------------------------------------------------------------------------
  // Check sequence, one cycle behind the stream
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_data   <= '0;
      tx_enable <= 1'b0;
      crc       <= '1;
    end else begin
      tx_enable <= stream_enable;
      tx_data   <= stream_check ? ~crc[8 * int'(stream_index) +: 8] : stream_byte;
      if (stream_start)
        crc <= '1;
      else if (stream_body)
        crc <= crc32_byte(crc, stream_byte);
    end
  end

endmodule
