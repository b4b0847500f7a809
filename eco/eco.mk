# Lane enable ECO on the routed top

LANE_COPY := $(FLOW_BUILD)/lane_enable
LANE_BUILD := $(FLOW_BUILD)/aed_top_lane_enable
LANE_PATCHES := eco/lane_enable/rtl.patch eco/lane_enable/bench.patch

# lane_openroad SCRIPT LOG [ENVIRONMENT]
lane_openroad = set -o pipefail; mkdir -p $(LANE_BUILD)/logs $(LANE_BUILD)/reports; \
  THREADS=$(FLOW_THREADS) $3 DESIGN=aed_top BUILD_DIR=$(LANE_BUILD) $(OPENROAD) -no_init -no_splash -exit $1 2>&1 \
  | tee $(LANE_BUILD)/logs/$2.log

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
	@$(STAMP) $@ "mapping=$(SYNTH_MAPPING)" eco/lane_enable/rtl.patch $(shell $(DESIGN_FILES) design.json) \
	  $(SYNTH_COMMON) flow/aed_top/settings.tcl flow/aed_top/synth.tcl

$(LANE_COPY)/1_synth.v: $(LANE_COPY)/stamps/synth $(LANE_COPY)/design.json $(FLOW_BUILD)/aed_tile/aed_tile_SS.lib
	@echo "synthesising the patched aed_top"
	set -o pipefail; mkdir -p $(LANE_COPY)/logs; \
	DESIGN=aed_top BUILD_DIR=$(LANE_COPY) RTL_FILES="$$($(DESIGN_FILES) $(LANE_COPY)/design.json)" \
	  $(YOSYS) -q -l $(LANE_COPY)/logs/1_synth.log -c flow/aed_top/synth.tcl

.PHONY: lane-enable-source lane-enable-synth
lane-enable-source: $(LANE_COPY)/design.json
lane-enable-synth: $(LANE_COPY)/1_synth.v

# Functional ECO on release 1.2's final top
# The new cells replace fillers, and only the changed nets are routed; every start cell is then set
# dont_touch, so that the timing ECO sizes and buffers only new cells and changed nets.
$(LANE_BUILD)/stamps/functional: flow-force
	@$(STAMP) $@ "" $(FLOW_COMMON) flow/aed_top/settings.tcl flow/aed_top/closure_settings.tcl \
	  eco/lane_enable/eco.tcl

$(LANE_BUILD)/6_route.odb: $(LANE_BUILD)/stamps/functional $(FLOW_BUILD)/aed_top/6_final.odb
	@echo "adding lane enable to the routed aed_top"
	$(call lane_openroad,eco/lane_enable/eco.tcl,6_route_lane_enable,\
	  THREADS=$(ROUTE_THREADS) START=$(FLOW_BUILD)/aed_top/6_final.odb)

# Timing ECO on the new wires, with the top's margins
# Slew upsizing is left out, because it swaps the masters of old cells, so the top's third func session at
# SS, which serves it, is left out too.
lane_eco_sessions := shift:ff func:ss func:ss func:ff

$(LANE_BUILD)/stamps/eco: flow-force
	@$(STAMP) $@ "sessions=$(lane_eco_sessions) margin=$(eco_setup_margin_aed_top) halo=$(eco_free_halo_aed_top)" \
	  $(FLOW_COMMON) $(sdc_aed_top) flow/aed_top/settings.tcl flow/aed_top/closure_settings.tcl \
	  flow/common/eco.tcl flow/common/eco.sh eco/lane_enable/release.tcl

$(LANE_BUILD)/6_2_eco.odb: $(LANE_BUILD)/stamps/eco $(LANE_BUILD)/6_route.odb
	@echo "repairing timing of the lane enable ECO on its routed wires"
	DESIGN=aed_top BUILD_DIR=$(LANE_BUILD) OPENROAD=$(OPENROAD) THREADS=$(ROUTE_THREADS) \
	  ROUTE_END_ITERATION=$(route_end_aed_top) ECO_SLEW_UPSIZING=0 ECO_SETUP_MARGIN=$(eco_setup_margin_aed_top) \
	  ECO_FREE_HALO=$(eco_free_halo_aed_top) flow/common/eco.sh $(lane_eco_sessions)
	$(call lane_openroad,eco/lane_enable/release.tcl,6_2_release)

# fill, outputs and the routed timing
$(LANE_BUILD)/stamps/final: flow-force
	@$(STAMP) $@ "" $(FLOW_COMMON) $(sdc_aed_top) flow/aed_top/settings.tcl flow/aed_top/closure_settings.tcl \
	  flow/common/finish.tcl flow/common/corner_timing.tcl

$(LANE_BUILD)/6_final.odb: $(LANE_BUILD)/stamps/final $(LANE_BUILD)/6_2_eco.odb
	@echo "finishing the lane enable ECO"
	$(call lane_openroad,flow/common/finish.tcl,6_final,ROUTE_STAGE=6_2_eco)
	$(foreach corner,$(final_corners),($(call lane_openroad,flow/common/corner_timing.tcl,6_final_$(corner),\
	  STAGE=6_final CORNER=$(corner))) && ) true

$(LANE_BUILD)/6_final.gds: $(LANE_BUILD)/6_final.odb flow/common/stream.py $(macro_lefs_aed_top) \
  $(macro_gds_aed_top)
	@echo "streaming the GDS of the lane enable ECO"
	set -o pipefail; DESIGN=aed_top BUILD_DIR=$(LANE_BUILD) MACRO_LEFS="$(macro_lefs_aed_top)" \
	  MACRO_GDS="$(macro_gds_aed_top)" $(KLAYOUT) -zz -r flow/common/stream.py 2>&1 \
	  | tee $(LANE_BUILD)/logs/6_final_gds.log

.PHONY: lane-enable-functional lane-enable-eco lane-enable-final
lane-enable-functional: $(LANE_BUILD)/6_route.odb
lane-enable-eco: $(LANE_BUILD)/6_2_eco.odb
lane-enable-final: $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/6_final.gds $(LANE_COPY)/1_synth.v

# sign-off function checks of the patched copy, which CI runs
.PHONY: bench-lane-enable
bench-lane-enable: $(LANE_COPY)/design.json
	signoff run signoff/aed_top_lane_enable.toml --only lock,design,bench -j $(THREADS) \
	  --out build/signoff/bench-aed_top_lane_enable

# The project's own checks on the ECO's final database
.PHONY: flat-timing-lane-enable check-targets-lane-enable eco-wires-lane-enable signoff-lane-enable

# flat timing with every tile's netlist and parasitics, func and shift at SS and FF
flat-timing-lane-enable: $(LANE_BUILD)/6_final.odb
	scripts/flat_timing.sh --out build/flat_timing_lane_enable $(LANE_BUILD)/6_final.v $(LANE_BUILD)/6_final.spef

# the targets that sign-off does not measure: hold buffers, channels, SLVT
check-targets-lane-enable: $(LANE_BUILD)/6_final.odb
	mkdir -p build/checks
	set -o pipefail; TARGETS_LEVEL=aed_top TARGETS_DB=$(LANE_BUILD)/6_final.odb \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_targets.tcl 2>&1 \
	  | tee build/checks/targets-aed_top_lane_enable.log

# every net that the functional and timing ECOs did not route again keeps its wires
eco-wires-lane-enable: $(LANE_BUILD)/6_2_eco.odb
	BEFORE=$(FLOW_BUILD)/aed_top/$(route_result_aed_top).odb AFTER=$(LANE_BUILD)/6_2_eco.odb \
	  NETS="$(LANE_BUILD)/reports/lane_enable_nets.txt $$(ls $(LANE_BUILD)/reports/6_2_eco_*_nets.txt | tr '\n' ' ')" \
	  $(OPENROAD) -no_init -no_splash -exit scripts/eco_wires.tcl

# the whole sign-off run of the ECO, recorded, then its release bars
signoff-lane-enable: lane-enable-final
	signoff run signoff/aed_top_lane_enable.toml -j $(THREADS) --record --out build/signoff/aed_top_lane_enable
	signoff run signoff/aed_top_lane_enable.toml -j $(THREADS) --release --out build/signoff/aed_top_lane_enable_release

# views of the ECO'd top for chip integration
$(LANE_BUILD)/aed_top.lef: $(FLOW_BUILD)/aed_top/stamps/views $(LANE_BUILD)/6_final.odb
	@echo "writing the abstract of the lane enable ECO"
	$(call lane_openroad,flow/common/views.tcl,views_lef,VIEW=lef VIEW_SOURCE=6_final)

$(LANE_BUILD)/aed_top_%.lib: $(FLOW_BUILD)/aed_top/stamps/views $(LANE_BUILD)/6_final.odb
	@echo "writing the $* timing view of the lane enable ECO"
	$(call lane_openroad,flow/common/views.tcl,views_$*,VIEW=$* VIEW_SOURCE=6_final)

.PHONY: lane-enable-views
lane-enable-views: $(LANE_BUILD)/aed_top.lef $(LANE_BUILD)/aed_top_SS.lib $(LANE_BUILD)/aed_top_TT.lib \
  $(LANE_BUILD)/aed_top_FF.lib
