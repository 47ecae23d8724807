ecp5_clk_sim.sv
ecp5_io_sim.sv
ecp5_eth_sim.sv
ecp5_ioff_sim.sv
ecp5_ram_sim.sv
