# Time of the timer's path search from and to single ports

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set level [setting LEVEL ce_top]
set netlist [setting NETLIST build/$level/6_eco.v]
set spef [setting SPEF build/signoff/$level/parasitics/SS.spef]
set sdc [setting SDC constraints/$level/func.sdc]
set variant [setting VARIANT as_written]
set samples [setting SAMPLES 40]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

foreach file [list $netlist $spef $sdc] {
  if {![file exists $file]} {
    puts "port_search_time: $file is missing"
    exit 1
  }
}

# Cells at SS, the slice as its view
source flow/$level/setup.tcl
foreach flavor $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach macro $macros {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
if {![info exists blocks]} { set blocks {} }
foreach block $blocks {
  read_liberty $block_views/${block}_SS.lib
}
read_verilog $netlist
link_design $level
read_spef $spef

# Constraints, as written or a variant of them
set ::clock_tree_built 1
read_sdc $sdc
if {$variant eq "no_exceptions"} {
  unset_path_exceptions -setup -hold -from [all_clocks] -to [all_clocks]
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Sample ports of each direction, clocks left out
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {[sta::is_clock_src [sta::get_port_pin $port]]} { continue }
  if {$direction eq "input"} { lappend inputs $port } elseif {$direction eq "output"} { lappend outputs $port }
}
puts "port_search_time: $level $variant, [llength $inputs] inputs and [llength $outputs] outputs"

proc sample {ports count} {
  set step [expr {max(1, [llength $ports] / $count)}]
  set chosen {}
  for {set index 0} {$index < [llength $ports] && [llength $chosen] < $count} {incr index $step} {
    lappend chosen [lindex $ports $index]
  }
  return $chosen
}

foreach {direction option ports} [list input -from $inputs output -to $outputs] {
  set chosen [sample $ports $samples]
  set paths 0
  set start [clock milliseconds]
  foreach port $chosen {
    incr paths [llength [find_timing_paths -path_delay min_max $option $port -group_path_count 10000000]]
  }
  set elapsed [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "port_search_time: %s %s, %d %s ports, %d paths, %.3f s per port" \
    $level $variant [llength $chosen] $direction $paths [expr {$elapsed / [llength $chosen]}]]
}
