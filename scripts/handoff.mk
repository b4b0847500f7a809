# Hand-off LEF

HANDOFF_LEF_IN ?= build/aed_top/aed_top.lef
HANDOFF_LEF_OUT ?= build/handoff/aed_top/aed_top.lef
HANDOFF_LEF_SELFTEST ?= build/handoff_lef_selftest

.PHONY: handoff-lef-aed_top check-handoff-lef check-handoff-lef-selftest

# close M8 and M9 over the top so that the chip routes nothing over its grid
handoff-lef-aed_top:
	mkdir -p $(dir $(HANDOFF_LEF_OUT))
	python3 scripts/handoff_lef.py $(HANDOFF_LEF_IN) $(HANDOFF_LEF_OUT)

# check the layers and pins of the hand-off LEF
check-handoff-lef:
	python3 scripts/check_handoff_lef.py --macro aed_top $(HANDOFF_LEF_OUT)

# show that the check fails on the top's own LEF and on each bad block
check-handoff-lef-selftest:
	tests/cases/bad_lef/selftest.sh $(HANDOFF_LEF_IN) $(HANDOFF_LEF_SELFTEST)

# Figures of the routed top for the integration notes
INTEGRATION_OUT ?= build/integration

.PHONY: integration-figures integration-figures-selftest

# pin map, supply pins, bump array and clock figures of the final top
integration-figures:
	scripts/integration_figures.sh --out $(INTEGRATION_OUT)

# show that the figures fail on a missing tile view and on a LEF pin off the block's edges; the view
# script's LEF of the top serves, so that CI can run it from a placed top
integration-figures-selftest:
	tests/cases/bad_integration/selftest.sh $(INTEGRATION_OUT)_selftest build/aed_top/aed_top.lef
