# Floorplan stage

source flow/lib/common.tcl
source $flow_dir/setup.tcl
source flow/lib/scan.tcl
set_thread_count $::env(THREADS)

# Load the netlist
read_kit SS
read_verilog $build_dir/1_synth.v
link_design $block_name
read_constraints

# Outline, macros, pins, taps and grid
source $flow_dir/floorplan.tcl

# Swap in scan flops before placement, so that it sees their size
swap_scan_flops
stage_hook floorplan

save_stage 2_floorplan
report_stage 2_floorplan

# Checks
check_constraints 2_floorplan 1
check_macros
check_supplies 1
write_checks 2_floorplan
