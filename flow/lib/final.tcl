# Final stage

source flow/lib/common.tcl
source $flow_dir/setup.tcl
set_thread_count $::env(THREADS)

open_stage 5_route [repair_corners]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers

# Fill every gap in the rows and join the new cells to the supplies
filler_placement $fill_cells
global_connect

# Count the router's markers with the fill in place
set drc_report $build_dir/reports/6_final.drc.rpt
detailed_route -check_only -output_drc $drc_report

# Write the database before extraction, which drops the router's patches
save_stage 6_final

# Extract and time the final layout
extract_layout 6_final
read_parasitics $build_dir/6_final.spef
report_stage 6_final

# Checks
check_constraints 6_final
check_macros
check_cells 6_final
check_supplies
check_routes $drc_report
check_antenna_rules 6_final
check_slack
write_checks 6_final
