# ============================================================================
# Makefile
# Unit test of the snapshot and SRAM control
# ============================================================================

ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/sram
MODEL  := $(BUILD)/model/libsfmodel.a
RTL    := $(ROOT)/rtl
UNIT   ?= $(RTL)/snapshot
SOURCES := $(RTL)/sf_pkg.sv $(RTL)/core/sf_sync_bit.sv $(RTL)/sim/ecp5_ioff_sim.sv \
           $(RTL)/sim/ecp5_ram_sim.sv $(UNIT)/sf_snapshot_ram.sv $(UNIT)/sf_snapshot_fifo.sv $(UNIT)/sf_snapshot_queue.sv \
           $(UNIT)/sf_snapshot_delay.sv $(UNIT)/sf_snapshot_head.sv \
           $(UNIT)/sf_snapshot_capture.sv \
           $(UNIT)/sf_snapshot_replay.sv $(UNIT)/sf_snapshot_host.sv \
           $(UNIT)/sf_sram_pins.sv $(UNIT)/sf_sram_ctrl.sv \
           $(UNIT)/sf_snapshot.sv
CROSSINGS ?= 3000
FULL_RATE ?= 131072

.PHONY: all lint model test clean

all: lint test

lint:
	verilator --lint-only -Wall lint.vlt $(SOURCES) --top-module sf_snapshot

model:
	$(MAKE) -C $(ROOT)/model BUILD=$(BUILD)/model $(MODEL)

$(BUILD)/snapshot/tb_snapshot: model tb_snapshot.cpp $(SOURCES)
	verilator --cc --exe --build -O2 -Wno-fatal -Wno-lint -Wno-style --Mdir $(BUILD)/snapshot \
	  -CFLAGS "-std=c++17 -O1 -I$(ROOT)/model/include" -o tb_snapshot \
	  lint.vlt $(SOURCES) tb_snapshot.cpp $(MODEL) --top-module sf_snapshot

test: $(BUILD)/snapshot/tb_snapshot
	$(BUILD)/snapshot/tb_snapshot $(ROOT)/tables $(CROSSINGS) $(FULL_RATE)

clean:
	rm -rf $(BUILD)/snapshot $(BUILD)/model
