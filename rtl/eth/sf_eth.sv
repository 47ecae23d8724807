// ============================================================================
// sf_eth.sv
// Ethernet control path and register bridge
// ============================================================================

module sf_eth
  import sf_eth_pkg::*;
#(
  parameter logic [47:0] BOARD_MAC        = BOARD_MAC_DEFAULT,
  parameter logic [31:0] BOARD_IP         = BOARD_IP_DEFAULT,
  parameter logic [15:0] BOARD_PORT       = BOARD_PORT_DEFAULT,
  parameter int          PHY_RESET_CYCLES = 1_250_000,
  parameter bit          IO_PRIMITIVES    = 1'b1
) (
  // eth_clk domain
  input  logic           eth_clk,
  input  logic           eth_clk90,
  // released in the receive clock domain by its own synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic           eth_reset,
  /* verilator lint_on SYNCASYNCNET */

  // RGMII and PHY management
  input  logic           rgmii_rxc,
  input  logic [3:0]     rgmii_rxd,
  input  logic           rgmii_rx_ctl,
  output logic           rgmii_txc,
  output logic [3:0]     rgmii_txd,
  output logic           rgmii_tx_ctl,
  output logic           mdc,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic           mdio_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic           mdio_out,
  output logic           mdio_oe,
  output logic           phy_reset_n,

  // register file, eth_clk domain except the asynchronous status inputs
  input  logic [7:0]     clock_status,
  input  logic [7:0]     alarm_set,
  output logic [3:0]     reset_control,
  output register_copy_t register_copy,

  // core_clk domain
  input  logic           core_clk,
  input  logic           core_reset,
  input  logic           core_locked,
  input  logic [1:0]     core_run_state,
  output logic           core_request,
  output logic [23:0]    core_address,
  output logic           core_write,
  output logic [31:0]    core_write_data,
  input  logic           core_done,
  input  logic [31:0]    core_read_data,
  input  logic [2:0]     core_status,
  output logic           core_refused,
  output logic           core_local_refused
);

  // ==========================================================================
  // Receive
  // ==========================================================================
  logic        frame_ready, read_next, frame_taken;
  logic [7:0]  read_data;

  sf_eth_rx #(
    .IO_PRIMITIVES (IO_PRIMITIVES)
  ) receive_mac (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .clk          (eth_clk),
    .reset        (eth_reset),
    .frame_ready  (frame_ready),
    .read_next    (read_next),
    .read_data    (read_data),
    .frame_taken  (frame_taken)
  );

  logic [47:0] board_mac;
  logic [31:0] board_ip;
  logic [15:0] board_port;
  logic        arp_valid;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic        request_valid, request_take, request_buffer;
  logic [15:0] request_seq, request_length, request_port;
  logic [7:0]  request_opcode;
  logic [31:0] request_address, request_ip;
  logic [47:0] request_mac;
  logic [1:0]  buffer_release;
  logic        buffer_write, malformed;
  logic [9:0]  buffer_address;
  logic [31:0] buffer_data;

  sf_eth_receive parser (
    .clk             (eth_clk),
    .reset           (eth_reset),
    .board_mac       (board_mac),
    .board_ip        (board_ip),
    .board_port      (board_port),
    .frame_ready     (frame_ready),
    .read_next       (read_next),
    .read_data       (read_data),
    .frame_taken     (frame_taken),
    .arp_valid       (arp_valid),
    .arp_mac         (arp_mac),
    .arp_ip          (arp_ip),
    .request_valid   (request_valid),
    .request_take    (request_take),
    .request_seq     (request_seq),
    .request_opcode  (request_opcode),
    .request_length  (request_length),
    .request_address (request_address),
    .request_buffer  (request_buffer),
    .request_mac     (request_mac),
    .request_ip      (request_ip),
    .request_port    (request_port),
    .buffer_release  (buffer_release),
    .buffer_write    (buffer_write),
    .buffer_address  (buffer_address),
    .buffer_data     (buffer_data),
    .malformed       (malformed)
  );

  // ==========================================================================
  // Request pipeline
  // ==========================================================================
  logic        access_start, access_write, access_done;
  logic [31:0] access_address, access_data, access_read_data;
  logic [7:0]  access_status;
  logic [1:0]  run_state;
  logic        core_up, counter_clear;
  logic [31:0] proto_status, proto_executed, proto_duplicates, proto_stale, proto_malformed;

  logic        reply_valid, reply_taken, transmit_busy, reply_immediate;
  logic [47:0] reply_mac;
  logic [31:0] reply_ip, reply_address, reply_word, reply_read_data;
  logic [15:0] reply_port, reply_seq, reply_length;
  logic [7:0]  reply_opcode, reply_status;
  logic [8:0]  reply_read_address;

  sf_eth_control control (
    .clk                (eth_clk),
    .reset              (eth_reset),
    .request_valid      (request_valid),
    .request_take       (request_take),
    .request_seq        (request_seq),
    .request_opcode     (request_opcode),
    .request_length     (request_length),
    .request_address    (request_address),
    .request_buffer     (request_buffer),
    .request_mac        (request_mac),
    .request_ip         (request_ip),
    .request_port       (request_port),
    .buffer_release     (buffer_release),
    .malformed          (malformed),
    .buffer_write       (buffer_write),
    .buffer_address     (buffer_address),
    .buffer_data        (buffer_data),
    .access_start       (access_start),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_data        (access_data),
    .access_done        (access_done),
    .access_status      (access_status),
    .access_read_data   (access_read_data),
    .run_state          (run_state),
    .core_up            (core_up),
    .proto_status       (proto_status),
    .proto_executed     (proto_executed),
    .proto_duplicates   (proto_duplicates),
    .proto_stale        (proto_stale),
    .proto_malformed    (proto_malformed),
    .counter_clear      (counter_clear),
    .reply_valid        (reply_valid),
    .reply_taken        (reply_taken),
    .transmit_busy      (transmit_busy),
    .reply_mac          (reply_mac),
    .reply_ip           (reply_ip),
    .reply_port         (reply_port),
    .reply_seq          (reply_seq),
    .reply_opcode       (reply_opcode),
    .reply_status       (reply_status),
    .reply_length       (reply_length),
    .reply_address      (reply_address),
    .reply_immediate    (reply_immediate),
    .reply_word         (reply_word),
    .reply_read_address (reply_read_address),
    .reply_read_data    (reply_read_data)
  );

  // ==========================================================================
  // Register file and bridge
  // ==========================================================================
  logic        bridge_start, bridge_write, bridge_bad_value, bridge_done, local_refused_toggle;
  logic [23:0] bridge_address;
  logic [31:0] bridge_data, bridge_read_data;
  logic [7:0]  bridge_status;

  sf_eth_registers #(
    .BOARD_MAC  (BOARD_MAC),
    .BOARD_IP   (BOARD_IP),
    .BOARD_PORT (BOARD_PORT)
  ) registers (
    .clk              (eth_clk),
    .reset            (eth_reset),
    .access_start     (access_start),
    .access_address   (access_address),
    .access_write     (access_write),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_status    (access_status),
    .access_read_data (access_read_data),
    .proto_status     (proto_status),
    .proto_executed   (proto_executed),
    .proto_duplicates (proto_duplicates),
    .proto_stale      (proto_stale),
    .proto_malformed  (proto_malformed),
    .counter_clear    (counter_clear),
    .board_mac        (board_mac),
    .board_ip         (board_ip),
    .board_port       (board_port),
    .clock_status_in  (clock_status),
    .alarm_in         (alarm_set),
    .run_state_in     (core_run_state),
    .run_state        (run_state),
    .reset_control    (reset_control),
    .register_copy    (register_copy),
    .bridge_start     (bridge_start),
    .bridge_address   (bridge_address),
    .bridge_write     (bridge_write),
    .bridge_data      (bridge_data),
    .bridge_bad_value (bridge_bad_value),
    .bridge_done      (bridge_done),
    .bridge_status    (bridge_status),
    .bridge_read_data (bridge_read_data),
    .bridge_ready     (core_up),
    .refused_toggle   (local_refused_toggle)
  );

  logic        request_toggle, held_write, held_bad_value;
  logic [23:0] held_address;
  logic [31:0] held_data;
  logic        acknowledge_toggle, core_ready;
  logic [2:0]  acknowledge_status;
  logic [31:0] acknowledge_data;

  sf_eth_bridge bridge (
    .clk                (eth_clk),
    .reset              (eth_reset),
    .start              (bridge_start),
    .address            (bridge_address),
    .write              (bridge_write),
    .write_data         (bridge_data),
    .bad_value          (bridge_bad_value),
    .done               (bridge_done),
    .status             (bridge_status),
    .read_data          (bridge_read_data),
    .ready              (core_up),
    .request_toggle     (request_toggle),
    .held_address       (held_address),
    .held_write         (held_write),
    .held_data          (held_data),
    .held_bad_value     (held_bad_value),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_status (acknowledge_status),
    .acknowledge_data   (acknowledge_data),
    .core_ready         (core_ready),
    .core_locked        (core_locked)
  );

  sf_eth_bridge_core bridge_core (
    .clk                  (core_clk),
    .reset                (core_reset),
    .run_state            (core_run_state),
    .request_toggle       (request_toggle),
    .held_address         (held_address),
    .held_write           (held_write),
    .held_data            (held_data),
    .held_bad_value       (held_bad_value),
    .local_refused_toggle (local_refused_toggle),
    .acknowledge_toggle   (acknowledge_toggle),
    .acknowledge_status   (acknowledge_status),
    .acknowledge_data     (acknowledge_data),
    .ready                (core_ready),
    .bus_request          (core_request),
    .bus_address          (core_address),
    .bus_write            (core_write),
    .bus_write_data       (core_write_data),
    .bus_done             (core_done),
    .bus_read_data        (core_read_data),
    .bus_status           (core_status),
    .refused              (core_refused),
    .local_refused        (core_local_refused)
  );

  // ==========================================================================
  // Transmit
  // ==========================================================================
  logic [7:0] tx_data;
  logic       tx_enable;

  sf_eth_transmit transmitter (
    .clk                (eth_clk),
    .reset              (eth_reset),
    .board_mac          (board_mac),
    .board_ip           (board_ip),
    .board_port         (board_port),
    .arp_valid          (arp_valid),
    .arp_mac            (arp_mac),
    .arp_ip             (arp_ip),
    .reply_valid        (reply_valid),
    .reply_taken        (reply_taken),
    .busy               (transmit_busy),
    .reply_mac          (reply_mac),
    .reply_ip           (reply_ip),
    .reply_port         (reply_port),
    .reply_seq          (reply_seq),
    .reply_opcode       (reply_opcode),
    .reply_status       (reply_status),
    .reply_length       (reply_length),
    .reply_address      (reply_address),
    .reply_immediate    (reply_immediate),
    .reply_word         (reply_word),
    .reply_read_address (reply_read_address),
    .reply_read_data    (reply_read_data),
    .tx_data            (tx_data),
    .tx_enable          (tx_enable)
  );

  sf_eth_rgmii_tx #(
    .IO_PRIMITIVES (IO_PRIMITIVES)
  ) transmit_pins (
    .clk          (eth_clk),
    .clk90        (eth_clk90),
    .tx_data      (tx_data),
    .tx_enable    (tx_enable),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl)
  );

  // ==========================================================================
  // PHY reset and management
  // ==========================================================================
  // The PHY starts from its strap settings, so management stays idle.
  localparam int PHY_COUNT_BITS = $clog2(PHY_RESET_CYCLES + 1);

  logic [PHY_COUNT_BITS-1:0] phy_count;

  always_ff @(posedge eth_clk) begin
    if (eth_reset) begin
      phy_count   <= '0;
      phy_reset_n <= 1'b0;
    end else if (phy_count != PHY_COUNT_BITS'(PHY_RESET_CYCLES)) begin
      phy_count <= phy_count + 1'b1;
    end else begin
      phy_reset_n <= 1'b1;
    end
  end

  assign mdc      = 1'b0;
  assign mdio_out = 1'b1;
  assign mdio_oe  = 1'b0;

endmodule
