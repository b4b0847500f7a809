# Physical design flow

# THREADS is the checks' thread count. The flow's own is FLOW_THREADS, which placement stamps, since
# runs repeat exactly only at a fixed count: a check that names a stage's database as its input,
# called with any THREADS, then reads the layout as it is instead of placing it again.
THREADS ?= 4
FLOW_THREADS ?= 8
ROUTE_THREADS ?= $(FLOW_THREADS)
FLOW_HOME ?= /opt/orfs/flow
SYNTH_MAPPING ?=
VIEW_SOURCE ?= 6_final
export FLOW_HOME THREADS SYNTH_MAPPING VIEW_SOURCE

FLOW_BUILD := build
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
STAMP := flow/common/stamp.sh
DESIGN_FILES := python3 flow/common/design_files.py

FLOW_DESIGNS := aed_tile aed_top
FLOW_COMMON := flow/common/platform.tcl flow/common/setup.tcl flow/common/report.tcl \
  flow/common/scan.tcl
SYNTH_COMMON := flow/common/platform.tcl flow/common/synth.tcl flow/common/abc_standard.script \
  flow/common/abc_delay.script

design_json_aed_tile := designs/aed_tile.json
design_json_aed_top := design.json
sdc_aed_tile := constraints/aed_tile.sdc
sdc_aed_top := constraints/aed_top.sdc

# the top reads the tile as a macro
synth_views_aed_tile :=
synth_views_aed_top := $(FLOW_BUILD)/aed_tile/aed_tile_SS.lib
macro_views_aed_tile :=
macro_views_aed_top := $(FLOW_BUILD)/aed_tile/aed_tile.lef $(FLOW_BUILD)/aed_tile/aed_tile_SS.lib \
  $(FLOW_BUILD)/aed_tile/aed_tile_TT.lib $(FLOW_BUILD)/aed_tile/aed_tile_FF.lib
macro_lefs_aed_tile :=
macro_lefs_aed_top := $(FLOW_BUILD)/aed_tile/aed_tile.lef
macro_gds_aed_tile :=
macro_gds_aed_top := $(FLOW_BUILD)/aed_tile/6_final.gds

# Corners of the first repair session, and of each further session, one corner each. The top
# repairs one corner a session, because with two loaded the aclk generated clock takes the slow
# corner's latency up to its gate at the fast corner too, and hold repair then chases misses
# that do not exist.
repair_corners_aed_tile := ss ff
repair_more_aed_tile :=
repair_corners_aed_top := ss
repair_more_aed_top := ff
final_corners := ss tt ff

# Sessions in a sign-off mode, MODE:CORNER. The top repairs hold in shift mode as well, with the
# shift mode's port budgets, and reports both modes at both corners after each stage from the
# clock tree on. Its last session repairs slew at the slow corner, because the fast corner's
# sessions before it add hold buffers and move the gate enables, and in run P015 that left 50
# pins over the slew limit at the slow corner, which a fast-corner repair does not see.
repair_modes_aed_tile :=
repair_modes_aed_top := shift:ff func:ss
mode_reports_aed_tile :=
mode_reports_aed_top := func:ss func:ff shift:ss shift:ff
mode_scripts_aed_tile :=
mode_scripts_aed_top := flow/common/repair_mode.tcl flow/common/gate_enables.tcl flow/common/mode_timing.tcl
mode_of = $(word 1,$(subst :, ,$1))
corner_of = $(word 2,$(subst :, ,$1))

# repair_in_modes DESIGN STAGE, report_modes DESIGN STAGE
repair_in_modes = $(foreach entry,$(repair_modes_$1),($(call run_openroad,$1,flow/common/repair_mode.tcl,$2_$(subst :,_,$(entry)),\
  SOURCE=$2 TARGET=$2 MODE=$(call mode_of,$(entry)) CORNER=$(call corner_of,$(entry)))) && ) true
report_modes = $(foreach entry,$(mode_reports_$1),($(call run_openroad,$1,flow/common/mode_timing.tcl,$2_report_$(subst :,_,$(entry)),\
  STAGE=$2 MODE=$(call mode_of,$(entry)) CORNER=$(call corner_of,$(entry)))) && ) true

# Detailed routing stops after this many iterations. The top's route reached one marker at its
# 21st iteration and cleared it at the 43rd, after 2 hours 50 minutes on 8 threads (run R001), and
# reached none at its 32nd in 1 hour 42 minutes on 12 threads (run R003). The route writes its
# database only at its end. With two-cut via stacks (run R006) the top's markers fell to 57 at the
# 10th iteration (iterations count from 0, and the route runs through the one named here), in 55
# minutes; the router's next iteration, of its "guides tiles" kind, then took 58 minutes for 8 markers.
# So the top's route ends after its 10th iteration, and the repair below takes the markers left.
route_end_aed_tile := 64
route_end_aed_top := 10

# Markers that the route leaves go to rounds of repair (flow/common/route_repair.sh), in which the
# router runs again on the routed database. A route that they do not clear is moved aside to
# 6_route_markers.odb, so that no later stage reads it. When the rounds stop with markers left, one session
# moves the cells beside them and frees the wires around them (run G024; R009 stalled on R007's 57 markers).
route_repair_aed_tile :=
route_repair_aed_top := flow/common/route_repair.sh flow/common/route_repair.tcl
route_repair = set -o pipefail; DESIGN=$1 BUILD_DIR=$(FLOW_BUILD)/$1 OPENROAD=$(OPENROAD) \
  THREADS=$(ROUTE_THREADS) flow/common/route_repair.sh 2>&1 | tee $(FLOW_BUILD)/$1/logs/6_route_repair.log \
  || { mv $(FLOW_BUILD)/$1/6_route.odb $(FLOW_BUILD)/$1/6_route_markers.odb; false; }

# Timing ECO sessions on the routed wires, MODE:CORNERS, shift hold first. The top reads one corner a
# session, for the same reason as its repair.
eco_sessions_aed_tile := shift:ss_ff func:ss_ff
eco_sessions_aed_top := shift:ff func:ss func:ss func:ss func:ff

# Setup margin of the top's ECO (ps). With the flow's 10 ps, the first func session on R015's route
# left -33.8 ps at SS once its 46 changed nets were routed, where it had estimated 10 ps or more
# before routing them (run E006): new buffers on the long AXI read paths route longer than the
# estimate. So the top's sessions repair to 40 ps, and a second func session repairs what the
# first one's routes left. A third func session at SS reads the second one's routes and sizes up the
# drivers of nets over the slew limit (below). The tile keeps the flow's margin.
eco_setup_margin_aed_top := 40

# Slew repair by sizing up drivers in the ECO. On P015's routed top it sized up 13 drivers and the
# router then left one M3 short to a VDD via stack that it could not clear with the other nets held,
# so the top went without it. On R015's route one net broke the limit after the second func
# session: the aclk gate's output, a clock net that runs 165 um to the register file's gate,
# 329.1 ps at SS against 320 ps (run E007). Sizing that gate up from ICGx2 to ICGx4 gives 256 ps,
# so the top sizes up again, in the third func session.
# The top's ECO leaves free, with their wires, the nets whose M1 to M3 wires come within this many um of a
# new or resized cell, so that its router can move them where its markers need it (flow/common/eco.tcl).
eco_free_halo_aed_tile :=
eco_free_halo_aed_top := 1.0
eco_slew_upsizing_aed_tile := 1
eco_slew_upsizing_aed_top := 1

# Database that each level finishes: the tile's timing ECO, which is the routed database unchanged
# when nothing fails, and the top's mend of what that ECO leaves (below), which is the ECO's database
# unchanged when no rule applies.
route_result_aed_tile := 6_2_eco
route_result_aed_top := 6_3_mend

# run_openroad DESIGN SCRIPT LOG [ENVIRONMENT]
run_openroad = set -o pipefail; mkdir -p $(FLOW_BUILD)/$1/logs; \
  THREADS=$(FLOW_THREADS) $4 DESIGN=$1 BUILD_DIR=$(FLOW_BUILD)/$1 $(OPENROAD) -no_init -no_splash -exit $2 2>&1 \
  | tee $(FLOW_BUILD)/$1/logs/$3.log

.PHONY: flow-force
flow-force:

define flow_design

# synthesis; the stamp follows the RTL files that the design's JSON lists, not the JSON itself, so that
# a change of the bench's runs does not start a new synthesis
$(FLOW_BUILD)/$1/stamps/synth: flow-force
	@$(STAMP) $$@ "mapping=$(SYNTH_MAPPING)" \
	  $$(shell $(DESIGN_FILES) $(design_json_$1) 2>/dev/null) $(SYNTH_COMMON) \
	  flow/$1/settings.tcl flow/$1/synth.tcl

$(FLOW_BUILD)/$1/1_synth.v: $(FLOW_BUILD)/$1/stamps/synth $(synth_views_$1)
	@echo "synthesising $1"
	set -o pipefail; mkdir -p $(FLOW_BUILD)/$1/logs; \
	DESIGN=$1 BUILD_DIR=$(FLOW_BUILD)/$1 RTL_FILES="$$$$($(DESIGN_FILES) $(design_json_$1))" \
	  $(YOSYS) -q -l $(FLOW_BUILD)/$1/logs/1_synth.log -c flow/$1/synth.tcl

# floorplan
$(FLOW_BUILD)/$1/stamps/floorplan: flow-force
	@$(STAMP) $$@ "" $(FLOW_COMMON) $(sdc_$1) flow/$1/settings.tcl \
	  flow/$1/floorplan.tcl

$(FLOW_BUILD)/$1/2_floorplan.odb: $(FLOW_BUILD)/$1/stamps/floorplan $(FLOW_BUILD)/$1/1_synth.v \
  $(macro_views_$1)
	@echo "floorplanning $1"
	$$(call run_openroad,$1,flow/$1/floorplan.tcl,2_floorplan)

# power grid
$(FLOW_BUILD)/$1/stamps/pdn: flow-force
	@$(STAMP) $$@ "" $(FLOW_COMMON) flow/$1/settings.tcl flow/$1/pdn.tcl

$(FLOW_BUILD)/$1/3_pdn.odb: $(FLOW_BUILD)/$1/stamps/pdn $(FLOW_BUILD)/$1/2_floorplan.odb
	@echo "building the power grid of $1"
	$$(call run_openroad,$1,flow/$1/pdn.tcl,3_pdn)

# placement
$(FLOW_BUILD)/$1/stamps/place: flow-force
	@$(STAMP) $$@ "threads=$(FLOW_THREADS)" $(FLOW_COMMON) $(sdc_$1) flow/$1/settings.tcl \
	  flow/$1/place.tcl $(wildcard flow/$1/stack_blockages.tcl) flow/common/timing.tcl

$(FLOW_BUILD)/$1/4_place.odb: $(FLOW_BUILD)/$1/stamps/place $(FLOW_BUILD)/$1/3_pdn.odb
	@echo "placing $1"
	$$(call run_openroad,$1,flow/$1/place.tcl,4_place)
	$$(call run_openroad,$1,flow/common/timing.tcl,4_place_func,STAGE=4_place MODE=func)

# clock tree, built at the slow corner
$(FLOW_BUILD)/$1/stamps/clock_tree: flow-force
	@$(STAMP) $$@ "" $(FLOW_COMMON) $(sdc_$1) flow/$1/settings.tcl flow/$1/closure_settings.tcl \
	  flow/$1/cts.tcl

$(FLOW_BUILD)/$1/5_1_clock_tree.odb: $(FLOW_BUILD)/$1/stamps/clock_tree $(FLOW_BUILD)/$1/4_place.odb
	@echo "building the clock tree of $1"
	$$(call run_openroad,$1,flow/$1/cts.tcl,5_1_clock_tree)

# timing repair on the tree, at the slow and fast corners
$(FLOW_BUILD)/$1/stamps/cts: flow-force
	@$(STAMP) $$@ "" $(FLOW_COMMON) $(sdc_$1) flow/$1/settings.tcl flow/$1/closure_settings.tcl \
	  flow/common/repair.tcl $(mode_scripts_$1)

$(FLOW_BUILD)/$1/5_cts.odb: $(FLOW_BUILD)/$1/stamps/cts $(FLOW_BUILD)/$1/5_1_clock_tree.odb
	@echo "repairing timing of $1 on its clock tree"
	$$(call run_openroad,$1,flow/common/repair.tcl,5_cts,SOURCE=5_1_clock_tree TARGET=5_cts \
	  CORNERS="$(repair_corners_$1)")
	$$(foreach corner,$(repair_more_$1),($$(call run_openroad,$1,flow/common/repair.tcl,5_cts_$$(corner),\
	  SOURCE=5_cts TARGET=5_cts CORNERS=$$(corner))) && ) true
	$$(call repair_in_modes,$1,5_cts)
	$$(call report_modes,$1,5_cts)

# global route and repair on its parasitics
$(FLOW_BUILD)/$1/stamps/global_route: flow-force
	@$(STAMP) $$@ "" $(FLOW_COMMON) $(sdc_$1) flow/$1/settings.tcl flow/$1/closure_settings.tcl \
	  flow/common/global_route.tcl flow/common/repair.tcl $(mode_scripts_$1)

$(FLOW_BUILD)/$1/6_1_global_route.odb: $(FLOW_BUILD)/$1/stamps/global_route $(FLOW_BUILD)/$1/5_cts.odb
	@echo "routing $1 globally"
	$$(call run_openroad,$1,flow/common/global_route.tcl,6_1_global_route,THREADS=$(ROUTE_THREADS) \
	  CORNERS="$(repair_corners_$1)")
	$$(foreach corner,$(repair_more_$1),($$(call run_openroad,$1,flow/common/repair.tcl,6_1_global_route_$$(corner),\
	  SOURCE=6_1_global_route TARGET=6_1_global_route CORNERS=$$(corner))) && ) true
	$$(call repair_in_modes,$1,6_1_global_route)
	$$(call report_modes,$1,6_1_global_route)

# detailed route
$(FLOW_BUILD)/$1/stamps/route: flow-force
	@$(STAMP) $$@ "end=$(route_end_$1)" $(FLOW_COMMON) flow/$1/settings.tcl flow/$1/closure_settings.tcl \
	  flow/common/detail_route.tcl $(mode_scripts_$1) $(route_repair_$1)

$(FLOW_BUILD)/$1/6_route.odb: $(FLOW_BUILD)/$1/stamps/route $(FLOW_BUILD)/$1/6_1_global_route.odb
	@echo "routing $1 in detail"
	$$(call run_openroad,$1,flow/common/detail_route.tcl,6_route,THREADS=$(ROUTE_THREADS) \
	  ROUTE_END_ITERATION=$(route_end_$1))
	$$(if $(route_repair_$1),$$(call route_repair,$1))
	$$(call report_modes,$1,6_route)

# timing ECO on the routed wires, at the slow corner and then the fast one
$(FLOW_BUILD)/$1/stamps/eco: flow-force
	@$(STAMP) $$@ "sessions=$(eco_sessions_$1) slew=$(eco_slew_upsizing_$1)$(if $(eco_setup_margin_$1), margin=$(eco_setup_margin_$1))$(if $(eco_free_halo_$1), halo=$(eco_free_halo_$1))" $(FLOW_COMMON) $(sdc_$1) flow/$1/settings.tcl \
	  flow/$1/closure_settings.tcl flow/common/eco.tcl flow/common/eco.sh

$(FLOW_BUILD)/$1/6_2_eco.odb: $(FLOW_BUILD)/$1/stamps/eco $(FLOW_BUILD)/$1/6_route.odb
	@echo "repairing timing of $1 on its routed wires"
	DESIGN=$1 BUILD_DIR=$(FLOW_BUILD)/$1 OPENROAD=$(OPENROAD) THREADS=$(ROUTE_THREADS) \
	  ROUTE_END_ITERATION=$(route_end_$1) ECO_SLEW_UPSIZING=$(eco_slew_upsizing_$1) \
	  $(if $(eco_setup_margin_$1),ECO_SETUP_MARGIN=$(eco_setup_margin_$1)) ECO_FREE_HALO=$(eco_free_halo_$1) \
	  flow/common/eco.sh $(eco_sessions_$1)
	$$(call report_modes,$1,6_2_eco)

# fill, outputs and the routed timing
$(FLOW_BUILD)/$1/stamps/final: flow-force
	@$(STAMP) $$@ "" $(FLOW_COMMON) $(sdc_$1) flow/$1/settings.tcl flow/$1/closure_settings.tcl \
	  flow/common/finish.tcl flow/common/corner_timing.tcl

$(FLOW_BUILD)/$1/6_final.odb: $(FLOW_BUILD)/$1/stamps/final $(FLOW_BUILD)/$1/$(route_result_$1).odb
	@echo "finishing $1"
	$$(call run_openroad,$1,flow/common/finish.tcl,6_final,ROUTE_STAGE=$(route_result_$1))
	$$(foreach corner,$(final_corners),($$(call run_openroad,$1,flow/common/corner_timing.tcl,6_final_$$(corner),\
	  STAGE=6_final CORNER=$$(corner))) && ) true

# GDS, with the cells' and macros' layouts merged
$(FLOW_BUILD)/$1/6_final.gds: $(FLOW_BUILD)/$1/6_final.odb flow/common/stream.py $(macro_lefs_$1) \
  $(macro_gds_$1)
	@echo "streaming the GDS of $1"
	set -o pipefail; DESIGN=$1 BUILD_DIR=$(FLOW_BUILD)/$1 MACRO_LEFS="$(macro_lefs_$1)" \
	  MACRO_GDS="$(macro_gds_$1)" $(KLAYOUT) -zz -r flow/common/stream.py 2>&1 \
	  | tee $(FLOW_BUILD)/$1/logs/6_final_gds.log

# views for the level above
$(FLOW_BUILD)/$1/stamps/views: flow-force
	@$(STAMP) $$@ "source=$(VIEW_SOURCE)" $(FLOW_COMMON) $(sdc_$1) flow/$1/settings.tcl \
	  flow/common/views.tcl

$(FLOW_BUILD)/$1/$1.lef: $(FLOW_BUILD)/$1/stamps/views $(FLOW_BUILD)/$1/$(VIEW_SOURCE).odb
	@echo "writing the abstract of $1"
	$$(call run_openroad,$1,flow/common/views.tcl,views_lef,VIEW=lef)

$(FLOW_BUILD)/$1/$1_%.lib: $(FLOW_BUILD)/$1/stamps/views $(FLOW_BUILD)/$1/$(VIEW_SOURCE).odb
	@echo "writing the $$* timing view of $1"
	$$(call run_openroad,$1,flow/common/views.tcl,views_$$*,VIEW=$$*)

.PHONY: synth-$1 floorplan-$1 pdn-$1 place-$1 cts-$1 global-route-$1 route-$1 eco-$1 final-$1 gds-$1 \
  views-$1 clean-$1
synth-$1: $(FLOW_BUILD)/$1/1_synth.v
floorplan-$1: $(FLOW_BUILD)/$1/2_floorplan.odb
pdn-$1: $(FLOW_BUILD)/$1/3_pdn.odb
place-$1: $(FLOW_BUILD)/$1/4_place.odb
cts-$1: $(FLOW_BUILD)/$1/5_cts.odb
global-route-$1: $(FLOW_BUILD)/$1/6_1_global_route.odb
route-$1: $(FLOW_BUILD)/$1/6_route.odb
eco-$1: $(FLOW_BUILD)/$1/6_2_eco.odb
final-$1: $(FLOW_BUILD)/$1/6_final.odb $(FLOW_BUILD)/$1/6_final.gds
gds-$1: $(FLOW_BUILD)/$1/6_final.gds
views-$1: $(FLOW_BUILD)/$1/$1.lef $(FLOW_BUILD)/$1/$1_SS.lib $(FLOW_BUILD)/$1/$1_TT.lib \
  $(FLOW_BUILD)/$1/$1_FF.lib
clean-$1:
	rm -rf $(FLOW_BUILD)/$1

endef

$(foreach design,$(FLOW_DESIGNS),$(eval $(call flow_design,$(design))))

# Mend of the routed top (flow/aed_top/mend.tcl): slew at the tiles' long outputs and scan enables,
# and port skew behind a weak leaf-span buffer, which the timing ECO cannot repair (run P034 on
# G024's layout). Extraction, mend and the figures after it run in sessions of their own.
$(FLOW_BUILD)/aed_top/stamps/mend: flow-force
	@$(STAMP) $@ "" $(FLOW_COMMON) $(sdc_aed_top) flow/aed_top/settings.tcl \
	  flow/aed_top/closure_settings.tcl flow/aed_top/mend.tcl

$(FLOW_BUILD)/aed_top/6_3_mend.odb: $(FLOW_BUILD)/aed_top/stamps/mend $(FLOW_BUILD)/aed_top/6_2_eco.odb
	@echo "mending aed_top on its routed wires"
	rm -f $@
	$(foreach step,extract mend report,($(call run_openroad,aed_top,flow/aed_top/mend.tcl,6_3_mend_$(step),\
	  MEND_STEP=$(step) THREADS=$(ROUTE_THREADS))) && ) true

.PHONY: mend-aed_top
mend-aed_top: $(FLOW_BUILD)/aed_top/6_3_mend.odb

# floorplan and scan check on the placed levels
CHECK_FLOORPLAN = $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(FLOW_BUILD)/aed_tile/4_place.odb
	DESIGN=aed_tile SETTINGS=flow/aed_tile/settings.tcl DATABASE=$(FLOW_BUILD)/aed_tile/4_place.odb \
	  $(CHECK_FLOORPLAN)
	if [ -f $(FLOW_BUILD)/aed_top/4_place.odb ]; then \
	  DESIGN=aed_top SETTINGS=flow/aed_top/settings.tcl DATABASE=$(FLOW_BUILD)/aed_top/4_place.odb \
	    $(CHECK_FLOORPLAN); \
	else \
	  echo "check-floorplan: aed_top is not placed, so only aed_tile was checked"; \
	fi

# The committed bad settings must fail the check, on the settings alone.
check-floorplan-bad:
	set -o pipefail; mkdir -p $(FLOW_BUILD)/check-floorplan-bad; \
	if DESIGN=aed_top SETTINGS=tests/cases/bad_floorplan/settings.tcl DATABASE= \
	  $(CHECK_FLOORPLAN) 2>&1 | tee $(FLOW_BUILD)/check-floorplan-bad/check.log; then \
	  echo "check-floorplan-bad: the check passed bad settings"; exit 1; \
	fi; \
	for expected in $$(cat tests/cases/bad_floorplan/expected.txt); do \
	  grep -q "FAIL $$expected" $(FLOW_BUILD)/check-floorplan-bad/check.log \
	    || { echo "check-floorplan-bad: no failure on $$expected"; exit 1; }; \
	done; \
	echo "check-floorplan-bad: the check failed as expected"
