# Mantaro-AED build

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4

.PHONY: help model-test vectors vectors-check lane-vectors lane-vectors-check bench coverage mutants early ci signoff handoff

help:
	@echo "make model-test     reference model unit tests"
	@echo "make vectors        regenerate tests/cases from the reference model"
	@echo "make lane-vectors   regenerate tests/cases/lane_enable, the LANE_ENABLE vectors, from the reference model"
	@echo "make bench          sign-off function checks (lock, design, bench) at both levels"
	@echo "make coverage       line and branch coverage at both levels"
	@echo "make mutants        mutant runs of the top-level bench"
	@echo "make early          early sign-off of constraints and taps on the placed tile and the placed top"
	@echo "make place-aed_tile flow of the tile through placement (see flow/flow.mk for all stages)"
	@echo "make signoff        both levels from RTL to GDS, the lane enable ECO, the whole sign-off and its release bars of each, hand-off views and the own checks"
	@echo "make handoff        hand-off views of release 1.3 (the tile and the lane enable ECO's top) in build/handoff"
	@echo "make ci             what CI runs"

# reference model
model-test:
	$(PYTHON) -m unittest discover -s model -v

vectors: lane-vectors
	$(PYTHON) model/make_vectors.py

# regenerate the vectors into a scratch folder and compare with the committed ones
vectors-check: lane-vectors-check
	rm -rf build/vectors-check
	mkdir -p build/vectors-check
	$(PYTHON) model/make_vectors.py --out build/vectors-check
	for file in build/vectors-check/*.hex; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done
	@echo "vectors match their generator"

lane-vectors:
	$(PYTHON) model/make_lane_vectors.py

# compare both ways, so that a committed file the generator no longer writes fails too
lane-vectors-check:
	rm -rf build/lane-vectors-check
	mkdir -p build/lane-vectors-check
	$(PYTHON) model/make_lane_vectors.py --out build/lane-vectors-check
	diff -r --brief build/lane-vectors-check tests/cases/lane_enable
	@echo "lane enable vectors match their generator"

# sign-off function checks
bench:
	signoff run signoff/aed_top.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench-aed_top
	signoff run signoff/aed_tile.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench-aed_tile

coverage:
	signoff run signoff/aed_top.toml --only coverage -j $(THREADS) --out build/signoff/coverage-aed_top
	signoff run signoff/aed_tile.toml --only coverage -j $(THREADS) --out build/signoff/coverage-aed_tile

mutants:
	signoff run signoff/aed_top.toml --only mutants -j $(THREADS) --out build/signoff/mutants-aed_top

early: build/aed_tile/4_place.odb build/aed_top/4_place.odb
	signoff run signoff/aed_tile.toml --early build/aed_tile/4_place.odb --out build/signoff/early-aed_tile
	signoff run signoff/aed_top.toml --early build/aed_top/4_place.odb --out build/signoff/early-aed_top

# full sign-off: every level to GDS, the command at each level, flat timing and the project's scripts
signoff:
	THREADS=$(THREADS) scripts/signoff_all.sh

# hand-off views of release 1.3: the tile's, and the lane enable ECO's top, from the final databases
# Each Liberty corner comes from a session of its own, and the SDC of each mode is written as plain
# SDC by OpenSTA. The top's LEF gets obstructions on M8 and M9 and is checked against them.
HANDOFF_FILES = 6_final.gds $$level.lef $${level}_SS.lib $${level}_TT.lib $${level}_FF.lib 6_final.v \
  parasitics_ss.spef parasitics_tt.spef parasitics_ff.spef
handoff_build_aed_tile := build/aed_tile
handoff_build_aed_top := build/aed_top_lane_enable
handoff: final-aed_tile views-aed_tile lane-enable-final lane-enable-views
	rm -rf build/handoff
	for level in aed_tile aed_top; do \
	  source=$$(case $$level in aed_tile) echo $(handoff_build_aed_tile) ;; *) echo $(handoff_build_aed_top) ;; esac); \
	  mkdir -p build/handoff/$$level; \
	  for file in $(HANDOFF_FILES); do cp $$source/$$file build/handoff/$$level/ || exit 1; done; \
	  cp constraints/$$level.sdc build/handoff/$$level/ || exit 1; \
	  for mode in func shift; do \
	    DESIGN=$$level BUILD_DIR=$$source THREADS=1 MODE=$$mode OUT_DIR=build/handoff/$$level \
	      $(OPENROAD) -no_init -no_splash -exit scripts/handoff_sdc.tcl > build/handoff/$$level/sdc_$$mode.log 2>&1 \
	      || { tail -n 20 build/handoff/$$level/sdc_$$mode.log; exit 1; }; \
	  done; \
	done
	$(MAKE) handoff-lef-aed_top check-handoff-lef HANDOFF_LEF_IN=$(handoff_build_aed_top)/aed_top.lef
	mkdir -p build/handoff/model/vectors
	cp model/*.py model/partition.json build/handoff/model/
	cp tests/cases/*.hex tests/cases/tile_vectors.svh build/handoff/model/vectors/
	cp -r tests/cases/lane_enable build/handoff/model/vectors/
	cd build/handoff && find . -type f ! -name '*.log' ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	ls -l build/handoff/*

# what CI runs, step by step with the time of each: the project's checks on their bad inputs, the sign-off
# function checks with coverage and the top's mutants, both levels through placement, early sign-off of
# each placed level, and the floorplan, chain and target checks; make signoff runs the
# model tests, the vector checks and the positive reset and scan simulations
# CI places the top against views of the placed tile, so that it needs no routed tile.
ci: export VIEW_SOURCE = 4_place
ci:
	THREADS=$(THREADS) scripts/ci.sh

-include flow/flow.mk
-include scripts/checks.mk
-include flow/picture.mk
-include scripts/sims.mk
-include scripts/flat.mk
-include tb/tile_bench.mk
-include scripts/handoff.mk
-include eco/eco.mk
