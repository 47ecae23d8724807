sf_pkg.sv
eth/sf_eth_pkg.sv
core/sf_sync_bit.sv
core/sf_reset_sync.sv
core/sf_divider_start.sv
core/sf_clocks.sv
core/sf_timing.sv
core/sf_config.sv
core/sf_register_port.sv
core/sf_constants.sv
core/sf_seed.sv
core/sf_framer.sv
links/sf_hit_rx.sv
links/sf_calib.sv
links/sf_store.sv
links/sf_sector_rx.sv
finder/sf_ring_writer.sv
finder/sf_ring.sv
finder/sf_finder_stage1.sv
finder/sf_finder_stage2.sv
finder/sf_fit_engine.sv
finder/sf_height_table.sv
finder/sf_height_fill.sv
finder/sf_finder.sv
finder/sf_finder_pair.sv
eth/sf_eth_rx.sv
eth/sf_eth_receive.sv
eth/sf_eth_bridge.sv
eth/sf_eth_bridge_core.sv
eth/sf_eth_registers.sv
eth/sf_eth_control.sv
eth/sf_eth_transmit.sv
eth/sf_eth_rgmii_tx.sv
eth/sf_eth.sv
snapshot/sf_snapshot_ram.sv
snapshot/sf_snapshot_fifo.sv
snapshot/sf_snapshot_queue.sv
snapshot/sf_snapshot_delay.sv
snapshot/sf_snapshot_head.sv
snapshot/sf_snapshot_capture.sv
snapshot/sf_snapshot_replay.sv
snapshot/sf_snapshot_host.sv
snapshot/sf_sram_pins.sv
snapshot/sf_sram_ctrl.sv
snapshot/sf_snapshot.sv
boulia_sf_top.sv
