# Top floorplan

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/scan.tcl

# Nothing crosses a channel, so it is only as wide as alignment needs. From 8 um it widens
# until the column pitch is a multiple of 1.728 um, the common grid of sites (0.054) and M5
# and M7 tracks (0.048, 0.064), so that all twelve tiles land on the same track phase.
set channel_minimum 8.0
set column_grid 1.728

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
set pin_length 0.2
set pin_end_keepout 0.5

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
set die_width [expr {($tile_columns - 1) * $column_pitch + $tile_width}]

# size the spine from the top's cell area and from the wires at its west end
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
set spine_height [expr {max($area_height, $wire_height)}]
set spine_height [expr {ceil($spine_height / (2 * $row_height) - 1e-6) * 2 * $row_height}]
set spine_height [expr {$spine_height + 2 * $spine_keepout}]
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
lappend lines "spine height um       [format %.2f $spine_height]"
lappend lines "die um                [format %.3f $die_width] x [format %.3f $die_height]"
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

# Order the ports that match a list of patterns, by pattern, bus and bit.
proc ordered_ports {patterns} {
  set ports {}
  set position 0
  foreach pattern $patterns {
    set buses {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] ne "SIGNAL"} continue
      set name [$bterm getName]
      set bus $name
      set bit 0
      regexp {^(.*)\[(\d+)\]$} $name -> bus bit
      if {![string match $pattern $bus]} continue
      if {![dict exists $buses $bus]} {
        dict set buses $bus [incr position]
      }
      lappend ports [list $name [dict get $buses $bus] $bit]
    }
  }
  set ports [lsort -integer -index 2 $ports]
  set ports [lsort -integer -index 1 $ports]
  return [lmap port $ports {lindex $port 0}]
}

# find free tracks across the spine's end, on both pin layers
set pin_slots {}
foreach layer $pin_layers {
  set layer_object [[ord::get_db_tech] findLayer $layer]
  foreach track [[$block findTrackGrid $layer_object] getGridY] {
    set y [expr {double($track) / $dbu}]
    if {$y < $spine_bottom + $pin_end_keepout || $y > $spine_top - $pin_end_keepout} continue
    lappend pin_slots [list $y $layer [expr {double([$layer_object getWidth]) / $dbu}]]
  }
}
set pin_slots [lsort -real -index 0 $pin_slots]

# Spread ports evenly over the free tracks at one end of the spine.
proc place_end_pins {ports x} {
  global pin_slots pin_length
  set count [llength $ports]
  if {$count > [llength $pin_slots]} {
    error "$count pins need more than the [llength $pin_slots] free tracks at the spine's end"
  }
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$count == 1 ? 0 : round(double($i) * ([llength $pin_slots] - 1) / ($count - 1))}]
    lassign [lindex $pin_slots $index] y layer width
    place_pin -pin_name [lindex $ports $i] -layer $layer -location [list $x $y] \
      -pin_size [list $pin_length $width] -force_to_die_boundary -placed_status
  }
}

place_end_pins [ordered_ports $west_ports] [expr {$pin_length / 2}]
place_end_pins [ordered_ports $east_ports] [expr {$die_width - $pin_length / 2}]

# swap flops for scan flops
puts "scan flops swapped: [swap_scan_flops]"

report_stage 2_floorplan
save_stage 2_floorplan
