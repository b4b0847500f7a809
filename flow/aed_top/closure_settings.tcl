# Top settings after placement

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set port_clearance 2.0
set trunk_stage_length 80
set branch_stages 4
set tap_tolerance 6.0
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step 18.0
set leaf_span 60
# longest wire from a clock gate to a gate that it clocks, before the tree stage buffers it (um)
set gate_feed_length 60

# timing repair
set setup_margin 10
set hold_margin 12
set eco_hold_margin 5

# Routed wires raised slew 18% over the estimate on the scan enable (run P010) and 29 to 36% on
# the nets that broke the limit in run P015, so the sign-off mode's repair keeps 30% under the
# limit. Those nets were 108 to 172 um long with x1 and x2 drivers, and one of them kept 289 ps
# at global route through a margin of 20%, so long wires are buffered as well. A limit of 100 um
# buffered 905 nets (run G005), and the detailed route of that layout (run R004) kept M3 shorts
# at the spine's via stacks, where the new buffers crowded, so the limit is 120 um: about 96 nets
# of P015's layout are longer, against 413 over 100 um, and the nets under it are left to the
# slew margin.
set mode_slew_margin 30
set mode_max_wire_length 120

# routing
set layer_adjustment 0.25
set route_end_iteration 64

# finishing
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
