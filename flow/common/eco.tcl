# Timing ECO on the routed database

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$design/closure_settings.tcl

set source_stage $::env(SOURCE)
set target_stage $::env(TARGET)
set corners $::env(CORNERS)
set label ${target_stage}_[join $corners _]

read_db $build_dir/$source_stage.odb

# rename nets that share a name with an instance
# A SPEF node such as clock_trunk_0:2 then reads as a pin of the instance clock_trunk_0, and
# OpenSTA drops the net's resistors. The top's clock buffers name their output nets so.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

read_timing_views $corners
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
load_parasitics extracted
read_constraints flow 1
report_corners ${label}_before_repair

# note each instance's master and place, and each net's pins
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# repair on the extracted wires
# Setup is repaired with the margin of the earlier stages and hold without one, so that the
# routed slack is what the router leaves after this round.
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
} elseif {![info exists eco_hold_margin]} {
  set eco_hold_margin 0
}
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin

# legalize the new and resized cells around the others
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# free the wires of every net that gained, lost or moved a pin
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    dict set moved $name 1
  }
}
set touched 0
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [net_pins $net]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  if {!$changed} {
    foreach pin $pins {
      if {[dict exists $moved [file dirname $pin]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched $changed
  if {!$changed} {
    lappend kept_nets $net
  }
}
puts "eco: [dict size $moved] cells new, moved or resized, $touched nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/${label}_congestion.rpt

# Keep the guides of the freed nets only. With guides on every net, the router routed every net
# again over the wires already there.
foreach net $kept_nets {
  $net clearGuides
}

# route the freed nets
if {$touched == 0} {
  puts "eco: nothing to route"
  load_parasitics extracted
  report_corners $label
  save_stage $target_stage
  exit
}
detailed_route -output_drc $report_dir/${target_stage}_drc.rpt -droute_end_iter $route_end_iteration \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: router violations $violations"
if {![design_is_routed]} {
  error "nets are left unrouted after the ECO"
}

load_parasitics extracted
report_corners $label
save_stage $target_stage
