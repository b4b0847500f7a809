# Target checks

OPENROAD ?= openroad
THREADS ?= 4
TARGETS_STAGE ?= 6_final

.PHONY: check-targets-aed_tile check-targets-aed_top check-targets-selftest

# measure the layout targets on one level's database
check-targets-aed_tile check-targets-aed_top: check-targets-%:
	mkdir -p build/checks
	set -o pipefail; TARGETS_LEVEL=$* TARGETS_DB=build/$*/$(TARGETS_STAGE).odb \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_targets.tcl 2>&1 \
	  | tee build/checks/targets-$*-$(TARGETS_STAGE).log

# show that every check fails on its bad input
check-targets-selftest:
	OPENROAD=$(OPENROAD) THREADS=$(THREADS) scripts/check_targets_selftest.sh build/checks/bad_targets

.PHONY: grid-drc grid-drc-selftest

# check the top's power grid alone with the kit's DRC deck, on its floorplan
grid-drc: build/aed_top/2_floorplan.odb
	scripts/grid_drc.sh --out build/grid_drc

# show that the grid check fails on the grid of run P010, whose V6 cuts stood 34 nm apart
grid-drc-selftest: build/aed_top/2_floorplan.odb
	@if scripts/grid_drc.sh --pdn tests/cases/bad_grid/pdn.tcl --out build/grid_drc_bad; then \
	  echo "grid-drc-selftest: the check passed the bad grid"; exit 1; \
	fi
	@grep -q "V6.S.1-2-3" build/grid_drc_bad/markers.txt \
	  || { echo "grid-drc-selftest: no V6 spacing marker reported"; exit 1; }
	@echo "grid-drc-selftest: the check failed on the bad grid as expected"

.PHONY: eco-wires-aed_tile eco-wires-aed_top eco-wires-selftest

# compare every net's wires before and after the timing ECO
eco-wires-aed_tile eco-wires-aed_top: eco-wires-%:
	BEFORE=build/$*/6_route.odb AFTER=build/$*/6_2_eco.odb \
	  NETS="$$(ls build/$*/reports/6_2_eco_*_nets.txt | tr '\n' ' ')" \
	  $(OPENROAD) -no_init -no_splash -exit scripts/eco_wires.tcl

# compare every net's wires before and after the top's mend (flow/aed_top/mend.tcl)
# The mend's router may reroute nets that it did not free, and the mend lists them after the freed ones;
# every other net must keep its wires.
.PHONY: eco-wires-mend-aed_top eco-wires-mend-selftest
eco-wires-mend-aed_top:
	BEFORE=build/aed_top/6_2_eco.odb AFTER=build/aed_top/6_3_mend.odb LISTED_REROUTES=1 \
	  NETS="build/aed_top/reports/6_3_mend_nets.txt" \
	  $(OPENROAD) -no_init -no_splash -exit scripts/eco_wires.tcl

# show that it fails when the list leaves out the last ten rerouted nets
eco-wires-mend-selftest:
	@mkdir -p build/eco_wires_mend_bad
	@head -n -10 build/aed_top/reports/6_3_mend_nets.txt > build/eco_wires_mend_bad/nets.txt
	@if BEFORE=build/aed_top/6_2_eco.odb AFTER=build/aed_top/6_3_mend.odb LISTED_REROUTES=1 \
	  NETS=build/eco_wires_mend_bad/nets.txt $(OPENROAD) -no_init -no_splash -exit scripts/eco_wires.tcl \
	  > build/eco_wires_mend_bad/check.log 2>&1; then \
	  echo "eco-wires-mend-selftest: the check passed a short list"; exit 1; \
	fi
	@grep -q "^eco_wires: changed" build/eco_wires_mend_bad/check.log \
	  || { echo "eco-wires-mend-selftest: no changed net reported"; exit 1; }
	@echo "eco-wires-mend-selftest: the check failed on the short list as expected"

# show that the wire check fails on a lost wire and on an extracted database
eco-wires-selftest:
	tests/cases/bad_eco/selftest.sh build/aed_top

# the ECO driver's handling of failed sessions, with a stand-in for openroad
.PHONY: eco-driver-selftest
eco-driver-selftest:
	tests/cases/eco_driver/selftest.sh build/eco_driver_selftest
