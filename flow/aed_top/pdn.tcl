# Top power grid

source [file join [file dirname [info script]] .. common setup.tcl]

read_db $build_dir/2_floorplan.odb
read_timing_views {ss}
read_constraints

# connect supply pins, the tiles' included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The mesh covers the whole die, rails only the spine's rows.
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $followpin_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $followpin_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 {*}[dict_options $m7_strap]
add_pdn_stripe -grid core -layer M8 {*}[dict_options $m8_strap]
add_pdn_stripe -grid core -layer M9 {*}[dict_options $m9_strap]

# connect the layers
# Default via arrays break the cut spacing on V6 and V8, so every connection that crosses them gets a
# cut pitch. Without one, the M2-to-M7 stacks put their V6 cuts 34 nm apart against the 45 nm rule.
add_pdn_connect -grid core -layers {M1 M2}
# The stacks are two cuts wide, not the strap's seven: a seven-cut stack puts a 0.50 um pad on M3,
# M4 and M5 at every rail under the strap, which closes 14 M3 tracks there, and the top's detailed
# route (run R005) ended on M3 shorts to those pads alone. Two cuts (one on V5, as before) give a
# 0.11 um pad that closes 3 tracks; the cuts' resistance is small against the rail's.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# join each tile's M6 strap pins from M7
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

report_stage 3_pdn
save_stage 3_pdn
