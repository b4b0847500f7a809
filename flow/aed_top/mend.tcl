# Mend of the routed top: the violations that the timing ECO leaves and cannot repair
#
# Reads the timing ECO's database (6_2_eco) and writes 6_3_mend, which the finishing stage takes.
# Two rules, each applied only where the extracted wires of 6_2_eco break a limit of sign-off's:
#
# - Slew. A net with a load pin over the slew limit at any corner, whose driver the ECO could not
#   size up (a tile's output, or a buffer at its strongest), gets a buffer (mend_buffer) for its
#   far loads: those farther from the driver than half the farthest load. The buffer stands halfway
#   between the driver and the far loads' centre, so that it splits the long wire's resistance.
#   Run G024's top left the tiles' outputs to the lane selector, 84 um on M2 and M3 from u_tile_1
#   (6.2 kOhm, 43 fF), at 0.473 ns against 0.32 at SS, and the scan enable of twenty counter flops,
#   80 um across from a BUFx16f, at 0.326 ns (run P034).
# - Port skew. Sign-off holds every register on a port path within 5% of the period of the mean
#   clock arrival of all the clock's registers. A leaf-span buffer of the tree (clock_leaf_*, added
#   by flow/aed_top/cts.tcl as delay_buffer) that clocks a port register later than that limit less
#   mend_skew_margin is sized up to the tree's root buffer. In G024 one such BUFx4 drove six leaf
#   buffers: the twelve cor_tag and cor_bits registers behind it read 56.7 ps after the mean at SS
#   against 47.15 ps (run P034), and a lockup latch behind it missed hold by 2.7 ps at FF in flat
#   timing (run F011).
#
# MEND_STEP=extract extracts 6_2_eco's wires into a SPEF in a session of its own, since extraction
# rewrites the wires it reads (see flow/common/eco.tcl); MEND_STEP=mend applies the rules, places
# and routes the changed nets and writes 6_3_mend.odb, or copies 6_2_eco when no rule applies;
# MEND_STEP=report extracts 6_3_mend and writes the figures after the mend.

source [file join [file dirname [file dirname [file normalize [info script]]]] common setup.tcl]
source $flow_dir/$design/closure_settings.tcl

set source_stage 6_2_eco
set target_stage 6_3_mend
set step $::env(MEND_STEP)
set corners {ss tt ff}
set spef $build_dir/${target_stage}_source.spef
set report_file $report_dir/$target_stage.rpt
set mend_buffer BUFx6f_ASAP7_75t_L
set mend_skew_margin 10.0
set slew_limit_ps 320.0
# Extraction here and in sign-off differ by some ps: G024's _11286_/A2 read 330.5 ps in sign-off and
# under the limit here. The slew rule therefore holds the nets to the limit less this fraction.
set mend_slew_margin 0.1
set port_skew_fraction 0.05

proc extract_to {file} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $file
}

if {$step eq "extract"} {
  read_db $build_dir/$source_stage.odb
  extract_to $spef
  puts "mend: wrote $spef from $source_stage.odb, database left unwritten"
  exit
}
if {$step ni {mend report}} {
  error "mend: MEND_STEP must be extract, mend or report, not '$step'"
}

read_db $build_dir/[expr {$step eq "mend" ? $source_stage : $target_stage}].odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_timing_views $corners
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
if {$step eq "mend"} {
  if {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/$source_stage.odb]} {
    error "mend: $spef is missing or older than $source_stage.odb; run MEND_STEP=extract first"
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
read_constraints func 1
set_max_transition [expr {$slew_limit_ps * (1 - $mend_slew_margin)}] [current_design]

# load pins over the slew limit at any corner, as report_check_types lists them
proc slew_pins {} {
  set pins {}
  if {[sta::max_slew_violation_count] == 0} {
    return $pins
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      if {$name ni $pins} {
        lappend pins $name
      }
    }
  }
  if {[llength $pins] == 0} {
    error "mend: [sta::max_slew_violation_count] slew violations counted and none read from the report"
  }
  return $pins
}

# Registers on port paths, as sign-off counts them: the start points of the outputs' paths and the
# end points of the inputs', the clock and the resets aside
proc port_register_clock_pins {} {
  set registers {}
  foreach port [get_ports -filter "direction == output"] {
    foreach inst [get_fanin -to $port -startpoints_only -only_cells -flat] {
      dict set registers [get_full_name $inst] 1
    }
  }
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {clk rst_n axi_rst_n}} continue
    foreach inst [get_fanout -from $port -endpoints_only -only_cells -flat] {
      dict set registers [get_full_name $inst] 1
    }
  }
  set pins {}
  foreach name [dict keys $registers] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin ne "" && [clock_of $pin] eq "clk"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc clock_of {pin} {
  set names [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  return [expr {[llength $names] == 1 ? [lindex $names 0] : ""}]
}

# A pin's latest arrival over the loaded corners, the slow corner's: this OpenSTA has no arrival of a
# pin at a chosen corner, and the clock arrivals spread most there.
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Port registers later than the mean clock arrival of the clock's registers by more than LIMIT ps,
# at the slow corner, as pin, arrival less mean
proc late_port_registers {port_pins limit} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[clock_of $pin] ne "clk"} continue
    set total [expr {$total + [arrival $pin]}]
    incr count
  }
  set mean [expr {$total / $count}]
  set late {}
  set worst 0.0
  foreach pin $port_pins {
    set offset [expr {[arrival $pin] - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    if {$offset > $limit} {
      lappend late [list $pin $offset]
    }
  }
  return [list $late $mean $worst]
}

set period_ps [get_property [get_clocks clk] period]
set skew_limit [expr {$port_skew_fraction * $period_ps}]
set port_pins [port_register_clock_pins]

proc figures {title} {
  global corners port_pins skew_limit
  set lines [list $title]
  lappend lines [format "pins over the slew limit less %.0f%% (%.0f ps) %d: %s" [expr {100 * $::mend_slew_margin}] \
    [expr {$::slew_limit_ps * (1 - $::mend_slew_margin)}] [sta::max_slew_violation_count] [slew_pins]]
  lassign [late_port_registers $port_pins $skew_limit] late mean worst
  lappend lines [format "slow corner: port registers %d, mean clock arrival of clk %.1f ps, largest offset\
    %.1f ps, %d later than %.2f ps" [llength $port_pins] $mean $worst [llength $late] $skew_limit]
  return $lines
}

if {$step eq "report"} {
  extract_to $build_dir/${target_stage}_result.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/${target_stage}_result.spef
  }
  set lines [figures "after the mend, extracted from $target_stage"]
  set channel [open $report_file a]
  puts $channel [join [concat {""} $lines] "\n"]
  close $channel
  puts [join $lines "\n"]
  exit
}

set report [list "mend of $design, written by flow/aed_top/mend.tcl" ""]
lappend report {*}[figures "before, extracted from $source_stage"]
puts [join $report "\n"]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] \
    {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
}

# The global router follows the edits from here on (see flow/common/eco.tcl).
global_route -start_incremental

# port skew: size up the leaf-span buffers behind late port registers
set resized {}
set root_master [[ord::get_db] findMaster $clock_root_buffer]
lassign [late_port_registers $port_pins [expr {$skew_limit - $mend_skew_margin}]] late
foreach entry $late {
  lassign $entry pin offset
  # walk up the clock path: the leaf buffer, then what drives it
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  for {set level 0} {$level < 3} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match clock_leaf_* [$driver getName]]} {
      if {[[$driver getMaster] getName] ne $clock_root_buffer} {
        puts "mend: [get_full_name $pin] [format %.1f $offset] ps after the mean:\
          [$driver getName] [[$driver getMaster] getName] -> $clock_root_buffer"
        lappend report "port skew: [get_full_name $pin] [format %.1f $offset] ps after the mean,\
          [$driver getName] [[$driver getMaster] getName] sized up to $clock_root_buffer"
        $driver swapMaster $root_master
        lappend resized [$driver getName]
      }
      break
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} break
  }
}

# slew: buffer the far loads of nets whose driver cannot be sized up
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
# The nets are listed before any buffer goes in, since a buffer takes some of a net's pins onto a
# net of its own.
set slew_nets {}
foreach pin_name [slew_pins] {
  set net [get_nets -of_objects [get_pins $pin_name]]
  if {![dict exists $slew_nets [get_full_name $net]]} {
    dict set slew_nets [get_full_name $net] [list $pin_name [sta::sta_to_db_net $net]]
  }
}
set buffer_count 0
dict for {net_name entry} $slew_nets {
  lassign $entry pin_name db_net
  set driver ""
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength [$db_net getBTerms]] > 0} {
    error "mend: $pin_name is over the slew limit on $net_name, which has no cell driver or has a port"
  }
  set master [[$driver getInst] getMaster]
  if {![$master isBlock] && [$master getName] ni {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}} {
    puts "mend: $pin_name is within the margin of the slew limit on $net_name, whose driver\
      [[$driver getInst] getName] ([$master getName]) is left to the timing ECO's sizing"
    lappend report "slew: $pin_name on $net_name left as it is: its driver [$master getName] can be sized up"
    continue
  }
  lassign [iterm_xy $driver] driver_x driver_y
  set farthest 0.0
  foreach iterm $loads {
    lassign [iterm_xy $iterm] x y
    set farthest [expr {max($farthest, hypot($x - $driver_x, $y - $driver_y))}]
  }
  set far {}
  set total_x 0.0
  set total_y 0.0
  foreach iterm $loads {
    lassign [iterm_xy $iterm] x y
    if {hypot($x - $driver_x, $y - $driver_y) >= $farthest / 2} {
      lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set total_x [expr {$total_x + $x}]
      set total_y [expr {$total_y + $y}]
    }
  }
  set location [list [expr {($driver_x + $total_x / [llength $far]) / 2.0 / $dbu}] \
    [expr {($driver_y + $total_y / [llength $far]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell $mend_buffer -load_pins $far -location $location \
    -buffer_name mend_slew_$buffer_count -net_name mend_slew_$buffer_count
  puts "mend: $pin_name over the slew limit less the margin: mend_slew_$buffer_count at [lmap v $location {format %.1f $v}]\
    drives [llength $far] of the [llength $loads] loads of $net_name"
  lappend report "slew: $pin_name on $net_name ([$master getName] driver), mend_slew_$buffer_count at\
    [lmap v $location {format %.1f $v}] um drives [llength $far] of [llength $loads] loads"
  incr buffer_count
}

if {[llength $resized] == 0 && $buffer_count == 0} {
  file copy -force $build_dir/$source_stage.odb $build_dir/$target_stage.odb
  file mtime $build_dir/$target_stage.odb [clock seconds]
  lappend report "" "no rule applies: $target_stage.odb is $source_stage.odb as it was"
  set channel [open $report_file w]
  puts $channel [join $report "\n"]
  close $channel
  puts [join $report "\n"]
  exit
}

# legalize the new and resized cells around the others, which stay where they are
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
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    dict set changed $name 1
  }
}
# Only new and resized cells can have moved: they are checked against every other cell, since
# check_placement fails its padding check at the tiles of the routed top (see flow/common/eco.tcl).
foreach name [dict keys $changed] {
  set box [[$block findInst $name] getBBox]
  foreach other [$block getInsts] {
    if {[$other getName] eq $name} continue
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      error "mend: $name overlaps [$other getName] after legalization"
    }
  }
}

# free the wires of every net that gained, lost or moved a pin, and route them
set freed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach pin $pins {
    if {[dict exists $changed [file dirname $pin]]} {
      set touched 1
    }
  }
  if {!$touched} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend freed $name
}
puts "mend: [dict size $changed] cells new or resized, [llength $freed] nets to route: $freed"

# A net's wire as its raw data, to tell which other nets the router changed: it keeps every other
# wire and rips one up only where its markers need it.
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
set wires_before {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getName] ni $freed} {
    dict set wires_before [$net getName] [net_wire_text $net]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/${target_stage}_congestion.rpt
set route_start [clock seconds]
detailed_route -output_drc $report_dir/${target_stage}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set route_time [expr {[clock seconds] - $route_start}]
set violations [drt::detailed_route_num_drvs]
set rerouted {}
dict for {name text} $wires_before {
  if {[net_wire_text [$block findNet $name]] ne $text} {
    lappend rerouted $name
  }
}
set channel [open $report_dir/${target_stage}_nets.txt w]
puts $channel "# nets routed again by flow/aed_top/mend.tcl, freed ones first"
puts $channel [join [concat $freed $rerouted] "\n"]
close $channel
lappend report "" \
  "cells new or resized   [dict size $changed]" \
  "nets routed again      [llength $freed]: [join $freed {, }]" \
  "other nets rerouted    [llength $rerouted]" \
  "router violations      $violations" \
  "route time s           $route_time"
set channel [open $report_file w]
puts $channel [join $report "\n"]
close $channel
puts [join $report "\n"]
if {$violations > 0} {
  error "mend: the router left $violations violations, see ${target_stage}_drc.rpt"
}
if {![design_is_routed]} {
  error "mend: nets are left unrouted"
}
save_stage $target_stage
