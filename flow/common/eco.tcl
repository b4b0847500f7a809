# Timing ECO on the routed database

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$design/closure_settings.tcl

set source_stage $::env(SOURCE)
set target_stage $::env(TARGET)
set corners $::env(CORNERS)
set eco_mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$eco_mode ni {func shift}} {
  error "eco: MODE must be func or shift, not '$eco_mode'"
}
set label ${target_stage}_${eco_mode}_[join $corners _]
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
if {[info exists ::env(ROUTE_END_ITERATION)]} {
  set route_end_iteration $::env(ROUTE_END_ITERATION)
}
set spef $build_dir/${source_stage}_eco.spef
set start_time [clock seconds]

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

# extract the source's wires in a session of their own
# extract_parasitics rewrites every signal wire in the database (odb's orderWires), and the
# rewrite drops the router's patch shapes and moves segments. A database that has been extracted
# must never be routed or written, so this step writes only the SPEF and exits.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  puts "eco: wrote $spef from $source_stage.odb, database left unwritten"
  exit
}
if {$step ne "repair"} {
  error "eco: ECO_STEP must be extract or repair, not '$step'"
}
if {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/$source_stage.odb]} {
  error "eco: $spef is missing or older than $source_stage.odb; run the stage with ECO_STEP=extract first"
}

# margins
# Setup is repaired with the margin of the earlier stages and hold without one, so that the
# routed slack is what the router leaves after this round. ECO_SETUP_MARGIN and ECO_HOLD_MARGIN
# (ps) raise them to force a repair.
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : $setup_margin}]
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
} elseif {![info exists eco_hold_margin]} {
  set eco_hold_margin 0
}

read_timing_views $corners
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
foreach corner $corners {
  read_spef -corner $corner $spef
}

# Slack of each loaded corner in the mode whose constraints are loaded, one line a corner
proc mode_slack_lines {mode} {
  set lines {}
  foreach corner $::timing_corners {
    set scene [sta::find_scene $corner]
    lappend lines [format "%-6s %-4s %10s %12s %10s %12s" $mode $corner \
      [time_ps [sta::worst_slack_scene $scene max]] \
      [time_ps [sta::total_negative_slack_scene_cmd $scene max]] \
      [time_ps [sta::worst_slack_scene $scene min]] \
      [time_ps [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  lappend lines [format "%-6s failing setup endpoints %d, hold endpoints %d" $mode \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  lappend lines [format "%-6s slew violations %d, capacitance violations %d" $mode \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return $lines
}

# Read one of sign-off's modes
# A session reads one mode only: the top's port budgets count from a reference pin, and OpenSTA can
# neither replace nor unset such an input delay, so the SDC cannot be read again in the other mode.
# Shift leaves the test controls free, because OpenSTA passes no clock edge through a gate whose
# test enable is held at 1.
proc use_mode {mode} {
  set ::free_test_controls [expr {$mode eq "shift"}]
  read_constraints $mode 1
  set ::free_test_controls 0
}

# Slack in the session's mode
proc slack_table {title} {
  set lines [list $title [format "%-6s %-4s %10s %12s %10s %12s" mode corner "setup WNS" "setup TNS" \
    "hold WNS" "hold TNS"]]
  lappend lines {*}[mode_slack_lines $::eco_mode]
  puts [join $lines "\n"]
  return $lines
}

use_mode $eco_mode
set report [list "timing ECO of $design, written by flow/common/eco.tcl" ""]
lappend report {*}[slack_table "before, extracted from $source_stage"]

# note each instance's master and place, and each net's pins
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# repair in the session's mode
# Only sizing and buffering are allowed, so that no cell is removed or cloned. Setup is repaired
# in func mode alone, since shift runs at 10 ns, and each hold repair keeps the setup margin of
# its own mode only, so the func sessions come after the shift session. repair_design is left
# out: on the routed database it builds its trees from the stored global routes and stops with
# RSZ-0074 where those miss a pin. The slew and capacitance counts above show its work.
# The global router follows the repair from here on: a resized cell marks its nets dirty, and
# before -start_incremental that callback crashed (grt::GlobalRouter::addDirtyNet, signal 11).
global_route -start_incremental
# size up the drivers of nets over the slew limit
# repair_design cannot run here (RSZ-0074 on the stored routes), and the routed wires of some
# fanout nets came out well over the estimates that it repaired. Each driver of a pin over its
# limit takes the smallest size of its own cell that is at least twice as strong.
proc drive_strength {master_name} {
  if {![regexp {^([A-Za-z0-9]+?)x(p?)([0-9]+)(p[0-9]+)?(f?)_(.*)$} $master_name -> base point whole fraction fast corner]} {
    return ""
  }
  set value $whole
  if {$point ne ""} {
    set value "0.$whole"
  } elseif {$fraction ne ""} {
    set value "$whole.[string range $fraction 1 end]"
  }
  return [list $base $corner [expr {double($value)}]]
}

# A cell on the dont-use list is taken for an instance whose own cell matches the same pattern:
# a clock gate (ICG*) is sized up to a stronger clock gate.
proc stronger_master {master_name} {
  global dont_use_cells
  set own [drive_strength $master_name]
  if {$own eq ""} {
    return ""
  }
  lassign $own base corner strength
  set best ""
  set best_strength 0
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      set other [drive_strength $name]
      if {$other eq "" || [lindex $other 0] ne $base || [lindex $other 1] ne $corner} continue
      set skip 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name] && ![string match $pattern $master_name]} {
          set skip 1
        }
      }
      if {$skip} continue
      set other_strength [lindex $other 2]
      if {$other_strength < 2 * $strength} continue
      if {$best eq "" || $other_strength < $best_strength} {
        set best $master
        set best_strength $other_strength
      }
    }
  }
  return $best
}

# Sign-off holds register clock pins to 60 ps at TT, which the slow corner's 72 ps stands for here.
# set_max_transition -clock_path flags no pin in this OpenSTA: on P023's top it counted none even at
# 10 ps, while the 28 registers of the register file gate's clone read 112 ps at SS (77.4 ps at TT in
# sign-off). So the register clock pins are read one by one.
proc register_clock_slew_pins {limit} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}
set clock_slew_limit 72
set check_clock_slew [expr {$eco_mode eq "func" && [lsearch -exact $corners ss] >= 0}]
set clock_slew_pins {}
if {$check_clock_slew} {
  set clock_slew_pins [register_clock_slew_pins $clock_slew_limit]
  puts "eco: [llength $clock_slew_pins] register clock pins over $clock_slew_limit ps at SS"
  lappend report "register clock pins over $clock_slew_limit ps at SS, before: [llength $clock_slew_pins]"
}
set upsized {}
set slew_upsizing [expr {[info exists ::env(ECO_SLEW_UPSIZING)] ? $::env(ECO_SLEW_UPSIZING) : 1}]
if {$slew_upsizing && $eco_mode eq "func"} {
  set slew_pins {}
  if {[sta::max_slew_violation_count] > 0} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 3
    set slew_text [sta::redirect_string_end]
    foreach line [split $slew_text "\n"] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        lappend slew_pins $pin_name
      }
    }
  }
  foreach pin_name [concat $slew_pins $clock_slew_pins] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst_name [get_full_name [get_cells -of_objects $driver]]
      if {[lsearch -exact $upsized $inst_name] >= 0} continue
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      set master [stronger_master [[$inst getMaster] getName]]
      if {$master eq ""} continue
      puts "eco: slew on $pin_name, $inst_name [[$inst getMaster] getName] -> [$master getName]"
      $inst swapMaster $master
      lappend upsized $inst_name
    }
  }
}
puts "eco: [llength $upsized] drivers sized up for slew"

# nets that eco.sh holds after RSZ-0074 in an earlier attempt of this session
set held_nets {}
if {[info exists ::env(ECO_DONT_TOUCH)]} {
  foreach name $::env(ECO_DONT_TOUCH) {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      error "eco: ECO_DONT_TOUCH names $name, which is not one net"
    }
    set_dont_touch $net
    lappend held_nets $net
    puts "eco: net $name held as it is (RSZ-0074 in an earlier attempt)"
  }
}
lappend report "nets held after RSZ-0074: [expr {[llength $held_nets] ? [join $::env(ECO_DONT_TOUCH) {, }] : {none}}]"

set moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
if {$eco_mode eq "func"} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 {*}$moves
}
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin {*}$moves
foreach net $held_nets {
  unset_dont_touch $net
}

# legalize the new and resized cells around the others
# A routed macro left PLACED fails the legalizer's padding check, so macros are made FIRM first.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set placement_failed [catch {check_placement -verbose} placement_message]

# find the cells that are new, resized, moved or removed
set changed_insts {}
set kept_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set kept_insts $name 1
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    dict set changed_insts $name 1
  }
}
set removed_insts [llength [lmap name [dict keys $before] {expr {[dict exists $kept_insts $name] ? [continue] : $name}}]]

# On the routed top, check_placement fails its padding check on the tiles even when no cell moved
# (DPL-0011 after any detailed_placement of 6_route). Only new and resized cells can have moved, so
# they are checked against every other cell instead.
if {$placement_failed} {
  set overlaps {}
  foreach name [dict keys $changed_insts] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
          [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
        lappend overlaps "$name/[$other getName]"
      }
    }
  }
  if {[llength $overlaps] > 0} {
    error "eco: check_placement failed ($placement_message), and new or resized cells overlap: $overlaps"
  }
  puts "eco: check_placement failed ($placement_message); none of the [dict size $changed_insts] new or\
    resized cells overlaps another cell"
}

# free the wires of every net that gained, lost or moved a pin
set freed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [net_pins $net]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach pin $pins {
    if {[dict exists $changed_insts [file dirname $pin]]} {
      set changed 1
    }
  }
  if {!$changed} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend freed $name
}
puts "eco: [dict size $changed_insts] cells new, resized or moved, $removed_insts removed,\
  [llength $freed] nets to route again"

# keep the source when nothing changed
if {[llength $freed] == 0 && [dict size $changed_insts] == 0 && $removed_insts == 0} {
  puts "eco: nothing failing, every cell and wire of $source_stage kept"
  if {$source_stage ne $target_stage} {
    file copy -force $build_dir/$source_stage.odb $build_dir/$target_stage.odb
  }
  file mtime $build_dir/$target_stage.odb [clock seconds]
  lappend report "" "no change: the database is $source_stage.odb as it was"
  set channel [open $report_dir/${label}_nets.txt w]
  puts $channel "# nets routed again by flow/common/eco.tcl: none"
  close $channel
  set channel [open $report_dir/$label.rpt w]
  puts $channel [join $report "\n"]
  close $channel
  exit
}

# Hold a net's wires as special wires, which the router takes as fixed shapes and never rips
# up. The net's own wire is detached unchanged and returned by its id, with its guides, which
# are cleared because the router stops with DRT-0218 on a special net's guides.
proc hold_wires {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]

  set guides [net_guides $net]
  $net clearGuides

  # copy the segments
  set walker [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $walker $wire
  while {[odb::dbWirePathItr_getNextPath $walker $path]} {
    while {[odb::dbWirePathItr_getNextShape $walker $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![odb::dbShape_isVia $shape]} {
        set box [odb::dbShape_getBox $shape]
        odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] COREWIRE
      }
    }
  }
  odb::delete_dbWirePathItr $walker
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape

  # copy the vias and the patches, which sit at the last point
  set decoder [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $decoder $wire
  set x 0
  set y 0
  while {[set opcode [odb::dbWireDecoder_next $decoder]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [odb::dbWireDecoder_getPoint $decoder] x y
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      odb::dbSBox_create $swire [odb::dbWireDecoder_getTechVia $decoder] $x $y COREWIRE
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      odb::dbSBox_create $swire [odb::dbWireDecoder_getVia $decoder] $x $y COREWIRE
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      set index [odb::dbWireDecoder_getJunctionId $decoder]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] left bottom right top
      odb::dbSBox_create $swire [odb::dbWireDecoder_getLayer $decoder] [expr {$x + $left}] \
        [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}] COREWIRE
    }
  }
  odb::delete_dbWireDecoder $decoder

  set id [$wire getId]
  $wire detach
  $net setSpecial
  return [list $id $guides]
}

proc release_wires {net held} {
  lassign $held wire_id guides
  $net destroySWires
  $net clearSpecial
  [odb::dbWire_getWire [$net getBlock] $wire_id] attach $net
  set_net_guides $net $guides
}

# A net's wire as its raw data, to tell whether the router changed it
proc net_wire_text {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set text {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend text [$wire getOpcode $index] [$wire getData $index]
  }
  return $text
}

# A net's guides as a list, and back
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
      [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

proc set_net_guides {net guides} {
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer left bottom right top congested jumper connected
    set box [odb::new_Rect $left $bottom $right $top]
    set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
    odb::delete_Rect $box
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $connected
  }
}

# Clear the stored pin access of every cell, so that the router computes it afresh. With held
# nets and the source's access points left in place, the router crashed writing its results
# (dbITerm::setAccessPoint).
proc clear_pin_access {block} {
  set last -1
  set masters {}
  foreach inst [$block getInsts] {
    set last [expr {max($last, [$inst getPinAccessIdx])}]
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index <= $last} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

# Whether a net's wires on the layers of free_layers (M1 and M2, the pin-access layers, and M3 where
# a design sets ECO_FREE_HALO; vias by their bottom layer) reach into any box of a grid of bins, a
# dictionary from "column row" to boxes
proc crosses_boxes {net bins bin_size} {
  global free_layers
  set walker [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $walker [$net getWire]
  set found 0
  while {!$found && [odb::dbWirePathItr_getNextPath $walker $path]} {
    while {!$found && [odb::dbWirePathItr_getNextShape $walker $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[odb::dbShape_isVia $shape]} {
        set via [odb::dbShape_getTechVia $shape]
        set layer [expr {$via eq "NULL" ? "" : [[$via getBottomLayer] getName]}]
      } else {
        set layer [[odb::dbShape_getTechLayer $shape] getName]
      }
      if {$layer ni $free_layers} continue
      set rect [odb::dbShape_getBox $shape]
      set x1 [$rect xMin]
      set y1 [$rect yMin]
      set x2 [$rect xMax]
      set y2 [$rect yMax]
      for {set column [expr {$x1 / $bin_size}]} {$column <= $x2 / $bin_size} {incr column} {
        for {set row [expr {$y1 / $bin_size}]} {$row <= $y2 / $bin_size} {incr row} {
          if {![dict exists $bins "$column $row"]} continue
          foreach box [dict get $bins "$column $row"] {
            lassign $box left bottom right top
            if {$x1 <= $right && $x2 >= $left && $y1 <= $top && $y2 >= $bottom} {
              set found 1
            }
          }
        }
      }
    }
  }
  odb::delete_dbWirePathItr $walker
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $found
}

# route the freed nets
# The router rips up neighbours to clear its markers, clock nets among them, whatever their wire
# type or guides. Every other routed net is therefore held as a special net while it runs, and
# gets its own wire back afterwards. The nets whose M1 or M2 wires cross a changed cell, within
# one M2 pitch, stay free with their wires and guides, because held wires there left new pins
# without access. The router reroutes those only where its markers need it. A second
# detailed_route in the same session is no remedy: the router kept its first pass's design and
# stopped with DRT-0218.
global_route -end_incremental -congestion_report_file $report_dir/${label}_congestion.rpt
set freed_names {}
foreach name $freed {
  dict set freed_names $name 1
}
set halo [[[[ord::get_db] getTech] findLayer M2] getPitch]
# A design may free a wider window (ECO_FREE_HALO, um, from flow.mk) and M3 as well: with one M2 pitch,
# B002's first func session held every other wire, 101 nets were routed again, and the router's markers
# fell from 544 to 41 in three iterations, stayed at 15 to 16 from the 3rd to the 6th, and ended at 1
# after the 10th, an M3 short to a VSS via stack.
set free_layers {M1 M2}
if {[info exists ::env(ECO_FREE_HALO)] && $::env(ECO_FREE_HALO) ne ""} {
  set halo [expr {max($halo, round($::env(ECO_FREE_HALO) * [$block getDbUnitsPerMicron]))}]
  set free_layers {M1 M2 M3}
}
set bin_size [$block getDbUnitsPerMicron]
set cell_bins {}
foreach name [dict keys $changed_insts] {
  set box [[$block findInst $name] getBBox]
  set cell_box [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  lassign $cell_box left bottom right top
  for {set column [expr {$left / $bin_size}]} {$column <= $right / $bin_size} {incr column} {
    for {set row [expr {$bottom / $bin_size}]} {$row <= $top / $bin_size} {incr row} {
      dict lappend cell_bins "$column $row" $cell_box
    }
  }
}
# Nets that eco.sh holds after DRT-1231 in an earlier attempt of this session. Run A008's second func
# session stopped on a scan enable pin of a free net that had no access point, while the router's pin
# access reported none missing. The router finds access points once for each class of like instances,
# and the likeliest reading (not confirmed in its source) is that it took that class from an instance
# whose pin is on a held net. Holding the pin's net as well keeps the pin out of the route. A net that a
# changed cell reaches cannot be held.
set access_held {}
if {[info exists ::env(ECO_HOLD_PINS)]} {
  # split, not list parsing, since the names carry backslashes as the database spells them
  foreach pin_name [split [string trim $::env(ECO_HOLD_PINS)] " "] {
    if {$pin_name eq ""} continue
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: ECO_HOLD_PINS names $pin_name, whose instance is not in the design"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: ECO_HOLD_PINS names $pin_name, which is not a connected pin"
    }
    set net_name [[$iterm getNet] getName]
    if {[dict exists $freed_names $net_name]} {
      error "eco: $pin_name had no access point (DRT-1231), and its net $net_name reaches a changed cell, so it\
        cannot be held"
    }
    dict set access_held $net_name 1
    puts "eco: net $net_name held, since its pin $pin_name had no access point (DRT-1231) in an earlier attempt"
  }
}
lappend report "nets held after DRT-1231: [expr {[dict size $access_held] ? [join [dict keys $access_held] {, }] : {none}}]"
set held {}
set released {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $freed_names [$net getName]]} continue
  if {![dict exists $access_held [$net getName]] && [crosses_boxes $net $cell_bins $bin_size]} {
    dict set released [$net getName] [net_wire_text $net]
    continue
  }
  dict set held [$net getName] [hold_wires $net]
}
puts "eco: [dict size $held] nets held as special wires, [dict size $released] crossing the changed cells left free"
clear_pin_access $block
set route_start [clock seconds]
detailed_route -output_drc $report_dir/${label}_drc.rpt -droute_end_iter $route_end_iteration \
  -verbose 1
set route_time [expr {[clock seconds] - $route_start}]
set violations [drt::detailed_route_num_drvs]
dict for {name wires} $held {
  release_wires [$block findNet $name] $wires
}
set rerouted {}
dict for {name text} $released {
  if {[net_wire_text [$block findNet $name]] ne $text} {
    lappend rerouted $name
  }
}
puts "eco: [llength $rerouted] of the nets crossing the changed cells rerouted: $rerouted"
set channel [open $report_dir/${label}_nets.txt w]
puts $channel "# nets routed again by flow/common/eco.tcl, freed ones first"
puts $channel [join [concat $freed $rerouted] "\n"]
close $channel
puts "eco: router violations $violations after [expr {$route_time / 60}] min [expr {$route_time % 60}] s"
if {$violations > 0} {
  error "eco: the router left $violations violations, see ${label}_drc.rpt"
}
if {![design_is_routed]} {
  error "eco: nets are left unrouted after the ECO"
}
save_stage $target_stage

# report the routed slack
# The database is written first, because extraction rewrites the wires.
load_parasitics extracted
lappend report "" {*}[slack_table "after, extracted from $target_stage"]
if {$check_clock_slew} {
  lappend report "register clock pins over $clock_slew_limit ps at SS, after:\
    [llength [register_clock_slew_pins $clock_slew_limit]]"
}
lappend report "" \
  "cells new, resized or moved  [dict size $changed_insts]" \
  "cells removed               $removed_insts" \
  "nets routed again           [llength $freed]" \
  "nets crossing changed cells [dict size $released], [llength $rerouted] rerouted" \
  "router violations           $violations" \
  "route time s                $route_time" \
  "stage time s                [expr {[clock seconds] - $start_time}]" \
  "setup margin ps             $eco_setup_margin" \
  "hold margin ps              $eco_hold_margin"
set channel [open $report_dir/$label.rpt w]
puts $channel [join $report "\n"]
close $channel
puts [join [lrange $report end-8 end] "\n"]
