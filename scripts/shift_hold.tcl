# Shift-mode hold of one level at one corner with every register clocked
#
# The project's SDC holds test_mode and scan_en at 1 in shift mode. The kit's Liberty gives each clock
# gate's CLK to GCLK arc the condition (ENA) + (!ENA * SE), and OpenSTA, reading it, then passes no clock
# through a gate, so a session such as flat timing's shift sessions leaves every register behind a gate
# without a clock, and its scan input without a hold check. Sign-off reads Liberty without that condition
# and is not affected. This session times the same routed database with the clocks passing the
# gates: at the top in shift mode with the test controls free (the SDC's free_test_controls, as the
# flow's shift-mode timing does), and at the tile in flow mode, whose SDC has no such switch and leaves
# both controls free. Hold does not depend on the period, so the hold checks on the scan inputs are
# those of shift mode. Every line it prints starts with step, figure, note, fail or done.

set level $::env(SHIFT_LEVEL)
set corner $::env(SHIFT_CORNER)
set failures 0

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

suppress_msg 1212

# count the register clock pins with and without an arrival
proc clocked_registers {} {
  set clocked 0
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > -1e20} {
      incr clocked
    } else {
      incr unclocked
    }
  }
  return [list $clocked $unclocked]
}

proc run_check {} {
  global level corner

  step "reading the $corner Liberty"
  uplevel #0 {source flow/common/platform.tcl}
  set libraries [liberty_files $corner]
  if {$level eq "aed_top"} {
    lappend libraries $::env(SHIFT_TILE_LIBERTY)
  }
  foreach liberty $libraries {
    if {![file readable $liberty]} {
      fail "missing Liberty file $liberty"
      return
    }
    read_liberty $liberty
  }
  step "reading the netlist and parasitics"
  read_verilog $::env(SHIFT_NETLIST)
  if {[catch {link_design -no_black_boxes $level} message]} {
    fail "link of $level failed: $message"
    return
  }
  read_spef $::env(SHIFT_SPEF)
  set ::clock_tree_built 1

  if {$::env(SHIFT_CONTROLS) eq "held"} {
    # as flat timing reads it: count the registers left without a clock
    step "reading the constraints in shift mode, test controls held"
    set ::mode shift
    set ::free_test_controls 0
    if {[catch {read_sdc $::env(SHIFT_SDC)} message]} {
      fail "constraints failed: $message"
      return
    }
    set_propagated_clock [all_clocks]
    lassign [clocked_registers] clocked unclocked
    figure clocked_registers $clocked
    figure unclocked_registers $unclocked
    return
  }

  # with the clocks passing the gates
  set ::mode [expr {$level eq "aed_top" ? "shift" : "flow"}]
  set ::free_test_controls 1
  step "reading the constraints in $::mode mode, test controls free"
  if {[catch {read_sdc $::env(SHIFT_SDC)} message]} {
    fail "constraints failed: $message"
    return
  }
  set_propagated_clock [all_clocks]
  figure timed_mode $::mode
  lassign [clocked_registers] clocked unclocked
  figure clocked_registers $clocked
  figure unclocked_registers $unclocked
  if {$unclocked > 0} {
    fail "$unclocked registers have no clock with the test controls free"
  }

  # hold on every scan input, and on the whole level
  step "timing hold"
  set timed 0
  set untimed 0
  set failing 0
  set worst ""
  set worst_pin ""
  foreach pin [get_pins -hierarchical */SI] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack > 1e20} {
      incr untimed
      continue
    }
    incr timed
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  figure scan_inputs_timed $timed
  figure scan_inputs_untimed $untimed
  figure scan_inputs_failing $failing
  if {$timed == 0} {
    fail "no scan input was timed"
    return
  }
  figure scan_input_hold_wns_ps [format %.1f $worst]
  note "worst scan input $worst_pin"
  if {$untimed > 0} {
    fail "$untimed scan inputs have no hold check"
  }
  if {$failing > 0} {
    fail "$failing scan inputs fail hold, worst [format %.1f $worst] ps at $worst_pin"
  }
  set hold [sta::worst_slack_cmd min]
  figure hold_wns_ps [ps $hold]
  figure hold_failing_endpoints [sta::endpoint_violation_count min]
  if {[sta::endpoint_violation_count min] > 0} {
    fail "[sta::endpoint_violation_count min] endpoints fail hold, worst [ps $hold] ps"
  }
  report_checks -path_delay min -through [get_pins $worst_pin] -format full_clock_expanded -digits 1 \
    > $::env(SHIFT_REPORT)
}

run_check
puts "done $::failures"
exit
