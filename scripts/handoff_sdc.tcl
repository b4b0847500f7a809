# Hand-off SDC by mode

source [file join [file dirname [info script]] .. flow common setup.tcl]

set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_db $build_dir/6_final.odb
read_timing_views [list ss]

# write the mode's constraints as plain SDC, with the tree built
# The project's SDC is a Tcl script that selects its mode from ::mode. OpenSTA writes the
# constraints that the mode leaves in force, so that a tool without Tcl can read them.
set sdc_mode $::env(MODE)
set sdc_out $out_dir/${design}_$sdc_mode.sdc
puts "writing the $sdc_mode-mode SDC of $design"
set ::mode $sdc_mode
set ::clock_tree_built 1
read_sdc $sdc_file
write_sdc -no_timestamp $sdc_out
if {![file exists $sdc_out] || [file size $sdc_out] == 0} {
  error "handoff_sdc: no SDC written for $sdc_mode mode"
}
