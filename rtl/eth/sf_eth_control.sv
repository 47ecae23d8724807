// ============================================================================
// sf_eth_control.sv
// Control protocol: decode, execute and store of requests
// ============================================================================

module sf_eth_control
  import sf_eth_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // request in decode
  input  logic        request_valid,
  output logic        request_take,
  input  logic [15:0] request_seq,
  input  logic [7:0]  request_opcode,
  input  logic [15:0] request_length,
  input  logic [31:0] request_address,
  input  logic        request_buffer,
  input  logic [47:0] request_mac,
  input  logic [31:0] request_ip,
  input  logic [15:0] request_port,
  output logic [1:0]  buffer_release,
  input  logic        malformed,

  // request data, written by the parser
  input  logic        buffer_write,
  input  logic [9:0]  buffer_address,
  input  logic [31:0] buffer_data,

  // word access
  output logic        access_start,
  output logic [31:0] access_address,
  output logic        access_write,
  output logic [31:0] access_data,
  input  logic        access_done,
  input  logic [7:0]  access_status,
  input  logic [31:0] access_read_data,
  input  logic [1:0]  run_state,
  input  logic        core_up,

  // protocol registers
  output logic [31:0] proto_status,
  output logic [31:0] proto_executed,
  output logic [31:0] proto_duplicates,
  output logic [31:0] proto_stale,
  output logic [31:0] proto_malformed,
  input  logic        counter_clear,

  // reply to the transmitter, held until taken
  output logic        reply_valid,
  input  logic        reply_taken,
  input  logic        transmit_busy,
  output logic [47:0] reply_mac,
  output logic [31:0] reply_ip,
  output logic [15:0] reply_port,
  output logic [15:0] reply_seq,
  output logic [7:0]  reply_opcode,
  output logic [7:0]  reply_status,
  output logic [15:0] reply_length,
  output logic [31:0] reply_address,
  output logic        reply_immediate,
  output logic [31:0] reply_word,
  input  logic [8:0]  reply_read_address,
  output logic [31:0] reply_read_data
);

  // ==========================================================================
  // Buffers
  // ==========================================================================
  // The read ports are followed by fabric registers, because the block RAM
  // output alone takes most of the cycle. The data of a read that meets a
  // write on one address is never used, so the memories need no collision
  // logic.
  (* no_rw_check *) logic [31:0] request_memory [1024];
  (* no_rw_check *) logic [31:0] reply_memory [512];
  logic [9:0]  request_read_address;
  logic [31:0] request_ram_data, request_word;
  logic [31:0] reply_ram_data;
  logic        reply_write;
  logic [8:0]  reply_write_address;
  logic [31:0] reply_write_data;

  always_ff @(posedge clk)
    if (buffer_write)
      request_memory[buffer_address] <= buffer_data;

  always_ff @(posedge clk) begin
    request_ram_data <= request_memory[request_read_address];
    request_word     <= request_ram_data;
  end

  always_ff @(posedge clk)
    if (reply_write)
      reply_memory[reply_write_address] <= reply_write_data;

  // two fabric registers, as the reader sits far from the block RAM
  logic [31:0] reply_ram_delayed;

  always_ff @(posedge clk) begin
    reply_ram_data    <= reply_memory[reply_read_address];
    reply_ram_delayed <= reply_ram_data;
    reply_read_data   <= reply_ram_delayed;
  end

  // ==========================================================================
  // Decode, one cycle of registered classification
  // ==========================================================================
  // The reference number is the youngest new request in flight or else the
  // last stored one. Both are the same register, as a new request always
  // reaches the store stage with its own number. It changes only when decode
  // takes a new request, so a classification made one cycle earlier holds.
  typedef enum logic [1:0] {
    CLASS_NEW,
    CLASS_DUPLICATE,
    CLASS_STATUS
  } class_t;

  typedef enum logic [3:0] {
    EXECUTE_IDLE,
    EXECUTE_CHECK,
    EXECUTE_FETCH,
    EXECUTE_READ,
    EXECUTE_ACCESS,
    EXECUTE_WAIT,
    EXECUTE_DRAIN,
    EXECUTE_STORE,
    EXECUTE_SEND
  } execute_state_t;

  execute_state_t execute_state;
  logic           execute_idle, in_flight_new;
  logic [15:0]    reference_seq, distance;
  logic           reference_valid;

  logic decoded, decode_status, decode_equal, decode_stale;
  logic decode_opcode_bad, decode_length_bad, decode_single;
  logic decode_reads, decode_writes, decode_run;
  logic drop;

  assign distance = request_seq - reference_seq;

  always_ff @(posedge clk) begin
    if (reset || request_take) begin
      decoded <= 1'b0;
    end else if (request_valid) begin
      decoded <= 1'b1;
    end

    decode_status     <= request_opcode == 8'(OPCODE_STATUS);
    decode_equal      <= request_opcode != 8'(OPCODE_STATUS) && reference_valid &&
                         distance == 16'd0;
    decode_stale      <= request_opcode != 8'(OPCODE_STATUS) && reference_valid &&
                         distance[15];
    decode_opcode_bad <= !below(16'(request_opcode), 16'(OPCODE_RUN_STATE) + 16'd1);
    decode_single     <= request_length == 16'd1;
    decode_length_bad <= request_length == 16'd0 ||
                         (request_address[31:24] == 8'h01 ?
                            !below(request_length, 16'(SNAPSHOT_WORDS + 1)) :
                            !below(request_length, 16'(MAX_WORDS + 1))) ||
                         (request_length != 16'd1 &&
                          request_opcode != 8'(OPCODE_BLOCK_READ) &&
                          request_opcode != 8'(OPCODE_BLOCK_WRITE));
    decode_reads      <= request_opcode == 8'(OPCODE_READ) ||
                         request_opcode == 8'(OPCODE_BLOCK_READ);
    decode_writes     <= request_opcode == 8'(OPCODE_WRITE) ||
                         request_opcode == 8'(OPCODE_BLOCK_WRITE) ||
                         request_opcode == 8'(OPCODE_RUN_STATE);
    decode_run        <= request_opcode == 8'(OPCODE_RUN_STATE);
  end

  // a duplicate of the request in flight is dropped, its reply is on its way
  assign drop         = decode_stale || (decode_equal && in_flight_new);
  assign request_take = decoded && (drop || execute_idle);

  // ==========================================================================
  // Execute and store
  // ==========================================================================
  class_t      execute_class;
  logic [15:0] execute_seq;
  logic [7:0]  execute_opcode;
  logic [31:0] execute_address;
  logic        execute_buffer;
  logic        execute_opcode_bad, execute_length_bad, execute_single;
  logic        execute_reads, execute_writes, execute_run;
  logic [47:0] execute_mac;
  logic [31:0] execute_ip;
  logic [15:0] execute_port;
  logic [8:0]  word_index;
  logic [7:0]  words_left;
  logic        last_word;
  logic [7:0]  execute_status;
  logic        run_value;

  // stored reply, its sequence number is the reference number
  logic [7:0]  stored_opcode, stored_status;
  logic [8:0]  stored_length;
  logic [31:0] stored_address;
  logic [15:0] last_seq;
  logic        last_valid;

  logic [8:0]  send_length;
  logic        send_immediate;

  assign proto_status         = {last_seq, 15'h0, last_valid};
  assign request_read_address = {execute_buffer, word_index};

  assign reply_mac       = execute_mac;
  assign reply_ip        = execute_ip;
  assign reply_port      = execute_port;
  assign reply_seq       = execute_seq;
  assign reply_opcode    = execute_opcode;
  assign reply_status    = execute_status;
  assign reply_length    = 16'(send_length);
  assign reply_address   = execute_address;
  assign reply_immediate = send_immediate;
  assign reply_word      = proto_status;

  // request fields, loaded in every idle cycle, and the word address, which
  // is held through each access
  always_ff @(posedge clk) begin
    if (execute_idle) begin
      execute_seq        <= request_seq;
      execute_opcode     <= request_opcode;
      execute_address    <= request_address;
      access_address     <= decode_run ? {8'h00, ADDRESS_RUN} : request_address;
      execute_buffer     <= request_buffer;
      execute_mac        <= request_mac;
      execute_ip         <= request_ip;
      execute_port       <= request_port;
      execute_opcode_bad <= decode_opcode_bad;
      execute_length_bad <= decode_length_bad;
      execute_single     <= decode_single;
      execute_reads      <= decode_reads;
      execute_writes     <= decode_writes;
      execute_run        <= decode_run;
      if (decode_status)
        execute_class <= CLASS_STATUS;
      else if (decode_equal)
        execute_class <= CLASS_DUPLICATE;
      else
        execute_class <= CLASS_NEW;
      words_left         <= request_length[7:0];
    end else begin
      case (execute_state)
        EXECUTE_CHECK:
          if (execute_class == CLASS_DUPLICATE) begin
            execute_opcode  <= stored_opcode;
            execute_address <= stored_address;
          end

        EXECUTE_WAIT:
          if (access_done) begin
            access_address <= access_address + 32'd1;
            words_left     <= words_left - 8'd1;
          end

        default: ;
      endcase
    end
    // the count runs from the length down to 1, 256 words starting at 0
    last_word <= words_left == 8'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      execute_state    <= EXECUTE_IDLE;
      execute_idle     <= 1'b1;
      in_flight_new    <= 1'b0;
      reference_seq    <= '0;
      reference_valid  <= 1'b0;
      last_seq         <= '0;
      last_valid       <= 1'b0;
      proto_executed   <= '0;
      proto_duplicates <= '0;
      proto_stale      <= '0;
      proto_malformed  <= '0;
      buffer_release   <= '0;
      access_start     <= 1'b0;
      reply_write      <= 1'b0;
      reply_valid      <= 1'b0;
      stored_opcode    <= '0;
      stored_status    <= '0;
      stored_length    <= '0;
      stored_address   <= '0;
      word_index       <= '0;
    end else begin
      buffer_release <= '0;
      access_start   <= 1'b0;
      reply_write    <= 1'b0;

      if (malformed)
        proto_malformed <= proto_malformed + 32'd1;

      if (execute_idle) begin
        word_index     <= '0;
        execute_status <= STATUS_OK;
      end

      // decode
      if (request_take) begin
        if (drop) begin
          proto_stale    <= proto_stale + 32'd1;
          buffer_release[request_buffer] <= 1'b1;
        end else begin
          execute_state <= EXECUTE_CHECK;
          execute_idle  <= 1'b0;
          if (!decode_status && !decode_equal) begin
            in_flight_new   <= 1'b1;
            reference_seq   <= request_seq;
            reference_valid <= 1'b1;
          end
        end
      end

      case (execute_state)
        EXECUTE_CHECK:
          // read data is stored only once the previous reply has left
          if (execute_class != CLASS_NEW || !execute_reads || !transmit_busy) begin
            case (execute_class)
              CLASS_STATUS: begin
                send_immediate <= 1'b1;
                execute_status <= execute_single ? STATUS_OK : STATUS_BAD_LENGTH;
                send_length    <= execute_single ? 9'd1 : 9'd0;
                reply_valid    <= 1'b1;
                execute_state  <= EXECUTE_SEND;
              end
              CLASS_DUPLICATE: begin
                send_immediate   <= 1'b0;
                execute_status   <= stored_status;
                send_length      <= stored_length;
                proto_duplicates <= proto_duplicates + 32'd1;
                reply_valid      <= 1'b1;
                execute_state    <= EXECUTE_SEND;
              end
              default:
                if (execute_opcode_bad) begin
                  execute_status <= STATUS_BAD_OPCODE;
                  execute_state  <= EXECUTE_STORE;
                end else if (execute_length_bad) begin
                  execute_status <= STATUS_BAD_LENGTH;
                  execute_state  <= EXECUTE_STORE;
                end else begin
                  execute_state <= EXECUTE_FETCH;
                end
            endcase
          end

        // two cycles of request buffer latency
        EXECUTE_FETCH:
          execute_state <= EXECUTE_READ;

        EXECUTE_READ:
          execute_state <= EXECUTE_ACCESS;

        EXECUTE_ACCESS: begin
          access_start  <= 1'b1;
          access_write  <= execute_writes;
          access_data   <= request_word;
          run_value     <= request_word[0];
          execute_state <= EXECUTE_WAIT;
        end

        EXECUTE_WAIT:
          if (access_done) begin
            if (access_status != STATUS_OK) begin
              execute_status <= access_status;
              execute_state  <= EXECUTE_STORE;
            end else begin
              if (!execute_writes) begin
                reply_write         <= 1'b1;
                reply_write_address <= word_index;
                reply_write_data    <= access_read_data;
              end
              word_index <= word_index + 9'd1;
              if (execute_run && !run_value)
                execute_state <= EXECUTE_DRAIN;
              else if (last_word)
                execute_state <= EXECUTE_STORE;
              else
                execute_state <= EXECUTE_FETCH;
            end
          end

        // a configure request is answered once the drain has ended
        EXECUTE_DRAIN:
          if (!core_up) begin
            execute_status <= STATUS_IN_RESET;
            execute_state  <= EXECUTE_STORE;
          end else if (run_state == RUN_STATE_CONFIGURE) begin
            execute_state <= EXECUTE_STORE;
          end

        EXECUTE_STORE: begin
          last_seq       <= execute_seq;
          last_valid     <= 1'b1;
          stored_opcode  <= execute_opcode;
          stored_status  <= execute_status;
          stored_length  <= execute_writes ? 9'd0 : word_index;
          stored_address <= execute_address;
          send_length    <= execute_writes ? 9'd0 : word_index;
          send_immediate <= 1'b0;
          proto_executed <= proto_executed + 32'd1;
          reply_valid    <= 1'b1;
          execute_state  <= EXECUTE_SEND;
        end

        EXECUTE_SEND:
          if (reply_taken) begin
            buffer_release[execute_buffer] <= 1'b1;
            reply_valid   <= 1'b0;
            in_flight_new <= 1'b0;
            execute_idle  <= 1'b1;
            execute_state <= EXECUTE_IDLE;
          end

        default: ;
      endcase

      if (counter_clear) begin
        proto_executed   <= '0;
        proto_duplicates <= '0;
        proto_stale      <= '0;
        proto_malformed  <= '0;
      end
    end
  end

endmodule
