# Clock arrival across the slice boundary

# Linked design with its parasitics, read as for flat timing
set ::flat_design_only 1
set ::flat_tag boundary_clock
source [file join [file dirname [info script]] flat_timing.tcl]

# Clocks and case analysis of the mode
# The constraints are read as before the tree, so that the port budgets take
# no reference pin: they play no part in the clock arrival, and finding the
# reference among every register of the flat design costs a full timing run.
set ::clock_tree_built 0
sta::redirect_string_begin
set status [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$status} {
  puts -nonewline $messages
  puts "boundary_clock: $name: $sdc stops with: $error"
  exit 1
}
set_propagated_clock [all_clocks]

# Registers on each side of a boundary, clock gates left out
proc clock_pin {data_pin} {
  set instance [get_cells -of_objects $data_pin]
  if {[string match ICG* [get_property $instance ref_name]]} { return "" }
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} { return $pin }
  }
  return ""
}

proc registers_after {pins} {
  set found {}
  foreach pin [get_fanout -from $pins -endpoints_only -flat] {
    set clock [clock_pin $pin]
    if {$clock ne ""} { dict set found [get_full_name $clock] $clock }
  }
  return [dict values $found]
}

proc registers_before {pins} {
  set found {}
  foreach pin [get_fanin -to $pins -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} { dict set found [get_full_name $pin] $pin }
  }
  return [dict values $found]
}

# Core clock of the mode, which clocks every port register of a boundary
set core_clock ""
foreach clock [all_clocks] {
  if {[get_name $clock] in {clk scan_core_clk}} { set core_clock [get_name $clock] }
}
if {$core_clock eq ""} {
  puts "boundary_clock: $name: $sdc defines no core clock"
  exit 1
}

# Clock arrival at a register, midway between early and late, as the port
# budgets count it
proc arrival {clock_pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $clock_pin
  set text [sta::redirect_string_end]
  if {[regexp "\\($::core_clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Count, mean, least and greatest arrival, and the registers that the core
# clock does not reach
proc spread {clock_pins} {
  set times {}
  set unclocked 0
  foreach pin $clock_pins {
    set time [arrival $pin]
    if {$time eq ""} {
      incr unclocked
    } else {
      lappend times $time
    }
  }
  if {![llength $times]} { return [list 0 0 0 0 $unclocked] }
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  return [list [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $unclocked]
}

proc describe {figures} {
  lassign $figures count mean low high
  return [format "%d registers, mean %.1f ps, %.1f to %.1f ps" $count $mean $low $high]
}

# A side with a register that the core clock misses is a fault
proc check_side {figures what} {
  lassign $figures count mean low high unclocked
  if {$count == 0 || $unclocked > 0} {
    lappend ::faults "$what: $unclocked of [expr {$count + $unclocked}] registers get no $::core_clock"
    return 0
  }
  return 1
}

set channel [open $report_dir/$name.tsv w]
puts $channel "slice\tboundary\tside\tregisters\tmean_ps\tmin_ps\tmax_ps\tunclocked\toffset_ps"
set faults {}

# Mean over the top's own core registers, from which the top's port budgets count
set top_registers {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks $core_clock]] {
  if {![string match u_slice* [get_full_name $pin]]} { lappend top_registers $pin }
}
set top [spread $top_registers]
if {[lindex $top 0] == 0} {
  lappend faults "the top has no register on $core_clock"
} else {
  puts "boundary_clock: $name top registers on $core_clock: [describe $top]"
  puts $channel [join [list top all top {*}$top ""] "\t"]
}

# Measure each slice
for {set slice 0} {$slice < $slice_count} {incr slice} {
  set instance u_slice$slice
  set axi_inputs [get_pins -filter "direction == input" $instance/axi_*]
  set axi_outputs [get_pins -filter "direction == output" $instance/axi_*]
  set command_inputs [get_pins [list $instance/tcmd_valid $instance/tcmd_data* $instance/tdone_ready]]
  set command_outputs [get_pins [list $instance/tcmd_ready $instance/tdone_valid $instance/tdone_data* $instance/slice_busy]]

  # AXI port registers, all inside the slice
  set axi [spread [concat [registers_after $axi_inputs] [registers_before $axi_outputs]]]
  if {![check_side $axi "$instance AXI port registers"]} { continue }
  set offset [expr {[lindex $top 0] ? [lindex $axi 1] - [lindex $top 1] : ""}]
  puts [format "boundary_clock: %s %s AXI port registers: %s, %s ps after the mean of the top's registers" \
    $name $instance [describe $axi] [expr {$offset eq "" ? "?" : [format %.1f $offset]}]]
  puts $channel [join [list $instance axi slice {*}$axi $offset] "\t"]

  # Tile command and tile done, the spine's registers against the slice's
  set slice_side [spread [concat [registers_after $command_inputs] [registers_before $command_outputs]]]
  set top_side [spread [concat [registers_before $command_inputs] [registers_after $command_outputs]]]
  set slice_ok [check_side $slice_side "$instance command port registers in the slice"]
  set top_ok [check_side $top_side "$instance command port registers in the spine"]
  if {!$slice_ok || !$top_ok} { continue }
  set skew [expr {[lindex $slice_side 1] - [lindex $top_side 1]}]
  puts "boundary_clock: $name $instance command port registers in the slice: [describe $slice_side]"
  puts "boundary_clock: $name $instance command port registers in the spine: [describe $top_side]"
  puts [format "boundary_clock: %s %s skew across the boundary %.1f ps (slice mean less spine mean), widest pair %.1f ps" \
    $name $instance $skew [expr {max([lindex $slice_side 3] - [lindex $top_side 2], [lindex $top_side 3] - [lindex $slice_side 2])}]]
  puts $channel [join [list $instance command slice {*}$slice_side [format %.1f $skew]] "\t"]
  puts $channel [join [list $instance command spine {*}$top_side ""] "\t"]
}
close $channel

# Verdict
# No limit on the skew across the boundary is stated, so the figures stand
# without one and only a missing measurement fails.
if {[llength $faults]} {
  foreach fault $faults { puts "boundary_clock: $name FAIL: $fault" }
  exit 1
}
puts "boundary_clock: $name measured, figures in $report_dir/$name.tsv"
exit 0
