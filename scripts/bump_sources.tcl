# Bump array for the top's drop analysis
#
# Writes the power.sources lines of signoff/aed_top.toml. Each rail gets one bump on every
# second M9 strap of its net and in four rows, so that a rail's bumps stand at most 43.2 um
# apart in x and 42.7 um in y. VSS takes the straps between VDD's, which staggers the rails.
# Usage: openroad -exit -no_init scripts/bump_sources.tcl (reads BUMP_DB, default the top's 3_pdn.odb)

set database [expr {[info exists ::env(BUMP_DB)] ? $::env(BUMP_DB) : "build/aed_top/3_pdn.odb"}]
set layer M9
set rows 4
set strap_step 2

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]

# collect each net's strap centres
foreach {net_name first_strap} {VDD 0 VSS 1} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set centres [lsort -real -unique $centres]
  if {[llength $centres] == 0} {
    puts stderr "bump_sources: no $layer straps on $net_name"
    exit 1
  }

  # one bump a row on every second strap
  set points {}
  for {set index $first_strap} {$index < [llength $centres]} {incr index $strap_step} {
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$die_height * (2 * $row + 1) / (2 * $rows)}]
      lappend points [format {["%s", %.2f, %.2f]} $layer [lindex $centres $index] $y]
    }
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
