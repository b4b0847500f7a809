# Wire check after a timing ECO

# Sorted wire shapes of a net: segments and vias from the path walk, and the patch rectangles
# that the walk leaves out
proc wire_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
        lappend shapes "special via $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      } else {
        lappend shapes "special [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [lsort $shapes]
  }

  # walk the paths
  set walker [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $walker $wire
  while {[odb::dbWirePathItr_getNextPath $walker $path]} {
    while {[odb::dbWirePathItr_getNextShape $walker $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [odb::dbShape_getBox $shape]
      set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      if {[odb::dbShape_isVia $shape]} {
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        lappend shapes "via [$via getName] $corners"
      } else {
        lappend shapes "wire [[odb::dbShape_getTechLayer $shape] getName] $corners"
      }
    }
  }
  odb::delete_dbWirePathItr $walker
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape

  # add the patches, stored as offsets from the last point
  set decoder [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $decoder $wire
  set x 0
  set y 0
  while {[set opcode [odb::dbWireDecoder_next $decoder]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [odb::dbWireDecoder_getPoint $decoder] x y
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      set index [odb::dbWireDecoder_getJunctionId $decoder]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] left bottom right top
      set layer [[odb::dbWireDecoder_getLayer $decoder] getName]
      lappend shapes "patch $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]"
    }
  }
  odb::delete_dbWireDecoder $decoder
  return [lsort $shapes]
}

# Whether any wire or via shape on M1 or M2 overlaps a box of a grid of bins, a dictionary from
# "column row" to boxes
proc crosses_cells {shapes bins bin_size} {
  foreach shape $shapes {
    lassign $shape kind name x1 y1 x2 y2
    if {$kind eq "via"} {
      set name [expr {[info exists ::via_bottom($name)] ? $::via_bottom($name) : ""}]
    } elseif {$kind ne "wire"} {
      continue
    }
    if {$name ni {M1 M2}} continue
    for {set column [expr {$x1 / $bin_size}]} {$column <= $x2 / $bin_size} {incr column} {
      for {set row [expr {$y1 / $bin_size}]} {$row <= $y2 / $bin_size} {incr row} {
        if {![dict exists $bins "$column $row"]} continue
        foreach box [dict get $bins "$column $row"] {
          lassign $box left bottom right top
          if {$x1 <= $right && $x2 >= $left && $y1 <= $top && $y2 >= $bottom} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# Pins of a net, as instance/pin names and port names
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

# Read a database and note each instance's master and place, and each net's pins and wires.
proc read_wires {path} {
  if {![file exists $path]} {
    error "eco_wires: $path does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set insts {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach via [[$db getTech] getVias] {
    set ::via_bottom([$via getName]) [[$via getBottomLayer] getName]
  }
  set ::halo [[[$db getTech] findLayer M2] getPitch]
  set ::bin_size [$block getDbUnitsPerMicron]
  set nets {}
  foreach net [$block getNets] {
    dict set nets [$net getName] [list [net_pins $net] [wire_shapes $net] [$net isSpecial]]
  }
  return [list $insts $nets]
}

# the nets that a stage's lists name, one file for each session
proc listed_nets {freed_path} {
  set freed {}
  foreach path $freed_path {
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
      if {[string trim $line] ne "" && ![string match "#*" $line]} {
        dict set freed [string trim $line] 1
      }
    }
    close $channel
  }
  return $freed
}

proc compare_wires {before_path after_path {freed_path ""}} {
  # With LISTED_REROUTES=1 the lists also name the nets that the stage's router rerouted without
  # freeing them, as the top's mend lets it (flow/aed_top/mend.tcl), and those may change as well.
  set listed_reroutes [expr {[info exists ::env(LISTED_REROUTES)] && $::env(LISTED_REROUTES) eq "1"}]
  if {$listed_reroutes && $freed_path eq ""} {
    error "LISTED_REROUTES needs the stage's lists (NETS)"
  }
  set listed [expr {$freed_path ne "" ? [listed_nets $freed_path] : {}}]
  set listed_rewired 0
  puts "eco_wires: reading $before_path"
  lassign [read_wires $before_path] insts_before nets_before
  puts "eco_wires: reading $after_path"
  lassign [read_wires $after_path] insts_after nets_after

  # classify the instances
  set new 0
  set removed 0
  set resized 0
  set moved 0
  set changed_insts {}
  dict for {name place} $insts_after {
    if {![dict exists $insts_before $name]} {
      incr new
      dict set changed_insts $name 1
      continue
    }
    set old [dict get $insts_before $name]
    if {[lindex $old 0] ne [lindex $place 0]} {
      incr resized
      dict set changed_insts $name 1
    }
    if {[lrange $old 1 3] ne [lrange $place 1 3]} {
      incr moved
      dict set changed_insts $name 1
    }
  }
  dict for {name place} $insts_before {
    if {![dict exists $insts_after $name]} {
      incr removed
      dict set changed_insts $name 1
    }
  }
  puts "eco_wires: instances [dict size $insts_before] before, [dict size $insts_after] after:\
    $new new, $removed removed, $resized resized, $moved moved"

  # boxes of the changed cells where they now stand, one M2 pitch wider
  set halo $::halo
  set bin_size $::bin_size
  set cell_bins {}
  foreach name [dict keys $changed_insts] {
    if {![dict exists $insts_after $name]} continue
    lassign [lrange [dict get $insts_after $name] 4 7] left bottom right top
    set box [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
    lassign $box left bottom right top
    for {set column [expr {$left / $bin_size}]} {$column <= $right / $bin_size} {incr column} {
      for {set row [expr {$bottom / $bin_size}]} {$row <= $top / $bin_size} {incr row} {
        dict lappend cell_bins "$column $row" $box
      }
    }
  }

  # sort the nets into touched ones and ones that must keep their wires
  set touched 0
  set touched_rewired 0
  set crossing 0
  set crossing_rewired 0
  set compared 0
  set unchanged 0
  set failures {}
  set touched_names {}
  foreach name [lsort -unique [concat [dict keys $nets_before] [dict keys $nets_after]]] {
    if {![dict exists $nets_before $name] || ![dict exists $nets_after $name]} {
      incr touched
      dict set touched_names $name 1
      continue
    }
    lassign [dict get $nets_before $name] pins_before wires_before special
    lassign [dict get $nets_after $name] pins_after wires_after
    set allowed [expr {!$special && $pins_before ne $pins_after}]
    foreach pin $pins_after {
      if {!$special && [dict exists $changed_insts [file dirname $pin]]} {
        set allowed 1
      }
    }
    if {$allowed} {
      incr touched
      dict set touched_names $name 1
      if {$wires_before ne $wires_after} {
        incr touched_rewired
      }
      continue
    }
    if {$listed_reroutes && !$special && [dict exists $listed $name]} {
      dict set touched_names $name 1
      if {$wires_before ne $wires_after} {
        incr listed_rewired
      }
      continue
    }
    if {!$special && [crosses_cells $wires_before $cell_bins $bin_size]} {
      incr crossing
      dict set touched_names $name 1
      if {$wires_before ne $wires_after} {
        incr crossing_rewired
      }
      continue
    }
    incr compared
    if {$wires_before eq $wires_after} {
      incr unchanged
      continue
    }
    set lost [llength [lmap shape $wires_before {expr {$shape in $wires_after ? [continue] : $shape}}]]
    set gained [llength [lmap shape $wires_after {expr {$shape in $wires_before ? [continue] : $shape}}]]
    lappend failures "$name: [llength $wires_before] shapes before, [llength $wires_after] after,\
      $lost lost, $gained new"
  }
  puts "eco_wires: nets touched $touched ($touched_rewired with new wires)"
  puts "eco_wires: nets crossing a changed cell on M1 or M2 $crossing ($crossing_rewired with new wires)"
  if {$listed_reroutes} {
    puts "eco_wires: other nets that the stage lists as rerouted: $listed_rewired with new wires"
  }
  puts "eco_wires: nets compared $compared, unchanged $unchanged, changed [llength $failures]"

  # check the stage's own list of freed nets
  set unlisted {}
  if {$freed_path ne ""} {
    set freed $listed
    foreach name [dict keys $touched_names] {
      if {![dict exists $freed $name] && [dict exists $nets_after $name] &&
          [dict exists $nets_before $name] &&
          [lindex [dict get $nets_before $name] 1] ne [lindex [dict get $nets_after $name] 1]} {
        lappend unlisted $name
      }
    }
    puts "eco_wires: nets freed by the stage [dict size $freed], rewired but not freed [llength $unlisted]"
  }

  foreach line [lrange $failures 0 19] {
    puts "eco_wires: changed $line"
  }
  if {[llength $failures] > 20} {
    puts "eco_wires: ... and [expr {[llength $failures] - 20}] more"
  }
  foreach name [lrange $unlisted 0 19] {
    puts "eco_wires: rewired but not freed $name"
  }
  return [expr {[llength $failures] == 0 && [llength $unlisted] == 0}]
}

# compare BEFORE and AFTER
# A net may change its wires only if it is new or removed, if its pins changed, if one of its
# cells is new, resized or moved, or if its M1 or M2 wires cross such a cell where it now stands
# (within one M2 pitch), since those can block the cell's pins. Every other net must keep exactly
# the same wire shapes, and so must the supply nets, whose pins change with every new cell. NETS
# may name the stage's lists of the nets it routed again, one file for each session, and every net
# that changed must then be on one of them.
if {[info exists ::env(BEFORE)] && [info exists ::env(AFTER)]} {
  set freed_path [expr {[info exists ::env(NETS)] ? $::env(NETS) : ""}]
  if {[catch {compare_wires $::env(BEFORE) $::env(AFTER) $freed_path} passed]} {
    puts "eco_wires: FAIL, $passed"
    exit 1
  }
  if {!$passed} {
    puts "eco_wires: FAIL"
    exit 1
  }
  puts "eco_wires: PASS"
  exit 0
}
