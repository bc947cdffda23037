# Port budgets of a block from its constraints

if {[llength $argv] != 4} {
  puts stderr "usage: tclsh scripts/handoff_budgets.tcl SDC OUT {CLOCK PIN ...} HEADER"
  exit 2
}
lassign $argv sdc out pins header
set helper /opt/signoff/sdc.tcl

# Object queries come back as SDC text, marked so that they are written as
# they stand rather than quoted as a word
set mark \x01

proc sdc_word {word} {
  if {[string index $word 0] eq $::mark} {
    return [string range $word 1 end]
  }
  return [list $word]
}

proc sdc_line {command words} {
  return [join [concat $command [lmap word $words {sdc_word $word}]]]
}

proc query {command args} {
  return "$::mark\[[sdc_line $command $args]\]"
}

# Record clocks, references and port delays
set clocks {}
set references {}
set delays {}
set helper_read 0

proc record_clock {command args} {
  lappend ::clocks [sdc_line $command $args]
}

proc record_delay {command args} {
  lappend ::delays [sdc_line $command $args]
}

# Each reference is written as the register that sign-off resolved
proc reference {clock} {
  if {![dict exists $::pins $clock]} {
    error "handoff_budgets: no reference pin is given for $clock"
  }
  if {$clock ni $::references} {
    lappend ::references $clock
  }
  return [list "$::mark-clock $clock -reference_pin \[get_pins {[dict get $::pins $clock]}\]"]
}

proc read_source {sandbox file} {
  if {$file eq $::helper} {
    set ::helper_read 1
    return
  }
  $sandbox eval [list tcl_source $file]
}

proc ignore {args} {}

# Run the constraints with the SDC commands replaced
set sandbox [interp create]
$sandbox eval {rename source tcl_source}
$sandbox eval {proc unknown {args} {error "handoff_budgets: [lindex $args 0] is not an SDC command that this script knows"}}
$sandbox alias source read_source $sandbox
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers} {
  $sandbox alias $command query $command
}
foreach command {create_clock create_generated_clock} {
  $sandbox alias $command record_clock $command
}
foreach command {set_input_delay set_output_delay} {
  $sandbox alias $command record_delay $command
}
$sandbox alias at_mean_arrival reference
foreach command {set_clock_uncertainty set_clock_latency set_clock_transition set_timing_derate set_driving_cell
                 set_load set_case_analysis set_max_delay set_min_delay set_false_path set_multicycle_path
                 set_propagated_clock set_clock_groups set_disable_timing set_max_transition set_max_fanout
                 set_max_capacitance} {
  $sandbox alias $command ignore
}
puts "handoff_budgets: reading $sdc"
$sandbox eval [list tcl_source $sdc]

# Check what was found
if {![llength $clocks] || ![llength $delays]} {
  puts stderr "handoff_budgets: $sdc sets no clock or no port delay"
  exit 1
}
if {[llength $references] && !$helper_read} {
  puts stderr "handoff_budgets: $sdc calls at_mean_arrival without sourcing $helper"
  exit 1
}

# Check that every given reference is used
if {[lsort $references] ne [lsort [dict keys $pins]]} {
  puts stderr "handoff_budgets: $sdc counts from [join $references {, }], where pins are given for [join [dict keys $pins] {, }]"
  exit 1
}

# Write the budgets
set channel [open $out w]
puts -nonewline $channel $header
puts $channel "# Clocks"
foreach line $clocks {
  puts $channel $line
}
if {[llength $references]} {
  puts $channel ""
  puts $channel "# Clocks on the layout's trees"
  puts $channel "set_propagated_clock \[all_clocks\]"
}
puts $channel ""
puts $channel "# Port delays"
foreach line $delays {
  puts $channel $line
}
close $channel
puts "handoff_budgets: wrote $out, [llength $clocks] clocks, [llength $references] references, [llength $delays] port delays"
