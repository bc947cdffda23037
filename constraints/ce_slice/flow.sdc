# Slice constraints, layout and functional mode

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

# The SRAMs have a typical view only, so they take twice the derate
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port drivers and loads
# The slice's timing views are written from a copy without the driver line,
# because a view counts the clock port's driver into every arc.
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
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Slice port budgets
#
# The AXI pins face the top's south ports across one band of port buffers, so
# they take the top's 300 ps, 30 ps for the band at SS and 10 ps for the offset
# between the top's mean clock arrival and the slice's. The AXI inputs take 40
# ps more on the late side, and those other than read data 50 ps on the early
# side, because the top's tree clocks its own registers about 60 ps ahead of
# the slice's and the 5% derate on clock paths of some 800 ps moves each edge
# by about 40 ps. Read data goes straight into its registers, so the hold
# buffers for an early side would cost its setup, and the top repairs its hold
# instead. The north pins face
# spine registers right above them: an input comes after a spine flop and at
# most 40 um of wire (150 ps), an output leaves the spine 250 ps for its logic,
# and the two that feed the gate enables leave it 400 ps, since those enable
# registers run on the trunk, one gate and one slice tree ahead. Ports that
# run from slice to slice (the ring and the scan chains) split the period
# between the two slices, with room for the spine wire between them, and take
# 20 ps of early data for the offset of the two slice trees.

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

# Core scan chains, slice to slice
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min -20 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Register ring, slice to slice
set_input_delay {*}$ring -max 2600 $ring_inputs
set_input_delay {*}$ring -min -20 $ring_inputs
set_output_delay {*}$ring -max 2600 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Ring scan chain, slice to slice
set_input_delay {*}$ring -max 2600 $ring_scan_in
set_input_delay {*}$ring -min -20 $ring_scan_in
set_output_delay {*}$ring -max 2600 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# Ring reset, from the top's ring reset synchronizer at the spine's west end.
# It also crosses to the core in the slice, so it takes a spine budget on the
# ring clock and leaves most of the crossing bound to the slice.
set_input_delay {*}$ring -max 300 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# Scan enable
# The layout flow leaves the scan enable free, so that it gets a port buffer
# and a tree and the shift paths get hold repair on the functional trees. Its
# hold is timed against clk like a north input from the spine.
set_input_delay {*}$core -max 300 [get_ports scan_en]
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

# Ring wake, captured at the top by a core synchronizer. The output delay on
# clk leaves the slice 200 ps of the one-period crossing bound below.
set_output_delay -clock clk -max [expr {$core_period - 200}] [get_ports ring_wake]
set_output_delay -clock clk -min 0 [get_ports ring_wake]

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
