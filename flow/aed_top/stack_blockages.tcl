# Placement blockages at the grid's M2-to-M7 via stacks in the top's spine
#
# Each M7 strap pair is joined to every M2 rail of the spine by a stack of vias whose landing pads fill M3 to M6
# under the strap. With cells beside them, detailed routing left M3 shorts to VDD and VSS at those stacks (runs
# R004 and R005). block_via_stacks puts a placement blockage over each strap pair, widened by 0.2 um on each
# side, one row at a time, and leaves out the rows where a tap cell stands in the column, since a tap inside a
# blockage fails the placement check.
#
# Three tries blocked every stack of the spine, and none of them is in the flow (runs/top_n12.rst): G007 called
# it in place.tcl before global placement, G008 in cts.tcl after reading the placement, followed by
# detailed_placement and check_placement, and G009 as G008 with the range 60 to 160 um. G007 broke timing at
# the tree, G008 and G009 at global route. The flow's placement (place.tcl) calls it for the strap pairs
# within one strap pitch of each end of the spine only, where the ports enter (run R017).
# Usage: source this file, then block_via_stacks DBU_PER_MICRON [X_MIN_UM X_MAX_UM]; the optional range
# limits the blockages to the strap pairs that lie in it.

proc block_via_stacks {dbu {x_min_um -1} {x_max_um 1e9}} {
  set stack_margin 0.2
  set stack_block [ord::get_db_block]
  set margin_dbu [expr {round($stack_margin * $dbu)}]
  set pair_gap_dbu [expr {round(0.6 * $dbu)}]
  # spans of the M7 straps, the two straps of a pair (0.48 um apart) merged into one
  set strap_spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$stack_block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7"} {
          continue
        }
        lappend strap_spans [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  set columns {}
  foreach span [lsort -integer -index 0 -unique $strap_spans] {
    lassign $span x0 x1
    if {[llength $columns] > 0 && $x0 - [lindex $columns end 1] <= $pair_gap_dbu} {
      lset columns end 1 [expr {max([lindex $columns end 1], $x1)}]
    } else {
      lappend columns [list $x0 $x1]
    }
  }
  # the fixed cells (taps) of each row, which a blockage must leave in place
  set fixed_cells [dict create]
  foreach inst [$stack_block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
  # one blockage a row and column, except where a fixed cell stands in it
  set blockages 0
  set skipped 0
  foreach row [$stack_block getRows] {
    set row_box [$row getBBox]
    set row_fixed {}
    if {[dict exists $fixed_cells [$row_box yMin]]} {
      set row_fixed [dict get $fixed_cells [$row_box yMin]]
    }
    foreach column $columns {
      if {[lindex $column 1] < $x_min_um * $dbu || [lindex $column 0] > $x_max_um * $dbu} {
        continue
      }
      set x0 [expr {[lindex $column 0] - $margin_dbu}]
      set x1 [expr {[lindex $column 1] + $margin_dbu}]
      set clear 1
      foreach cell $row_fixed {
        if {[lindex $cell 0] < $x1 && [lindex $cell 1] > $x0} {
          set clear 0
        }
      }
      if {$clear} {
        odb::dbBlockage_create $stack_block $x0 [$row_box yMin] $x1 [$row_box yMax]
        incr blockages
      } else {
        incr skipped
      }
    }
  }
  puts "via stack blockages: $blockages in [llength $columns] columns, $skipped left out at fixed cells, margin $stack_margin um"
}
