# Slice constraints, scan shift

# The core period in ps, 740 for release 1.0.1. A speed grade's constraints
# set core_period before they read this file.
if {![info exists core_period]} { set core_period 740 }

# Mode
# The scan enable is high for the whole shift: every flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Shift clocks
# The top sends its shift clock down the core tree to clk and down the ring
# tree to ring_clk. The two trees get a clock each, because only the core and
# ring crossings join them, and those keep their functional bound below.
create_clock -name scan_core_clk -period 10000 [get_ports clk]
create_clock -name scan_ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take twice the derate
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port groups
set axi_read_data [get_ports axi_rdata*]
set axi_controls [get_ports {axi_awready axi_wready axi_bvalid axi_bid* axi_bresp* axi_arready axi_rvalid axi_rid* axi_rresp* axi_rlast}]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set command_inputs [get_ports {tcmd_valid tcmd_data* tdone_ready rst_n}]
set command_outputs [get_ports {tcmd_ready tdone_data*}]
set gate_outputs [get_ports {tdone_valid slice_busy}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]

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

# Budgets count from the mean clock arrival at the slice's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival scan_core_clk]
set ring [at_mean_arrival scan_ring_clk]

# Shift budgets
# The chains run from slice to slice, so each side takes a little over half
# the shift period. The functional ports keep their functional budgets, which
# hold the same wires to the same hold margins.

# Scan chains, slice to slice
set_input_delay {*}$core -max 5200 $core_scan_in
set_input_delay {*}$core -min -20 $core_scan_in
set_output_delay {*}$core -max 5200 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 5200 $ring_scan_in
set_input_delay {*}$ring -min -20 $ring_scan_in
set_output_delay {*}$ring -max 5200 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# AXI, south edge
set_input_delay {*}$core -max 380 $axi_read_data
set_input_delay {*}$core -min 0 $axi_read_data
set_input_delay {*}$core -max 380 $axi_controls
set_input_delay {*}$core -min -50 $axi_controls
set_output_delay {*}$core -max 340 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# Tile command and tile done, north edge
set_input_delay {*}$core -max 150 $command_inputs
set_input_delay {*}$core -min 0 $command_inputs
set_output_delay {*}$core -max 250 $command_outputs
set_output_delay {*}$core -min 0 $command_outputs
set_output_delay {*}$core -max 400 $gate_outputs
set_output_delay {*}$core -min 0 $gate_outputs

# Register ring, slice to slice
set_input_delay {*}$ring -max 2600 $ring_inputs
set_input_delay {*}$ring -min -20 $ring_inputs
set_output_delay {*}$ring -max 2600 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Ring reset, from the top's ring reset synchronizer at the spine's west end.
# It also crosses to the core in the slice, so it takes a spine budget on the
# ring clock and leaves most of the crossing bound to the slice.
set_input_delay {*}$ring -max 300 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# Ring wake, captured at the top by a synchronizer on the core tree
set_output_delay -clock scan_core_clk -max [expr {$core_period - 200}] [get_ports ring_wake]
set_output_delay -clock scan_core_clk -min 0 [get_ports ring_wake]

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
