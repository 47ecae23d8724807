# ============================================================================
# Makefile
# Finder pair testbench: lint, build and run against the model
# ============================================================================

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/finder/tb
MODEL     := $(ROOT)/build/finder/model
RTL       := $(ROOT)/rtl/sf_pkg.sv $(wildcard $(ROOT)/rtl/finder/*.sv)
BENCH     := finder_bench.sv
FILL      := $(ROOT)/build/finder/fill
PLANT     := $(ROOT)/build/finder/plant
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
	verilator --lint-only -Wall --timing --timescale 1ns/1ps -I$(ROOT)/rtl lint.vlt $(RTL) tb_height_fill.sv \
	  --top-module tb_height_fill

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

# three stations of different heights, restarted and reset in mid-fill
$(FILL)/tb_height_fill: $(RTL) tb_height_fill.sv lint.vlt
	verilator --binary --timing --timescale 1ns/1ps -j $(JOBS) -O2 -Wall -Wno-fatal --assert \
	  -I$(ROOT)/rtl --Mdir $(FILL) -o tb_height_fill --top-module tb_height_fill \
	  lint.vlt $(RTL) tb_height_fill.sv

# ----------------------------------------------------------------------------
# Planted fault in a copy of the fill
# ----------------------------------------------------------------------------
# Stations 0 and 2 take each other's heights, which the default tables hide.
# The build stops if the pattern no longer changes the copy.
$(PLANT)/sf_height_fill.sv: $(ROOT)/rtl/finder/sf_height_fill.sv
	mkdir -p $(PLANT)
	sed 's/8 \* index + layer/8 * (STATIONS - 1 - index) + layer/' $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

$(PLANT)/tb_height_fill: $(RTL) $(PLANT)/sf_height_fill.sv tb_height_fill.sv lint.vlt
	verilator --binary --timing --timescale 1ns/1ps -j $(JOBS) -O2 -Wall -Wno-fatal --assert \
	  -I$(ROOT)/rtl --Mdir $(PLANT) -o tb_height_fill --top-module tb_height_fill \
	  lint.vlt $(filter-out %/sf_height_fill.sv,$(RTL)) $(PLANT)/sf_height_fill.sv tb_height_fill.sv

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
run: $(BUILD)/Vfinder_bench $(FILL)/tb_height_fill
	$(BUILD)/Vfinder_bench --tables $(TABLES) --seed $(SEED) --candidates $(COUNT)
	$(FILL)/tb_height_fill

# each planted fault must make the testbench fail
plant: $(BUILD)/Vfinder_bench $(PLANT)/tb_height_fill
	! $(BUILD)/Vfinder_bench --tables $(TABLES) --candidates 60 --plant-mismatch
	! $(BUILD)/Vfinder_bench --tables $(TABLES) --candidates 60 --plant-early-start
	! $(BUILD)/Vfinder_bench --tables $(TABLES) --candidates 60 --plant-same-phase
	! $(BUILD)/Vfinder_bench --tables $(TABLES) --candidates 60 --plant-stale-heights
	! $(PLANT)/tb_height_fill > $(PLANT)/fill.log
	grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $(PLANT)/fill.log

clean:
	rm -rf $(BUILD) $(MODEL) $(FILL) $(PLANT)
