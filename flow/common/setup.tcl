# OpenROAD session setup

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source $flow_dir/common/platform.tcl
source $flow_dir/$design/settings.tcl
source $flow_dir/common/report.tcl
source $platform_dir/liberty_suppressions.tcl

# Runs repeat exactly only at a fixed thread count.
set_thread_count $::env(THREADS)

# Read the technology, the cells and the macros' LEF.
proc read_physical_views {} {
  global tech_lef macro_views
  read_lef $tech_lef
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  foreach macro $macro_views {
    read_lef [macro_view $macro lef]
  }
}

# Read the Liberty of each corner, macros' timing views included.
proc read_timing_views {corners} {
  global macro_views
  set ::timing_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach liberty [liberty_files $corner] {
      read_liberty -corner $corner $liberty
    }
    foreach macro $macro_views {
      read_liberty -corner $corner [macro_view $macro $corner]
    }
  }
}

# View of a hardened block, as its own flow writes it
proc macro_view {macro kind} {
  global build_dir
  set views [file dirname $build_dir]/$macro
  if {$kind eq "lef"} {
    return $views/$macro.lef
  }
  return $views/${macro}_[string toupper $kind].lib
}

# Read the constraints, by default in the flow's mode with the scan and test ports left free,
# and derate 5% for on-chip variation. Once the tree is built, the SDC propagates the clocks and
# counts the port budgets from the registers' mean clock arrival.
proc read_constraints {{sdc_mode flow} {tree_built 0}} {
  global sdc_file
  set ::mode $sdc_mode
  set ::clock_tree_built $tree_built
  read_sdc $sdc_file
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05

  # hold margin at hardened blocks' pins, for a design that sets one (its settings.tcl)
  if {[info exists ::macro_clock_hold_uncertainty]} {
    set pins [get_pins -quiet $::macro_clock_pins]
    if {[llength $pins] == 0} {
      error "read_constraints: macro_clock_pins ($::macro_clock_pins) names no pin"
    }
    set_clock_uncertainty -hold $::macro_clock_hold_uncertainty $pins
  }

  # time clock gates, recovery and removal as sign-off does
  sta::set_gated_clk_checks_enabled 1
  sta::set_recovery_removal_checks_enabled 1
}

# Set wire parasitics for estimation.
proc set_parasitics {} {
  global layer_rc_script
  source $layer_rc_script

  # M8 and M9 have no resistance in the platform, which stops drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Clock nets run on M5 (19 ohm/um), not at the platform's 51 ohm/um estimate.
  set_wire_rc -clock -layer M5
}

# Annotate parasitics, estimated from placement or global routes, or extracted from the routed
# wires. The extracted set is written once and read for each corner, because a single read
# leaves every corner but the first unannotated.
proc load_parasitics {source} {
  global build_dir platform_dir
  if {$source ne "extracted"} {
    estimate_parasitics -$source
    return
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $build_dir/parasitics_[join $::timing_corners _].spef
  write_spef $spef
  foreach corner $::timing_corners {
    read_spef -corner $corner $spef
  }
}

# Whether a stage's database holds the clock tree, and where its parasitics come from
proc stage_has_tree {stage} {
  return [expr {$stage ni {2_floorplan 3_pdn 4_place}}]
}

proc stage_parasitics {stage} {
  return [expr {[string match 6_* $stage] && $stage ne "6_1_global_route" ? "extracted" : "placement"}]
}

# Save a stage's database.
proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb.tmp
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
}

# Turn a settings dictionary into command options.
proc dict_options {settings} {
  set options {}
  dict for {key value} $settings {
    lappend options -$key $value
  }
  return $options
}
