// ============================================================================
// sf_eth_pkg.sv
// Constants and types of the Ethernet control path
// ============================================================================

package sf_eth_pkg;

  // board identity, reset values of the address registers
  localparam logic [47:0] BOARD_MAC_DEFAULT  = 48'h02_42_53_46_00_01;
  localparam logic [31:0] BOARD_IP_DEFAULT   = 32'hC0_A8_00_32;
  localparam logic [15:0] BOARD_PORT_DEFAULT = 16'h5346;
  localparam logic [31:0] BOARD_ID           = 32'h4253_4631;

  // protocol
  localparam logic [15:0] MAGIC_REQUEST = 16'h5346;
  localparam logic [15:0] MAGIC_REPLY   = 16'h5366;
  localparam int          MAX_WORDS     = 256;

  // snapshot words in one 1,500-byte IPv4 datagram, (1500 - 20 - 8 - 12) / 8
  localparam int          SNAPSHOT_WORDS = 182;

  typedef enum logic [7:0] {
    OPCODE_STATUS      = 8'd0,
    OPCODE_READ        = 8'd1,
    OPCODE_WRITE       = 8'd2,
    OPCODE_BLOCK_READ  = 8'd3,
    OPCODE_BLOCK_WRITE = 8'd4,
    OPCODE_RUN_STATE   = 8'd5
  } opcode_t;

  // status codes of the register bus and the protocol
  localparam logic [7:0] STATUS_OK          = 8'd0;
  localparam logic [7:0] STATUS_RUNNING     = 8'd1;
  localparam logic [7:0] STATUS_DRAINING    = 8'd2;
  localparam logic [7:0] STATUS_IN_RESET    = 8'd3;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'd4;
  localparam logic [7:0] STATUS_BAD_VALUE   = 8'd5;
  localparam logic [7:0] STATUS_READ_ONLY   = 8'd6;
  localparam logic [7:0] STATUS_BAD_OPCODE  = 8'd16;
  localparam logic [7:0] STATUS_BAD_LENGTH  = 8'd17;

  // RUN_STATE encoding
  localparam logic [1:0] RUN_STATE_CONFIGURE = 2'd0;
  localparam logic [1:0] RUN_STATE_DRAINING  = 2'd1;
  localparam logic [1:0] RUN_STATE_RUNNING   = 2'd2;

  // register addresses held in the Ethernet domain
  localparam logic [23:0] ADDRESS_BOARD_ID          = 24'h000000;
  localparam logic [23:0] ADDRESS_RUN_STATE         = 24'h000001;
  localparam logic [23:0] ADDRESS_RESET_CTRL        = 24'h000002;
  localparam logic [23:0] ADDRESS_CLOCK_STATUS      = 24'h000003;
  localparam logic [23:0] ADDRESS_ALARM             = 24'h000004;
  localparam logic [23:0] ADDRESS_COUNTER_CLEAR     = 24'h000005;
  localparam logic [23:0] ADDRESS_LATENCY           = 24'h000010;
  localparam logic [23:0] ADDRESS_WINDOW_OFS        = 24'h000011;
  localparam logic [23:0] ADDRESS_CLOSE             = 24'h000012;
  localparam logic [23:0] ADDRESS_MAX_REMOVE        = 24'h000013;
  localparam logic [23:0] ADDRESS_RS_DELAY          = 24'h000014;
  localparam logic [23:0] ADDRESS_TRAIN_START       = 24'h000015;
  localparam logic [23:0] ADDRESS_TRAIN_LEN         = 24'h000016;
  localparam logic [23:0] ADDRESS_RUN               = 24'h000017;
  localparam logic [23:0] ADDRESS_LINK_OFFSET       = 24'h000020;
  localparam logic [23:0] ADDRESS_SECTOR_DELAY      = 24'h000030;
  localparam logic [23:0] ADDRESS_OUTPUT_DELAY      = 24'h000032;
  localparam logic [23:0] ADDRESS_CAPTURE_BASE      = 24'h000038;
  localparam logic [23:0] ADDRESS_CAPTURE_CROSSINGS = 24'h000039;
  localparam logic [23:0] ADDRESS_REPLAY_LINKS      = 24'h00003B;
  localparam logic [23:0] ADDRESS_PROTO_STATUS      = 24'h000040;
  localparam logic [23:0] ADDRESS_PROTO_EXECUTED    = 24'h000041;
  localparam logic [23:0] ADDRESS_PROTO_DUPLICATES  = 24'h000042;
  localparam logic [23:0] ADDRESS_PROTO_STALE       = 24'h000043;
  localparam logic [23:0] ADDRESS_PROTO_MALFORMED   = 24'h000044;
  localparam logic [23:0] ADDRESS_PROTO_SCRATCH     = 24'h000045;
  localparam logic [23:0] ADDRESS_MAC_HIGH          = 24'h000046;
  localparam logic [23:0] ADDRESS_MAC_LOW           = 24'h000047;
  localparam logic [23:0] ADDRESS_IP                = 24'h000048;
  localparam logic [23:0] ADDRESS_UDP_PORT          = 24'h000049;

  // copy of the register file for the other domains
  typedef struct packed {
    logic [5:0]        latency;
    logic [5:0]        window_offset;
    logic [5:0]        close_delay;
    logic [1:0]        max_remove;
    logic [11:0]       rs_delay;
    logic [11:0]       train_start;
    logic [6:0]        train_len;
    logic              run;
    logic [11:0][11:0] link_offset;
    logic [2:0]        sector_delay;
    logic [1:0]        output_delay;
    logic [20:0]       capture_base;
    logic [19:0]       capture_crossings;
    logic              replay_links;
  } register_copy_t;

  // reply waiting for the transmitter
  typedef struct packed {
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
    logic [15:0] seq;
    logic [7:0]  opcode;
    logic [7:0]  status;
    logic [15:0] length;
    logic [31:0] address;
    logic        immediate;
    logic [31:0] word;
  } reply_t;

  // --------------------------------------------------------------------------
  // CRC-32 of Ethernet, reflected, one byte
  // --------------------------------------------------------------------------
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next[0] ^ data[i]) ? ((next >> 1) ^ 32'hEDB8_8320) : (next >> 1);
    return next;
  endfunction

  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB_20E3;

  // unsigned compare as plain logic, which keeps a compare with a constant
  // off the carry chains
  function automatic logic below(input logic [15:0] value, input logic [15:0] limit);
    logic less;
    less = 1'b0;
    for (int i = 0; i < 16; i++)
      less = (!value[i] && limit[i]) || (value[i] == limit[i] && less);
    return less;
  endfunction

  // one's complement sum, folded to 16 bits
  function automatic logic [15:0] fold_sum(input logic [31:0] sum);
    logic [31:0] partial;
    partial = {16'h0, sum[31:16]} + {16'h0, sum[15:0]};
    partial = {16'h0, partial[31:16]} + {16'h0, partial[15:0]};
    return partial[15:0];
  endfunction

endpackage
