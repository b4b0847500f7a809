# Lane enable ECO on the routed top

LANE_COPY := $(FLOW_BUILD)/lane_enable
LANE_BUILD := $(FLOW_BUILD)/aed_top_lane_enable
LANE_PATCHES := eco/lane_enable/rtl.patch eco/lane_enable/bench.patch

# patched copy of the RTL and the bench
# The frozen RTL and bench stay as they are, so that make still rebuilds release 1.2's database.
$(LANE_COPY)/stamps/source: flow-force
	@$(STAMP) $@ "" design.json $(shell $(DESIGN_FILES) design.json) tb/aed_top_tb.sv $(LANE_PATCHES) \
	  eco/lane_enable/design.py eco/lane_enable/bench_runs.txt

$(LANE_COPY)/design.json: $(LANE_COPY)/stamps/source
	@echo "applying the lane enable patches to a copy"
	rm -rf $(LANE_COPY)/rtl $(LANE_COPY)/tb $@
	mkdir -p $(LANE_COPY)
	cp -r rtl tb $(LANE_COPY)/
	for patch in $(LANE_PATCHES); do \
	  patch -p1 -s -d $(LANE_COPY) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/lane_enable/design.py design.json $(LANE_COPY) eco/lane_enable/bench_runs.txt > $@.tmp
	mv $@.tmp $@

# synthesis of the patched top, which equivalence compares with the ECO's netlist
$(LANE_COPY)/stamps/synth: flow-force
	@$(STAMP) $@ "mapping=$(SYNTH_MAPPING)" $(LANE_PATCHES) $(shell $(DESIGN_FILES) design.json) \
	  $(SYNTH_COMMON) flow/aed_top/settings.tcl flow/aed_top/synth.tcl

$(LANE_COPY)/1_synth.v: $(LANE_COPY)/stamps/synth $(LANE_COPY)/design.json $(FLOW_BUILD)/aed_tile/aed_tile_SS.lib
	@echo "synthesising the patched aed_top"
	set -o pipefail; mkdir -p $(LANE_COPY)/logs; \
	DESIGN=aed_top BUILD_DIR=$(LANE_COPY) RTL_FILES="$$($(DESIGN_FILES) $(LANE_COPY)/design.json)" \
	  $(YOSYS) -q -l $(LANE_COPY)/logs/1_synth.log -c flow/aed_top/synth.tcl

.PHONY: lane-enable-source lane-enable-synth
lane-enable-source: $(LANE_COPY)/design.json
lane-enable-synth: $(LANE_COPY)/1_synth.v
