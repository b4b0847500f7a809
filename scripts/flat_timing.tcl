# Flat timing of one mode and corner

set mode_name $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)
set expected_tiles $::env(FLAT_TILES)
set keep_going [expr {[info exists ::env(FLAT_KEEP_GOING)] && $::env(FLAT_KEEP_GOING)}]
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

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc finish {} {
  puts "done $::failures"
  exit
}

# The ASAP7 Liberty warns on every output-port timing group, as the platform notes.
suppress_msg 1212

proc run_timing {} {
  global mode_name corner report_dir expected_tiles keep_going

  # read the cells of the corner
  step "reading the $corner Liberty"
  uplevel #0 {source flow/common/platform.tcl}
  foreach liberty [liberty_files $corner] {
    if {![file readable $liberty]} {
      fail "missing Liberty file $liberty"
      return
    }
    read_liberty $liberty
  }

  # link both levels
  step "reading the netlists"
  read_verilog $::env(FLAT_TILE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  if {[catch {link_design -no_black_boxes aed_top} message]} {
    fail "link of aed_top failed: $message"
    return
  }
  set tiles [get_cells -quiet -filter "ref_name == aed_tile" *]
  figure tile_instances [llength $tiles]
  if {[llength $tiles] != $expected_tiles} {
    fail "found [llength $tiles] aed_tile instances, expected $expected_tiles"
    return
  }

  # Look for top-level nets named like an instance. The SPEF reader takes a node NAME:N as pin N of
  # instance NAME whenever that instance exists, so such a net loses its resistors.
  foreach cell [get_cells *] {
    set instance_names([get_name $cell]) 1
  }
  set clashes {}
  foreach net [get_nets *] {
    if {[info exists instance_names([get_name $net])]} {
      lappend clashes [get_name $net]
    }
  }
  figure nets_named_like_instances [llength $clashes]
  if {[llength $clashes]} {
    fail "[llength $clashes] top-level nets share an instance's name, so the SPEF reader drops their\
      resistors: [lrange $clashes 0 9]"
  }

  # Read the top's parasitics ahead of the tiles'. Reading the top's later would replace the
  # networks of the nets that cross a tile boundary, which the tiles' SPEF extends.
  step "reading the top SPEF"
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    set path [get_full_name $tile]
    step "reading the tile SPEF into $path"
    read_spef -path $path $::env(FLAT_TILE_SPEF)
  }

  # check the annotation
  step "checking the parasitic annotation"
  set annotation_report $report_dir/annotation.rpt
  report_parasitic_annotation -report_unannotated > $annotation_report
  if {![check_annotation $annotation_report] && !$keep_going} {
    note "timing skipped, because parasitics are missing"
    return
  }

  # Read the constraints with the tree built, and leave the tiles' registers out of the mean clock
  # arrival while the SDC is read. Sign-off of the top counts only the top's own registers, because
  # the tiles are macros there, and the port budgets must count from the same reference pin here.
  step "reading the constraints in mode $mode_name"
  set ::mode $mode_name
  set ::clock_tree_built 1
  # Leave the test controls free in shift mode. The kit's Liberty gives each clock gate's CLK to GCLK arc
  # the condition (ENA) + (!ENA * SE), and OpenSTA then passes no clock through a gate whose test enable
  # is held at 1, so with the controls held every register behind a gate, in the top and in the tiles,
  # would have no clock (run Q001). Sign-off reads Liberty without that condition.
  set ::free_test_controls [expr {$mode_name eq "shift"}]
  set tile_names {}
  foreach tile $tiles {
    lappend tile_names [get_full_name $tile]
  }
  set ::tile_pattern "^([join $tile_names |])/"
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
  set status [catch {read_sdc $::env(FLAT_SDC)} message]
  rename ::sta::all_registers {}
  rename ::sta::all_registers_with_tiles ::sta::all_registers
  if {$status} {
    fail "constraints failed: $message"
    return
  }
  if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
    fail "the constraints recorded no reference pin for the port budgets"
  }
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock reference
    note "port budgets of $clock count from $reference"
    if {[regexp $::tile_pattern $reference]} {
      fail "port budgets of $clock count from $reference, a register inside a tile"
    }
  }

  # propagate the clocks and derate 5% for on-chip variation
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05

  # time clock gates, recovery and removal as sign-off does
  sta::set_gated_clk_checks_enabled 1
  sta::set_recovery_removal_checks_enabled 1

  # every register must have a clock
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e20} {
      incr unclocked
    }
  }
  figure unclocked_registers $unclocked
  if {$unclocked > 0} {
    fail "$unclocked registers have no clock"
  }

  # summarize setup and hold
  step "timing setup and hold"
  foreach {check side} {setup max hold min} {
    set worst [ps [sta::worst_slack_cmd $side]]
    set total [ps [sta::total_negative_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    figure ${check}_wns_ps $worst
    figure ${check}_tns_ps $total
    figure ${check}_failing_endpoints $failing
    if {$worst < 0 || $failing > 0} {
      fail "$check slack $worst ps, $failing failing endpoints"
    }
  }

  # write the worst paths
  step "writing the path reports"
  foreach {check side} {setup max hold min} {
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/${check}_paths.rpt
    report_checks -path_delay $side -group_path_count 25 -endpoint_path_count 1 -sort_by_slack \
      -format end -digits 1 > $report_dir/${check}_endpoints.rpt
  }

  # Report the clock latency. For aclk, report_clock_latency adds the gate's source latency to a
  # network latency that already counts from clk, so register_latency.rpt gives the true arrival.
  step "measuring the clock latency"
  report_clock_latency -include_internal_latency -digits 1 > $report_dir/clock_latency.rpt
  report_clock_skew -setup -include_internal_latency -digits 1 >> $report_dir/clock_latency.rpt
  report_clock_skew -hold -include_internal_latency -digits 1 >> $report_dir/clock_latency.rpt
  report_tile_entry_latency $tiles $report_dir/tile_clock_pins.rpt
  report_register_latency $report_dir/register_latency.rpt
}

# Parse the annotation report, which indents drivers by one space and their unreached loads by two.
# A driver may lack parasitics only if it is a top-level port or if nothing else connects to its
# net, as at a spare output or a clock tree's dummy load.
proc check_annotation {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set counts {unannotated 0 partial 0}
  set section ""
  set ports 0
  set dangling 0
  set offenders {}
  foreach line $lines {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      dict set counts unannotated $count
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      dict set counts partial $count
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
  figure unannotated_drivers [dict get $counts unannotated]
  figure partially_annotated_drivers [dict get $counts partial]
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

# Clock arrival at the first cells inside each tile, which stand for the tile's clock pin
proc report_tile_entry_latency {tiles file} {
  set channel [open $file w]
  puts $channel [format "%-10s %-44s %10s %10s" tile "first pin inside" "early ps" "late ps"]
  foreach tile $tiles {
    set name [get_full_name $tile]
    set latest {}
    foreach pin [get_pins -quiet -of_objects [get_nets $name/clk]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      puts $channel [format "%-10s %-44s %10.1f %10.1f" $name [get_full_name $pin] $early $late]
      lappend latest $late
    }
    if {[llength $latest]} {
      figure clock_pin_late_ps_$name [format %.1f [tcl::mathfunc::max {*}$latest]]
    } else {
      fail "no clock arrival inside $name"
    }
  }
  close $channel
}

# Rise arrival of each clock at register clock pins, for the top and each tile
proc report_register_latency {file} {
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    if {![regexp $::tile_pattern [get_full_name $pin] -> region]} {
      set region aed_top
    }
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    if {![llength $clocks]} {
      set clocks none
    }
    set group [list $region [join [lsort $clocks] ,]]
    if {![dict exists $groups $group]} {
      dict set groups $group [list 0 $early $early $late $late 0.0]
    }
    lassign [dict get $groups $group] count early_min early_max late_min late_max late_sum
    dict set groups $group [list [incr count] [expr {min($early_min, $early)}] \
      [expr {max($early_max, $early)}] [expr {min($late_min, $late)}] [expr {max($late_max, $late)}] \
      [expr {$late_sum + $late}]]
  }
  set channel [open $file w]
  puts $channel [format "%-10s %-6s %9s %17s %17s %9s" region clock registers "early ps min max" \
    "late ps min max" "late mean"]
  foreach group [lsort -dictionary -index 0 [lsort -index 1 [dict keys $groups]]] {
    lassign $group region clocks
    lassign [dict get $groups $group] count early_min early_max late_min late_max late_sum
    puts $channel [format "%-10s %-6s %9d %8.1f %8.1f %8.1f %8.1f %9.1f" $region $clocks $count \
      $early_min $early_max $late_min $late_max [expr {$late_sum / $count}]]
    figure register_latency_ps_${region}_$clocks [format "%.1f..%.1f" $early_min $late_max]
  }
  close $channel
}

if {[catch run_timing message]} {
  fail "timer stopped: [lindex [split $message \n] 0]"
}
finish
