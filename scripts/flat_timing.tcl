# Flat timing across both levels

# Session inputs
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set corner [setting CORNER SS]
set mode [setting MODE func]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set top_netlist [setting TOP_NETLIST build/ce_top/6_final.v]
set top_spef [setting TOP_SPEF build/ce_top/6_final.spef]
set slice_netlist [setting SLICE_NETLIST build/ce_slice/6_final.v]
set slice_spef [setting SLICE_SPEF build/ce_slice/6_final.spef]
set report_dir [setting REPORT_DIR build/measure/flat_timing]
set path_count [setting PATH_COUNT 20]
set passes [setting PASSES 1]
set slice_count 6
set sdc [setting TOP_SDC_DIR constraints/ce_top]/$mode.sdc
set name ${mode}_$corner
set tag [expr {[info exists ::flat_tag] ? $::flat_tag : "flat_timing"}]

foreach file [list $top_netlist $top_spef $slice_netlist $slice_spef $sdc] {
  if {![file exists $file]} {
    puts "$tag: $name: $file is missing"
    exit 1
  }
}
file mkdir $report_dir
puts "$tag: $mode at $corner, top $top_netlist, slice $slice_netlist"

# Cells of both levels at one corner
# Only one corner is loaded, so every generated clock and every arc takes
# this corner's latency and no slow clock-to-output leaks into a fast run.
source flow/ce_slice/setup.tcl
set slice_flavors $vt_flavors
set slice_macros $macros
source flow/ce_top/setup.tcl
set flavors [lsort -unique [concat $slice_flavors $vt_flavors]]
set sram_macros [lsort -unique [concat $slice_macros $macros]]

# Copy the clock gates' views without the conditions on their clock arcs.
# OpenSTA drops the unconditional CLK to GCLK arc once case analysis makes one
# of the conditional ones true, as scan_en does in scan_shift, and with it the
# rising edge, which would leave every register behind a gate unclocked.
proc unconditional_gates {file folder} {
  set channel [open $file]
  if {[string match *.gz $file]} { zlib push gunzip $channel }
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set gate 0
  set depth 0
  set arc_depth -1
  foreach line $lines {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)} $line -> cell]} { set gate [string match ICG* $cell] }
    if {$gate && [regexp {^\s*timing\s*\(\s*\)} $line]} { set arc_depth $depth }
    set inside_arc [expr {$arc_depth >= 0}]
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$inside_arc && $depth <= $arc_depth} { set arc_depth -1 }
    if {$inside_arc && [regexp {^\s*(when|sdf_cond)\s*:} $line]} { continue }
    lappend kept $line
  }
  set copy [file join $folder [regsub {\.gz$} [file tail $file] ""]]
  set channel [open $copy w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  return $copy
}

set liberty_dir [file join $report_dir liberty_$corner]
file mkdir $liberty_dir
set liberty_files {}
foreach flavor $flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]] {
      lappend liberty_files [expr {$group eq "SEQ" ? [unconditional_gates $file $liberty_dir] : $file}]
    }
  }
}

# The SRAMs have a typical view only, which stands in at every corner
foreach macro $sram_macros {
  lappend liberty_files $platform_dir/lib/NLDM/$macro.lib
}
foreach file $liberty_files {
  read_liberty $file
}
set_cmd_units -time ps -capacitance fF

# Netlists, the slices linked into the top
read_verilog $slice_netlist
read_verilog $top_netlist
link_design ce_top

# Parasitics of each slice copy and of the top
for {set slice 0} {$slice < $slice_count} {incr slice} {
  puts "$tag: parasitics of u_slice$slice"
  read_spef -reduce -path u_slice$slice $slice_spef
}
puts "$tag: parasitics of the top"
read_spef -reduce $top_spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $report_dir/$name.annotation.rpt w]
puts $channel $annotation
close $channel

# Every driver that has a load must carry parasitics. A slice's port nets
# reach the timer only through the stitched top SPEF (scripts/spef_stitch.py);
# an output pin that drives nothing, such as a half adder's unused carry,
# has no wire to extract.
set unloaded 0
set loaded {}
set listed 0
set section none
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} { set section whole }
  if {[regexp {^Found \d+ partially} $line]} { set section partial }
  if {$section ne "whole" || ![regexp {^\s+(\S+)$} $line -> pin_name]} { continue }
  incr listed
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    puts "$tag: $name: cannot find the unannotated driver $pin_name"
    exit 1
  }
  # Loads across the hierarchy: leaf inputs and the top's output ports
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    set direction [get_property $other direction]
    if {[$other is_leaf] ? $direction eq "input" : ([string first / [get_full_name $other]] < 0 && $direction eq "output")} {
      incr loads
    }
  }
  $connected finish
  if {$loads} {
    lappend loaded $pin_name
  } else {
    incr unloaded
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated != $listed} {
  puts "$tag: $name: cannot read the parasitic annotation report"
  exit 1
}
puts "$tag: $name $unannotated drivers without parasitics, $unloaded of them driving nothing"
if {[llength $loaded]} {
  puts "$tag: $name: [llength $loaded] drivers with loads have no parasitics, such as [lrange $loaded 0 4]"
  exit 1
}
if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] && $partial > 0} {
  puts "$tag: $name: $partial drivers have parasitics on part of their net only"
  exit 1
}

# A session that only wants the linked design stops here
if {[info exists ::flat_design_only] && $::flat_design_only} {
  return
}

# Launch points of each region, the top's with its input ports
set regions [list top]
for {set slice 0} {$slice < $slice_count} {incr slice} {
  lappend regions u_slice$slice
}
set launches {}
set sram_instances {}
foreach macro $sram_macros {
  lappend sram_instances {*}[get_cells -hierarchical -filter "ref_name == $macro"]
}
foreach instance [concat [all_registers -cells] $sram_instances] {
  set region [expr {[regexp {^(u_slice\d+)/} [get_full_name $instance] -> slice] ? $slice : "top"}]
  dict lappend launches $region $instance
}
dict lappend launches top {*}[all_inputs -no_clocks]

# Regions timed in each pass
# With CRPR the flat search keeps a tag for each launching clock path, and
# all seven regions at once take about 11 GB. Each pass times the paths from
# some regions only, by a false path from the others' launch points, and an
# endpoint keeps its worst slack over the passes.
set groups {}
for {set index 0} {$index < [llength $regions]} {incr index} {
  dict lappend groups [expr {$index % $passes}] [lindex $regions $index]
}

proc other_launches {group} {
  set others {}
  dict for {region points} $::launches {
    if {$region ni $group} { lappend others {*}$points }
  }
  return $others
}

# Reference register of the port budgets, chosen as the top's own timing
# chooses it: the top's register nearest the mean arrival of the top's own
# registers, since there the slices are macros and their registers don't count
proc flat_port_reference {clock} {
  set name [get_name [get_clocks $clock]]
  set pins {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $name] {
    set label [get_full_name $pin]
    if {[string match u_slice* $label]} { continue }
    if {[string match *SDFL* [get_name [get_lib_cells -of_objects [$pin instance]]]]} { continue }
    dict set pins $label [list $pin [lindex [dict values $corners] 0]]
  }
  if {![dict size $pins]} { error "flat_port_reference: no register of the top on $name" }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry [dict values $pins] { lindex $entry 1 }]] / [dict size $pins]}]
  set best ""
  dict for {label entry} [lsort -stride 2 -index 0 $pins] {
    set off [expr {abs([lindex $entry 1] - $mean)}]
    if {$best eq "" || $off < $best_off} { lassign [list $label $off] best best_off }
  }
  set ::clock_arrival::chosen($name,$best) [lindex [dict get $pins $best] 0]
  return [list -clock $name -reference_pin [lindex [dict get $pins $best] 0]]
}

# Constraints of the top, with the clock trees built, read with the first
# pass's false path in place so that their own search is already cut down
set excluded [expr {$passes > 1 ? [other_launches [dict get $groups 0]] : {}}]
if {[llength $excluded]} {
  set_false_path -from $excluded
}
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
  puts "$tag: $name: $sdc stops with: $error"
  exit 1
}
set unmatched [regexp -all -line {Warning.*(not found|does nothing)} $messages]
set_propagated_clock [all_clocks]

# Take twice the derate on the SRAMs, as the slice's own constraints do,
# because their typical view stands in at this corner
set sram_cells [get_lib_cells [lmap macro $sram_macros { string cat */ $macro }]]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Reference pins of the port budgets
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "$tag: budgets on $clock count from $pin"
}

# Time each pass and keep each endpoint's worst slack
set worst_setup {}
set worst_hold {}
dict for {index group} $groups {
  if {$index > 0} {
    unset_path_exceptions -from $excluded
    set excluded [other_launches $group]
    set_false_path -from $excluded
  }
  puts "$tag: $name pass [expr {$index + 1}] of $passes, paths from [join $group {, }]"
  set suffix [expr {$passes > 1 ? ".pass[expr {$index + 1}]" : ""}]
  report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $report_dir/$name$suffix.setup.rpt
  report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $report_dir/$name$suffix.hold.rpt
  report_check_types -violators -max_delay -min_delay -recovery -removal \
    -clock_gating_setup -clock_gating_hold > $report_dir/$name$suffix.violators.rpt

  # Port paths count from the reference pins above, so their worst slack is
  # kept apart from the paths between registers
  if {[lsearch -exact $group top] >= 0} {
    foreach side {max min} {
      sta::redirect_string_begin
      report_checks -path_delay $side -from [all_inputs -no_clocks] -format end -no_line_splits
      set text [sta::redirect_string_end]
      foreach {match slack} [regexp -all -inline -line {^\S+(?: \([^)]*\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)} $text] {
        if {![info exists input_slack($side)] || $slack < $input_slack($side)} { set input_slack($side) $slack }
      }
    }
  }

  foreach pin [sta::endpoints] {
    set full [get_full_name $pin]
    foreach {property store} {slack_max worst_setup slack_min worst_hold} {
      set slack [get_property $pin $property]
      if {$slack eq "" || abs($slack) > 1e9} { continue }
      if {![dict exists [set $store] $full] || $slack < [dict get [set $store] $full]} {
        dict set $store $full $slack
      }
    }
  }
  puts "$tag: $name pass [expr {$index + 1}] done, [dict size $worst_setup] endpoints timed for setup so far"
}

# Whole-design and regional slack
proc summary {slacks} {
  set worst ""
  set total 0.0
  foreach slack [dict values $slacks] {
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  return [list [dict size $slacks] $worst $total]
}

proc region_of {endpoint} {
  return [expr {[regexp {^(u_slice\d+)/} $endpoint -> slice] ? $slice : "top"}]
}

set by_region {}
foreach store {worst_setup worst_hold} {
  dict for {endpoint slack} [set $store] {
    dict set by_region [region_of $endpoint] $store $endpoint $slack
  }
}

# Worst slack of every endpoint, for comparison with other runs
set channel [open $report_dir/$name.endpoints.tsv w]
puts $channel "endpoint\tsetup_ps\thold_ps"
dict for {endpoint slack} $worst_setup {
  puts $channel [join [list $endpoint $slack [expr {[dict exists $worst_hold $endpoint] ? [dict get $worst_hold $endpoint] : ""}]] "\t"]
}
close $channel

lassign [summary $worst_setup] setup_count setup_wns setup_tns
lassign [summary $worst_hold] hold_count hold_wns hold_tns
set channel [open $report_dir/$name.summary w]
if {$setup_count == 0 || $hold_count == 0} {
  set line "$tag: $name has no timed endpoint"
} else {
  set line [format "%s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, %d endpoints" \
    $tag $name $setup_wns $setup_tns $hold_wns $hold_tns $setup_count]
}
puts $line
puts $channel $line
foreach region $regions {
  if {![dict exists $by_region $region worst_setup] || ![dict exists $by_region $region worst_hold]} { continue }
  lassign [summary [dict get $by_region $region worst_setup]] count region_setup region_setup_tns
  lassign [summary [dict get $by_region $region worst_hold]] hold_endpoints region_hold region_hold_tns
  set line [format "%s: %s %s, %d endpoints, worst setup %.1f ps (TNS %.1f), worst hold %.1f ps (TNS %.1f)" \
    $tag $name $region $count $region_setup $region_setup_tns $region_hold $region_hold_tns]
  puts $line
  puts $channel $line
}
set output_setup {}
set output_hold {}
dict for {endpoint slack} $worst_setup {
  if {[string first / $endpoint] < 0} { dict set output_setup $endpoint $slack }
}
dict for {endpoint slack} $worst_hold {
  if {[string first / $endpoint] < 0} { dict set output_hold $endpoint $slack }
}
if {[dict size $output_setup] && [info exists input_slack(max)]} {
  set line [format "%s: %s port paths, from inputs worst setup %.1f ps and hold %.1f ps, to outputs worst setup %.1f ps and hold %.1f ps" \
    $tag $name $input_slack(max) $input_slack(min) [lindex [summary $output_setup] 1] [lindex [summary $output_hold] 1]]
  puts $line
  puts $channel $line
}
puts $channel "unannotated drivers $unannotated, $unloaded of them driving nothing"

# Verdict
set faults {}
if {$setup_count == 0 || $hold_count == 0} { lappend faults "no endpoint is timed" }
if {$setup_count && $setup_wns < 0} { lappend faults "negative setup slack" }
if {$hold_count && $hold_wns < 0} { lappend faults "negative hold slack" }
if {$unmatched} { lappend faults "$unmatched constraints that match nothing" }
set verdict [expr {[llength $faults] ? "FAIL ([join $faults {, }])" : "pass"}]
puts "$tag: $name $verdict"
puts $channel "verdict $verdict"
close $channel
exit [expr {[llength $faults] ? 1 : 0}]
