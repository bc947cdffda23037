# Views of a block for the level above

source flow/lib/common.tcl
source $flow_dir/setup.tcl
set_thread_count $::env(THREADS)

set part $::env(VIEW_PART)
set source_stage $::env(VIEW_SOURCE)
set views_dir $build_dir/views
file mkdir $views_dir

# Abstract, from the slow corner's session
if {$part eq "lef"} {
  open_stage $source_stage SS
  write_abstract_lef -bloat_occupied_layers $views_dir/$block_name.lef
  puts "views: wrote $views_dir/$block_name.lef from $source_stage"
  exit
}

# Copy the constraints without the driving cells, which name the slow
# library and would count the clock port's driver into every arc of the model.
# A file that the constraints source beside themselves is copied in its place.
proc copy_without_drivers {file output} {
  set input [open $file]
  set lines [split [read $input] "\n"]
  close $input
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
    } elseif {[regexp {^\s*source \[file join \[file dirname \[info script\]\] ([^\]]+)\]\s*$} $line -> parts]} {
      incr dropped [copy_without_drivers [file join [file dirname $file] {*}$parts] $output]
    } else {
      puts $output $line
    }
  }
  return $dropped
}

set sdc $views_dir/$block_name.nodrive.sdc
set output [open $sdc w]
set dropped [copy_without_drivers $::env(FLOW_SDC) $output]
close $output
if {$dropped == 0} {
  error "views: $::env(FLOW_SDC) has no set_driving_cell line to leave out"
}

# One corner in this session, so its model has its own clock-to-output
open_stage $source_stage $part
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
# A placed block's views, which continuous integration gives the top's
# placement, take the placement's wire estimates
if {$source_stage eq "3_place"} {
  estimate_parasitics -placement
} else {
  read_spef $build_dir/$source_stage.spef
}
set cell_lib $views_dir/${block_name}_$part.lib
write_timing_model -library_name ${block_name}_$part $cell_lib
puts "views: wrote $cell_lib from $source_stage at $part"
