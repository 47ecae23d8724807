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
SIM    := $(RTL)/sim/ecp5_clk_sim.sv $(RTL)/sim/ecp5_ioff_sim.sv $(RTL)/sim/ecp5_eth_sim.sv
VFLAGS := -Wall -Wno-DECLFILENAME --timing --timescale 1ps/1ps
TFLAGS := -Wno-fatal -Wno-lint -Wno-style -O2 -CFLAGS "-std=c++17 -O1" --timing --timescale 1ps/1ps

MAKEFLAGS += --no-print-directory

.PHONY: all lint build netlist ooc clean

all: lint build netlist
	$(BUILD)/tb_eth $(ROOT)/tests/cases
	$(NET)/tb_eth $(ROOT)/tests/cases

lint:
	verilator --lint-only $(VFLAGS) $(SIM) $(FILES) --top-module sf_eth

build:
	@mkdir -p $(BUILD)
	verilator --cc --exe --build -j 3 $(TFLAGS) --Mdir $(BUILD) -o tb_eth \
	  $(SIM) $(FILES) tb_eth.sv tb_eth.cpp --top-module tb_eth > $(BUILD).log 2>&1 \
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
	  $(SIM) $(RTL)/eth/sf_eth_pkg.sv $(NET)/sf_eth.v tb_eth.sv tb_eth.cpp \
	  --top-module tb_eth > $(NET)_build.log 2>&1 || { tail -30 $(NET)_build.log; exit 1; }

# receive path on its board pins, three seeds side by side, with the routed
# clock structure that ooc_rgmii_rx.py prints
OOC   := $(ROOT)/build/eth/ooc_rx
SEEDS := 1 2 3

ooc:
	@mkdir -p $(OOC)
	cd $(ROOT) && yosys -q -l $(OOC)/synth.log -p "read_slang --empty-blackboxes \
	  rtl/synth/ecp5_stubs.sv rtl/core/sf_reset_sync.sv rtl/eth/sf_eth_pkg.sv rtl/eth/sf_eth_rx.sv \
	  tb/unit/eth/ooc_rgmii_rx.sv --top ooc_rgmii_rx; \
	  synth_ecp5 -nowidelut -top ooc_rgmii_rx -json $(OOC)/ooc_rgmii_rx.json; tee -q -o $(OOC)/synth_stat.txt stat"
	for seed in $(SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(OOC)/ooc_rgmii_rx.json \
	    --lpf $(ROOT)/tb/unit/eth/ooc_rgmii_rx.lpf --seed $$seed --report $(OOC)/report_$$seed.json \
	    --post-route $(ROOT)/tb/unit/eth/ooc_rgmii_rx.py --log $(OOC)/pnr_$$seed.log \
	    > $(OOC)/stdout_$$seed.txt 2>&1 & \
	done; wait
	@met=0; for seed in $(SEEDS); do \
	  log=$(OOC)/pnr_$$seed.log; pass=1; \
	  for clock in rx_clk capture_clk; do \
	    line=$$(grep "Max frequency for clock *'[^']*$$clock'" $$log | tail -1); \
	    if [ -z "$$line" ]; then echo "seed $$seed: no $$clock frequency report"; exit 2; fi; \
	    echo "seed $$seed: $$line"; \
	    case "$$line" in *PASS*) ;; *) pass=0 ;; esac; \
	  done; \
	  grep -A4 "cross-domain path 'posedge [^']*capture_clk' -> 'posedge [^']*rx_clk'" $$log | \
	    grep -E "clk-to-q|routing|setup" | sed "s/^/seed $$seed: /"; \
	  grep -q "^RX clock .*rx_pll CLKFB .*G_HPBX" $(OOC)/stdout_$$seed.txt || \
	    { echo "seed $$seed: the PLL feedback is not taken from the primary network"; pass=0; }; \
	  grep "^RX clock .*_pll CLK" $(OOC)/stdout_$$seed.txt | sed "s/^/seed $$seed: /"; \
	  [ $$pass -eq 1 ] && met=1; \
	done; [ $$met -eq 1 ] || { echo "ooc: no seed meets its clocks"; exit 1; }

clean:
	rm -rf $(BUILD) $(BUILD).log $(NET) $(NET).log $(NET)_build.log
