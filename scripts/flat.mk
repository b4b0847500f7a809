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
