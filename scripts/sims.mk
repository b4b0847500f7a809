# Reset and scan simulations

.PHONY: plan-points reset-xcheck reset-xcheck-selftest scan-shift-aed_tile scan-shift-aed_top scan-shift-final-aed_tile \
  scan-shift-final-aed_top scan-shift-selftest scan-shift-selftest-aed_top scan-chains-selftest \
  reset-xcheck-lane-enable reset-xcheck-lane-enable-rtl scan-shift-lane-enable reset-xcheck-lane-enable-selftest scan-shift-lane-enable-selftest

# four-state reset simulation of the RTL
reset-xcheck:
	scripts/reset_xcheck.sh

# show that the reset simulation fails on its bad cases
reset-xcheck-selftest:
	tests/cases/bad_reset/selftest.sh

# shift through every chain of the placed netlist, with the tiles from their final netlists
scan-shift-aed_tile: build/aed_tile/4_place.odb
	scripts/scan_shift.sh aed_tile

scan-shift-aed_top: build/aed_top/4_place.odb build/aed_tile/6_final.odb
	scripts/scan_shift.sh aed_top

# shift through every chain of the final netlist
scan-shift-final-aed_tile: build/aed_tile/6_final.odb
	scripts/scan_shift.sh aed_tile --final --out build/scan_shift/aed_tile_final

scan-shift-final-aed_top: build/aed_top/6_final.odb build/aed_tile/6_final.odb
	scripts/scan_shift.sh aed_top --final --out build/scan_shift/aed_top_final

# show that the scan shift simulation fails on a broken chain
scan-shift-selftest: build/aed_tile/4_place.odb
	tests/cases/bad_scan/selftest.sh aed_tile

scan-shift-selftest-aed_top: build/aed_top/4_place.odb build/aed_tile/6_final.odb
	tests/cases/bad_scan/selftest.sh aed_top

# show that the floorplan check fails on broken top chains
scan-chains-selftest: build/aed_top/4_place.odb
	tests/cases/bad_scan/chains_selftest.sh

# directed simulation of the plan's reset, handshake and tag points on the top's RTL
plan-points:
	scripts/plan_points.sh

# four-state reset simulation of the patched RTL of release 1.3
reset-xcheck-lane-enable-rtl: build/lane_enable/design.json
	scripts/reset_xcheck.sh --design build/lane_enable/design.json --out build/reset_xcheck/lane_enable_rtl

# four-state reset and scan zero load of the lane enable ECO's final netlist, with the tile's final netlist
# The netlists are not made here, so that a check never starts the ECO's flow.
LANE_ENABLE_NETLISTS = build/aed_top_lane_enable/6_final.v build/aed_tile/6_final.v
lane_enable_netlists = for file in $(LANE_ENABLE_NETLISTS); do \
  [ -f $$file ] || { echo "$@: FAIL cannot run: $$file is missing (make lane-enable-final final-aed_tile)"; exit 1; }; \
  done

reset-xcheck-lane-enable:
	@$(lane_enable_netlists)
	scripts/reset_xcheck.sh --netlist build/aed_top_lane_enable/6_final.v --tile build/aed_tile/6_final.v \
	  --out build/reset_xcheck/aed_top_lane_enable

# Release 1.2's chain report has none of the ECO's 24 flops, so the chains are judged against their own trace.
scan-shift-lane-enable:
	@$(lane_enable_netlists)
	SCAN_SHIFT_THREADS=$(THREADS) scripts/scan_shift.sh aed_top --netlist build/aed_top_lane_enable/6_final.v \
	  --macro aed_tile=build/aed_tile/6_final.v --no-report --zero-load --valid-before-reset \
	  --out build/scan_shift/aed_top_lane_enable

# show that both fail on the final netlist with the copy's reset removed
reset-xcheck-lane-enable-selftest:
	@$(lane_enable_netlists)
	tests/cases/bad_lane_enable/selftest.sh reset

scan-shift-lane-enable-selftest:
	@$(lane_enable_netlists)
	SCAN_SHIFT_THREADS=$(THREADS) tests/cases/bad_lane_enable/selftest.sh scan
