# ============================================================================
# Makefile
# Finder pair testbench: lint, build and run against the model
# ============================================================================

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/finder/tb
MODEL     := $(ROOT)/build/finder/model
RTL       := $(ROOT)/rtl/sf_pkg.sv $(wildcard $(ROOT)/rtl/finder/*.sv)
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

# ----------------------------------------------------------------------------
# Model library and testbench
# ----------------------------------------------------------------------------
$(MODEL)/libsfmodel.a: $(wildcard $(ROOT)/model/src/*.cpp) $(ROOT)/model/include/sf_model.hpp
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL) -j$(JOBS) $(MODEL)/libsfmodel.a

$(BUILD)/Vsf_finder_pair: $(RTL) tb_finder.cpp reference.hpp lint.vlt $(MODEL)/libsfmodel.a
	verilator --cc --exe --build -j $(JOBS) -O2 -Wall -Wno-fatal --assert \
	  -I$(ROOT)/rtl --Mdir $(BUILD) --top-module sf_finder_pair \
	  -GRT_FILE='"$(TABLES)/rt_0.hex"' -GINV_FILE='"$(TABLES)/inv_0.hex"' \
	  -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/include -I$(CURDIR)" \
	  -LDFLAGS "$(MODEL)/libsfmodel.a" \
	  lint.vlt $(RTL) tb_finder.cpp

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
run: $(BUILD)/Vsf_finder_pair
	$(BUILD)/Vsf_finder_pair --tables $(TABLES) --seed $(SEED) --candidates $(COUNT)

# each planted fault must make the testbench fail
plant: $(BUILD)/Vsf_finder_pair
	! $(BUILD)/Vsf_finder_pair --tables $(TABLES) --candidates 60 --plant-mismatch
	! $(BUILD)/Vsf_finder_pair --tables $(TABLES) --candidates 60 --plant-early-start
	! $(BUILD)/Vsf_finder_pair --tables $(TABLES) --candidates 60 --plant-same-phase

clean:
	rm -rf $(BUILD) $(MODEL)
