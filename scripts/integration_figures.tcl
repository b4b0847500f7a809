# Clock figures of the routed top for the integration notes, one mode and corner a session
#
# The session reads the top as sign-off does: the kit's cells and the tile's Liberty view of the corner,
# the routed netlist and SPEF, and the project's SDC with the tree built and clocks propagated. It
# prints the transition and load at the clk pin, the mean clock arrival that the port budgets count
# from, and the clock arrival at the registers behind each group of ports and at the tiles' clock pins,
# all rising arrivals at the corner's nominal delays (latest of the rising edges).
# Every line it prints starts with step, figure, note, fail or done, so that the caller can treat any
# other line from the timer as a fault.

set mode_name $::env(FIGURES_MODE)
set corner $::env(FIGURES_CORNER)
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

proc ps {value} {
  return [format %.1f $value]
}

# The ASAP7 Liberty warns on every output-port timing group, as the platform notes.
suppress_msg 1212

# the clock pin of a register cell, or an empty string for a cell without one
proc clock_pin {cell} {
  set pins [get_pins -quiet -of_objects $cell -filter "direction == input"]
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Figures of the clock arrival at a list of register clock pins: the least, mean and largest rising
# arrival, and the largest distance from the clock's mean arrival at all of the top's registers.
proc arrival_figures {group pins reference} {
  set count [llength $pins]
  figure ${group}_registers $count
  if {$count == 0} {
    fail "$group: no register found"
    return
  }
  set arrivals {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double $value]} {
      fail "$group: no arrival at [get_full_name $pin]"
      return
    }
    lappend arrivals $value
  }
  set sum 0.0
  set spread 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
    set spread [expr {max($spread, abs($value - $reference))}]
  }
  figure ${group}_arrival_min_ps [ps [tcl::mathfunc::min {*}$arrivals]]
  figure ${group}_arrival_mean_ps [ps [expr {$sum / [llength $arrivals]}]]
  figure ${group}_arrival_max_ps [ps [tcl::mathfunc::max {*}$arrivals]]
  figure ${group}_spread_ps [ps $spread]
}

# register clock pins at the ends of the paths from or to a set of ports
proc port_registers {group ports side} {
  if {$side eq "from"} {
    set ends [find_timing_paths -from $ports -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
  } else {
    set ends [find_timing_paths -to $ports -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
  }
  set clock_pins {}
  set macros 0
  set gates 0
  foreach end $ends {
    set pin [get_property $end [expr {$side eq "from" ? "endpoint" : "startpoint"}]]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "aed_tile"} {
      incr macros
      continue
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
      incr gates
      continue
    }
    set clk [clock_pin $cell]
    if {$clk eq ""} {
      fail "$group: [get_full_name $pin] is on a cell without a register clock pin"
      continue
    }
    set seen([get_full_name $clk]) $clk
  }
  foreach name [lsort [array names seen]] {
    lappend clock_pins $seen($name)
  }
  figure ${group}_paths [llength $ends]
  figure ${group}_tile_pins $macros
  figure ${group}_clock_gate_enables $gates
  return $clock_pins
}

proc run_figures {} {
  global mode_name corner

  step "reading the $corner Liberty"
  uplevel #0 {source flow/common/platform.tcl}
  foreach liberty [concat [liberty_files $corner] [list $::env(FIGURES_TILE_LIBERTY)]] {
    if {![file readable $liberty]} {
      fail "missing Liberty file $liberty"
      return
    }
    read_liberty $liberty
  }

  step "reading the netlist and parasitics"
  read_verilog $::env(FIGURES_TOP_NETLIST)
  if {[catch {link_design -no_black_boxes aed_top} message]} {
    fail "link of aed_top failed: $message"
    return
  }
  read_spef $::env(FIGURES_TOP_SPEF)

  step "reading the constraints in mode $mode_name"
  set ::mode $mode_name
  set ::clock_tree_built 1
  # With test_mode and scan_en held at 1, OpenSTA passes no clock through a clock gate of the kit's Liberty
  # (its CLK to GCLK arc has the condition (ENA) + (!ENA * SE)), so in shift mode the registers behind the
  # gates (every AXI4-Lite register among them) would have no arrival. The controls are left free here,
  # as in the flow's shift-mode timing, so that every register is clocked.
  set ::free_test_controls [expr {$mode_name eq "shift"}]
  if {[catch {read_sdc $::env(FIGURES_SDC)} message]} {
    fail "constraints failed: $message"
    return
  }
  set_propagated_clock [all_clocks]

  # The figures are nominal delays at the corner: the SDC's 5% derates for on-chip variation are
  # taken out once the reference of the port budgets has been read with them.
  set clocks {clk}
  if {$mode_name eq "func"} {
    lappend clocks aclk
  }
  foreach clock $clocks {
    figure ${clock}_mean_arrival_derated_ps [ps [mean_clock_arrival $clock]]
  }
  unset_timing_derate

  # the clk pin: transition with the SDC's driving cell, and the load on it
  step "measuring the clk pin"
  set port [get_ports clk]
  figure clk_pin_slew_rise_ps [ps [get_property $port slew_max_rise]]
  figure clk_pin_slew_fall_ps [ps [get_property $port slew_max_fall]]
  sta::redirect_string_begin
  report_net -digits 3 clk
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $text -> cap_low cap_high]} {
    fail "no total capacitance in report_net of clk"
  } else {
    figure clk_pin_load_ff $cap_high
  }

  # the mean arrival at the top's registers, which the port budgets count from
  step "measuring the clock arrival"
  foreach clock $clocks {
    set mean($clock) [mean_clock_arrival $clock]
    figure ${clock}_mean_arrival_ps [ps $mean($clock)]
  }
  # the register that the SDC chose as the budgets' reference, nearest the mean
  set references 0
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock reference
    figure ${clock}_reference_arrival_ps [ps [get_property [get_pins $reference] arrival_max_rise]]
    note "port budgets of $clock count from $reference"
    incr references
  }
  if {$references != [llength $clocks]} {
    fail "the constraints chose $references reference pins for [llength $clocks] clocks"
  }
  set axi_clock [expr {$mode_name eq "func" ? "aclk" : "clk"}]

  # the registers behind each group of ports
  set groups [list \
    syndrome_inputs [get_ports {syn_*}] from clk \
    correction_outputs [get_ports {cor_* axi_phase}] to clk \
    axi_inputs [get_ports -filter "direction == input" s_axi_*] from $axi_clock \
    axi_outputs [get_ports -filter "direction == output" s_axi_*] to $axi_clock]
  foreach {group ports side clock} $groups {
    step "timing the $group"
    set pins [port_registers $group $ports $side]
    arrival_figures $group $pins $mean($clock)
  }

  # the tiles' clock pins
  step "measuring the tiles' clock pins"
  arrival_figures tile_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == aed_tile" *] \
    -filter "name == clk"] $mean(clk)

  # every register of the top on each clock
  foreach clock $clocks {
    set pins [all_registers -clock $clock -clock_pins]
    arrival_figures all_${clock}_registers $pins $mean($clock)
  }
}

run_figures
puts "done $::failures"
exit
