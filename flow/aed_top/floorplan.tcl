# Top floorplan

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/scan.tcl

# The outline and the pins are fixed at release 1.2, so that chip integration keeps the block's
# shape and pin map from build to build. The die is 499.77 x 170.64 um. Nothing crosses a channel,
# so it is only as wide as alignment needs: from 8 um it widens until the column pitch is a multiple
# of 1.728 um, the common grid of sites (0.054) and M5 and M7 tracks (0.048, 0.064), so that all
# twelve tiles land on the same track phase. The spine takes the height that the tiles leave.
set die_width 499.77
set die_height 170.64
set channel_minimum 8.0
set column_grid 1.728
set pin_table [file join $flow_dir aed_top pins.tcl]

# Wires cross the spine lengthwise on M2, M4 and M6. M2 keeps a fifth of its tracks beside the
# cells' pins, M4 and M6 half of theirs. Sized for 350 wires, the routed spine carried up to 348 across
# one cut, at x = 97 um, where the syndrome bits and the corrections of column 1 pass (route R007 of
# layout G010), and its route kept its last markers there; global route needed 16 extra passes to
# clear overflow, and one repair of the same layout overflowed again (G015). So it is sized for
# 400, about 15% over that peak.
set spine_crossing_wires 400
set spine_track_share {M2 0.2 M4 0.5 M6 0.5}
set spine_utilization 0.5
set spine_keepout 0.27
set area_growth 1.17

# read the netlist
read_physical_views
read_timing_views {ss}
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# read the tile's size from its abstract
set tile [$db findMaster $tile_master]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]

# size the channels
set column_pitch [expr {ceil(($tile_width + $channel_minimum) / $column_grid - 1e-6) * $column_grid}]
set channel_width [expr {$column_pitch - $tile_width}]
set columns_width [expr {($tile_columns - 1) * $column_pitch + $tile_width}]
if {abs($columns_width - $die_width) > 0.0005} {
  error "the tile columns are [format %.3f $columns_width] um wide, and the fixed die is $die_width um: the tile's outline has changed"
}

# check the spine against the top's cell area and the wires at its west end
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set area_height [expr {$area_growth * $cell_area / $spine_utilization / $die_width}]
set tracks_per_um 0.0
dict for {layer share} $spine_track_share {
  set pitch [expr {double([[[ord::get_db_tech] findLayer $layer] getPitch]) / $dbu}]
  set tracks_per_um [expr {$tracks_per_um + $share / $pitch}]
}
set wire_height [expr {$spine_crossing_wires / $tracks_per_um}]
set needed_height [expr {max($area_height, $wire_height)}]
set needed_height [expr {ceil($needed_height / (2 * $row_height) - 1e-6) * 2 * $row_height}]
set needed_height [expr {$needed_height + 2 * $spine_keepout}]
set spine_height [expr {$die_height - 2 * $tile_height}]
if {$needed_height > $spine_height + 0.0005} {
  error "the logic no longer fits the fixed spine: [format %.1f $cell_area] um2 of cells at [expr {round(100 * $spine_utilization)}]% and $spine_crossing_wires crossing wires need [format %.2f $needed_height] um, and the fixed die leaves [format %.2f $spine_height] um between the tile rows"
}
set spine_bottom $tile_height
set spine_top [expr {$tile_height + $spine_height}]
set die_height [expr {2 * $tile_height + $spine_height}]

set lines {}
lappend lines "tile um               [format %.3f $tile_width] x [format %.3f $tile_height]"
lappend lines "channel width um      [format %.3f $channel_width]"
lappend lines "column pitch um       [format %.3f $column_pitch]"
lappend lines "top cell area um2     [format %.1f $cell_area]"
lappend lines "spine height by area  [format %.2f $area_height]"
lappend lines "spine height by wires [format %.2f $wire_height]"
lappend lines "spine height needed   [format %.2f $needed_height]"
lappend lines "spine height um       [format %.2f $spine_height]"
lappend lines "die um                [format %.3f $die_width] x [format %.3f $die_height] (fixed)"
set channel [open $report_dir/top_floorplan.rpt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site_name
source $make_tracks_script

# Keep rows in the spine only, one row clear of the tiles' pin edges.
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  if {$bottom < $spine_bottom + $spine_keepout - 1e-6 || $top > $spine_top - $spine_keepout + 1e-6} {
    odb::dbRow_destroy $row
  }
}

# place the tiles
# Column k holds lane 2k below the spine in R0 and lane 2k+1 above it in MX, pin edge to the spine.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  if {![regexp "^$tile_instance_pattern\$" [$inst getName] -> lane]} {
    error "tile instance [$inst getName] does not name its lane"
  }
  set column [expr {$lane / 2}]
  set x [expr {$column * $column_pitch}]
  if {$lane % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation $lower_orientation
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $spine_top] \
      -orientation $upper_orientation
  }
}

# insert taps
# The spine's rows already stop at the tiles, so no halo cuts them further.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 0 \
  -halo_width_y 0

# give each tie load its own cell
repair_tie_fanout [get_lib_pins */[join $tie_low_cell /]]
repair_tie_fanout [get_lib_pins */[join $tie_high_cell /]]

# place the pins from the table
# Every signal port must have a row, and every row a port, so that no pin is left to the placer.
source $pin_table
set placed {}
foreach row $pins {
  lassign $row name layer x_min y_min x_max y_max
  if {[$block findBTerm $name] eq "NULL"} {
    error "the pin table names $name, which is not a port of $design"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]] \
    -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]] -force_to_die_boundary -placed_status
  dict set placed $name 1
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  if {![dict exists $placed [$bterm getName]]} {
    error "port [$bterm getName] has no row in the pin table"
  }
}
puts "pins placed from the table: [dict size $placed]"

# swap flops for scan flops
puts "scan flops swapped: [swap_scan_flops]"

report_stage 2_floorplan
save_stage 2_floorplan
