# Equivalence job for eqcheck, written by gatesyn

source flow/lib/common.tcl
source $flow_dir/setup.tcl

set eq_dir $::env(EQ_DIR)
set input_dir $eq_dir/in
file mkdir $input_dir
set_thread_count $::env(THREADS)

# Reference from the RTL, with the macros and hardened blocks as boxes
set libraries [kit_liberty $vt_flavors SS]
set boxes [concat [macro_liberty $macros] [block_liberty SS]]
foreach file [concat $libraries $boxes] { read_liberty $file }
set channel [open $::env(SYNTH_FILES)]
set rtl_files [split [string trim [read $channel]] "\n"]
close $channel
read_rtl -top $block_name {*}$rtl_files

# A layout netlist has its chains stitched, so the check leaves out the scan
# outputs, which the RTL ties low
set layout [expr {$::env(EQUIV_STAGE) ne "1_synth"}]
if {$layout} { remove_ports {scan_out*} }
write_reference -findings $input_dir/ref.findings $input_dir/ref.v

# Hints of the synthesis run; the netlist is already in place
file copy -force $build_dir/synth/hints $input_dir/hints

# Root clock muxes
#
# The checker does not carry a held select through a library mux on a clock,
# so a clock gate that synthesis inferred behind an instantiated gate on the
# mux's output keeps a latch without partner, and the proof ends without an
# answer. With its select held low the mux passes its first input, so it is
# written as a buffer of that input in both designs, once the select is seen
# to come from a held input.
proc name_pattern {name} {
  return "[regsub -all {\W} $name {\\&}]\\s*"
}

proc pin_net {body pin} {
  if {![regexp "\\.$pin\\(\\s*(\\\\\\S+|\[^\\s()\]+)\\s*\\)" $body -> net]} { return "" }
  return $net
}

# Trace a net back through assigns, buffers and inverters
proc net_source {text net} {
  set inversions 0
  for {set step 0} {$step < 64} {incr step} {
    set pattern [name_pattern $net]
    if {[regexp "assign\\s+$pattern=\\s*(\\\\\\S+|\[^\\s;\]+)\\s*;" $text -> source]} {
      set net $source
      continue
    }
    if {![regexp -indices "\\.Y\\(\\s*$pattern\\)" $text output]} { break }
    set start [expr {[string last ";" $text [lindex $output 0]] + 1}]
    set instance [string range $text $start [string first ";" $text [lindex $output 0]]]
    regexp {^\s*(\S+)} $instance -> cell
    if {[string match INV* $cell]} {
      incr inversions
    } elseif {![string match BUF* $cell] && ![string match HB* $cell]} {
      break
    }
    set net [pin_net $instance A]
  }
  return [list $net [expr {$inversions % 2}]]
}

proc open_clock_muxes {file muxes held} {
  set channel [open $file]
  set text [read $channel]
  close $channel

  foreach mux $muxes {
    set pattern "AO22\\w*\\s+\\\\?[name_pattern $mux]\\((\[^;\]*)\\);"
    if {![regexp -indices $pattern $text whole] || ![regexp $pattern $text -> body]} {
      error "$file: no AO22 cell $mux"
    }

    # Check that B2 is the held input and A2 its complement
    lassign [net_source $text [pin_net $body B2]] select inverted
    lassign [net_source $text [pin_net $body A2]] select_n inverted_n
    if {$select ni $held || $select_n ne $select || $inverted || !$inverted_n} {
      error "$file: the select of $mux does not come from a held input"
    }

    set buffer "BUFx2_ASAP7_75t_L \\$mux (.A([pin_net $body A1] ), .Y([pin_net $body Y] ));"
    set text [string replace $text {*}$whole $buffer]
  }

  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

set clock_muxes $::env(EQ_MUXES)
if {[llength $clock_muxes]} {
  open_clock_muxes $input_dir/ref.v $clock_muxes $::env(EQ_HOLD)
  open_clock_muxes $input_dir/net.v $clock_muxes $::env(EQ_HOLD)
}

# An x or undriven net in the RTL may take any value in the netlist
set golden_x free
set channel [open $input_dir/ref.findings]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $channel

# Keys that the hints ask for, such as clock_gates for inferred gates
set needed {}
set channel [open $input_dir/hints/hints.lec]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^# the job needs (\S+): (.*)$} $line -> key value]} {
    lappend needed "$key: $value"
  }
}
close $channel

# Every clock is listed, so the pulse guard is off and crossings go unchecked
set quoted [lmap file [concat $libraries $boxes] {format "'%s'" [file normalize $file]}]
set clocks [lmap clock $::env(EQ_CLOCKS) {format "'%s'" $clock}]
set channel [open $eq_dir/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$block_name'"
puts $channel "verilog_design2_top: '$block_name'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: \[[join $clocks {, }]\]"
puts $channel "control_rule: off"
puts $channel "hints: \['in/hints'\]"
puts $channel "threads: $::env(THREADS)"
puts $channel "budget_wall_s: 1200"
puts $channel "report_json: report.json"
set held [lmap name $::env(EQ_HOLD) {format "%s: 0" $name}]
if {[llength $held]} { puts $channel "constants: {[join $held {, }]}" }
foreach line $needed { puts $channel $line }
close $channel
puts "eqcheck job: $::env(EQUIV_STAGE), golden_x $golden_x, [llength $rtl_files] sources, clocks $::env(EQ_CLOCKS), held {$held}, from the hints: $needed, muxes as buffers {$clock_muxes}"
