# Top placement

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/scan.tcl

set place_density 0.6

read_db $build_dir/3_pdn.odb
read_timing_views {ss}
read_constraints
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# drop synthesis buffers
remove_buffers

# Keep cells off the grid's via stacks at the spine's two ends. Every port enters the spine at an
# end, and its input buffer, its hold buffers and the scan-enable buffers crowd there. Run R017's
# route ended with two markers (an M3 short and an M5 spacing to VDD) at the west end's stack
# column, between the wires of shift-mode hold buffers placed beside it. One strap pitch at each end
# is blocked, as block_via_stacks does for a strap pair (one placement blockage a row, widened by
# 0.2 um); the stacks in the rest of the spine keep their cells, since blocking all of them broke
# timing (runs G007 to G009).
source $flow_dir/aed_top/stack_blockages.tcl
set stack_block [ord::get_db_block]
set stack_dbu [$stack_block getDbUnitsPerMicron]
set die_width_um [expr {double([[$stack_block getDieArea] xMax]) / $stack_dbu}]
set end_range [dict get $m7_strap pitch]
block_via_stacks $stack_dbu 0 $end_range
block_via_stacks $stack_dbu [expr {$die_width_um - $end_range}] 1e9

# place globally
global_placement -timing_driven -routability_driven -density $place_density

# stitch scan chains
stitch_scan_chains $scan_chains

# thread the tiles' chains
# Chain k enters tile k at its scan input, runs through the tile's six chains, and comes back
# into the top's flops through a lockup latch. The tile's flops hang on the tile's own tree and
# the top's on a register root, so the chain changes clock branch there. The latch is open while
# the clock is low, which holds the tile's bit for half a cycle whatever the skew between them.
set db [ord::get_db]
set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]
set channel [open $report_dir/scan_chains.rpt a]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port_net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set first_flop ""
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first_flop [$iterm getInst]
    }
  }
  set tile [$block findInst [format $scan_thread_instance $chain]]
  set tile_pin [$tile findITerm $scan_thread_pin]
  set tile_net [$tile_pin getNet]
  if {$tile_net eq "NULL"} {
    set tile_net [odb::dbNet_create $block scan_thread_$chain]
    $tile_pin connect $tile_net
  }

  set latch [odb::dbInst_create $block [$db findMaster $lockup_latch_cell] scan_lockup_$chain]
  [$latch findITerm D] connect $tile_net
  [$latch findITerm CLK] connect $clock_net
  set latch_net [odb::dbNet_create $block scan_lockup_${chain}_q]
  [$latch findITerm Q] connect $latch_net
  [$first_flop findITerm SI] connect $latch_net

  # place the latch halfway from the tile's pin to the first flop
  set box [$tile_pin getBBox]
  lassign [$first_flop getLocation] x y
  $latch setLocation [expr {([$box xMin] + $x) / 2}] [expr {([$box yMin] + $y) / 2}]
  $latch setPlacementStatus PLACED
  puts $channel "chain $chain: [$tile getName] $scan_thread_pin through [$latch getName] to [$first_flop getName]"
}
close $channel

# buffer ports
buffer_ports

# repair slew, load and setup
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# check the grid
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage 4_place
save_stage 4_place
