# Engine top constraints, layout and functional mode

# The core period in ps, 740 for release 1.0.1. A speed grade's constraints
# set core_period before they read this file.
if {![info exists core_period]} { set core_period 740 }

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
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
# The reference is the top's own register nearest the mean arrival of the
# top's own registers. A flat timing run of both levels would count the
# slices' registers in the mean, which the top's own timing leaves out with
# the slices as macros, so it picks the reference by the same rule through
# this hook, on the same parasitics as sign-off.
source /opt/signoff/sdc.tcl
if {[info commands flat_port_reference] ne ""} {
  set core [flat_port_reference clk]
  set ring [flat_port_reference ring_clk]
} else {
  set core [at_mean_arrival clk]
  set ring [at_mean_arrival ring_clk]
}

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
# The tester drives and samples the chains at the spine's west end, like the
# other west-end ports, and the ring chain takes the ring's 2.0 ns. A core
# chain leaves from a spine register at the west end and takes the descriptor
# stream's 400 ps. It enters slice 0 straight from its port, and the slice's
# own scan input budget of 400 ps leaves the tester 250 ps of the cycle once
# the wire from the west end is counted.
set_input_delay {*}$core -max 250 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 2000 $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$ring -max 2000 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# Scan enable
# The layout flow leaves test_mode and the scan enable free, so that both get
# a port buffer, the scan enable gets its tree and the shift paths get hold
# repair on the functional trees. Its hold is timed against clk from the west
# end to every slice pin and clock gate. test_mode reaches only the select of
# the two root muxes. In the sign-off modes both are held by case analysis.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# The scan enable changes only while the clocks are stopped between shift and
# capture, so no clk edge launches it. In the layout flow it is bounded to half
# of the 10 ns shift period instead, which replaces its clk and crossing bounds
# and keeps its hold checks. The sign-off modes hold it by case analysis and
# leave this bound out.
if {![info exists scan_enable_held]} {
  # Scan enable, half the shift period
  set_max_delay 5000 -from [get_ports scan_en]
}

# Port resets
#
# rst_n and ring_rst_n are asynchronous at the ports. Each enters a two-flop
# synchronizer on its own tree, so every path from them is bounded to one core
# period with no hold check.

# Port resets, one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Port resets, no hold check on an asynchronous input
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
#
# The two clocks are asynchronous. Every path between them ends on the first
# stage of a synchronizer or on a handshake's held data, whose capture waits
# for a synchronized request. Each is bounded to one core period from launch
# to capture, and has no hold check.

# Ring to core, one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring to core, no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring, one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Core to ring, no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
