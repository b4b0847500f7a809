include = "signoff/aed_tile.limits.toml"
design = "designs/aed_tile.json"
patience = 2

[files]
synth = "build/aed_tile/1_synth.v"
odb = "build/aed_tile/6_final.odb"
gds = "build/aed_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aed_tile.sdc"]
vars = { mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/aed_tile.sdc"]
vars = { mode = "shift" }

# clock from the column tap of the top's tree
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

# column registers of the top, over up to 250 um of spine and channel
[[timing.port]]
name = ["rst_n", "start", "syn_bits", "shift_x", "shift_y", "prior"]
modes = ["func"]
input_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_L"

# compare tree and correction multiplexer of the top
[[timing.port]]
name = ["done", "consistent", "weight", "corr"]
modes = ["func"]
output_ns = [0.0, 0.600]
load_ff = 10

# test controls, static in each mode
[[timing.port]]
name = ["test_mode", "scan_en"]
driver = "BUFx2_ASAP7_75t_L"

# scan chains at 30% of the period each way
[[timing.port]]
name = ["scan_in"]
input_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out"]
output_pct = [0, 30]
load_ff = 10

# every other port while shifting, at 30% of the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are stitched after placement, and the RTL ties scan_out low until then"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's clock gates take their test enable from scan_en; test_mode stays a pin so that the tile's LEF and RTL match the top's scan distribution"

# idle gate: no clock gate may pass an edge while the tile is idle
# This bench binds a probe to the kit's clock gate cell, which sign-off allows only outside the design's own
# bench. It therefore runs for coverage and mutants on the RTL, and neither at gate level nor at a release.
[[extra_bench]]
top = "aed_tile_tb"
files = ["tb/aed_tile_tb.sv", "tb/aed_tile_gate_probe.sv"]
inc = ["tests/cases"]
plusargs = [
  "+test=gaps +idle_gate +verilator+quiet",
  "+test=busy +idle_gate +verilator+quiet",
  "+test=reset +idle_gate +verilator+quiet",
]

[[coverage.exclude]]
module = "aed_layers_pkg"
reason = "generated partition tables, read only by calls with constant arguments while the design elaborates; no input reaches them at run time"
