# Synthesis with gatesyn

source flow/lib/common.tcl
source $flow_dir/setup.tcl

set synth_dir $build_dir/synth
file mkdir $synth_dir
set_thread_count $::env(THREADS)

# Read the slow corner, LVT first since the first library sets the units,
# and the macros and hardened blocks last
foreach file [kit_liberty $vt_flavors SS] { read_liberty $file }
foreach file [concat [macro_liberty $macros] [block_liberty SS]] { read_liberty $file }

# Bar cells without a scan twin
set_dont_use -quiet $dont_use
unset_dont_use $clock_gate_cell

# Read the RTL
set channel [open $::env(SYNTH_FILES)]
set rtl_files [split [string trim [read $channel]] "\n"]
close $channel
read_rtl -top $block_name {*}$rtl_files

# Group the cells by module, so that counts by module can be read off the
# flat netlist, while logic is still optimized across the borders
set_keep_hierarchy -all -across

# Keep every register by its RTL name and polarity, so that sign-off's
# register checks and the equivalence check pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate clocks with the kit's ICG
set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits

# Constraints may source the sign-off helper, and a speed grade's the
# level's own constraints
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(FLOW_SDC)

synthesize -stages $synth_dir/stages
write_hints $synth_dir/hints
write_netlist -flat -paths $build_dir/1_synth.v

# Reports
report_results > $synth_dir/results.rpt
report_cell_usage > $synth_dir/cells.rpt
report_estimate > $synth_dir/estimate.rpt
report_checks -path_count 10 > $synth_dir/paths.rpt
write_register_record $synth_dir/registers.tsv
