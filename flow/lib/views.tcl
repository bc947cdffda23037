# Views of a block for the level above

source flow/lib/common.tcl
source flow/$block_name/setup.tcl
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
# library and would count the clock port's driver into every arc of the model
set sdc $views_dir/$block_name.nodrive.sdc
set input [open $::env(FLOW_SDC)]
set output [open $sdc w]
set dropped 0
foreach line [split [read $input] "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  puts $output $line
}
close $input
close $output
if {$dropped == 0} {
  error "views: $::env(FLOW_SDC) has no set_driving_cell line to leave out"
}

# One corner in this session, so its model has its own clock-to-output
open_stage $source_stage $part
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/$source_stage.spef
set cell_lib $views_dir/${block_name}_$part.lib
write_timing_model -library_name ${block_name}_$part $cell_lib
puts "views: wrote $cell_lib from $source_stage at $part"
