# Floorplan and scan check

set design $::env(DESIGN)
set database $::env(DATABASE)
set failures 0

proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures design
  if {$failures > 0} {
    puts "check_floorplan $design: $failures failed"
    exit 1
  }
  puts "check_floorplan $design: all passed"
  exit 0
}

proc setting {name} {
  if {![info exists ::$name]} {
    check settings 0 "$name is not set"
    return ""
  }
  return [set ::$name]
}

# the specification's targets, by level
set targets [dict create \
  aed_tile {utilization_target 0.62 top_layer M5 top_supply_layer M6 pin_edge north scan_chains 6} \
  aed_top {top_layer M7 top_supply_layer M9 lower_orientation R0 upper_orientation MX \
    channel_limit 10.0 tile_columns 6 scan_chains 12}]
if {![dict exists $targets $design]} {
  check design 0 "no targets for $design"
  finish
}
set target [dict get $targets $design]

# settings against the specification
puts "checking settings $::env(SETTINGS)"
source $::env(SETTINGS)
set top_layer [lindex [setting signal_layers] end]
check layers [expr {$top_layer eq [dict get $target top_layer]}] \
  "signal routing up to $top_layer, the specification's limit is [dict get $target top_layer]"
check layers [expr {[setting top_supply_layer] eq [dict get $target top_supply_layer]}] \
  "supply up to [setting top_supply_layer], the specification's limit is [dict get $target top_supply_layer]"
check scan [expr {[setting scan_chains] == [dict get $target scan_chains]}] \
  "[setting scan_chains] chains in the settings, [dict get $target scan_chains] planned"
if {$design eq "aed_tile"} {
  check utilization [expr {[setting utilization_target] == [dict get $target utilization_target]}] \
    "target [setting utilization_target] in the settings, the specification's is [dict get $target utilization_target]"
  check pins [expr {[setting pin_edge] eq [dict get $target pin_edge]}] \
    "pins on the [setting pin_edge] edge, the spine edge is [dict get $target pin_edge]"
} else {
  foreach key {lower_orientation upper_orientation} {
    check orientation [expr {[setting $key] eq [dict get $target $key]}] \
      "$key [setting $key], the floorplan needs [dict get $target $key]"
  }
  check channels [expr {[setting channel_limit] <= [dict get $target channel_limit]}] \
    "channel limit [setting channel_limit] um, the specification's is [dict get $target channel_limit] um"
  check columns [expr {[setting tile_columns] == [dict get $target tile_columns]}] \
    "[setting tile_columns] columns of tiles"
}

# the placed design against the settings
if {$database eq "" || ![file exists $database]} {
  check database 0 "no placed database '$database'"
  finish
}
puts "checking $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# every instance placed
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIXED FIRM LOCKED}} {
    incr unplaced
  }
}
check placement [expr {$unplaced == 0}] "$unplaced instances unplaced"

# register and scan lists
proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [regexp {^(ICG|D[HL]Lx)} [$master getName]] || [$master isBlock]} continue
  if {[string match SDFH* [$master getName]]} {
    lappend scan_flops $inst
  } elseif {![matches_any $scan_exclude [$inst getName]]} {
    lappend plain_flops $inst
  }
}
check scan [expr {[llength $plain_flops] == 0}] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] flops outside scan and not excluded"

# Follow a net through buffers and inverters to the pins it reaches.
proc reached_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[reached_pins [$output getNet]]
        }
      }
    } else {
      lappend pins [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list bterm $bterm]
  }
  return $pins
}

# scan enable reaches every scan flop
set enabled 0
foreach entry [reached_pins [[$block findBTerm $scan_enable_port] getNet]] {
  lassign $entry kind pin
  if {$kind eq "iterm" && [[$pin getMTerm] getName] eq "SE" \
    && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
    incr enabled
  }
}
check scan [expr {$enabled == [llength $scan_flops]}] \
  "$scan_enable_port reaches $enabled of [llength $scan_flops] scan enables"

# Scan stages that a net reaches: flops by SI, latches by D, macro scan inputs and scan outputs, and
# the excluded flops
proc scan_stages {net} {
  global scan_in_port scan_out_port scan_exclude
  set stages {}
  foreach entry [reached_pins $net] {
    lassign $entry kind pin
    if {$kind eq "bterm"} {
      if {[regexp "^$scan_out_port\\\[\\d+\\\]\$" [$pin getName]]} {
        lappend stages [list port [$pin getName]]
      }
      continue
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    set pin_name [[$pin getMTerm] getName]
    if {[$master isBlock]} {
      if {[regexp "^$scan_in_port\\\[(\\d+)\\\]\$" $pin_name -> bit]} {
        lappend stages [list macro $inst $bit]
      }
    } elseif {[$master isSequential] && [matches_any $scan_exclude [$inst getName]]} {
      lappend stages [list excluded $inst]
    } elseif {$pin_name eq "SI" && [string match SDFH* [$master getName]]} {
      lappend stages [list flop $inst]
    } elseif {$pin_name eq "D" && [regexp {^D[HL]Lx} [$master getName]]} {
      lappend stages [list latch $inst]
    }
  }
  return $stages
}

# Port that drives a clock pin through buffers, inverters and clock gates, with the count of each
proc clock_source {iterm} {
  set counts {buffers 0 inverters 0 gates 0}
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] {*}$counts]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    set input ""
    if {[string match ICG* $master]} {
      set input [$driver findITerm CLK]
      dict incr counts gates
    } elseif {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master]} {
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          set input $candidate
        }
      }
      dict incr counts [expr {[string match *INV* $master] ? "inverters" : "buffers"}]
    }
    if {$input eq ""} {
      return [list "[$driver getName] ($master)" {*}$counts]
    }
    set net [$input getNet]
  }
  return [list "no driver" {*}$counts]
}

# chain lengths of each macro from its own chain report
set macro_lengths [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || [dict exists $macro_lengths $master]} continue
  set report [file join [file dirname [file dirname $database]] $master reports scan_chains.rpt]
  dict set macro_lengths $master {}
  if {![file readable $report]} {
    puts "NOTE chains: no chain report of $master at $report, so its chains count as macro chains only"
    continue
  }
  puts "NOTE chains: chain lengths of $master from $report"
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+): (\d+) flops,} $line -> bit length]} {
      dict set macro_lengths $master $bit $length
    }
  }
  close $channel
}

# trace each chain from its scan input through flops, macro chains and latches to its scan output
set chained 0
set chain_of [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set length 0
  set macro_length 0
  set unknown_length 0
  set segments {}
  set latches {}
  set previous port
  set problem ""
  while 1 {
    set next {}
    set ends {}
    set excluded {}
    foreach stage [scan_stages $net] {
      switch [lindex $stage 0] {
        port {lappend ends [lindex $stage 1]}
        excluded {lappend excluded [[lindex $stage 1] getName]}
        default {lappend next $stage}
      }
    }
    if {[llength $next] == 0} {
      if {[llength $ends] == 0 && [llength $excluded] > 0} {
        set problem "ends on the synchronizer [lindex $excluded 0]"
      }
      break
    }
    if {[llength $next] + [llength $ends] > 1} {
      set problem "net [$net getName] forks to [expr {[llength $next] + [llength $ends]}] scan stages"
      break
    }
    lassign [lindex $next 0] kind inst bit
    set name [$inst getName]
    if {$kind eq "flop"} {
      if {[dict exists $chain_of $name]} {
        set problem "$name is on chain [dict get $chain_of $name] already"
        break
      }
      dict set chain_of $name $chain
      incr length
      set output [$inst findITerm QN]
    } elseif {$kind eq "macro"} {
      set master [[$inst getMaster] getName]
      lappend segments [list $name $bit]
      if {[dict exists $macro_lengths $master $bit]} {
        incr macro_length [dict get $macro_lengths $master $bit]
      } else {
        incr unknown_length
      }
      set output [$inst findITerm "$scan_out_port\[$bit\]"]
    } else {
      lappend latches [list $inst $previous]
      set output [$inst findITerm Q]
    }
    set previous $kind
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      set problem "$name has no net on its scan output"
      break
    }
    set net [$output getNet]
  }
  incr chained $length

  # end at the chain's own scan output
  set port "$scan_out_port\[$chain\]"
  set reached [expr {$problem eq "" && $port in $ends}]
  if {!$reached && $problem eq ""} {
    set problem [expr {[llength $ends] ? "ends at [lindex $ends 0]" : "reaches no scan output"}]
  }
  set stages "$length flops"
  if {[llength $segments] > 0} {
    set latch_count [expr {[llength $latches] == 1 ? "1 latch" : "[llength $latches] latches"}]
    set macro_flops [expr {$unknown_length ? "unknown length" : "$macro_length flops"}]
    set stages "$length own flops, [llength $segments] macro chains of $macro_flops and $latch_count"
  }
  check chains [expr {$reached && $length > 0}] \
    "chain $chain: $stages from $scan_in_port\[$chain\] [expr {$reached ? "to $port" : "that $problem"}]"

  # one tile, its chains in order, then a lockup latch on the clock
  if {$design eq "aed_top"} {
    set tile [format [setting scan_thread_instance] $chain]
    set planned {}
    foreach mterm [[[ord::get_db] findMaster $tile_master] getMTerms] {
      if {[regexp "^$scan_in_port\\\[(\\d+)\\\]\$" [$mterm getName] -> bit]} {
        lappend planned $bit
      }
    }
    set planned [lmap bit [lsort -integer $planned] {list $tile $bit}]
    check chains [expr {$segments eq $planned}] \
      "chain $chain: through [expr {[llength $segments] ? [join $segments ", "] : "no tile"}],\
      planned $tile chains 0 to [expr {[llength $planned] - 1}] in order"
    set lockup [lsearch -all -inline -index 1 $latches macro]
    set good [expr {[llength $lockup] == 1 && [llength $latches] == 1}]
    set detail "no lockup latch after the tile"
    if {[llength $lockup] > 0} {
      set latch [lindex $lockup 0 0]
      set master [[$latch getMaster] getName]
      set counts [lassign [clock_source [$latch findITerm CLK]] source]
      dict with counts {
        set good [expr {$good && $master eq [setting lockup_latch_cell] && $source eq $clock_port \
          && $inverters % 2 == 0}]
        set detail "[$latch getName] ($master) after the tile, CLK from $source through $buffers buffers,\
          $inverters inverters and $gates clock gates"
      }
    }
    if {[llength $latches] != [llength $lockup]} {
      append detail ", and [expr {[llength $latches] - [llength $lockup]}] other latches on the chain"
    }
    check lockup $good "chain $chain: $detail"
  }
}
check chains [expr {$chained == [llength $scan_flops]}] \
  "$chained of [llength $scan_flops] scan flops on the chains"

# pin layers within the routing limit
set tech [ord::get_db_tech]
set limit_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 4]"

# level checks
if {$design eq "aed_tile"} {

  # utilization against the target
  set area 0.0
  set outside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] \
      || [$box yMax] > [$core yMax]} {
      incr outside
    }
  }
  set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
  check utilization [expr {$utilization <= $utilization_target}] \
    "[format %.1f [expr {100 * $utilization}]]% of the core at this stage, target [expr {100 * $utilization_target}]% after routing"
  check keepout [expr {$outside == 0}] "$outside cells outside the core rows"

  # square outline
  check outline [expr {[$die dx] == [$die dy]}] "die [um [$die dx]] x [um [$die dy]] um"

  # pins on the spine edge, inputs west, outputs east, clock at the centre
  set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
      set good [expr {[$box yMax] == [$die yMax] && [$layer getName] in {M5 M3}}]
      if {$name eq $clock_port} {
        set good [expr {$good && abs($x - $centre) <= $dbu}]
      } elseif {[$bterm getIoType] eq "INPUT"} {
        set good [expr {$good && $x < $centre}]
      } else {
        set good [expr {$good && $x > $centre}]
      }
      if {!$good} {
        lappend misplaced $name
      }
    }
  }
  check pins [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off their place on the north edge [lrange $misplaced 0 4]"

} else {

  # tiles by lane: column from the west, lower row R0, upper row MX
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    regexp "^$tile_instance_pattern\$" [$inst getName] -> lane
    lappend tiles [list $inst $lane [[$inst getBBox] xMin]]
  }
  check tiles [expr {[llength $tiles] == 2 * $tile_columns}] "[llength $tiles] tiles"
  set columns [lsort -integer -unique [lmap tile $tiles {lindex $tile 2}]]
  set spine_bottom [$die yMax]
  set spine_top [$die yMin]
  foreach tile $tiles {
    lassign $tile inst lane x
    set box [$inst getBBox]
    set lower [expr {$lane % 2 == 0}]
    set expected [expr {$lower ? $lower_orientation : $upper_orientation}]
    check orientation [expr {[$inst getOrient] eq $expected}] \
      "[$inst getName] (lane $lane) is [$inst getOrient], the floorplan needs $expected"
    check columns [expr {[lsearch $columns $x] == $lane / 2}] \
      "[$inst getName] (lane $lane) in column [lsearch $columns $x], planned [expr {$lane / 2}]"
    if {$lower} {
      set spine_bottom [expr {min($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {max($spine_top, [$box yMin])}]
    }
  }
  foreach tile $tiles {
    lassign $tile inst lane
    set box [$inst getBBox]
    set good [expr {$lane % 2 == 0 ? [$box yMax] <= $spine_bottom : [$box yMin] >= $spine_top}]
    check rows [expr {$good}] "[$inst getName] (lane $lane) on its side of the spine"
  }

  # channels between the columns
  set widest 0
  set width [[[ord::get_db] findMaster $tile_master] getWidth]
  for {set i 1} {$i < [llength $columns]} {incr i} {
    set gap [expr {[lindex $columns $i] - [lindex $columns [expr {$i - 1}]] - $width}]
    set widest [expr {max($widest, $gap)}]
  }
  check channels [expr {$widest <= $channel_limit * $dbu && $widest >= 0}] \
    "widest channel [um $widest] um, limit $channel_limit um"

  # standard cells in the spine only
  set outside 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
      incr outside
    }
  }
  check keepout [expr {$outside == 0}] "$outside cells outside the spine"
  set spine_area [expr {double([$die dx]) * ($spine_top - $spine_bottom)}]
  puts "NOTE utilization: [format %.1f [expr {100 * $area / $spine_area}]]% of the spine\
    ([um [$die dx]] x [um [expr {$spine_top - $spine_bottom}]] um)"

  # ports at the spine's ends
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    regsub {\[\d+\]$} $name {} bus
    set west [matches_any $west_ports $bus]
    set east [matches_any $east_ports $bus]
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set inside [expr {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}]
      set good [expr {$inside && (($west && [$box xMin] == [$die xMin]) \
        || ($east && [$box xMax] == [$die xMax]))}]
      if {!$good} {
        lappend misplaced $name
      }
    }
  }
  check pins [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] ports off the spine's ends [lrange $misplaced 0 4]"
}

finish
