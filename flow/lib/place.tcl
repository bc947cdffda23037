# Placement stage

source flow/lib/common.tcl
source $flow_dir/setup.tcl
source flow/lib/scan.tcl
set_thread_count $::env(THREADS)

open_stage 2_floorplan SS
read_constraints
set_layers
set_dont_use $layout_dont_use

# Repair goes on with the paths in reach when one path stays far off
set_opt_config -close_reachable 1

# A level of hardened blocks has room to spare, so its repair may buy speed
# with area unless its settings give another price
if {![info exists area_per_period] && [info exists blocks]} { set area_per_period 20 }
if {[info exists area_per_period]} { set_opt_config -area_per_period $area_per_period }

# First placement, by timing
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
stage_hook global_place

# Stitch the chains by place and give the scan enable its tree
stitch_scan_chains $build_dir/scan_chains.txt
set enable_buffers [buffer_scan_enable]
puts "place: $enable_buffers buffers in the scan enable tree"

# Give every port a buffer of its own, which the repairs keep
set_opt_config -keep_port_buffers 1
buffer_ports -buffer_cell $port_buffer

# Settle the new cells and repair slew, load and fanout
global_placement -incremental -timing_driven -density $place_density -pad_left 1 -pad_right 1
release_repeaters
estimate_parasitics -placement
repair_design
detailed_placement
stage_hook detailed_place

# Setup repair with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
hold_slvt_share
mend_port_buffers
detailed_placement
optimize_mirroring

estimate_parasitics -placement
save_stage 3_place
report_stage 3_place
report_scan_enable $build_dir/reports/3_place.scan_enable.rpt
stage_hook place_report

# Checks
check_constraints 3_place
check_macros
check_cells 3_place
check_supplies
write_checks 3_place
