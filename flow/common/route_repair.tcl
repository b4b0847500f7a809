# Repair of the markers that the detailed route leaves
#
# The route ends at a fixed iteration and lists what it left in 6_route_drc.rpt. This session
# reads such a list from REPORT (a router's DRC report) and routes again, in a session of its own,
# on a routed database (SOURCE, by default 6_route): the router keeps every wire and rips one up only
# where its markers need it. By default it first frees the wires of each marker's signal nets and of
# every signal net with a wire within a window of it. With MOVE=1 it also moves the standard cells
# that have a pin on a marker's net within the window out of the window's rows, around every other
# cell held in place, and frees the wires of their nets. With CONTINUE=1 it frees and moves nothing.
# It writes 6_route.odb only when the router ends with no marker, and stops with an error otherwise
# (after writing KEEP_AS, if given), leaving 6_route.odb as it was. LABEL names its logs and reports.
#
# With no marker in REPORT it changes nothing.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$design/closure_settings.tcl

set stage 6_route
set report $::env(REPORT)
set move [expr {[info exists ::env(MOVE)] ? $::env(MOVE) : 0}]
# With CONTINUE=1 nothing is freed or moved: the router starts again on the routed database, whose
# markers it then repairs with the costs of a new run.
set continue_only [expr {[info exists ::env(CONTINUE)] ? $::env(CONTINUE) : 0}]
if {$continue_only && $move} {
  error "route repair: CONTINUE and MOVE exclude each other"
}
set label ${stage}_repair[expr {$move ? "_move" : ($continue_only ? "_continue" : "")}]
if {[info exists ::env(LABEL)]} {
  set label $::env(LABEL)
}
set source_stage [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : $stage}]
# window around a marker, um: two rows and a little more than an M7 strap pair
set window_x 1.2
set window_y 0.6
if {[info exists ::env(ROUTE_END_ITERATION)]} {
  set route_end_iteration $::env(ROUTE_END_ITERATION)
}

# read the router's markers: type, nets and box
if {![file exists $report]} {
  error "route repair: no router report $report"
}
if {[file mtime $report] < [file mtime $build_dir/6_1_global_route.odb]} {
  error "route repair: $report is older than 6_1_global_route.odb, so it is not this route's"
}
set markers {}
set channel [open $report]
set type ""
set nets {}
while {[gets $channel line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set nets {}
  } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    set nets {}
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name]} {
        lappend nets $name
      }
    }
  } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
      $line -> x1 y1 x2 y2 layer]} {
    lappend markers [list $type $nets $x1 $y1 $x2 $y2 $layer]
  } elseif {[string trim $line] ne "" && ![regexp {^\s*(srcs|bbox|comment)} $line]} {
    error "route repair: unread line in $report: $line"
  }
}
close $channel
puts "route repair: [llength $markers] markers in $report"
if {[llength $markers] == 0} {
  if {$source_stage ne $stage} {
    file copy -force $build_dir/$source_stage.odb $build_dir/$stage.odb
    puts "route repair: nothing to repair, $source_stage.odb copied to $stage.odb"
  } else {
    puts "route repair: nothing to repair, $stage.odb kept as it was"
  }
  exit
}

read_db $build_dir/$source_stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment

proc supply_net {name} {
  set net [[ord::get_db_block] findNet $name]
  return [expr {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}}]
}

# marker windows in database units
set windows {}
foreach marker $markers {
  lassign $marker type nets x1 y1 x2 y2 layer
  lappend windows [list [expr {round(($x1 - $window_x) * $dbu)}] [expr {round(($y1 - $window_y) * $dbu)}] \
    [expr {round(($x2 + $window_x) * $dbu)}] [expr {round(($y2 + $window_y) * $dbu)}]]
}
proc in_windows {left bottom right top} {
  foreach window $::windows {
    lassign $window x1 y1 x2 y2
    if {$left <= $x2 && $right >= $x1 && $bottom <= $y2 && $top >= $y1} {
      return 1
    }
  }
  return 0
}

# the markers' own signal nets
set marker_nets {}
foreach marker $markers {
  foreach name [lindex $marker 1] {
    if {![supply_net $name]} {
      dict set marker_nets $name 1
    }
  }
}

global_route -start_incremental

# move the cells with a pin on a marker's net in a window out of its rows
set moved {}
if {$move} {
  foreach name [dict keys $marker_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
      set box [$inst getBBox]
      if {[in_windows [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        dict set moved [$inst getName] [list {*}[$inst getLocation]]
      }
    }
  }
  # each window becomes a placement blockage while the moved cells are legalized
  set blockages {}
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  dict for {name location} $moved {
    # leave the window: the legalizer puts the cell on the nearest free sites outside it
    set inst [$block findInst $name]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  dict for {name location} $moved {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[in_windows [expr {[$box xMin] + 1}] [expr {[$box yMin] + 1}] [expr {[$box xMax] - 1}] \
        [expr {[$box yMax] - 1}]]} {
      error "route repair: $name is still inside a marker's window after legalization"
    }
    puts "route repair: moved $name from [format {%.3f %.3f} {*}[lmap v $location {expr {$v / double($dbu)}}]]\
      to [format {%.3f %.3f} {*}[lmap v [$inst getLocation] {expr {$v / double($dbu)}}]]"
  }
}

# free the wires of the markers' nets, of the moved cells' nets, and of every signal net with a
# wire in a window
proc wire_in_windows {wire} {
  set walker [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $walker $wire
  set found 0
  while {!$found && [odb::dbWirePathItr_getNextPath $walker $path]} {
    while {!$found && [odb::dbWirePathItr_getNextShape $walker $path_shape]} {
      set rect [odb::dbShape_getBox [odb::dbWirePathShape_shape_get $path_shape]]
      set found [in_windows [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  odb::delete_dbWirePathItr $walker
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $found
}
set freed {}
dict for {name location} $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![supply_net [$net getName]]} {
      dict set freed [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {$continue_only} break
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {[dict exists $marker_nets $name] || [dict exists $freed $name] || [wire_in_windows [$net getWire]]} {
    dict set freed $name 1
  }
}
# FREE_PINS names pins, as DRT-1231 prints them, that the router found without an access point in an
# earlier attempt of this round: the wires of their nets are freed as well, in every mode.
if {[info exists ::env(FREE_PINS)]} {
  foreach pin [split [string trim $::env(FREE_PINS)]] {
    if {$pin eq ""} continue
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$slash < 0 || $inst eq "NULL"} {
      error "route repair: FREE_PINS names $pin, which is not an instance's pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [supply_net [[$iterm getNet] getName]]} {
      error "route repair: FREE_PINS names $pin, which has no signal net"
    }
    dict set freed [[$iterm getNet] getName] 1
    puts "route repair: net [[$iterm getNet] getName] freed, since its pin $pin had no access point"
  }
}
foreach name [dict keys $freed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route repair: [llength $markers] markers, [dict size $marker_nets] nets on them,\
  [dict size $moved] cells moved, [dict size $freed] nets freed"

global_route -end_incremental -congestion_report_file $report_dir/${label}_congestion.rpt
set route_start [clock seconds]
detailed_route -output_drc $report_dir/${label}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set route_time [expr {[clock seconds] - $route_start}]
set violations [drt::detailed_route_num_drvs]

set lines {}
lappend lines "design              $design"
lappend lines "stage               $label"
lappend lines "markers before      [llength $markers]"
lappend lines "nets on markers     [dict size $marker_nets]"
lappend lines "cells moved         [dict size $moved]"
lappend lines "nets freed          [dict size $freed]"
lappend lines "router violations   $violations"
lappend lines "route time s        $route_time"
lappend lines "routed              [design_is_routed]"
set channel [open $report_dir/$label.rpt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

if {$violations > 0} {
  # KEEP_AS names a database to write the result to all the same, so that a further round can start
  # from it; the stage's own database is never written with markers.
  if {[info exists ::env(KEEP_AS)] && $::env(KEEP_AS) ne $stage} {
    save_stage $::env(KEEP_AS)
  }
  error "route repair: the router left $violations markers, see ${label}_drc.rpt; $stage.odb kept as it was"
}
if {![design_is_routed]} {
  error "route repair: nets are left unrouted; $stage.odb kept as it was"
}
save_stage $stage
