// ============================================================================
// tb_eth.sv
// Ethernet unit testbench top with a core-side register model
// ============================================================================

module tb_eth
  import sf_eth_pkg::*;
(
  input  logic        eth_clk,
  input  logic        eth_clk90,
  input  logic        eth_reset,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_locked,

  // probes
  output logic        core_up,
  output logic        bridge_start,
  output logic [31:0] table_writes,
  output logic [1:0]  run_state,
  output logic [3:0]  reset_control
);

  logic           mdc, mdio_out, mdio_oe, phy_reset_n;
  logic           core_request, core_write, core_done, core_refused;
  logic [23:0]    core_address;
  logic [31:0]    core_write_data, core_read_data;
  logic [2:0]     core_status;
  register_copy_t register_copy;

  // default parameters, which the elaborated netlist has as well
  sf_eth dut (
    .eth_clk         (eth_clk),
    .eth_clk90       (eth_clk90),
    .eth_reset       (eth_reset),
    .rgmii_rxc       (rgmii_rxc),
    .rgmii_rxd       (rgmii_rxd),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_txc       (rgmii_txc),
    .rgmii_txd       (rgmii_txd),
    .rgmii_tx_ctl    (rgmii_tx_ctl),
    .mdc             (mdc),
    .mdio_in         (1'b1),
    .mdio_out        (mdio_out),
    .mdio_oe         (mdio_oe),
    .phy_reset_n     (phy_reset_n),
    .clock_status    ({4'b1110, core_locked, 3'b111}),
    .alarm_set       (8'h00),
    .reset_control   (reset_control),
    .register_copy   (register_copy),
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .core_locked     (core_locked),
    .core_run_state  (run_state),
    .core_request    (core_request),
    .core_address    (core_address),
    .core_write      (core_write),
    .core_write_data (core_write_data),
    .core_done       (core_done),
    .core_read_data  (core_read_data),
    .core_status     (core_status),
    .core_refused    (core_refused)
  );

  assign core_up      = dut.core_up;
  assign bridge_start = dut.bridge_start;

  // ==========================================================================
  // Core-side register model
  // ==========================================================================
  logic        bx_phase, run;
  logic [5:0]  drain_left;
  logic [31:0] table_memory [24'h025000];
  logic [23:0] table_index;

  assign table_index = core_address - 24'h010000;
  logic [1:0]  done_delay;
  logic [31:0] model_read_data;
  logic [2:0]  model_status;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      bx_phase     <= 1'b0;
      run          <= register_copy.run;
      run_state    <= register_copy.run ? RUN_STATE_RUNNING : RUN_STATE_CONFIGURE;
      drain_left   <= '0;
      done_delay   <= '0;
      core_done    <= 1'b0;
    end else begin
      bx_phase   <= !bx_phase;
      done_delay <= {done_delay[0], core_request};
      core_done  <= done_delay[1];

      if (core_request) begin
        model_read_data <= '0;
        model_status    <= 3'd0;
        if (core_address >= 24'h010000 && core_address < 24'h035000) begin
          if (core_write) begin
            table_memory[18'(table_index)] <= core_write_data;
          end else begin
            model_read_data <= table_memory[18'(table_index)];
          end
        end else if (core_address == ADDRESS_RUN) begin
          if (core_write)
            run <= core_write_data[0];
        end else if ((core_address >= 24'h000010 && core_address <= 24'h00003D) ||
                     core_address == ADDRESS_COUNTER_CLEAR) begin
          model_read_data <= '0;
        end else if (core_address >= 24'h000100 && core_address <= 24'h000191) begin
          model_status <= core_write ? 3'd6 : 3'd0;
        end else begin
          model_status <= 3'd4;
        end
      end

      // run state, changed at the end of a crossing
      if (bx_phase) begin
        if (run) begin
          run_state <= RUN_STATE_RUNNING;
        end else if (run_state == RUN_STATE_RUNNING) begin
          run_state  <= RUN_STATE_DRAINING;
          drain_left <= register_copy.latency - 6'd1;
        end else if (run_state == RUN_STATE_DRAINING) begin
          if (drain_left == 6'd0)
            run_state <= RUN_STATE_CONFIGURE;
          else
            drain_left <= drain_left - 6'd1;
        end
      end
    end
  end

  // counted across core resets
  always_ff @(posedge core_clk)
    if (core_request && core_write &&
        core_address >= 24'h010000 && core_address < 24'h035000)
      table_writes <= table_writes + 32'd1;

  initial begin
    table_writes = '0;
    for (int i = 0; i < 32'h025000; i++)
      table_memory[i] = '0;
  end

  assign core_read_data = model_read_data;
  assign core_status    = model_status;

endmodule
