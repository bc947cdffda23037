# Engine top constraints, scan shift

# The core period in ps, 740 for release 1.0.1. A speed grade's constraints
# set core_period before they read this file.
if {![info exists core_period]} { set core_period 740 }

# Mode
# test_mode is high for scan, so both root muxes pass scan_clk.
set_case_analysis 1 [get_ports test_mode]
# The scan enable is high for the whole shift: every flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Shift clocks
# The shift clock runs down the core tree and the ring tree from the two root
# muxes, each tree with a clock of its own, because only the core and ring
# crossings join them and those keep their functional bound below. The muxes
# are found by their instance names in the spine's clock unit.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_generated_clock -name scan_core_clk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins u_clock.u_core_mux.u_mux/Y]
create_generated_clock -name scan_ring_clk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins u_clock.u_ring_mux.u_mux/Y]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port groups
set axi_inputs {}
set axi_outputs {}
for {set slice 0} {$slice < 6} {incr slice} {
  lappend axi_inputs {*}[get_ports -filter "direction == input" axi${slice}_*]
  lappend axi_outputs {*}[get_ports -filter "direction == output" axi${slice}_*]
}
set stream_inputs [get_ports {desc_valid desc_data* cpl_ready}]
set stream_outputs [get_ports {desc_ready cpl_valid cpl_data*}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]

# Chain 15 holds the ring flops and chains 0 to 14 the core flops
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set ring_scan_in [get_ports {scan_in[15]}]
set ring_scan_out [get_ports {scan_out[15]}]

# Tied AXI fields
# The slices tie these AXI fields (the ID bits above bit 0, address bits 3:0
# and size bits 2 and 0, as 16-byte and 64-byte transfers need), which their
# timing views cannot show. Stating the values keeps the top's ports from
# reading as unconstrained endpoints.
set tied_low {}
set tied_high {}
for {set slice 0} {$slice < 6} {incr slice} {
  foreach channel {aw ar} {
    foreach bit {1 2 3} { lappend tied_low "u_slice$slice/axi_${channel}id\[$bit\]" }
    foreach bit {0 1 2 3} { lappend tied_low "u_slice$slice/axi_${channel}addr\[$bit\]" }
    lappend tied_low "u_slice$slice/axi_${channel}size\[0\]"
    lappend tied_high "u_slice$slice/axi_${channel}size\[2\]"
  }
}
# Tied low inside the slices
set_case_analysis 0 [get_pins $tied_low]
# Tied high inside the slices
set_case_analysis 1 [get_pins $tied_high]

# Budgets count from the register nearest the mean clock arrival
# It is the top's own register nearest the mean arrival of the top's own
# registers. A flat timing run of both levels would count the slices'
# registers in the mean, which the top's own timing leaves out with the slices
# as macros, so it picks the reference among the top's own registers through
# this hook.
source /opt/signoff/sdc.tcl
if {[info commands flat_port_reference] ne ""} {
  set core [flat_port_reference scan_core_clk]
  set ring [flat_port_reference scan_ring_clk]
} else {
  set core [at_mean_arrival scan_core_clk]
  set ring [at_mean_arrival scan_ring_clk]
}

# Functional ports
# They keep their functional budgets, which hold the same wires to the same
# hold margins.

# AXI of the six slices, south edge
# The AXI registers sit behind the trunk, a slice gate and a slice tree, so
# counted from the clock port the outputs could not meet 300 ps. The budgets
# count from the reference register above instead, whose pin and arrival the
# integration notes give for each corner.
set_input_delay {*}$core -max 300 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 300 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# Descriptors and completions, west end
set_input_delay {*}$core -max 400 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 400 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Register ring, west end
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan ports, west end
# The tester drives and samples the chains 2 ns from the shift clock's edge.
set_input_delay {*}$core -max 2000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 2000 $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$ring -max 2000 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# Port resets
#
# rst_n and ring_rst_n are asynchronous at the ports. Each enters a two-flop
# synchronizer on its own tree, so every path from them is bounded to one core
# period with no hold check.

# Port resets, one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Port resets, no hold check on an asynchronous input
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between the two shift trees
#
# In shift the D inputs are deselected, but the timer still checks them. The
# paths from one tree to the other are the functional crossings, so they keep
# the functional bound of one core period and no hold check.

# Ring tree to core tree, one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks scan_ring_clk] -to [get_clocks scan_core_clk]
# Ring tree to core tree, no hold check on a crossing
set_false_path -hold -from [get_clocks scan_ring_clk] -to [get_clocks scan_core_clk]
# Core tree to ring tree, one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks scan_core_clk] -to [get_clocks scan_ring_clk]
# Core tree to ring tree, no hold check on a crossing
set_false_path -hold -from [get_clocks scan_core_clk] -to [get_clocks scan_ring_clk]
