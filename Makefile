# Mantaro-AED build

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4

.PHONY: help model-test vectors vectors-check bench coverage mutants early ci signoff handoff

help:
	@echo "make model-test     reference model unit tests"
	@echo "make vectors        regenerate tests/cases from the reference model"
	@echo "make bench          sign-off function checks (lock, design, bench) at both levels"
	@echo "make coverage       line and branch coverage at both levels"
	@echo "make mutants        mutant runs of the top-level bench"
	@echo "make early          early sign-off of constraints on the placed tile and synthesised top"
	@echo "make place-aed_tile flow of the tile through placement (see flow/flow.mk for all stages)"
	@echo "make signoff        both levels from RTL to GDS, the sign-off command and the project's own checks"
	@echo "make handoff        hand-off views of both levels in build/handoff"
	@echo "make ci             what CI runs"

# reference model
model-test:
	$(PYTHON) -m unittest discover -s model -v

vectors:
	$(PYTHON) model/make_vectors.py

# regenerate the vectors into a scratch folder and compare with the committed ones
vectors-check:
	rm -rf build/vectors-check
	mkdir -p build/vectors-check
	$(PYTHON) model/make_vectors.py --out build/vectors-check
	for file in build/vectors-check/*.hex; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done
	@echo "vectors match their generator"

# sign-off function checks
bench:
	signoff run signoff/aed_top.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench-aed_top
	signoff run signoff/aed_tile.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench-aed_tile

coverage:
	signoff run signoff/aed_top.toml --only coverage -j $(THREADS) --out build/signoff/coverage-aed_top
	signoff run signoff/aed_tile.toml --only coverage -j $(THREADS) --out build/signoff/coverage-aed_tile

mutants:
	signoff run signoff/aed_top.toml --only mutants -j $(THREADS) --out build/signoff/mutants-aed_top

early: build/aed_tile/4_place.odb build/aed_top/1_synth.v
	signoff run signoff/aed_tile.toml --early build/aed_tile/4_place.odb --out build/signoff/early-aed_tile
	signoff run signoff/aed_top.toml --early build/aed_top/1_synth.v --out build/signoff/early-aed_top

# full sign-off: every level to GDS, the command at each level, flat timing and the project's scripts
signoff:
	THREADS=$(THREADS) scripts/signoff_all.sh

# hand-off views: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of each level
HANDOFF_FILES = 6_final.gds $$level.lef $${level}_SS.lib $${level}_TT.lib $${level}_FF.lib 6_final.v 6_final.spef
handoff: final-aed_tile views-aed_tile final-aed_top views-aed_top
	for level in aed_tile aed_top; do \
	  mkdir -p build/handoff/$$level; \
	  for file in $(HANDOFF_FILES); do cp build/$$level/$$file build/handoff/$$level/ || exit 1; done; \
	  cp constraints/$$level.sdc build/handoff/$$level/; \
	done
	ls -l build/handoff/*

# what CI runs: model, vectors, the tile bench, the checks' bad inputs, sign-off function checks and coverage,
# both levels through placement, early sign-off at both levels, the floorplan, chain and target checks, and the
# reset and scan simulations
# CI places the top against views of the placed tile, so that it needs no routed tile.
ci: export VIEW_SOURCE = 4_place
ci:
	@echo "== reference model"
	$(MAKE) model-test
	@echo "== vectors against their generator"
	$(MAKE) vectors-check tile-vectors-check
	@echo "== tile-level bench"
	$(MAKE) tile-bench
	@echo "== project checks on bad inputs"
	$(MAKE) check-floorplan-bad
	$(MAKE) check-targets-selftest
	@echo "== sign-off function checks, coverage and the top's mutants"
	$(MAKE) bench
	$(MAKE) coverage
	$(MAKE) mutants
	@echo "== both levels through placement"
	$(MAKE) place-aed_tile views-aed_tile place-aed_top THREADS=$(THREADS)
	@echo "== early sign-off"
	$(MAKE) early
	@echo "== floorplan and chain checks on both levels, target checks on the placed tile"
	$(MAKE) check-floorplan scan-chains-selftest
	$(MAKE) check-targets-aed_tile TARGETS_STAGE=4_place
	@echo "== four-state reset simulation and scan shift simulation, with their bad inputs"
	$(MAKE) reset-xcheck reset-xcheck-selftest
	$(MAKE) scan-shift-aed_tile scan-shift-selftest
	@echo "CI PASS"

-include flow/flow.mk
-include scripts/checks.mk
-include flow/picture.mk
-include scripts/sims.mk
-include scripts/flat.mk
-include tb/tile_bench.mk
