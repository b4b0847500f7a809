# Tile pins, Liberty view against flat

set view_name $::env(LIBERTY_FLAT_VIEW)
set corner $::env(LIBERTY_FLAT_CORNER)
set check $::env(LIBERTY_FLAT_CHECK)
set report_dir $::env(LIBERTY_FLAT_REPORTS)
set expected_tiles $::env(LIBERTY_FLAT_TILES)
set confirm_file [expr {[info exists ::env(LIBERTY_FLAT_CONFIRM)] ? $::env(LIBERTY_FLAT_CONFIRM) : ""}]
set side [expr {$check eq "setup" ? "max" : "min"}]
set failures 0

# Every line this script prints starts with step, figure, note, fail or done, so that the caller
# can treat any other line from the timer as a fault.
proc step {text} {
  puts "step $text"
  flush stdout
}

proc figure {name value} {
  puts "figure $name $value"
}

proc note {text} {
  puts "note $text"
}

proc fail {text} {
  puts "fail $text"
  incr ::failures
}

# The timer's commands give seconds, while object properties are already in ps.
proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

proc value {number} {
  return [format %.2f $number]
}

proc finish {} {
  puts "done $::failures"
  exit
}

# The ASAP7 Liberty warns on every output-port timing group, as the platform notes.
suppress_msg 1212

proc load_design {} {
  global view_name corner expected_tiles

  # read the cells of the corner
  step "reading the $corner Liberty"
  uplevel #0 {source flow/common/platform.tcl}
  foreach liberty [liberty_files $corner] {
    if {![file readable $liberty]} {
      fail "missing Liberty file $liberty"
      return 0
    }
    read_liberty $liberty
  }

  # link the top over the tile's view or its netlist
  step "reading the netlists"
  if {$view_name eq "liberty"} {
    read_liberty $::env(LIBERTY_FLAT_TILE_LIBERTY)
  } else {
    read_verilog $::env(LIBERTY_FLAT_TILE_NETLIST)
  }
  read_verilog $::env(LIBERTY_FLAT_TOP_NETLIST)
  if {[catch {link_design -no_black_boxes aed_top} message]} {
    fail "link of aed_top failed: $message"
    return 0
  }
  set ::tiles [get_cells -quiet -filter "ref_name == aed_tile" *]
  figure tile_instances [llength $::tiles]
  if {[llength $::tiles] != $expected_tiles} {
    fail "found [llength $::tiles] aed_tile instances, expected $expected_tiles"
    return 0
  }
  set tile_names {}
  foreach tile $::tiles {
    lappend tile_names [get_full_name $tile]
  }
  set ::tile_pattern "^([join $tile_names |])/"

  # Look for top-level nets named like an instance, whose resistors the SPEF reader would drop.
  foreach cell [get_cells *] {
    set instance_names([get_name $cell]) 1
  }
  set clashes {}
  foreach net [get_nets *] {
    if {[info exists instance_names([get_name $net])]} {
      lappend clashes [get_name $net]
    }
  }
  if {[llength $clashes]} {
    fail "[llength $clashes] top-level nets share an instance's name: [lrange $clashes 0 9]"
  }

  # Read the top's parasitics ahead of the tiles', whose SPEF extends the nets that cross a tile's edge.
  step "reading the top SPEF"
  read_spef $::env(LIBERTY_FLAT_TOP_SPEF)
  if {$view_name eq "flat"} {
    foreach tile $::tiles {
      set path [get_full_name $tile]
      step "reading the tile SPEF into $path"
      read_spef -path $path $::env(LIBERTY_FLAT_TILE_SPEF)
    }
  }

  step "checking the parasitic annotation"
  set annotation_report $::report_dir/annotation.rpt
  report_parasitic_annotation -report_unannotated > $annotation_report
  if {![check_annotation $annotation_report]} {
    return 0
  }

  # Read the constraints with the tree built. Flat, the tiles' registers are left out of the mean
  # clock arrival, so that the port budgets count from the top's registers as in the Liberty view.
  step "reading the constraints in mode func"
  set ::mode func
  set ::clock_tree_built 1
  if {$view_name eq "flat"} {
    rename ::sta::all_registers ::sta::all_registers_with_tiles
    proc ::sta::all_registers {args} {
      set kept {}
      foreach object [::sta::all_registers_with_tiles {*}$args] {
        if {![regexp $::tile_pattern [get_full_name $object]]} {
          lappend kept $object
        }
      }
      return $kept
    }
  }
  set status [catch {read_sdc $::env(LIBERTY_FLAT_SDC)} message]
  if {$view_name eq "flat"} {
    rename ::sta::all_registers {}
    rename ::sta::all_registers_with_tiles ::sta::all_registers
  }
  if {$status} {
    fail "constraints failed: $message"
    return 0
  }
  if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
    fail "the constraints recorded no reference pin for the port budgets"
  }
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock reference
    if {[regexp $::tile_pattern $reference]} {
      fail "port budgets of $clock count from $reference, a register inside a tile"
    }
    set pin [get_pins $reference]
    note "port budgets of $clock count from $reference, arrival [value [get_property $pin arrival_max_rise]]\
      late, [value [get_property $pin arrival_min_rise]] early"
  }

  # propagate the clocks and derate 5% for on-chip variation, as flat timing does
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  sta::set_gated_clk_checks_enabled 1
  sta::set_recovery_removal_checks_enabled 1
  return 1
}

# Parse the annotation report, which indents drivers by one space and their unreached loads by two.
# A driver may lack parasitics only if it is a top-level port or if nothing else connects to its net.
proc check_annotation {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set section ""
  set ports 0
  set dangling 0
  set offenders {}
  foreach line $lines {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      figure unannotated_drivers $count
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      figure partially_annotated_drivers $count
      set section partial
    } elseif {[regexp {^ (\S+)\s*$} $line -> name] && $section ne ""} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        lappend offenders "$section $name"
      } elseif {$section eq "unannotated" && [$pin is_top_level_port]} {
        incr ports
      } elseif {$section eq "unannotated" && [connected_pin_count $pin] == 1} {
        incr dangling
      } else {
        lappend offenders "$section $name"
      }
    }
  }
  figure unannotated_ports $ports
  figure unannotated_dangling_drivers $dangling
  figure annotation_offenders [llength $offenders]
  if {[llength $offenders]} {
    fail "[llength $offenders] drivers lack parasitics, first: [lrange $offenders 0 5]"
    return 0
  }
  return 1
}

proc connected_pin_count {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return 1
  }
  set count 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    $pins next
    incr count
  }
  $pins finish
  return $count
}

# Leaf pins where a path crosses a tile pin: the macro's own pin in the Liberty view, and flat,
# the cells on the tile's side of the pin.
proc crossing_pins {pin} {
  if {$::view_name eq "liberty"} {
    return [list $pin]
  }
  set inside [get_nets -quiet [get_full_name $pin]]
  if {![llength $inside]} {
    return {}
  }
  set leaves {}
  foreach leaf [get_pins -quiet -of_objects $inside] {
    if {![get_property $leaf is_hierarchical]} {
      lappend leaves $leaf
    }
  }
  return $leaves
}

proc is_clock_pin {crossing} {
  foreach leaf $crossing {
    if {[llength [get_property $leaf clocks]]} {
      return 1
    }
  }
  return 0
}

# Worst path through a pin. Flat, the query is bounded by the pin's fan-in startpoints and fan-out
# endpoints, which keeps the same paths and cuts each search from about a second to milliseconds.
proc worst_path {pin bounded} {
  if {$bounded} {
    set starts [get_fanin -to $pin -startpoints_only -flat]
    set ends [get_fanout -from $pin -endpoints_only -flat]
    if {![llength $starts] || ![llength $ends]} {
      return {}
    }
    set paths [find_timing_paths -from $starts -through $pin -to $ends -path_delay $::side \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -through $pin -path_delay $::side -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack]
  }
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# arrival at the first load past the tile's edge
proc boundary_arrival {path crossing direction} {
  foreach leaf $crossing {
    set names([get_full_name $leaf]) 1
  }
  set seen 0
  foreach point [get_property $path points] {
    if {$seen} {
      return [value [get_property $point arrival]]
    }
    if {[info exists names([get_full_name [get_property $point pin]])]} {
      if {$direction eq "input"} {
        return [value [get_property $point arrival]]
      }
      set seen 1
    }
  }
  return -
}

# time every tile pin, one line each
proc measure_pins {} {
  global view_name side report_dir
  set bounded [expr {$view_name eq "flat"}]
  set channel [open $report_dir/pins.txt w]
  puts $channel "# written by scripts/liberty_flat.tcl, $view_name view, $::check at $::corner"
  puts $channel [format "# %-28s %-6s %-9s %10s %10s  %s" pin kind direction "slack ps" "edge ps" \
    "startpoint endpoint"]
  set counts {data 0 untimed 0 clock 0}
  set sample {}
  set index 0
  foreach tile $::tiles {
    set tile_name [get_full_name $tile]
    step "timing the pins of $tile_name"
    foreach pin [get_pins -of_objects $tile] {
      set name [get_full_name $pin]
      set direction [get_property $pin direction]
      set crossing [crossing_pins $pin]
      if {[is_clock_pin $crossing]} {
        set late {}
        set early {}
        foreach leaf $crossing {
          lappend late [get_property $leaf arrival_max_rise]
          lappend early [get_property $leaf arrival_min_rise]
        }
        puts $channel [format "%-30s %-6s %-9s %10s %10s  %s" $name clock $direction - \
          [value [tcl::mathfunc::max {*}$late]] "early [value [tcl::mathfunc::min {*}$early]]"]
        dict incr counts clock
        continue
      }
      set path [worst_path $pin $bounded]
      if {$path eq ""} {
        puts $channel [format "%-30s %-6s %-9s %10s %10s  %s" $name untimed $direction - - -]
        dict incr counts untimed
        continue
      }
      set slack [value [get_property $path slack]]
      puts $channel [format "%-30s %-6s %-9s %10s %10s  %s %s" $name data $direction $slack \
        [boundary_arrival $path $crossing $direction] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
      dict incr counts data

      # keep every 97th timed pin to check the bounded search against the full one
      if {$bounded && [incr index] % 97 == 1} {
        lappend sample $pin $slack
      }
    }
  }
  close $channel
  dict for {kind count} $counts {
    figure ${kind}_pins $count
  }

  if {[llength $sample]} {
    step "checking [expr {[llength $sample] / 2}] bounded searches against full ones"
    foreach {pin slack} $sample {
      compare_full $pin $slack
    }
  }
}

proc compare_full {pin slack} {
  set path [worst_path $pin 0]
  if {$path eq ""} {
    fail "[get_full_name $pin]: no path in the full search, $slack ps in the measurement"
    return
  }
  set full [value [get_property $path slack]]
  if {abs($full - $slack) > 0.02} {
    fail "[get_full_name $pin]: $full ps in the full search, $slack ps in the measurement"
  }
}

# confirm the listed pins with full searches and write their paths
proc report_listed_pins {} {
  global side report_dir confirm_file
  set channel [open $confirm_file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set report $report_dir/${::check}_pin_paths.rpt
  file delete $report
  step "reporting [llength $lines] listed pins"
  set lines [lsearch -all -inline -not -regexp $lines {^#}]
  foreach line $lines {
    lassign $line name slack
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      fail "listed pin $name is not in the design"
      continue
    }
    compare_full $pin $slack
    set channel [open $report a]
    puts $channel "Through $name\n"
    close $channel
    report_checks -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $report
  }
  figure listed_pins [llength $lines]
}

# clock arrival at each tile's registers, flat only
proc report_tile_registers {} {
  set file $::report_dir/tile_registers.txt
  foreach pin [all_registers -clock_pins] {
    if {![regexp $::tile_pattern [get_full_name $pin] -> tile]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    if {![info exists low($tile)]} {
      set low($tile) $early
      set high($tile) $late
      set count($tile) 0
    }
    set low($tile) [expr {min($low($tile), $early)}]
    set high($tile) [expr {max($high($tile), $late)}]
    incr count($tile)
  }
  set channel [open $file w]
  puts $channel "# written by scripts/liberty_flat.tcl, flat view at $::corner"
  puts $channel [format "# %-8s %9s %14s %13s" tile registers "early min ps" "late max ps"]
  foreach tile [lsort -dictionary [array names count]] {
    puts $channel [format "%-10s %9d %14s %13s" $tile $count($tile) [value $low($tile)] [value $high($tile)]]
  }
  close $channel
}

proc run {} {
  global side check report_dir confirm_file
  if {![load_design]} {
    return
  }

  step "timing $check"
  set worst [ps [sta::worst_slack_cmd $side]]
  figure ${check}_wns_ps $worst
  figure ${check}_tns_ps [ps [sta::total_negative_slack_cmd $side]]
  figure ${check}_failing_endpoints [sta::endpoint_violation_count $side]

  if {$confirm_file ne ""} {
    report_listed_pins
    return
  }

  report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $report_dir/${check}_paths.rpt
  measure_pins
  if {$::view_name eq "flat"} {
    report_tile_registers
  }
}

if {[catch run message]} {
  fail "timer stopped: [lindex [split $message \n] 0]"
}
finish
