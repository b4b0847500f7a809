# Repair in one sign-off mode at one corner

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$design/closure_settings.tcl
source $flow_dir/common/gate_enables.tcl

set source_stage $::env(SOURCE)
set target_stage $::env(TARGET)
set corner $::env(CORNER)
set mode_name $::env(MODE)
set label ${target_stage}_${mode_name}_$corner

read_db $build_dir/$source_stage.odb
read_timing_views [list $corner]
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
set routed [grt::have_routes]
set estimate [expr {$routed ? "global_routing" : "placement"}]

# take the clock gates' enables from the roots of their buffer chains, and route the moved pins
if {$routed} {
  global_route -start_incremental
}
isolate_gate_enables $report_dir/${label}_gate_enables.rpt
if {$routed} {
  global_route -end_incremental -congestion_report_file $report_dir/${label}_gate_enables_congestion.rpt
}

load_parasitics $estimate
# leave the test controls free in shift mode, so that the clock gates pass clk
set ::free_test_controls 1
read_constraints $mode_name 1
report_corners ${label}_before_repair

# repair slew with a margin for the routed wires, then hold with this mode's port budgets
# The flow's own mode times the ports with func budgets only, so hold misses that only the
# shift budgets show are repaired here.
set wire_limit {}
if {[info exists mode_max_wire_length]} {
  set wire_limit [list -max_wire_length $mode_max_wire_length]
}
repair_design -slew_margin $mode_slew_margin {*}$wire_limit
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# legalize
if {$routed} {
  global_route -start_incremental
}
detailed_placement
optimize_mirroring
check_placement -verbose
if {$routed} {
  global_route -end_incremental -congestion_report_file $report_dir/${label}_congestion.rpt
}

load_parasitics $estimate
report_stage $target_stage
report_corners $label
save_stage $target_stage
