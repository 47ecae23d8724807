# ============================================================================
# Makefile
# Unit test of the Ethernet control path
# ============================================================================

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/eth/unit
NET    := $(ROOT)/build/eth/netlist
RTL    := $(ROOT)/rtl
FILES  := $(RTL)/core/sf_reset_sync.sv $(RTL)/eth/sf_eth_pkg.sv $(RTL)/eth/sf_eth_rx.sv \
          $(RTL)/eth/sf_eth_receive.sv $(RTL)/eth/sf_eth_bridge.sv \
          $(RTL)/eth/sf_eth_bridge_core.sv $(RTL)/eth/sf_eth_registers.sv \
          $(RTL)/eth/sf_eth_control.sv $(RTL)/eth/sf_eth_transmit.sv \
          $(RTL)/eth/sf_eth_rgmii_tx.sv $(RTL)/eth/sf_eth.sv
VFLAGS := -Wall -Wno-DECLFILENAME
TFLAGS := -Wno-fatal -Wno-lint -Wno-style -O2 -CFLAGS "-std=c++17 -O1"

MAKEFLAGS += --no-print-directory

.PHONY: all lint build netlist clean

all: lint build netlist
	$(BUILD)/tb_eth $(ROOT)/tests/cases
	$(NET)/tb_eth $(ROOT)/tests/cases

lint:
	verilator --lint-only $(VFLAGS) $(RTL)/sim/ecp5_eth_sim.sv $(FILES) --top-module sf_eth

build:
	@mkdir -p $(BUILD)
	verilator --cc --exe --build -j 3 $(TFLAGS) --Mdir $(BUILD) -o tb_eth \
	  $(RTL)/sim/ecp5_eth_sim.sv $(FILES) tb_eth.sv tb_eth.cpp --top-module tb_eth > $(BUILD).log 2>&1 \
	  || { tail -30 $(BUILD).log; exit 1; }

# The same testbench runs on the netlist that yosys elaborates, because
# yosys and the simulators can read the initial contents of a table
# differently.
netlist:
	@mkdir -p $(NET)
	yosys -q -l $(NET).log -p "read_slang $(RTL)/eth/ecp5_eth_stubs.sv $(FILES) --top sf_eth; \
	  hierarchy -top sf_eth; proc; flatten; opt_clean; write_verilog -noattr $(NET)/sf_eth.v" \
	  > /dev/null || { tail -30 $(NET).log; exit 1; }
	verilator --cc --exe --build -j 3 $(TFLAGS) --Mdir $(NET) -o tb_eth \
	  $(RTL)/sim/ecp5_eth_sim.sv $(RTL)/eth/sf_eth_pkg.sv $(NET)/sf_eth.v tb_eth.sv tb_eth.cpp \
	  --top-module tb_eth > $(NET)_build.log 2>&1 || { tail -30 $(NET)_build.log; exit 1; }

clean:
	rm -rf $(BUILD) $(BUILD).log $(NET) $(NET).log $(NET)_build.log
