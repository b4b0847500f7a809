# Top clock tree

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/$design/closure_settings.tcl

# The tree builder loses the masters of its dummy loads when two corners are loaded (CTS-0118),
# so the tree is built at the slow corner alone and repaired at both corners in the next session.
read_db $build_dir/4_place.odb
read_timing_views {ss}
read_constraints
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place a buffer at a point in um, driven by a net, and return the net on its output.
proc add_buffer {name master_name x y input_net} {
  global db block dbu
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

proc centre_of {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# find the column taps between each pair of tiles
set clock_net [[$block findBTerm $clock_port] getNet]
set tile_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  regexp "^$tile_instance_pattern\$" [$inst getName] -> lane
  dict lappend tile_pins [expr {$lane / 2}] $iterm
}
set tap_x {}
set tap_y {}
for {set column 0} {$column < $tile_columns} {incr column} {
  lassign [centre_of [lindex [dict get $tile_pins $column] 0]] x0 y0
  lassign [centre_of [lindex [dict get $tile_pins $column] 1]] x1 y1
  lappend tap_x [expr {($x0 + $x1) / 2}]
  lappend tap_y [expr {($y0 + $y1) / 2}]
}
set spine_y [lindex $tap_y 0]

# free every sink of the port's net, the tiles' clock pins by column and the rest by nearest tap
set clock_gates {}
set column_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[[$inst getMaster] isBlock]} continue
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $iterm
    continue
  }
  set x [lindex [centre_of $iterm] 0]
  set nearest 0
  for {set column 1} {$column < $tile_columns} {incr column} {
    if {abs($x - [lindex $tap_x $column]) < abs($x - [lindex $tap_x $nearest])} {
      set nearest $column
    }
  }
  dict lappend column_sinks $nearest $iterm
}

# run the trunk from the clock port to the spine's centre
set trunk_start [expr {double([[[$block findBTerm $clock_port] getBBox] xMax]) / $dbu + $port_clearance}]
set centre_x [expr {double([[$block getDieArea] dx]) / $dbu / 2}]
set trunk_stages [expr {int(ceil(($centre_x - $trunk_start) / $trunk_stage_length)) + 1}]
set net $clock_net
set ndr_nets {}
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set x [expr {$trunk_start + ($centre_x - $trunk_start) * $stage / ($trunk_stages - 1)}]
  set net [add_buffer clock_trunk_$stage $clock_root_buffer $x $spine_y $net]
  lappend ndr_nets $net
}
set centre_net $net

# branch from the centre to each column tap with the same number of stages
set branch_buffers {}
set register_nets {}
for {set column 0} {$column < $tile_columns} {incr column} {
  set net $centre_net
  set buffers {}
  for {set stage 1} {$stage <= $branch_stages} {incr stage} {
    set x [expr {$centre_x + ([lindex $tap_x $column] - $centre_x) * $stage / $branch_stages}]
    set name clock_branch_${column}_$stage
    set net [add_buffer $name $clock_root_buffer $x $spine_y $net]
    lappend buffers [$block findInst $name]
    lappend ndr_nets $net
  }
  dict set branch_buffers $column $buffers
  foreach iterm [dict get $tile_pins $column] {
    $iterm connect $net
  }

  # The column's registers hang from their own root on the tap, so that their delay can be
  # set apart from the tiles'.
  set registers_net [add_buffer clock_registers_$column $clock_root_buffer [lindex $tap_x $column] \
    $spine_y $net]
  foreach iterm [dict get $column_sinks $column] {
    $iterm connect $registers_net
  }
  lappend register_nets [$registers_net getName]
}

# Clock gates take the tap nearest to them, ahead of the column's register root.
foreach iterm $clock_gates {
  set x [lindex [centre_of $iterm] 0]
  set nearest 0
  for {set column 1} {$column < $tile_columns} {incr column} {
    if {abs($x - [lindex $tap_x $column]) < abs($x - [lindex $tap_x $nearest])} {
      set nearest $column
    }
  }
  $iterm connect [[[$block findInst clock_branch_${nearest}_$branch_stages] findITerm Y] getNet]
}

# Double the spacing of the trunk and branches. Double width is left out, because the wide
# wires break the M2 to M5 rule that shapes be plain rectangles at every jog and via.
create_ndr -name clock_trunk -spacing *2
foreach net $ndr_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# build the column and gated trees
# The builder's own balancing of clock gates is left off, because it delays the aclk gate by
# several hundred ps. A gate inside a gated branch is kept out of its parent's tree and joined
# to the parent's output after, so that its branch can be balanced against its siblings.
set gated_nets {}
set inner_gates {}
foreach iterm $clock_gates {
  set output [[[$iterm getInst] findITerm GCLK] getNet]
  lappend gated_nets [$output getName]
  foreach load [$output getITerms] {
    if {[string match ICG* [[[$load getInst] getMaster] getName]] && [$load isInputSignal]} {
      lappend gated_nets [[[[$load getInst] findITerm GCLK] getNet] getName]
      lappend inner_gates $load $output
      $load disconnect
    }
  }
}
clock_tree_synthesis -clk_nets [concat $register_nets $gated_nets] -buf_list $clock_buffers \
  -root_buf $clock_root_buffer -sink_clustering_enable -no_insertion_delay
# The builder may clone a gate to share its loads (clone_N_<gate>). A clone of an inner gate is made
# while the gate's clock pin is off, so it comes without a clock (runs G013 and B001). It takes the
# same parent as the gate it was cloned from, and is fed as that gate is below.
set clone_count 0
foreach {iterm net} $inner_gates {
  set gate_name [[$iterm getInst] getName]
  foreach inst [$block getInsts] {
    if {[regexp "^clone_\\d+_(.*)\$" [$inst getName] -> cloned] && $cloned eq $gate_name
        && [[$inst findITerm CLK] getNet] eq "NULL"} {
      lappend inner_gates [$inst findITerm CLK] $net
      incr clone_count
      puts "inner gate $gate_name: clone [$inst getName] takes the same parent"
    }
  }
}
# An inner gate that stands farther than gate_feed_length from its parent is fed by a chain of clock
# buffers that starts at the parent's output, one buffer for each span of that length. Joined by a
# plain wire, the register file's gate stood 165 um from the aclk gate, an ICGx2, and its clock pin
# read 0.322 ns of slew at SS against the specification's 0.32 ns (run P022).
set feed_count 0
foreach {iterm net} $inner_gates {
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq ""} {
    error "inner clock gate [[$iterm getInst] getName]: its parent's net [$net getName] has no driver"
  }
  lassign [centre_of $driver] x0 y0
  lassign [centre_of $iterm] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {$distance > $gate_feed_length ? int(ceil($distance / $gate_feed_length)) : 0}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / $stages}]
    set y [expr {$y0 + ($y1 - $y0) * $stage / $stages}]
    set net [add_buffer clock_gate_feed_$feed_count $clock_root_buffer $x $y $net]
    incr feed_count
  }
  puts "inner gate [[$iterm getInst] getName]: [format %.1f $distance] um from its parent,\
    $stages feed buffers"
  $iterm connect $net
}
# Any other clock gate left without a clock stops the stage.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    error "clock gate [$inst getName] has no clock after the tree was built"
  }
}

# split long leaves
# The register file's flops spread along a third of the spine, and one leaf of its tree reached
# 115 um, which gave 73 ps of clock slew at the slow corner. The loads of such a leaf are cut into
# spans of the limit, and every span gets a buffer of its own. Run P015 gave the span beside the
# driver none: its four registers then shared the driver's net with the 81 um wire to a far span's
# buffer, and read 63.3 ps of clock slew at TT against 60. The builder's dummy loads (clkload*)
# stay on the driver, since they stand for its net's load.
estimate_parasitics -placement
set leaf_count 0
set moved_count 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver_x ""
  set loads {}
  set dummy_loads {}
  foreach iterm [$net getITerms] {
    lassign [centre_of $iterm] x y
    if {[$iterm isOutputSignal]} {
      set driver_x $x
      set driver [$iterm getInst]
    } elseif {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummy_loads [list $x $y $iterm]
    } else {
      lappend loads [list $x $y $iterm]
    }
  }
  set loads [lsort -real -index 0 $loads]
  if {$driver_x eq "" || [llength $loads] == 0} continue

  # A leaf buffer that the builder left far from its loads is moved to their centre.
  if {[lindex $loads end 0] - [lindex $loads 0 0] <= $leaf_span} {
    set load_centre [expr {([lindex $loads 0 0] + [lindex $loads end 0]) / 2}]
    if {abs($driver_x - $load_centre) > $leaf_span / 2} {
      set total_y 0.0
      foreach load $loads {
        set total_y [expr {$total_y + [lindex $load 1]}]
      }
      $driver setLocation [expr {round($load_centre * $dbu)}] \
        [expr {round($total_y / [llength $loads] * $dbu)}]
      incr moved_count
    }
    continue
  }
  set spans {}
  set span {}
  foreach load $loads {
    if {[llength $span] && [lindex $load 0] - [lindex $span 0 0] > $leaf_span} {
      lappend spans $span
      set span {}
    }
    lappend span $load
  }
  lappend spans $span
  foreach span $spans {
    if {[llength $spans] == 1} continue
    set pins {}
    set total_x 0.0
    set total_y 0.0
    foreach load $span {
      set iterm [lindex $load 2]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set total_x [expr {$total_x + [lindex $load 0]}]
      set total_y [expr {$total_y + [lindex $load 1]}]
    }
    set count [llength $span]
    insert_buffer -buffer_cell $delay_buffer -load_pins $pins \
      -location [list [expr {$total_x / $count}] [expr {$total_y / $count}]] \
      -buffer_name clock_leaf_$leaf_count -net_name clock_leaf_$leaf_count
    incr leaf_count
  }
}
puts "leaf buffers added: $leaf_count, moved: $moved_count"
detailed_placement

# Time the tree as it grows, with the clocks propagated.
proc update_clock_arrivals {} {
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
}

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc tap_arrival {column} {
  global tile_pins
  set latest 0.0
  foreach iterm [dict get $tile_pins $column] {
    set latest [expr {max($latest, [pin_arrival [[$iterm getInst] getName]/clk])}]
  }
  return $latest
}

# equalize the taps
# The branches to the outer columns are longer, so the buffers of the shorter branches are
# made weaker, one step at a time, until the tiles' clock pins lie within the tolerance. The
# first buffer of each branch keeps its size, because it loads the centre net that all share,
# and so does the tap, which drives the tiles.
set weaker {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L}
for {set step 0} {$step < 60} {incr step} {
  update_clock_arrivals
  set arrivals {}
  for {set column 0} {$column < $tile_columns} {incr column} {
    lappend arrivals [tap_arrival $column]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  puts "tap arrivals ps: [lmap time $arrivals {format %.1f $time}]"
  if {$latest - $earliest <= $tap_tolerance} break
  set column [lsearch -exact $arrivals $earliest]
  set changed 0
  foreach inst [lrange [dict get $branch_buffers $column] 1 end-1] {
    set index [lsearch -exact $weaker [[$inst getMaster] getName]]
    if {$index >= 0 && $index < [llength $weaker] - 1} {
      replace_cell [$inst getName] [lindex $weaker [expr {$index + 1}]]
      set changed 1
      break
    }
  }
  if {!$changed} break
}

# Walk up the clock path of a register, from its clock pin to the first pin that a tap or a delay
# buffer ahead of the tap drives, and return the pins passed.
proc clock_path {inst} {
  set path [list [$inst getName]/CLK]
  set iterm [$inst findITerm CLK]
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [regexp {^clock_(branch|delay)_} [$driver getName]]} {
      return $path
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    lappend path [$driver getName]/$input
  }
}

# Group the registers by a root pin: the last pin of the path, or the first pin below a gate that
# sits on a tap, whose own delay buffers are named clock_gate_delay.
set first_gates [lmap iterm $clock_gates {[$iterm getInst] getName}]
proc register_groups {level} {
  global block first_gates
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match ICG* $master]} continue
    set path [clock_path $inst]
    if {$level eq "tap"} {
      dict lappend groups [lindex $path end] [get_full_name $pin]
      continue
    }
    set gate ""
    foreach step $path {
      if {[file dirname $step] in $first_gates} {
        set gate [file dirname $step]
      }
    }
    for {set index 0} {$index < [llength $path] - 1} {incr index} {
      set above [file dirname [lindex $path [expr {$index + 1}]]]
      if {$above in $first_gates || [string match clock_gate_delay_* $above]} {
        dict lappend groups [lindex $path $index] [get_full_name $pin]
        dict set ::gate_of [lindex $path $index] $gate
        break
      }
    }
  }
  return $groups
}

proc group_means {groups} {
  set means {}
  dict for {root pins} $groups {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [pin_arrival $pin]}]
    }
    dict set means $root [expr {$total / [llength $pins]}]
  }
  return $means
}

# Insert a delay buffer ahead of a root pin.
set delay_count 0
proc delay_root {root prefix} {
  global block dbu delay_buffer delay_count
  lassign [[$block findInst [file dirname $root]] getLocation] x y
  set name ${prefix}_$delay_count
  insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $root] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name $name
  incr delay_count
}

# balance the branches below each gate
# The earlier branches of a gate get delay buffers until they are within half a buffer of its
# latest branch.
for {set round 0} {$round < 20} {incr round} {
  update_clock_arrivals
  set groups [register_groups gate]
  set means [group_means $groups]
  set inserted 0
  foreach gate $first_gates {
    set roots {}
    dict for {root mean} $means {
      if {[dict get $::gate_of $root] eq $gate} {
        lappend roots $root $mean
      }
    }
    if {[llength $roots] < 4} continue
    set latest [tcl::mathfunc::max {*}[dict values $roots]]
    dict for {root mean} $roots {
      if {$latest - $mean >= $delay_step / 2} {
        delay_root $root clock_gate_delay
        incr inserted
      }
    }
  }
  if {!$inserted} break
}

# read the tile's insertion delay from its slow view
set channel [open [macro_view $tile_master ss]]
set text [read $channel]
close $channel
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_insertion

# balance the registers against the tiles
# Each group on a tap gets delay buffers ahead of its root until its mean arrival is within
# half a buffer of the tiles' internal arrival.
update_clock_arrivals
set tile_arrival 0.0
for {set column 0} {$column < $tile_columns} {incr column} {
  set tile_arrival [expr {max($tile_arrival, [tap_arrival $column])}]
}
set target [expr {$tile_arrival + $tile_insertion}]
puts "tile clock pins ps [format %.1f $tile_arrival], insertion [format %.1f $tile_insertion],\
  register target [format %.1f $target]"
for {set round 0} {$round < 40} {incr round} {
  set inserted 0
  dict for {root mean} [group_means [register_groups tap]] {
    if {$target - $mean >= $delay_step / 2} {
      delay_root $root clock_delay
      incr inserted
    }
  }
  if {!$inserted} break
  update_clock_arrivals
}
set groups [register_groups tap]
dict for {root mean} [group_means $groups] {
  puts "register group $root: [llength [dict get $groups $root]] registers, mean [format %.1f $mean] ps"
}
set groups [register_groups gate]
dict for {root mean} [group_means $groups] {
  puts "gated branch $root: [llength [dict get $groups $root]] registers, mean [format %.1f $mean] ps"
}
puts "clock delay buffers: $delay_count"

# balance the gated branches again on global routes
# The branches below a gate are balanced above on estimated wires. Clock wires of some length come out
# slower on global routes than in that estimate: the feed chain of the register file's gate (three
# 55 um wires) took 112.6 ps on global routes against 88.9 ps estimated (run G019), and the aclk
# gate's other branch, whose registers capture s_axi_rdata, then came 29 ps before the register
# file's, which cost the AXI read paths as much setup. So the tree is routed globally once, and each
# branch of a gate that comes before the gate's latest branch by half a delay buffer or more gets
# as many delay buffers as the difference holds, rounded. The routes are then cleared, so that the
# stages after the tree start without them.
detailed_placement
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
global_route -allow_congestion
estimate_parasitics -global_routing
set_propagated_clock [all_clocks]
set groups [register_groups gate]
set means [group_means $groups]
foreach gate $first_gates {
  set roots {}
  dict for {root mean} $means {
    if {[dict get $::gate_of $root] eq $gate} {
      lappend roots $root $mean
    }
  }
  if {[llength $roots] < 4} continue
  set latest [tcl::mathfunc::max {*}[dict values $roots]]
  dict for {root mean} $roots {
    set count [expr {int(floor(($latest - $mean) / $delay_step + 0.5))}]
    puts "gated branch $root on global routes: [llength [dict get $groups $root]] registers,\
      mean [format %.1f $mean] ps, [format %.1f [expr {$latest - $mean}]] ps before the latest,\
      $count delay buffers"
    for {set index 0} {$index < $count} {incr index} {
      delay_root $root clock_gate_delay
    }
  }
}
foreach net [$block getNets] {
  $net clearGuides
}
puts "clock delay buffers with those on global routes: $delay_count"

# legalize
detailed_placement
check_placement -verbose

load_parasitics placement
read_constraints flow 1
report_cts -out_file $report_dir/5_1_clock_tree_cts.rpt
report_corners 5_1_clock_tree
save_stage 5_1_clock_tree
