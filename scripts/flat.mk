# Flat timing

# The top's finishing step writes its extracted SPEF beside its routed netlist.
FLAT_TOP_NETLIST ?= build/aed_top/6_final.v
FLAT_TOP_SPEF ?= build/aed_top/6_final.spef

.PHONY: flat-timing flat-timing-selftest

# time the top with every tile's netlist and parasitics in place, four sessions at once
flat-timing:
	scripts/flat_timing.sh --out build/flat_timing $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)

# show that flat timing fails on each bad input
flat-timing-selftest:
	scripts/flat_timing_selftest.sh $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)

# The tile's timing views against flat timing, setup at SS and hold at FF
LIBERTY_FLAT_OUT ?= build/liberty_flat

.PHONY: liberty-vs-flat liberty-vs-flat-selftest

# compare the slack through every tile pin, four sessions at once
liberty-vs-flat:
	scripts/liberty_flat.sh --out $(LIBERTY_FLAT_OUT) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)

# show that the comparison fails on a missing tile SPEF
liberty-vs-flat-selftest:
	@mkdir -p $(LIBERTY_FLAT_OUT)_selftest
	@echo "liberty against flat self-test: a missing tile SPEF must fail"
	@if scripts/liberty_flat.sh --out $(LIBERTY_FLAT_OUT)_selftest \
	    --tile-spef-ss $(LIBERTY_FLAT_OUT)_selftest/missing.spef $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) \
	    > $(LIBERTY_FLAT_OUT)_selftest/missing_spef.log 2>&1; then \
	  echo "liberty against flat self-test: the run passed on a missing tile SPEF"; exit 1; \
	fi
	@grep -q "^FAIL: missing file $(LIBERTY_FLAT_OUT)_selftest/missing.spef" \
	    $(LIBERTY_FLAT_OUT)_selftest/missing_spef.log || \
	  { echo "liberty against flat self-test: failed for another reason"; \
	    cat $(LIBERTY_FLAT_OUT)_selftest/missing_spef.log; exit 1; }
	@echo "liberty against flat self-test: failed as expected on the missing tile SPEF"
	@echo "LIBERTY AGAINST FLAT SELFTEST PASS"

# Shift-mode hold of both levels with every register clocked, which flat timing's shift sessions do not do
SHIFT_HOLD_OUT ?= build/shift_hold

.PHONY: shift-hold shift-hold-selftest

shift-hold:
	scripts/shift_hold.sh --out $(SHIFT_HOLD_OUT)

# show that the run fails on a build folder without the tile's parasitics
shift-hold-selftest:
	@rm -rf $(SHIFT_HOLD_OUT)_selftest && mkdir -p $(SHIFT_HOLD_OUT)_selftest/build/aed_tile
	@echo "shift hold self-test: a build folder without the tile's parasitics must fail"
	@for file in aed_tile/6_final.v aed_tile/aed_tile_SS.lib aed_tile/aed_tile_FF.lib; do \
	  ln -s $(abspath build)/$$file $(SHIFT_HOLD_OUT)_selftest/build/$$file; done
	@ln -s $(abspath build)/aed_top $(SHIFT_HOLD_OUT)_selftest/build/aed_top
	@if scripts/shift_hold.sh --build $(SHIFT_HOLD_OUT)_selftest/build --out $(SHIFT_HOLD_OUT)_selftest/out \
	    > $(SHIFT_HOLD_OUT)_selftest/run.log 2>&1; then \
	  echo "shift hold self-test: the run passed without the tile's parasitics"; exit 1; fi
	@grep -qx "FAIL: missing file $(SHIFT_HOLD_OUT)_selftest/build/aed_tile/parasitics_ss.spef" \
	    $(SHIFT_HOLD_OUT)_selftest/run.log || \
	  { echo "shift hold self-test: failed for another reason"; cat $(SHIFT_HOLD_OUT)_selftest/run.log; exit 1; }
	@echo "shift hold self-test: failed as expected on the missing parasitics"
