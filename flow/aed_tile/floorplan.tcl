# Tile floorplan

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/scan.tcl

# The outline is fixed at RTL freeze: a 76.41 um square, the side that release 1.2 derived from its
# synthesised cell area, so that the tile's LEF, pins and views keep their shape from build to build.
# One row of margin keeps the edge rails and their vias inside the die, which leaves a core of 281
# rows. The floorplan still works out the core that the logic needs at 62% after routing, with the
# 16.2% that scan, clones, the clock tree, hold buffers and repair added to the synthesised cell area
# at N = 9 (run P009), and stops if that core is larger than the fixed one.
set tile_side 76.41
set area_growth 1.16
set core_margin 0.27
set pin_length 0.2
set pin_corner_keepout 1.0
set tap_distance 25

# read the netlist
read_physical_views
read_timing_views {ss}
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# check the fixed outline against the synthesised cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set row_units [expr {round($row_height * $dbu)}]
set needed_side [expr {sqrt($area_growth * $cell_area / $utilization_target)}]
set needed_units [expr {int(ceil($needed_side * $dbu / $row_units - 1e-6)) * $row_units}]
set needed_side [expr {double($needed_units) / $dbu}]
set core_side [expr {$tile_side - 2 * $core_margin}]
set core_units [expr {round($core_side * $dbu)}]
if {$core_units % $row_units != 0} {
  error "the fixed tile side of $tile_side um leaves a core of [format %.3f $core_side] um, not a whole number of [format %.3f $row_height] um rows"
}
set channel [open $report_dir/tile_side.rpt w]
puts $channel "synthesised cell area um2  [format %.1f $cell_area]"
puts $channel "area growth                $area_growth"
puts $channel "utilization target         $utilization_target"
puts $channel "core side needed um        [format %.3f $needed_side]"
puts $channel "core side um               [format %.3f $core_side]"
puts $channel "tile side um               [format %.3f $tile_side] (fixed)"
close $channel
puts [exec cat $report_dir/tile_side.rpt]
if {$needed_units > $core_units} {
  error "the logic no longer fits the fixed tile: [format %.1f $cell_area] um2 of synthesised cells, grown by $area_growth, need a core of [format %.3f $needed_side] um at [expr {round(100 * $utilization_target)}]% utilization, and the fixed 76.41 um outline has [format %.3f $core_side] um; the outline is the tile's hand-off shape, so shrink the logic or plan a new outline"
}

set core_end [expr {$tile_side - $core_margin}]
initialize_floorplan -die_area [list 0 0 $tile_side $tile_side] \
  -core_area [list $core_margin $core_margin $core_end $core_end] -site $site_name
source $make_tracks_script

# insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# give each tie load its own cell
repair_tie_fanout [get_lib_pins */[join $tie_low_cell /]]
repair_tie_fanout [get_lib_pins */[join $tie_high_cell /]]

# find free M5 tracks on the north edge, clear of the M5 straps
set pin_layer_object [[ord::get_db_tech] findLayer $pin_layer]
set pin_width [expr {double([$pin_layer_object getWidth]) / $dbu}]
set clearance [expr {$pin_width / 2 + 2 * double([$pin_layer_object getSpacing]) / $dbu}]
set strap_width [dict get $m5_strap width]
set strap_spacing [dict get $m5_strap spacing]
set strap_pitch [dict get $m5_strap pitch]
set strap_offset [dict get $m5_strap offset]
set free_tracks {}
foreach track [[$block findTrackGrid $pin_layer_object] getGridX] {
  set x [expr {double($track) / $dbu}]
  if {$x < $pin_corner_keepout || $x > $tile_side - $pin_corner_keepout} continue
  set phase [expr {fmod($x - $core_margin - $strap_offset, $strap_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $strap_pitch}]
  }
  set pair_width [expr {2 * $strap_width + $strap_spacing}]
  if {$phase > -$clearance && $phase < $pair_width + $clearance} continue
  if {$phase > $strap_pitch - $clearance} continue
  lappend free_tracks $x
}

# order ports by bus, then by bit
proc ordered_ports {direction} {
  global clock_port
  set ports {}
  set position 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne $direction || [$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    if {$name eq $clock_port} continue
    set bus $name
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $name -> bus bit
    if {![info exists bus_position($bus)]} {
      set bus_position($bus) [incr position]
    }
    lappend ports [list $name $bus_position($bus) $bit]
  }
  set ports [lsort -integer -index 2 $ports]
  set ports [lsort -integer -index 1 $ports]
  return [lmap port $ports {lindex $port 0}]
}

# Spread ports evenly over the free tracks between two x limits.
proc place_edge_pins {ports low high} {
  global free_tracks pin_layer pin_width pin_length tile_side
  set tracks [lmap x $free_tracks {expr {$x >= $low && $x <= $high ? $x : [continue]}}]
  set count [llength $ports]
  if {$count > [llength $tracks]} {
    error "$count pins need more than the [llength $tracks] free $pin_layer tracks"
  }
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$count == 1 ? 0 : round(double($i) * ([llength $tracks] - 1) / ($count - 1))}]
    place_pin -pin_name [lindex $ports $i] -layer $pin_layer \
      -location [list [lindex $tracks $index] [expr {$tile_side - $pin_length / 2}]] \
      -pin_size [list $pin_width $pin_length] -force_to_die_boundary -placed_status
  }
}

# place inputs west, outputs east and the clock at the centre
set centre [expr {$tile_side / 2}]
set centre_gap 1.0
place_edge_pins [ordered_ports INPUT] 0 [expr {$centre - $centre_gap}]
place_edge_pins [ordered_ports OUTPUT] [expr {$centre + $centre_gap}] $tile_side
set clock_track [lindex $free_tracks 0]
foreach x $free_tracks {
  if {abs($x - $centre) < abs($clock_track - $centre)} {
    set clock_track $x
  }
}
place_pin -pin_name $clock_port -layer $pin_layer \
  -location [list $clock_track [expr {$tile_side - $pin_length / 2}]] \
  -pin_size [list $pin_width $pin_length] -force_to_die_boundary -placed_status

# swap flops for scan flops
puts "scan flops swapped: [swap_scan_flops]"

report_stage 2_floorplan
save_stage 2_floorplan
