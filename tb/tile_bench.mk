# Tile testbench

PYTHON ?= python3
THREADS ?= 4

TILE_BENCH_DIR := build/tile_bench
TILE_BENCH_TESTS := workload gaps consistency shifts priors busy reset reset_hold idle
TILE_BENCH_PERIOD_NS := 0.943
TILE_BENCH_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/aed_tile.json"))["files"]))')

.PHONY: tile-bench tile-bench-build tile-vectors tile-vectors-check

# build the tile bench and run every test, stopping at the first that fails
tile-bench: tile-bench-build
	@for test in $(TILE_BENCH_TESTS); do \
	  echo "== tile bench: $$test"; \
	  log=$(TILE_BENCH_DIR)/$$test.log; \
	  timeout 120 $(TILE_BENCH_DIR)/obj/aed_tile_tb +test=$$test +verilator+quiet +period_ns=$(TILE_BENCH_PERIOD_NS) \
	    > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(SUMMARY|BENCH|ERROR)' $$log | head -n 12; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	    echo "tile bench: $$test failed (exit $$status), see $$log"; exit 1; \
	  fi; \
	done
	@echo "tile bench: all tests passed"

tile-bench-build:
	mkdir -p $(TILE_BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique -j $(THREADS) --top-module aed_tile_tb -o aed_tile_tb \
	  --Mdir $(TILE_BENCH_DIR)/obj -Itests/cases tests/models/icg_model.v $(TILE_BENCH_RTL) tb/aed_tile_tb.sv \
	  > $(TILE_BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(TILE_BENCH_DIR)/build.log; exit 1; }

# regenerate the tile vectors from the reference model
tile-vectors:
	$(PYTHON) model/make_tile_vectors.py

# regenerate the tile vectors into a scratch file and compare with the committed ones
tile-vectors-check:
	mkdir -p $(TILE_BENCH_DIR)
	$(PYTHON) model/make_tile_vectors.py --output $(TILE_BENCH_DIR)/tile_vectors.svh
	cmp $(TILE_BENCH_DIR)/tile_vectors.svh tests/cases/tile_vectors.svh
	@echo "tile vectors match their generator"
