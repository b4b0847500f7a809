# Release the start cells

source [file join [file dirname [info script]] .. .. flow common setup.tcl]

# clear the dont_touch that the functional ECO set on every start cell
read_db $build_dir/6_2_eco.odb
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "start cells released from dont_touch: $released"
save_stage 6_2_eco
