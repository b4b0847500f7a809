# Reset and scan simulations

.PHONY: plan-points reset-xcheck reset-xcheck-selftest scan-shift-aed_tile scan-shift-aed_top scan-shift-final-aed_tile \
  scan-shift-final-aed_top scan-shift-selftest scan-shift-selftest-aed_top scan-chains-selftest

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
