# ============================================================================
# Makefile
# Finder pair testbench: lint, build and run against the model
# ============================================================================

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/finder/tb
MODEL     := $(ROOT)/build/finder/model
RTL       := $(ROOT)/rtl/sf_pkg.sv $(wildcard $(ROOT)/rtl/finder/*.sv)
BENCH     := finder_bench.sv
TABLES    := $(ROOT)/tables
SEED      ?= 1
COUNT     ?= 400
JOBS      ?= 3

.PHONY: all run lint plant clean

all: run

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -I$(ROOT)/rtl lint.vlt $(RTL) --top-module sf_finder_pair
	verilator --lint-only -Wall -I$(ROOT)/rtl lint.vlt $(RTL) $(BENCH) --top-module finder_bench
	verilator --lint-only -Wall -I$(ROOT)/rtl lint.vlt $(RTL) $(ROOT)/rtl/links/sf_store.sv \
	  ooc_ring_station.sv --top-module ooc_ring_station

# ----------------------------------------------------------------------------
# Model library and testbench
# ----------------------------------------------------------------------------
$(MODEL)/libsfmodel.a: $(wildcard $(ROOT)/model/src/*.cpp) $(ROOT)/model/include/sf_model.hpp
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL) -j$(JOBS) $(MODEL)/libsfmodel.a

$(BUILD)/Vfinder_bench: $(RTL) $(BENCH) tb_finder.cpp reference.hpp lint.vlt $(MODEL)/libsfmodel.a
	verilator --cc --exe --build -j $(JOBS) -O2 -Wall -Wno-fatal --assert \
	  -I$(ROOT)/rtl --Mdir $(BUILD) --top-module finder_bench \
	  -GRT_FILE='"$(TABLES)/rt_0.hex"' -GINV_FILE='"$(TABLES)/inv_0.hex"' \
	  -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/include -I$(CURDIR)" \
	  -LDFLAGS "$(MODEL)/libsfmodel.a" \
	  lint.vlt $(RTL) $(BENCH) tb_finder.cpp

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
run: $(BUILD)/Vfinder_bench
	$(BUILD)/Vfinder_bench --tables $(TABLES) --seed $(SEED) --candidates $(COUNT)

# each planted fault must make the testbench fail
plant: $(BUILD)/Vfinder_bench
	! $(BUILD)/Vfinder_bench --tables $(TABLES) --candidates 60 --plant-mismatch
	! $(BUILD)/Vfinder_bench --tables $(TABLES) --candidates 60 --plant-early-start
	! $(BUILD)/Vfinder_bench --tables $(TABLES) --candidates 60 --plant-same-phase
	! $(BUILD)/Vfinder_bench --tables $(TABLES) --candidates 60 --plant-stale-heights

clean:
	rm -rf $(BUILD) $(MODEL)
