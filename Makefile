# ============================================================================
# Makefile
# Build, test and implementation targets of the board
# ============================================================================

SEED  ?= 1
SEEDS ?= 1 2 3 4

.PHONY: test lint synth pack pnr pnr-seeds release probes model figures tables clean

# top-level cases of CI; training_drift and counter_readback run as their own checks
TOP_CASES = nominal full_load thread_saturation finder_worst_case resync_in_flight \
            sector_crc_error link_errors reset_mid_traffic clock_loss configure_state \
            sector_phase_sweep latency_41 sector_clock_stop snapshot_restart snapshot_seeds \
            snapshot_overflow snapshot_reset output_reset refused_count alarm_clear \
            training_drift_steps training_drift_late sector_jitter sector_jitter_edge four_state

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
test:
	scripts/run_checks.sh \
	  "synth=flow/synth.sh build/synth && flow/pack.sh build/synth && python3 scripts/netlist_crossings.py build/synth/boulia_sf.json" \
	  "top_tb=tb/top/run.sh $(TOP_CASES)" \
	  "top_drift=TB_BUILD=build/tb_drift tb/top/run.sh training_drift" \
	  "top_drift_slow=TB_BUILD=build/tb_drift_slow tb/top/run.sh training_drift_slow" \
	  "top_counters=TB_BUILD=build/tb_counters tb/top/run.sh counter_readback" \
	  "mutants=python3 scripts/mutate.py run" \
	  "finder_unit=make -C tb/unit/finder" \
	  "links_unit=make -C tb/unit/links" \
	  "links_drift=make -C tb/unit/links drift BUILD=$(CURDIR)/build/links_drift" \
	  "core_unit=make -C tb/unit/core" \
	  "eth_unit=make -C tb/unit/eth" \
	  "snapshot_unit=make -C tb/unit/snapshot" \
	  "model_tests=make -C model/tests" \
	  "lint=scripts/lint.sh" \
	  "tables=python3 scripts/gen_tables.py --check" \
	  "timing_checks=scripts/test_timing_checks.sh" \
	  "placement_flow=scripts/test_placement_flow.sh" \
	  "docs=python3 scripts/check_docs.py" \
	  "pins=python3 scripts/check_pins.py constraints/boulia_sf.lpf" \
	  "sector_bound=python3 scripts/sector_search_model.py --check 278 --check-cycles 565 && python3 scripts/sector_realign_bound.py --check 10380 --check-first 2010"

lint:
	scripts/lint.sh

synth:
	flow/synth.sh build/synth

pack: synth
	flow/pack.sh build/synth

# ----------------------------------------------------------------------------
# Full-size runs, outside CI
# ----------------------------------------------------------------------------
pnr: synth
	flow/pnr.sh $(SEED) build/synth build/pnr/seed$(SEED)
	python3 scripts/check_timing.py build/pnr/seed$(SEED)
	python3 scripts/check_crossings.py build/pnr/seed$(SEED)

pnr-seeds: synth
	flow/pnr_seeds.sh build/synth build/pnr $(SEEDS)

release: test pnr-seeds
	tb/top/run.sh --long
	$(MAKE) -C tb/unit/links sector_sweep
	python3 scripts/mutate.py probe

probes:
	python3 scripts/mutate.py probe

model:
	$(MAKE) -C formal model

figures:
	$(MAKE) -C model figures

tables:
	python3 scripts/gen_tables.py

clean:
	rm -rf build/synth build/pnr build/checks
