# Lane enable ECO

source [file join [file dirname [info script]] .. .. flow common setup.tcl]
source $flow_dir/$design/closure_settings.tcl

set start_database $::env(START)
set start_time [clock seconds]
read_db $start_database
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [list "lane enable ECO of $design, written by eco/lane_enable/eco.tcl" "start $start_database" ""]

# Objects found by query

# Find exactly one instance by name pattern.
proc find_inst {pattern} {
  if {![regexp {[*?\[]} $pattern]} {
    set inst [[ord::get_db_block] findInst $pattern]
    if {$inst eq "NULL"} {
      error "lane enable ECO: no instance $pattern"
    }
    return $inst
  }
  set found [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match $pattern [$inst getName]] ? $inst : [continue]}
  }]
  if {[llength $found] != 1} {
    error "lane enable ECO: [llength $found] instances match $pattern, one expected"
  }
  return [lindex $found 0]
}

# Find a register by its RTL name, whatever the flop's type suffix.
# The database spells a bit select with escaped brackets (prior\[0\]$_SDFFE_PN0P_).
proc find_register {name} {
  if {![info exists ::registers]} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isSequential]} continue
      if {[regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {} base]} {
        dict lappend ::registers $base $inst
      }
    }
  }
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "lane enable ECO: no single register $name"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "lane enable ECO: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "lane enable ECO: no port $name"
  }
  return [$bterm getNet]
}

# Edits
# Every net that gains or loses a pin is noted, so that only those are routed again.
set touched_nets {}
set new_insts {}

proc touch {net} {
  dict set ::touched_nets [$net getName] 1
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "lane enable ECO: net $name exists already"
  }
  touch $net
  return $net
}

# Create a cell, connect its pins (pin net ...) and return its output net.
proc add_cell {master_name name connections {output Y}} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "lane enable ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "lane enable ECO: instance $name exists already"
  }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "lane enable ECO: $master_name has no pin $pin"
    }
    $iterm connect $net
    touch $net
  }
  lappend ::new_insts $inst
  if {$output eq ""} {
    return $inst
  }
  set net [new_net ${name}_$output]
  [$inst findITerm $output] connect $net
  return $net
}

# Move a pin to another net.
proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Put a cell in front of a register's D pin: the cell takes the old D net on the named pin.
proc patch_data {register master_name name old_pin connections} {
  set iterm [$register findITerm D]
  set old_net [$iterm getNet]
  set new [add_cell $master_name $name [concat $old_pin [list $old_net] $connections]]
  move_pin $iterm $new
  return $new
}

# The registers' outputs
# The kit's flops drive QN only, so a register's value is QN through an inverter.
proc register_inverse {name} {
  return [pin_net [find_register $name] QN]
}

# Remove the fillers
# The new cells take the place of fillers, which the finishing stage puts back around them.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
lappend report "fillers removed             $fillers"

# note the start cells and each net's pins
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}

# Start the incremental global route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
global_route -start_incremental

# Resets and AXI4-Lite handshakes
set core_reset [register_inverse u_clock_reset.core_reset_n]
set write_ready_inverse [register_inverse s_axi_awready]
set read_ready_inverse [register_inverse s_axi_arready]
set write_ready [add_cell INVx1_ASAP7_75t_L eco_lane_write_ready [list A $write_ready_inverse]]
set read_ready [add_cell INVx1_ASAP7_75t_L eco_lane_read_ready [list A $read_ready_inverse]]

# decode the write and the read of LANE_ENABLE (0xAC, address bits 7 to 2 at 101011)
set write_clear [add_cell NOR2x1_ASAP7_75t_L eco_lane_write_word_clear [list A [port_net {s_axi_awaddr[4]}] \
  B [port_net {s_axi_awaddr[6]}]]]
set write_handshake [add_cell AND5x1_ASAP7_75t_L eco_lane_write_handshake [list A $write_ready \
  B [port_net s_axi_awvalid] C [port_net s_axi_wvalid] D [port_net {s_axi_awaddr[2]}] \
  E [port_net {s_axi_awaddr[3]}]]]
set write_select [add_cell AND4x1_ASAP7_75t_L eco_lane_write_select [list A $write_handshake \
  B [port_net {s_axi_awaddr[5]}] C [port_net {s_axi_awaddr[7]}] D $write_clear]]
set read_clear [add_cell NOR2x1_ASAP7_75t_L eco_lane_read_word_clear [list A [port_net {s_axi_araddr[4]}] \
  B [port_net {s_axi_araddr[6]}]]]
set read_handshake [add_cell AND5x1_ASAP7_75t_L eco_lane_read_handshake [list A $read_ready \
  B [port_net s_axi_arvalid] C [port_net {s_axi_araddr[2]}] D [port_net {s_axi_araddr[3]}] \
  E [port_net {s_axi_araddr[5]}]]]
set read_select [add_cell AND3x1_ASAP7_75t_L eco_lane_read_select [list A $read_handshake \
  B [port_net {s_axi_araddr[7]}] C $read_clear]]
set read_select_inverse [add_cell INVx1_ASAP7_75t_L eco_lane_read_select_inverse [list A $read_select]]

# decode the read of ID (0x00)
set id_any_one [add_cell OR5x1_ASAP7_75t_L eco_lane_read_id_one [list A [port_net {s_axi_araddr[2]}] \
  B [port_net {s_axi_araddr[3]}] C [port_net {s_axi_araddr[4]}] D [port_net {s_axi_araddr[5]}] \
  E [port_net {s_axi_araddr[6]}]]]
set id_any_one [add_cell OR2x2_ASAP7_75t_L eco_lane_read_id_any [list A $id_any_one \
  B [port_net {s_axi_araddr[7]}]]]
set id_select [add_cell NOR2x1_ASAP7_75t_L eco_lane_read_id_miss [list A $id_any_one B $read_ready_inverse]]
set id_select [add_cell AND2x2_ASAP7_75t_L eco_lane_read_id [list A $id_select B [port_net s_axi_arvalid]]]

# LANE_ENABLE
# The register sits on the register file's gated clock, whose enable gains the core reset.
set gate [find_inst u_register_file.u_register_gate.*]
set gate_enable [pin_net $gate ENA]
set register_clock [pin_net [find_register {prior[0]}] CLK]
set gate_enable_new [add_cell OR2x2_ASAP7_75t_L eco_lane_register_gate_enable [list A $gate_enable \
  B $core_reset]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm ENA]
  if {[$iterm getNet] eq $gate_enable} {
    move_pin $iterm $gate_enable_new
    lappend report "clock gate enable with the core reset: [$inst getName]"
  }
}

# the register's value and inverse, and the merged value of a write
set lane_enable {}
set lane_enable_inverse {}
set merged {}
set strobe_inverse {}
foreach byte {0 1} {
  lappend strobe_inverse [add_cell INVx1_ASAP7_75t_L eco_lane_strobe_inverse_$byte \
    [list A [port_net "s_axi_wstrb\[$byte\]"]]]
}
for {set lane 0} {$lane < 12} {incr lane} {
  set flop_inst [add_cell SDFHx1_ASAP7_75t_L "lane_enable\\\[$lane\\\]\$_SDFFE_PN1P_" [list CLK $register_clock] ""]
  set flop [new_net "eco_lane_enable_inverse_$lane"]
  [$flop_inst findITerm QN] connect $flop
  lappend lane_enable_flops $flop_inst
  lappend lane_enable_inverse $flop
  set value [add_cell INVx1_ASAP7_75t_L eco_lane_enable_$lane [list A $flop]]
  lappend lane_enable $value
  set byte [expr {$lane / 8}]
  set strobe [port_net "s_axi_wstrb\[$byte\]"]
  lappend merged [add_cell AO22x1_ASAP7_75t_L eco_lane_merged_$lane [list A1 $strobe \
    A2 [port_net "s_axi_wdata\[$lane\]"] B1 [lindex $strobe_inverse $byte] B2 $value]]
}
set merged_any {}
foreach group {{0 1 2 3} {4 5 6 7} {8 9 10 11}} {
  lassign [lmap lane $group {lindex $merged $lane}] a b c d
  lappend merged_any [add_cell OR4x1_ASAP7_75t_L eco_lane_merged_any_[lindex $group 0] \
    [list A $a B $b C $c D $d]]
}
set legal [add_cell OR3x1_ASAP7_75t_L eco_lane_legal [list A [lindex $merged_any 0] \
  B [lindex $merged_any 1] C [lindex $merged_any 2]]]
set load [add_cell AND2x2_ASAP7_75t_L eco_lane_load [list A $write_select B $legal]]

# load the strobed bytes of a legal write, and set every lane on the core reset
set byte_load {}
set byte_hold {}
foreach byte {0 1} {
  set strobe [port_net "s_axi_wstrb\[$byte\]"]
  lappend byte_load [add_cell AND2x2_ASAP7_75t_L eco_lane_load_$byte [list A $load B $strobe]]
  lappend byte_hold [add_cell INVx1_ASAP7_75t_L eco_lane_hold_$byte [list A [lindex $byte_load end]]]
}
for {set lane 0} {$lane < 12} {incr lane} {
  set byte [expr {$lane / 8}]
  set next [add_cell AO221x1_ASAP7_75t_L eco_lane_next_$lane [list A1 [lindex $byte_load $byte] \
    A2 [port_net "s_axi_wdata\[$lane\]"] B1 [lindex $byte_hold $byte] B2 [lindex $lane_enable $lane] \
    C $core_reset]]
  [[lindex $lane_enable_flops $lane] findITerm D] connect $next
}

# answer SLVERR to a write that would leave no lane enabled
set refused [add_cell NAND2x1_ASAP7_75t_L eco_lane_accepted_inverse [list A $write_select B $legal]]
patch_data [find_register u_axi_slave.write_response_error] AND2x2_ASAP7_75t_L eco_lane_write_error A \
  [list B $refused]

# read LANE_ENABLE at 0xAC with OKAY, and ID's revision bit 24
for {set lane 0} {$lane < 12} {incr lane} {
  patch_data [find_register "s_axi_rdata\[$lane\]"] AO21x1_ASAP7_75t_L eco_lane_read_data_$lane B \
    [list A1 $read_select A2 [lindex $lane_enable $lane]]
}
patch_data [find_register {s_axi_rdata[24]}] OR2x2_ASAP7_75t_L eco_lane_read_revision A [list B $id_select]
patch_data [find_register u_axi_slave.read_response_error] AND2x2_ASAP7_75t_L eco_lane_read_error A \
  [list B $read_select_inverse]

# Per-decode copy
# The copy loads with the broadcast start register, from the net on its D pin, and is reset to
# every lane by the core reset.
set accept [pin_net [find_register {column_start[0]}] D]
set accept_inverse [add_cell INVx1_ASAP7_75t_L eco_lane_accept_inverse [list A $accept]]
set decode_clock [pin_net [find_register {decode_tag[0]}] CLK]
set decode_enable {}
set decode_disable {}
for {set lane 0} {$lane < 12} {incr lane} {
  set flop_inst [add_cell SDFHx1_ASAP7_75t_L "decode_lane_enable\\\[$lane\\\]\$_SDFFE_PN1P_" [list CLK $decode_clock] ""]
  set flop [new_net "eco_lane_decode_disable_$lane"]
  [$flop_inst findITerm QN] connect $flop
  lappend decode_flops $flop_inst
  lappend decode_disable $flop
  set value [add_cell INVx1_ASAP7_75t_L eco_lane_decode_enable_$lane [list A $flop]]
  lappend decode_enable $value
  set next [add_cell AO221x1_ASAP7_75t_L eco_lane_decode_next_$lane [list A1 $accept \
    A2 [lindex $lane_enable $lane] B1 $accept_inverse B2 $value C $core_reset]]
  [$flop_inst findITerm D] connect $next
}

# Tiles
# Each tile starts only when enabled, and a disabled tile's done, key and failure count are masked.
for {set lane 0} {$lane < 12} {incr lane} {
  set tile [find_inst u_tile_$lane]
  set start [$tile findITerm start]
  set gated [add_cell AND2x2_ASAP7_75t_L eco_lane_start_$lane [list A [$start getNet] \
    B [lindex $decode_enable $lane]]]
  move_pin $start $gated

  # done of a disabled lane reads 1
  set done_net [pin_net $tile done]
  set done_loads [lmap iterm [$done_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set done [add_cell OR2x2_ASAP7_75t_L eco_lane_done_$lane [list A $done_net B [lindex $decode_disable $lane]]]
  foreach iterm $done_loads {
    move_pin $iterm $done
  }
}

# Registers that a cell's outputs reach through logic, by RTL name without bit and type
proc reached_registers {start} {
  set found {}
  set seen [dict create [$start getName] 1]
  set queue [list $start]
  while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock] || [$master isSequential]} {
          regsub {(\[\d+\])*\$.*$} [$load getName] {} register
          dict set found $register 1
          continue
        }
        if {[dict exists $seen [$load getName]]} continue
        dict set seen [$load getName] 1
        lappend queue $load
      }
    }
  }
  return [dict keys $found]
}

# Which of the selector's keys and the failure counters a load reaches
proc load_kind {iterm} {
  set kinds {}
  foreach register [reached_registers [$iterm getInst]] {
    if {[string match u_selector.group_best* $register]} {
      dict set kinds selector 1
    } elseif {[string match lane_fail_count* $register]} {
      dict set kinds counters 1
    } else {
      error "lane enable ECO: [[$iterm getInst] getName] reaches $register"
    }
  }
  return [lsort [dict keys $kinds]]
}

# A masked copy of lane's consistent: the key (a disabled lane reads inconsistent) or the failure count
# (a disabled lane reads consistent), true or inverted, made once
proc masked {lane kind inverted} {
  set key "$lane $kind $inverted"
  if {![dict exists $::masks $key]} {
    set consistent [pin_net [find_inst u_tile_$lane] consistent]
    if {$kind eq "selector"} {
      set cell [expr {$inverted ? "NAND2x1_ASAP7_75t_L" : "AND2x2_ASAP7_75t_L"}]
      set other [lindex $::decode_enable $lane]
    } else {
      set cell [expr {$inverted ? "NOR2x1_ASAP7_75t_L" : "OR2x2_ASAP7_75t_L"}]
      set other [lindex $::decode_disable $lane]
    }
    set name eco_lane_[expr {$kind eq "selector" ? "key" : "counted"}][expr {$inverted ? "_inverse" : ""}]_$lane
    dict set ::masks $key [add_cell $cell $name [list A $consistent B $other]]
  }
  return [dict get $::masks $key]
}
set masks {}

# Move the counter loads behind a buffer or inverter that now carries the masked key to their own mask.
proc split_behind {lane inst inverted} {
  if {![regexp {^(INV|BUF)x} [[$inst getMaster] getName] -> shape]} {
    error "lane enable ECO: [$inst getName] feeds both the keys and the failure counts of lane $lane"
  }
  set inverted [expr {$shape eq "INV" ? !$inverted : $inverted}]
  foreach iterm [[pin_net $inst Y] getITerms] {
    if {![$iterm isInputSignal]} continue
    set kind [load_kind $iterm]
    if {$kind eq "counters"} {
      move_pin $iterm [masked $lane counters $inverted]
      dict incr ::moved counters
    } elseif {$kind ne "selector"} {
      split_behind $lane [$iterm getInst] $inverted
    }
  }
}

# mask the keys and the failure counts
# Where one buffer or inverter feeds both, it takes the masked key, and its counter loads move on.
for {set lane 0} {$lane < 12} {incr lane} {
  set consistent [pin_net [find_inst u_tile_$lane] consistent]
  set loads [lmap iterm [$consistent getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set moved {selector 0 counters 0 shared 0}
  foreach iterm $loads {
    set kind [load_kind $iterm]
    if {$kind eq "selector" || $kind eq "counters"} {
      move_pin $iterm [masked $lane $kind 0]
      dict incr moved $kind
      continue
    }
    move_pin $iterm [masked $lane selector 0]
    dict incr moved shared
    split_behind $lane [$iterm getInst] 0
  }
  if {![dict exists $masks "$lane selector 0"] || [dict get $moved counters] == 0} {
    error "lane enable ECO: lane $lane's consistent feeds no key or no failure counter ($moved)"
  }
  lappend report "lane $lane consistent: $moved"
}

# Fallback
# With no enabled lane consistent, the selection and weight are the lowest enabled lane's.
set fail [pin_net [find_register result_fail] D]
set fail_inverse [add_cell INVx1_ASAP7_75t_L eco_lane_fail_inverse [list A $fail]]
set first [list [lindex $decode_enable 0]]
set none_below [lindex $decode_disable 0]
for {set lane 1} {$lane < 12} {incr lane} {
  lappend first [add_cell AND2x2_ASAP7_75t_L eco_lane_first_$lane [list A [lindex $decode_enable $lane] \
    B $none_below]]
  if {$lane < 11} {
    set none_below [add_cell AND2x2_ASAP7_75t_L eco_lane_none_below_$lane [list A $none_below \
      B [lindex $decode_disable $lane]]]
  }
}
for {set lane 0} {$lane < 12} {incr lane} {
  patch_data [find_register "result_winner\[$lane\]"] AO22x1_ASAP7_75t_L eco_lane_winner_$lane B2 \
    [list B1 $fail_inverse A1 $fail A2 [lindex $first $lane]]
}
set weight_bits [llength [lmap iterm [[find_inst u_tile_0] getITerms] {
  expr {[string match {weight\[*} [[$iterm getMTerm] getName]] ? $iterm : [continue]}
}]]
for {set bit 0} {$bit < $weight_bits} {incr bit} {
  set terms {}
  foreach group {{0 1 2} {3 4 5} {6 7 8} {9 10 11}} {
    set connections {}
    foreach pin {1 2 3} lane $group {
      set weight [pin_net [find_inst u_tile_$lane] "weight\[$bit\]"]
      set letter [lindex {A B C} [expr {$pin - 1}]]
      lappend connections ${letter}1 [lindex $first $lane] ${letter}2 $weight
    }
    lappend terms [add_cell AO222x2_ASAP7_75t_L eco_lane_first_weight_${bit}_[lindex $group 0] $connections]
  }
  lassign $terms a b c d
  set first_weight [add_cell OR4x1_ASAP7_75t_L eco_lane_first_weight_$bit [list A $a B $b C $c D $d]]
  patch_data [find_register "u_selector.select_weight\[$bit\]"] AO22x1_ASAP7_75t_L \
    eco_lane_select_weight_$bit B2 [list B1 $fail_inverse A1 $fail A2 $first_weight]
}

lappend report "cells added                 [llength $new_insts]"

# Placement targets
# A new cell aims at the mean of one point per net: the driver of each net it reads, and the loads of
# the net it drives. Clock nets are left out.
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_point {own placed} {
  set net [$own getNet]
  set inst [$own getInst]
  set points {}
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst} continue
    if {![dict exists $::start_insts [$other getName]] && ![dict exists $placed [$other getName]]} continue
    if {[$iterm isOutputSignal] == [$own isOutputSignal]} continue
    if {[dict exists $placed [$other getName]]} {
      lappend points [dict get $placed [$other getName]]
    } else {
      lappend points [pin_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] == 0} {
    return ""
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set targets {}
for {set pass 0} {$pass < 6 && [dict size $targets] < [llength $new_insts]} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $targets [$inst getName]]} continue
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "CLK"} continue
      set point [net_point $iterm $targets]
      if {$point ne ""} {
        lappend points $point
      }
    }
    if {[llength $points] == 0} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set targets [$inst getName] [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
  }
}
if {[dict size $targets] < [llength $new_insts]} {
  error "lane enable ECO: [expr {[llength $new_insts] - [dict size $targets]}] new cells have no placement target"
}

# Clock leaves
# Each new flop takes the clock net of the nearest flop of its own clock, on the leaf with the fewest new
# flops, so that no leaf of the tree gains more than one sink while there are leaves enough. Twelve flops on one leaf of the register file's gated clock
# (run E014) made that leaf late enough to fail hold at FF on an old scan path into shift_y[6], through
# old hold buffers that the timing ECO may not touch.
proc leaf_sources {patterns} {
  set sources {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_insts [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set base [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        lappend sources [list [pin_net $inst CLK] {*}[pin_point [$inst findITerm CLK]]]
        break
      }
    }
  }
  return $sources
}

proc spread_clocks {flops sources} {
  set used {}
  foreach flop $flops {
    lassign [dict get $::targets [$flop getName]] x y
    set best ""
    foreach source $sources {
      lassign $source net source_x source_y
      set count [expr {[dict exists $used [$net getName]] ? [dict get $used [$net getName]] : 0}]
      set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
      if {$best eq "" || $count < $best_count || ($count == $best_count && $distance < $best_distance)} {
        set best $net
        set best_count $count
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "lane enable ECO: no clock leaf for [$flop getName]"
    }
    dict incr used [$best getName]
    move_pin [$flop findITerm CLK] $best
    lappend ::report "clock: [$flop getName] on [$best getName]"
  }
  lappend ::report "clock leaves taken: [dict size $used] for [llength $flops] flops"
}

spread_clocks $lane_enable_flops [leaf_sources {prior* shift_x* shift_y*}]
spread_clocks $decode_flops [leaf_sources {decode_tag* cor_tag* cor_weight* cor_fail* result_winner* \
  u_syndrome_input.*}]

# Scan
# Each new flop joins the chain of the nearest top flop whose scan output feeds one other flop, right
# after that flop, and takes its scan enable.
set scan_sources {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $start_insts [$inst getName]]} continue
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} continue
  set scan_loads [lmap iterm [$output getITerms] {expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}}]
  if {[llength $scan_loads] != 1} continue
  if {![string match SDFH* [[[[lindex $scan_loads 0] getInst] getMaster] getName]]} continue
  lappend scan_sources [list $inst [lindex $scan_loads 0] {*}[pin_point [$inst findITerm QN]]]
}
set stitched {}
foreach flop [concat $lane_enable_flops $decode_flops] {
  lassign [dict get $targets [$flop getName]] x y
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $scan_sources]} {incr index} {
    lassign [lindex $scan_sources $index] source follower source_x source_y
    if {[dict exists $stitched [$source getName]]} continue
    set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "lane enable ECO: no scan flop left to follow for [$flop getName]"
  }
  lassign [lindex $scan_sources $best] source follower
  dict set stitched [$source getName] 1
  [$flop findITerm SI] connect [[$source findITerm QN] getNet]
  [$flop findITerm SE] connect [[$source findITerm SE] getNet]
  touch [[$source findITerm QN] getNet]
  touch [[$source findITerm SE] getNet]
  move_pin $follower [[$flop findITerm QN] getNet]
  lappend report "scan: [$flop getName] after [$source getName], before [[$follower getInst] getName]"
}

# Place the new cells
# Start cells are locked, so that only the new cells move to legal sites.
set status {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_insts {
  lassign [dict get $targets [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
set displacement 0
foreach inst $new_insts {
  lassign [dict get $targets [$inst getName]] x y
  set box [$inst getBBox]
  set moved [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  set displacement [expr {max($displacement, $moved)}]
}
lappend report "largest move to a legal site [format %.2f [expr {double($displacement) / $dbu}]] um"

# check the new cells against every other cell
# The placement check fails its padding test on the routed top's tiles (DPL-0011), so the new cells
# are checked for overlaps directly.
set overlaps {}
foreach inst $new_insts {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend overlaps "[$inst getName]/[$other getName]"
    }
  }
}
if {[llength $overlaps] > 0} {
  error "lane enable ECO: new cells overlap others: $overlaps"
}
global_connect

# Route the changed nets
# Every other routed net is held as a special net while the router runs, so that it keeps its wires,
# and gets its own wire back afterwards. The procedures are those of the flow's timing ECO.
proc hold_wires {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]

  set guides [net_guides $net]
  $net clearGuides

  # copy the segments
  set walker [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $walker $wire
  while {[odb::dbWirePathItr_getNextPath $walker $path]} {
    while {[odb::dbWirePathItr_getNextShape $walker $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![odb::dbShape_isVia $shape]} {
        set box [odb::dbShape_getBox $shape]
        odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] COREWIRE
      }
    }
  }
  odb::delete_dbWirePathItr $walker
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape

  # copy the vias and the patches, which sit at the last point
  set decoder [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $decoder $wire
  set x 0
  set y 0
  while {[set opcode [odb::dbWireDecoder_next $decoder]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [odb::dbWireDecoder_getPoint $decoder] x y
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      odb::dbSBox_create $swire [odb::dbWireDecoder_getTechVia $decoder] $x $y COREWIRE
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      odb::dbSBox_create $swire [odb::dbWireDecoder_getVia $decoder] $x $y COREWIRE
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      set index [odb::dbWireDecoder_getJunctionId $decoder]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] left bottom right top
      odb::dbSBox_create $swire [odb::dbWireDecoder_getLayer $decoder] [expr {$x + $left}] \
        [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}] COREWIRE
    }
  }
  odb::delete_dbWireDecoder $decoder

  set id [$wire getId]
  $wire detach
  $net setSpecial
  return [list $id $guides]
}

proc release_wires {net held} {
  lassign $held wire_id guides
  $net destroySWires
  $net clearSpecial
  [odb::dbWire_getWire [$net getBlock] $wire_id] attach $net
  set_net_guides $net $guides
}

proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
      [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

proc set_net_guides {net guides} {
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer left bottom right top congested jumper connected
    set box [odb::new_Rect $left $bottom $right $top]
    set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
    odb::delete_Rect $box
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $connected
  }
}

proc clear_pin_access {block} {
  set last -1
  set masters {}
  foreach inst [$block getInsts] {
    set last [expr {max($last, [$inst getPinAccessIdx])}]
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index <= $last} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

# free the changed nets
set freed {}
foreach name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend freed $name
}
global_route -end_incremental -congestion_report_file $report_dir/lane_enable_congestion.rpt

# A net's wire as its raw data, to tell whether the router changed it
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

# Whether a net's wires on the layers of free_layers reach into any box of a grid of bins, a dictionary from
# "column row" to boxes
proc crosses_boxes {net bins bin_size} {
  global free_layers
  set walker [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $walker [$net getWire]
  set found 0
  while {!$found && [odb::dbWirePathItr_getNextPath $walker $path]} {
    while {!$found && [odb::dbWirePathItr_getNextShape $walker $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[odb::dbShape_isVia $shape]} {
        set via [odb::dbShape_getTechVia $shape]
        set layer [expr {$via eq "NULL" ? "" : [[$via getBottomLayer] getName]}]
      } else {
        set layer [[odb::dbShape_getTechLayer $shape] getName]
      }
      if {$layer ni $free_layers} continue
      set rect [odb::dbShape_getBox $shape]
      set x1 [$rect xMin]
      set y1 [$rect yMin]
      set x2 [$rect xMax]
      set y2 [$rect yMax]
      for {set column [expr {$x1 / $bin_size}]} {$column <= $x2 / $bin_size} {incr column} {
        for {set row [expr {$y1 / $bin_size}]} {$row <= $y2 / $bin_size} {incr row} {
          if {![dict exists $bins "$column $row"]} continue
          foreach box [dict get $bins "$column $row"] {
            lassign $box left bottom right top
            if {$x1 <= $right && $x2 >= $left && $y1 <= $top && $y2 >= $bottom} {
              set found 1
            }
          }
        }
      }
    }
  }
  odb::delete_dbWirePathItr $walker
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $found
}

# hold the others and route
# As in the flow's timing ECO, the nets whose M1 to M3 wires come within 1 um of a new cell stay free with
# their wires, so that the router can move them where the new pins need room. Holding every other net
# left the first route of this ECO at 322 markers after its 8th iteration (run E013).
set free_layers {M1 M2 M3}
set halo [expr {round(1.0 * $dbu)}]
set bin_size $dbu
set cell_bins {}
foreach inst $new_insts {
  set box [$inst getBBox]
  set cell_box [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  lassign $cell_box left bottom right top
  for {set column [expr {$left / $bin_size}]} {$column <= $right / $bin_size} {incr column} {
    for {set row [expr {$bottom / $bin_size}]} {$row <= $top / $bin_size} {incr row} {
      dict lappend cell_bins "$column $row" $cell_box
    }
  }
}
set held {}
set released {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched_nets [$net getName]]} continue
  if {[crosses_boxes $net $cell_bins $bin_size]} {
    dict set released [$net getName] [net_wire_text $net]
    continue
  }
  dict set held [$net getName] [hold_wires $net]
}
puts "lane enable ECO: [llength $freed] nets to route, [dict size $held] held as special wires,\
  [dict size $released] near the new cells left free"
clear_pin_access $block
set route_start [clock seconds]
detailed_route -output_drc $report_dir/lane_enable_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set route_time [expr {[clock seconds] - $route_start}]
set violations [drt::detailed_route_num_drvs]
dict for {name wires} $held {
  release_wires [$block findNet $name] $wires
}
set rerouted {}
dict for {name text} $released {
  if {[net_wire_text [$block findNet $name]] ne $text} {
    lappend rerouted $name
  }
}
if {$violations > 0} {
  error "lane enable ECO: the router left $violations violations, see lane_enable_drc.rpt"
}
if {![design_is_routed]} {
  error "lane enable ECO: nets are left unrouted"
}

# Keep the start cells as they are
# The timing ECO that follows may then size and buffer only the new cells and the changed nets. Flops,
# latches and the tiles stay free, because a dont_touch load takes no hold buffer in front of it and the
# resizer then stops (RSZ-3009 on s_axi_rdata[24]'s D pin, then on a scan path, in run E014). The
# platform's dont-use list keeps scan flops and latches from being resized, and the tiles are blocks.
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} continue
  $inst setDoNotTouch 1
}
save_stage 6_route

# report the change
set counts {}
foreach inst $new_insts {
  dict incr counts [[$inst getMaster] getName]
}
lappend report "nets routed                 [llength $freed]" \
  "nets near new cells         [dict size $released], [llength $rerouted] rerouted" \
  "router violations           $violations" \
  "route time s                $route_time" \
  "stage time s                [expr {[clock seconds] - $start_time}]" "" "cells added by kind"
dict for {master count} $counts {
  lappend report [format "  %-28s %d" $master $count]
}
set channel [open $report_dir/lane_enable_eco.rpt w]
puts $channel [join $report "\n"]
close $channel
set channel [open $report_dir/lane_enable_nets.txt w]
puts $channel "# nets routed by eco/lane_enable/eco.tcl, freed ones first"
puts $channel [join [concat $freed $rerouted] "\n"]
close $channel
puts [join $report "\n"]
