# Routing stage

source flow/lib/common.tcl
source flow/$block_name/setup.tcl
set_thread_count $::env(THREADS)

open_stage 4_cts SS
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
set_dont_use $layout_dont_use

# Global routes, then repair on their wires
global_route -congestion_report_file $build_dir/reports/5_route.congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
stage_hook global_route

# Tracks, then fill
detailed_route -output_drc $build_dir/reports/5_route.drc.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 5_route
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
report_stage 5_route
