# ============================================================================
# Makefile
# Unit tests of the link receivers, calibration and stores
# ============================================================================

ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/links
MODEL  := $(BUILD)/model/libsfmodel.a
RTL    := $(ROOT)/rtl
VFLAGS := --timescale 1ps/1ps -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -O2 \
          -CFLAGS "-std=c++17 -O1 -I$(ROOT)/model/include"
TFLAGS := $(VFLAGS) -Wno-fatal -Wno-lint -Wno-style

.PHONY: all drift sweep sector_sweep lint model hit_rx hit_lock hit_train hit_budget hit_slow hit_slip store calib sector ooc clean

all: lint model
	@python3 $(ROOT)/tb/unit/links/run_units.py $(BUILD) hit_rx hit_lock hit_budget hit_slow hit_slip store calib sector

# drift faster than the specified tracking rate, run on its own
drift:
	@python3 $(ROOT)/tb/unit/links/run_units.py $(BUILD) hit_train

# steady drift at 12.5 to 200 ps a window both ways, start phases 0 to
# 3,000 ps in steps of 125 ps, seeds 1 to 3, with 300 ps and no jitter, 1,800
# runs of at least 1.5 bits of drift each, then 100 and 200 ps a window
# reversed after window 10, 20, 30 and 40, 416 runs, then 100 to 200 ps a
# window both ways with TRAIN_LEN written after lock, 300 runs, all outside CI
SWEEP_RATES  ?= 12.5,50,100,125,150,200,-12.5,-50,-100,-125,-150,-200
SWEEP_PHASES ?= 0:3000:125
SWEEP_SEEDS  ?= 1,2,3
SWEEP_JITTER ?= 300,0
SWEEP_JOBS   ?= 12

sweep: hit_slow
	@python3 $(ROOT)/tb/unit/links/drift_sweep.py --binary $(BUILD)/hit_slow/tb_hit_slow \
	  --rates $(SWEEP_RATES) --phases $(SWEEP_PHASES) --seeds $(SWEEP_SEEDS) \
	  --jitter $(SWEEP_JITTER) --jobs $(SWEEP_JOBS); \
	for window in 10 20 30 40; do \
	  python3 $(ROOT)/tb/unit/links/drift_sweep.py --binary $(BUILD)/hit_slow/tb_hit_slow \
	    --rates 100,-100,200,-200 --phases 0:3000:250 --seeds 1 --jitter 300,0 \
	    --reverse $$window --jobs $(SWEEP_JOBS); \
	done; \
	python3 $(ROOT)/tb/unit/links/drift_sweep.py --binary $(BUILD)/hit_slow/tb_hit_slow \
	  --rates 100,150,200,-100,-150,-200 --phases 0:3000:125 --seeds 1 --jitter 300,0 \
	  --late --jobs $(SWEEP_JOBS)

# Sector realignment over every lag of lanes 1 to 3 (27), all outside CI.
# Power-up and sector reset run at clock phases over a whole bit in 5 ps
# steps and in 1 ps steps from 1,500 to 1,662 ps, with idle tag 0 at the
# release. CRC loss and clock return run in 25 ps steps and in 6 ps steps
# over that window. Power-up and sector reset then run in 125 ps steps and
# 6 ps steps over the window with 18 idle tags at the release. Power-up last
# runs with +-50 ps of jitter on every lane edge, over a whole bit in 25 ps
# steps and from 1,500 to 1,700 ps in 5 ps steps with one draw for all lanes
# and three seeds, in 25 ps steps with a draw per lane and three seeds, and
# in 25 ps steps with lanes 1 to 3 lagged by -625, 625 and -1,250 ps on top
# of the whole bits that keep them within one bit, two seeds.
SECTOR_JOBS ?= 8
SECTOR_RUN  := python3 $(ROOT)/tb/unit/links/sector_sweep.py --binary $(BUILD)/sector/tb_sector_rx \
               --jobs $(SECTOR_JOBS)

sector_sweep: sector
	@status=0; \
	$(SECTOR_RUN) --kinds power,reset --phases 0:3120:5,1500:1662:1 --tags 0 \
	  --report $(BUILD)/sector_sweep_start.txt || status=1; \
	$(SECTOR_RUN) --kinds loss,clock --phases 0:3100:25,1500:1662:6 --tags 0 \
	  --report $(BUILD)/sector_sweep_loss.txt || status=1; \
	$(SECTOR_RUN) --kinds power,reset --phases 0:3000:125,1500:1662:6 --tags 0:255:15 \
	  --report $(BUILD)/sector_sweep_tags.txt || status=1; \
	$(SECTOR_RUN) --kinds power --phases 0:3100:25,1500:1700:5 --tags 0 --jitter 50 --seeds 1,2,3 \
	  --limit 12000 --report $(BUILD)/sector_sweep_jitter.txt || status=1; \
	$(SECTOR_RUN) --kinds power --phases 0:3100:25 --tags 0 --jitter 50 --seeds 4,5,6 \
	  --jitter-lanes independent --limit 12000 --report $(BUILD)/sector_sweep_jitter_lanes.txt || status=1; \
	$(SECTOR_RUN) --kinds power --phases 0:3100:25 --tags 0 --jitter 50 --seeds 7,8 --lag-ps=-625,625,-1250 \
	  --limit 12000 --report $(BUILD)/sector_sweep_jitter_spread.txt || status=1; \
	exit $$status

lint:
	@mkdir -p $(BUILD)
	verilator --lint-only --timing $(VFLAGS) $(RTL)/sf_pkg.sv $(RTL)/sim/ecp5_io_sim.sv \
	  $(RTL)/links/sf_hit_rx.sv --top-module sf_hit_rx
	verilator --lint-only $(VFLAGS) $(RTL)/sf_pkg.sv $(RTL)/links/sf_calib.sv --top-module sf_calib
	verilator --lint-only $(VFLAGS) $(RTL)/sf_pkg.sv $(RTL)/links/sf_store.sv --top-module sf_store
	verilator --lint-only --timing $(VFLAGS) $(RTL)/sf_pkg.sv $(RTL)/sim/ecp5_io_sim.sv \
	  $(RTL)/sim/ecp5_clk_sim.sv $(RTL)/core/sf_sync_bit.sv $(RTL)/core/sf_reset_sync.sv $(RTL)/links/sf_sector_rx.sv --top-module sf_sector_rx

model:
	$(MAKE) -C $(ROOT)/model BUILD=$(BUILD)/model $(BUILD)/model/libsfmodel.a

hit_rx:
	@mkdir -p $(BUILD)
	verilator --binary --timing $(TFLAGS) --Mdir $(BUILD)/hit_rx -o tb_hit_rx \
	  $(RTL)/sf_pkg.sv $(RTL)/sim/ecp5_io_sim.sv $(RTL)/links/sf_hit_rx.sv \
	  tb_hit_rx.sv --top-module tb_hit_rx

hit_lock:
	@mkdir -p $(BUILD)
	verilator --binary --timing $(TFLAGS) --Mdir $(BUILD)/hit_lock -o tb_hit_lock \
	  $(RTL)/sf_pkg.sv $(RTL)/sim/ecp5_io_sim.sv $(RTL)/links/sf_hit_rx.sv \
	  tb_hit_lock.sv --top-module tb_hit_lock

hit_budget:
	@mkdir -p $(BUILD)
	verilator --binary --timing $(TFLAGS) --Mdir $(BUILD)/hit_budget -o tb_hit_budget \
	  $(RTL)/sf_pkg.sv $(RTL)/sim/ecp5_io_sim.sv $(RTL)/links/sf_hit_rx.sv \
	  tb_hit_budget.sv --top-module tb_hit_budget

hit_train:
	@mkdir -p $(BUILD)
	verilator --binary --timing $(TFLAGS) --Mdir $(BUILD)/hit_train -o tb_hit_train \
	  $(RTL)/sf_pkg.sv $(RTL)/sim/ecp5_io_sim.sv $(RTL)/links/sf_hit_rx.sv \
	  tb_hit_train.sv --top-module tb_hit_train

hit_slow:
	@mkdir -p $(BUILD)
	verilator --binary --timing $(TFLAGS) --Mdir $(BUILD)/hit_slow -o tb_hit_slow \
	  $(RTL)/sf_pkg.sv $(RTL)/sim/ecp5_io_sim.sv $(RTL)/links/sf_hit_rx.sv \
	  tb_hit_slow.sv --top-module tb_hit_slow

hit_slip: hit_slow

store: model
	verilator --cc --exe --build $(TFLAGS) --Mdir $(BUILD)/store -o tb_store \
	  $(RTL)/sf_pkg.sv $(RTL)/links/sf_store.sv tb_store.cpp $(MODEL) --top-module sf_store

calib: model
	verilator --cc --exe --build $(TFLAGS) --Mdir $(BUILD)/calib -o tb_calib \
	  -GTUBEMAP_FILE='"$(ROOT)/tables/tubemap_1.hex"' -GCHAMBER=1 \
	  $(RTL)/sf_pkg.sv $(RTL)/links/sf_calib.sv tb_calib.cpp $(MODEL) --top-module sf_calib

sector: model
	verilator --binary --timing $(TFLAGS) --Mdir $(BUILD)/sector -o tb_sector_rx \
	  -GTABLES='"$(ROOT)/tables"' \
	  $(RTL)/sf_pkg.sv $(RTL)/sim/ecp5_io_sim.sv $(RTL)/sim/ecp5_clk_sim.sv $(RTL)/core/sf_sync_bit.sv $(RTL)/core/sf_reset_sync.sv \
	  $(RTL)/links/sf_sector_rx.sv $(RTL)/core/sf_config.sv $(RTL)/core/sf_seed.sv \
	  tb_sector_rx.sv tb_sector_dpi.cpp $(MODEL) --top-module tb_sector_rx

# one link through the PLL edge clock, three seeds side by side
OOC   := $(BUILD)/ooc_link
SEEDS := 1 2 3

ooc:
	@mkdir -p $(OOC)
	cd $(ROOT) && yosys -q -l $(OOC)/synth.log -p "read_slang --empty-blackboxes \
	  rtl/synth/ecp5_stubs.sv rtl/sf_pkg.sv rtl/core/sf_reset_sync.sv rtl/links/sf_hit_rx.sv \
	  rtl/links/sf_calib.sv tb/unit/links/ooc_link.sv --top ooc_link; \
	  synth_ecp5 -nowidelut -top ooc_link -json $(OOC)/ooc_link.json; tee -q -o $(OOC)/synth_stat.txt stat"
	for seed in $(SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(OOC)/ooc_link.json \
	    --lpf $(ROOT)/tb/unit/links/ooc_link.lpf --seed $$seed --report $(OOC)/report_$$seed.json \
	    --log $(OOC)/pnr_$$seed.log > /dev/null 2>&1 & \
	done; wait
	@met=0; for seed in $(SEEDS); do \
	  line=$$(grep "Max frequency for clock '\$$glbnet\$$core_clk'" $(OOC)/pnr_$$seed.log | tail -1); \
	  if [ -z "$$line" ]; then echo "seed $$seed: no core_clk frequency report"; exit 2; fi; \
	  echo "seed $$seed: $$line"; \
	  case "$$line" in *PASS*) met=1 ;; esac; \
	done; [ $$met -eq 1 ] || { echo "ooc: no seed meets 107 MHz"; exit 1; }

# sector receiver behind its forwarded clock, three seeds side by side
.PHONY: ooc_sector
OOC_SECTOR := $(BUILD)/ooc_sector
SECTOR_LPF ?= $(ROOT)/tb/unit/links/ooc_sector.lpf
WINDOW     := 11.5

ooc_sector:
	@mkdir -p $(OOC_SECTOR)
	cd $(ROOT) && yosys -q -l $(OOC_SECTOR)/synth.log -p "read_slang --empty-blackboxes \
	  rtl/synth/ecp5_stubs.sv rtl/sf_pkg.sv rtl/core/sf_reset_sync.sv rtl/core/sf_sync_bit.sv \
	  rtl/links/sf_sector_rx.sv tb/unit/links/ooc_sector.sv --top ooc_sector; \
	  synth_ecp5 -nowidelut -top ooc_sector -json $(OOC_SECTOR)/ooc_sector.json; \
	  tee -q -o $(OOC_SECTOR)/synth_stat.txt stat"
	for seed in $(SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(OOC_SECTOR)/ooc_sector.json \
	    --lpf $(SECTOR_LPF) --seed $$seed --report $(OOC_SECTOR)/report_$$seed.json \
	    --log $(OOC_SECTOR)/pnr_$$seed.log > /dev/null 2>&1 & \
	done; wait
	@met=0; for seed in $(SEEDS); do \
	  log=$(OOC_SECTOR)/pnr_$$seed.log; pass=1; \
	  for clock in sl_clk core_clk; do \
	    line=$$(grep "Max frequency for clock *'\$$glbnet\$$$$clock'" $$log | tail -1); \
	    if [ -z "$$line" ]; then echo "seed $$seed: no $$clock frequency report"; exit 2; fi; \
	    echo "seed $$seed: $$line"; \
	    case "$$line" in *PASS*) ;; *) pass=0 ;; esac; \
	  done; \
	  for edge in posedge negedge; do \
	    line=$$(grep "Max delay posedge \$$glbnet\$$sl_clk *-> $$edge \$$glbnet\$$core_clk" $$log | tail -1); \
	    if [ -z "$$line" ]; then echo "seed $$seed: no sl_clk to $$edge core_clk report"; exit 2; fi; \
	    echo "seed $$seed: $$line"; \
	    delay=$$(echo "$$line" | sed -n 's/.*: *\([0-9.]*\) ns$$/\1/p'); \
	    if [ -z "$$delay" ]; then echo "seed $$seed: unparsed line"; exit 2; fi; \
	    awk -v d=$$delay -v w=$(WINDOW) 'BEGIN { exit !(d <= w) }' || \
	      { echo "seed $$seed: crossing $$delay ns exceeds $(WINDOW) ns"; exit 1; }; \
	  done; \
	  [ $$pass -eq 1 ] && met=1; \
	done; [ $$met -eq 1 ] || { echo "ooc_sector: no seed meets 107 MHz on both clocks"; exit 1; }

clean:
	rm -rf $(BUILD)
