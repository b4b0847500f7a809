# Block views

source [file join [file dirname [info script]] setup.tcl]

set view $::env(VIEW)
set source_stage $::env(VIEW_SOURCE)

# A view whose content has not changed keeps its file and date. The level above follows the views
# by date, so a view rewritten with the same content rebuilt the whole top from synthesis, as after
# an ECO change that left the tile as it was (run B002, continued).
proc keep_or_replace {new old} {
  if {[file exists $old]} {
    set channel [open $new rb]
    set new_text [read $channel]
    close $channel
    set channel [open $old rb]
    set old_text [read $channel]
    close $channel
    if {$new_text eq $old_text} {
      file delete $new
      puts "views: [file tail $old] unchanged, kept with its date"
      return
    }
  }
  file rename -force $new $old
}

read_db $build_dir/$source_stage.odb

# write the abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef.tmp

  # Open the supply layer over the block. It holds nothing but the supply straps, which stay
  # as pins, so the level above can route its signals between them.
  set channel [open $build_dir/$design.lef.tmp]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set in_obstructions 0
  set skipping 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
      set skipping 0
    } elseif {$in_obstructions && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
      set skipping [expr {$layer eq $top_supply_layer}]
    }
    if {!$skipping} {
      lappend kept $line
    }
  }
  set channel [open $build_dir/$design.lef.tmp w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel

  keep_or_replace $build_dir/$design.lef.tmp $build_dir/$design.lef
  exit
}

# Load one corner only. With several loaded, every view gets the slow clock-to-output.
read_timing_views [list [string tolower $view]]

# Leave the port drivers out, because write_timing_model counts the clock port's driving
# cell into every arc. The flow mode keeps the scan arcs in the model.
# With the tree built, the clocks are propagated, so the arcs carry the insertion delay.
set ::port_drivers 0
set_parasitics
load_parasitics [stage_parasitics $source_stage]
read_constraints flow [stage_has_tree $source_stage]
set_clock_latency -source 0 [all_clocks]

set library $build_dir/${design}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $library.tmp
keep_or_replace $library.tmp $library
