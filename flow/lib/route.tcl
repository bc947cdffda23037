# Routing stage

source flow/lib/common.tcl
source $flow_dir/setup.tcl
set_thread_count $::env(THREADS)

open_stage 4_cts [repair_corners]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
set_dont_use $layout_dont_use

# Global routes, then repair on their wires
global_route -congestion_report_file $build_dir/reports/5_route.congestion.rpt -verbose
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin

# Hold buffers are weak and some drive long wires, so slews are repaired
# behind them and hold once more behind that
repair_design
repair_timing -hold -hold_margin $route_hold_margin
mend_port_buffers
detailed_placement
global_route -end_incremental
stage_hook global_route

# Tracks
set drc_report $build_dir/reports/5_route.drc.rpt
detailed_route -output_drc $drc_report

# Bridge the nets over the antenna rules and route them again
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $drc_report
}
save_stage 5_route

# Time the routed wires, since the estimates stand until the SPEF is read
extract_layout 5_route
read_parasitics $build_dir/5_route.spef
report_stage 5_route

# Checks
check_constraints 5_route
check_macros
check_cells 5_route
check_supplies
check_routes $drc_report
check_antenna_rules 5_route
check_slack
write_checks 5_route
