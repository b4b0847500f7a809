# Stacks taken out of the tiles' pin exits (kept outside the flow)
#
# The tiles' signal pins lie on M5 at the edge that faces the spine, and the M2-to-M7 stacks under
# each M7 strap put an M5 pad at every rail of the strap's net. Where such a column of pads stands
# over a pin, the pin's exit into the spine is closed. clear_pin_exits takes out every stack whose
# column lies within `clearance` um of a tile pin and that stands within `depth` um of the pins'
# edge, each level of it, as long as its rail keeps a stack at least every `max_gap` um.
#
# Runs G012 to G018 (runs/top_n12.rst) tried it in the grid stage and after the clock tree, with
# clearance 0.10 um, depth 3.0 um and max_gap 21.6 um (364 of the spine's stacks). It did not clear
# the route's markers: on the taller spine the route without it reached none after its 9th iteration
# (R015) and the route with it kept 67 after its 10th (R016). In the grid stage it also changed the
# placement enough for the tree builder to clone a clock gate (G013, G016). So the flow does not call
# it; it is kept for reference, to be sourced in a session that has read a top database.

proc clear_pin_exits {clearance depth max_gap} {
  global tile_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set exits {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      if {([$box yMin] + [$box yMax]) / 2.0 < $middle} {
        lappend exits [list $x [$box yMax] [expr {[$box yMax] + $depth * $dbu}]]
      } else {
        lappend exits [list $x [expr {[$box yMin] - $depth * $dbu}] [$box yMin]]
      }
    }
  }
  if {[llength $exits] == 0} {
    error "clear_pin_exits: no tile pins found"
  }

  # the stacks' shapes by net, rail and column: vias from M2 up to M7 and the small patches between
  set shapes [dict create]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          if {[[$via getBottomLayer] getName] ni {M2 M3 M4 M5 M6}} continue
        } else {
          if {[[$sbox getTechLayer] getName] ni {M3 M4 M5 M6}} continue
          if {[$sbox getDX] > 0.6 * $dbu || [$sbox getDY] > 0.6 * $dbu} continue
        }
        set x [expr {round(([$sbox xMin] + [$sbox xMax]) / 20.0) * 10}]
        set y [expr {round(([$sbox yMin] + [$sbox yMax]) / 20.0) * 10}]
        dict lappend shapes "$name $y" $x $sbox
      }
    }
  }

  set removed 0
  set kept 0
  set count 0
  dict for {rail list} $shapes {
    lassign $rail name y
    set columns [dict create]
    foreach {x sbox} $list {
      dict lappend columns $x $sbox
    }
    set xs [lsort -integer [dict keys $columns]]
    set last [lindex $xs 0]
    for {set i 1} {$i < [llength $xs] - 1} {incr i} {
      set x [lindex $xs $i]
      set blocked 0
      foreach exit $exits {
        lassign $exit px y0 y1
        if {abs($x - $px) <= $clearance * $dbu && $y >= $y0 && $y <= $y1} {
          set blocked 1
          break
        }
      }
      if {$blocked && [lindex $xs [expr {$i + 1}]] - $last <= $max_gap * $dbu + 1} {
        foreach sbox [dict get $columns $x] {
          odb::dbSBox_destroy $sbox
          incr removed
        }
        incr count
      } else {
        if {$blocked} {
          incr kept
        }
        set last $x
      }
    }
  }
  set line "pin exits: $count stacks ($removed shapes) taken out, $kept kept for the rail's feed,\
    [llength $exits] tile pins, clearance $clearance um, depth $depth um, rail feed gap $max_gap um"
  puts $line
  return $line
}
