# Clock tree stage

source flow/lib/common.tcl
source flow/$block_name/setup.tcl
set_thread_count $::env(THREADS)

open_stage 3_place SS
read_constraints
set_layers
set_dont_use $layout_dont_use

source flow/$block_name/clock.tcl
detailed_placement
stage_hook clock_tree

# Port budgets follow the tree, so the constraints are read again behind it
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold with a margin for the routes to come
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
hold_slvt_share
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage 4_cts
report_stage 4_cts
report_clock_skew > $build_dir/reports/4_cts.skew.rpt
