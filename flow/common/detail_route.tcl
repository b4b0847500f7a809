# Detailed route

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$design/closure_settings.tcl

read_db $build_dir/6_1_global_route.odb
if {![grt::have_routes]} {
  error "6_1_global_route.odb holds no global routes"
}

# route
if {[info exists ::env(ROUTE_END_ITERATION)]} {
  set route_end_iteration $::env(ROUTE_END_ITERATION)
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $report_dir/6_route_drc.rpt -output_maze $build_dir/logs/6_route_maze.log \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]

# check antennas
# ASAP7's technology LEF has no antenna rules, so the check must come back empty.
set antenna_nets [check_antennas -report_file $report_dir/6_route_antennas.rpt]

set lines {}
lappend lines "design              $design"
lappend lines "stage               6_route"
lappend lines "router violations   $violations"
lappend lines "antenna violations  $antenna_nets"
lappend lines "routed              [design_is_routed]"
set channel [open $report_dir/6_route.rpt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

if {![design_is_routed]} {
  error "nets are left unrouted"
}
save_stage 6_route
