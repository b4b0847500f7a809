include = "signoff/aed_top.limits.toml"
design = "build/lane_enable/design.json"
patience = 4

[files]
synth = "build/lane_enable/1_synth.v"
odb = "build/aed_top_lane_enable/6_final.odb"
gds = "build/aed_top_lane_enable/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aed_top.sdc"]
vars = { mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/aed_top.sdc"]
vars = { mode = "shift" }

[[macro]]
name = "aed_tile"
lef = "build/aed_tile/aed_tile.lef"
gds = "build/aed_tile/6_final.gds"
lib = { slow = "build/aed_tile/aed_tile_SS.lib", typical = "build/aed_tile/aed_tile_TT.lib", fast = "build/aed_tile/aed_tile_FF.lib" }

# clock from the chip's clock distribution
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

# resets and test controls from the same neighbour logic as the syndrome
[[timing.port]]
name = ["rst_n", "axi_rst_n", "test_mode", "scan_en"]
driver = "BUFx2_ASAP7_75t_L"

# phase marker toward the AXI4-Lite master, like the correction
[[timing.port]]
name = ["axi_phase"]
modes = ["func"]
output_ns = [0.0, 0.470]
load_ff = 10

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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous core reset pin, into a two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
reason = "asynchronous AXI4-Lite reset pin, into a two-stage synchronizer on aclk"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are stitched after placement, and the RTL ties scan_out low until then"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words at word-aligned offsets, so the byte offset within a word selects nothing"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]",
  "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
  "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]",
  "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the widest writable field is LANE_ENABLE's twelve bits; the upper write data bits are ignored, as the interface guide states"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every writable field lies in bytes 0 and 1, so strobes 2 and 3 select nothing, as the interface guide states"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain leaves its tile's clock branch for the top's; they pass only the scan data"

[[coverage.exclude]]
module = "aed_layers_pkg"
reason = "generated partition tables, read only by calls with constant arguments while the design elaborates; no input reaches them at run time"

# scan inputs in functional operation
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in is static in functional operation: scan_en is tied low, so every scan multiplexer selects its functional input, and the SDC drops the scan inputs in func mode"

# Bump array: each rail's bumps at most 43.2 um apart on M9, written by scripts/bump_sources.tcl
[power]
sources.VDD = [["M9", 7.20, 21.33], ["M9", 7.20, 63.99], ["M9", 7.20, 106.65], ["M9", 7.20, 149.31], ["M9", 50.40, 21.33], ["M9", 50.40, 63.99], ["M9", 50.40, 106.65], ["M9", 50.40, 149.31], ["M9", 93.60, 21.33], ["M9", 93.60, 63.99], ["M9", 93.60, 106.65], ["M9", 93.60, 149.31], ["M9", 136.80, 21.33], ["M9", 136.80, 63.99], ["M9", 136.80, 106.65], ["M9", 136.80, 149.31], ["M9", 180.00, 21.33], ["M9", 180.00, 63.99], ["M9", 180.00, 106.65], ["M9", 180.00, 149.31], ["M9", 223.20, 21.33], ["M9", 223.20, 63.99], ["M9", 223.20, 106.65], ["M9", 223.20, 149.31], ["M9", 266.40, 21.33], ["M9", 266.40, 63.99], ["M9", 266.40, 106.65], ["M9", 266.40, 149.31], ["M9", 309.60, 21.33], ["M9", 309.60, 63.99], ["M9", 309.60, 106.65], ["M9", 309.60, 149.31], ["M9", 352.80, 21.33], ["M9", 352.80, 63.99], ["M9", 352.80, 106.65], ["M9", 352.80, 149.31], ["M9", 396.00, 21.33], ["M9", 396.00, 63.99], ["M9", 396.00, 106.65], ["M9", 396.00, 149.31], ["M9", 439.20, 21.33], ["M9", 439.20, 63.99], ["M9", 439.20, 106.65], ["M9", 439.20, 149.31], ["M9", 482.40, 21.33], ["M9", 482.40, 63.99], ["M9", 482.40, 106.65], ["M9", 482.40, 149.31]]
sources.VSS = [["M9", 25.60, 21.33], ["M9", 25.60, 63.99], ["M9", 25.60, 106.65], ["M9", 25.60, 149.31], ["M9", 68.80, 21.33], ["M9", 68.80, 63.99], ["M9", 68.80, 106.65], ["M9", 68.80, 149.31], ["M9", 112.00, 21.33], ["M9", 112.00, 63.99], ["M9", 112.00, 106.65], ["M9", 112.00, 149.31], ["M9", 155.20, 21.33], ["M9", 155.20, 63.99], ["M9", 155.20, 106.65], ["M9", 155.20, 149.31], ["M9", 198.40, 21.33], ["M9", 198.40, 63.99], ["M9", 198.40, 106.65], ["M9", 198.40, 149.31], ["M9", 241.60, 21.33], ["M9", 241.60, 63.99], ["M9", 241.60, 106.65], ["M9", 241.60, 149.31], ["M9", 284.80, 21.33], ["M9", 284.80, 63.99], ["M9", 284.80, 106.65], ["M9", 284.80, 149.31], ["M9", 328.00, 21.33], ["M9", 328.00, 63.99], ["M9", 328.00, 106.65], ["M9", 328.00, 149.31], ["M9", 371.20, 21.33], ["M9", 371.20, 63.99], ["M9", 371.20, 106.65], ["M9", 371.20, 149.31], ["M9", 414.40, 21.33], ["M9", 414.40, 63.99], ["M9", 414.40, 106.65], ["M9", 414.40, 149.31], ["M9", 457.60, 21.33], ["M9", 457.60, 63.99], ["M9", 457.60, 106.65], ["M9", 457.60, 149.31]]

# Start of the ECO: release 1.2's final top
# The new cells take the place of fillers, which the ECO removes and the finishing stage puts back
# around them, so fillers alone may be removed or added.
[frozen]
start = "build/aed_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["FILLER*"]
reason = "fillers give way to the ECO's new cells and are placed again around them"

# Logic cells of the change, hold buffers included (the plan, section Lane enable ECO)
[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_removed"
max = 0

# Power with six lanes enabled (the plan, section Lane enable ECO)
# Sign-off counts every tile at its own run's busy power, so the figure takes half of that off and adds six
# idle tiles at 0.86165 mW, the tile's power on its idle run (signoff/aed_tile_idle.toml).
[[goal]]
figure = "six_lane_power_mw"
value = "power_mw - macro_power_mw / 2 + 6 * 0.86165"
max = 52.0
