# Gate-to-gate equivalence job for eqcheck, written by gatesyn

source flow/lib/common.tcl
source $flow_dir/setup.tcl

set eq_dir $::env(EQ_DIR)
set input_dir $eq_dir/in
file mkdir $input_dir
set_thread_count $::env(THREADS)

# Read the synthesized netlist as the reference, with the macros as boxes
set libraries [concat [kit_liberty $vt_flavors SS] [macro_liberty $macros]]
foreach file $libraries { read_liberty $file }
read_rtl -top $block_name $::env(EQ_REFERENCE)

# Take the scan outputs off, as in the layout netlist
remove_ports {scan_out*}
write_reference -findings $input_dir/ref.findings $input_dir/ref.v

# Stop on an x or undriven net, since a netlist should have none
set channel [open $input_dir/ref.findings]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)} $line -> kind] && $kind in {x z undriven latch}} {
    error "$input_dir/ref.findings: $line"
  }
}
close $channel

# Write the job
#
# Registers are paired by name and compared pin by pin. The ECO'd layout keeps
# the clock gates of the frozen synthesis, which are numbered unlike those of
# the patched one, so a gate stands for the enable of its flip-flops rather
# than being paired by name.
set quoted [lmap file $libraries {format "'%s'" [file normalize $file]}]
set clocks [lmap clock $::env(EQ_CLOCKS) {format "'%s'" $clock}]
set channel [open $eq_dir/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$block_name'"
puts $channel "verilog_design2_top: '$block_name'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "mode: strict"
puts $channel "registers: paired"
puts $channel "golden_x: free"
puts $channel "clock: \[[join $clocks {, }]\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"
puts $channel "clock_gates: as_enables"
puts $channel "threads: $::env(THREADS)"
puts $channel "budget_wall_s: 600"
puts $channel "report_json: report.json"
close $channel
puts "eqcheck job: $::env(EQ_REFERENCE) as reference, registers paired, golden_x free, clocks $::env(EQ_CLOCKS), held {scan_en: 0}"
