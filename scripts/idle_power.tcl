# Standard-cell power of the workload's windows

# Session inputs
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set corner [setting CORNER TT]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set top_netlist [setting TOP_NETLIST build/ce_top/6_final.v]
set top_spef [setting TOP_SPEF build/ce_top/6_final.spef]
set slice_netlist [setting SLICE_NETLIST build/ce_slice/6_final.v]
set slice_spef [setting SLICE_SPEF build/ce_slice/6_final.spef]
set report_dir [setting REPORT_DIR build/measure/idle_power]
set windows [list load [setting LOAD_ACTIVITY ""] idle [setting IDLE_ACTIVITY ""]]
set slice_count 6

foreach file [concat [list $top_netlist $top_spef $slice_netlist $slice_spef] [dict values $windows]] {
  if {$file eq "" || ![file exists $file]} {
    puts "idle_power: input '$file' is missing"
    exit 1
  }
}
file mkdir $report_dir

# Cells of both levels at the power corner
source flow/ce_slice/setup.tcl
set slice_flavors $vt_flavors
set slice_macros $macros
source flow/ce_top/setup.tcl
set flavors [lsort -unique [concat $slice_flavors $vt_flavors]]
set sram_macros [lsort -unique [concat $slice_macros $macros]]

foreach flavor $flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]] {
      read_liberty $file
    }
  }
}
foreach macro $sram_macros {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Flat netlist with the parasitics of each level
read_verilog $slice_netlist
read_verilog $top_netlist
link_design ce_top
for {set slice 0} {$slice < $slice_count} {incr slice} {
  read_spef -reduce -path u_slice$slice $slice_spef
}
read_spef -reduce $top_spef

# Functional mode
# The port budgets do not change power, so the constraints are read as before
# the tree, which spares the search for their reference pin.
set ::clock_tree_built 0
sta::redirect_string_begin
set status [catch {read_sdc [setting TOP_SDC_DIR constraints/ce_top]/func.sdc} error]
set messages [sta::redirect_string_end]
if {$status} {
  puts -nonewline $messages
  puts "idle_power: constraints stop with: $error"
  exit 1
}
set_propagated_clock [all_clocks]

# Turn off clock reconvergence pessimism removal. Power does not use it, and
# in the flat design its search takes most of the session's memory.
sta::set_crpr_enabled 0

# Power of one group of report_power, in watts
proc group_power {text group} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> total]} {
    puts "idle_power: report_power has no line for $group"
    exit 1
  }
  return $total
}

# Each window with its simulated activity
dict for {window file} $windows {
  puts "idle_power: $window window, activity from $file"
  source $file
  report_activity_annotation > $report_dir/$window.annotation.rpt
  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  set channel [open $report_dir/$window.power.rpt w]
  puts $channel $text
  close $channel

  set total [group_power $text Total]
  set macro [group_power $text Macro]
  set pad [group_power $text Pad]
  set cells [expr {($total - $macro - $pad) * 1e3}]
  puts [format "idle_power: %s clock %.3f mW, sequential %.3f mW, combinational %.3f mW, SRAM %.3f mW left out" \
    $window [expr {[group_power $text Clock] * 1e3}] [expr {[group_power $text Sequential] * 1e3}] \
    [expr {[group_power $text Combinational] * 1e3}] [expr {$macro * 1e3}]]
  puts [format "idle_power: %s standard cells %.4f mW" $window $cells]
}
exit 0
