# Margins of a routed layout at a grade's period

# Session inputs
proc setting {name {default ""}} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc stop {message} {
  puts "grade_margins: $message"
  exit 1
}

set level [setting LEVEL]
set mode [setting MODE func]
set corner [setting CORNER SS]
set period [setting CORE_PERIOD 690]
set spef [setting SPEF]
set out [setting OUT]
set layout [setting LAYOUT build/${level}_eco/7_bypass.def]
set slice_views [setting SLICE_VIEWS build/ce_slice_eco/views]
set path_limit [setting PATH_LIMIT 2000]
set tables [setting TABLES [expr {$mode eq "func"}]]
set ::env(PLATFORM_DIR) [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]

if {$level ni {ce_slice ce_top}} { stop "LEVEL must be ce_slice or ce_top, not '$level'" }
if {$mode ni {func scan_shift}} { stop "MODE must be func or scan_shift, not '$mode'" }
if {$corner ni {SS TT FF}} { stop "CORNER must be SS, TT or FF, not '$corner'" }
if {![string is double -strict $period] || $period <= 0} { stop "CORE_PERIOD must be a period in ps, not '$period'" }
if {$out eq ""} { stop "OUT names no folder" }
set sdc constraints/$level/$mode.sdc
set inputs [list $layout $spef $sdc]
if {$level eq "ce_top"} {
  foreach kind [list .lef _$corner.lib] { lappend inputs $slice_views/ce_slice$kind }
}
foreach file $inputs {
  if {$file eq "" || ![file isfile $file]} { stop "$level $mode $corner: input '$file' is missing" }
}
set name ${level}_${mode}_${corner}_$period
set folder [file join $out $name]
file mkdir $folder
puts "grade_margins: $name, layout $layout, parasitics $spef"

# Kit, SRAM and slice views of the level
set ::env(BLOCK) $level
set ::env(BUILD) $folder
source flow/lib/common.tcl
source flow/$level/setup.tcl
if {$level eq "ce_top"} { set block_views $slice_views }

# Copy the clock gates' views without the conditions on their timing arcs,
# as sign-off reads them. OpenSTA drops the unconditional CLK to GCLK arc
# once case analysis makes a conditional one true, which would leave the
# registers behind a gate unclocked in scan shift.
proc unconditional_gates {file folder} {
  set channel [open $file]
  if {[string match *.gz $file]} { zlib push gunzip $channel }
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set gate 0
  set depth 0
  set arc_depth -1
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)} $line -> cell]} { set gate [string match ICG* $cell] }
    if {$gate && [regexp {^\s*timing\s*\(\s*\)} $line]} { set arc_depth $depth }
    set in_arc [expr {$arc_depth >= 0}]
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$in_arc && $depth <= $arc_depth} { set arc_depth -1 }
    if {$in_arc && [regexp {^\s*(when|sdf_cond)\s*:} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {!$dropped} { stop "$file has no clock gate arc with a condition to drop" }
  set copy [file join $folder [regsub {\.gz$} [file tail $file] ""]]
  set channel [open $copy w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  return $copy
}

set liberty_dir [file join $folder liberty]
file mkdir $liberty_dir
set liberty_files {}
foreach file [concat [kit_liberty $vt_flavors $corner] [macro_liberty $macros] [block_liberty $corner]] {
  if {[string match *_SEQ_* [file tail $file]]} { set file [unconditional_gates $file $liberty_dir] }
  lappend liberty_files $file
}

# Read the layout
read_lef [kit_tech_lef]
foreach file [concat [kit_cell_lefs $vt_flavors] [macro_lefs $macros] [block_lefs]] { read_lef $file }
foreach file $liberty_files { read_liberty $file }
read_def $layout

# Read the parasitics, which must all find their nets in this layout
proc read_parasitics {spef} {
  sta::redirect_string_begin
  set status [catch {read_spef $spef} error]
  set messages [sta::redirect_string_end]
  if {$status} { stop "$spef: $error" }
  set strays [regexp -all -line {not found} $messages]
  if {$strays} { stop "$spef names $strays objects that the layout lacks" }
}
puts "grade_margins: reading $spef"
read_parasitics $spef

# Read the constraints at the grade's period, with the budgets' reference
# registers chosen on the built tree as sign-off chooses them
set ::clock_tree_built 1
set ::core_period $period
sta::redirect_string_begin
set status [catch {uplevel #0 [list source $sdc]} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} { stop "$sdc stops with: $error" }
set unmatched [regexp -all -line {STA-\d+\].*(not found|does nothing)} $messages]
if {$unmatched} { stop "$sdc has $unmatched names that match nothing" }
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Read the parasitics again, because the port loads that the constraints set
# reach the wires' delays only through a fresh read
puts "grade_margins: reading $spef again behind the constraints"
read_parasitics $spef

# Find the reference pins of the port budgets
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  dict set references $clock $::clock_arrival::chosen($key)
  puts "grade_margins: budgets on $clock count from $label"
}

# Sum up setup and hold
proc ps {seconds} { return [sta::time_sta_ui $seconds] }

set summary {}
foreach {check side} {setup max hold min} {
  set worst [ps [sta::worst_slack_cmd $side]]
  if {abs($worst) > 1e9} { stop "$name: no endpoint is timed for $check" }
  set failing [sta::endpoint_violation_count $side]
  set total [ps [sta::total_negative_slack_cmd $side]]
  dict set summary $check [list $worst $total $failing]
  puts [format "grade_margins: %s %s WNS %.2f ps, TNS %.2f ps, %d failing endpoints" $name $check $worst $total $failing]
}

proc write_summary {} {
  set channel [open [file join $::folder summary.tsv] w]
  puts $channel "key\tvalue"
  foreach {key value} [list level $::level mode $::mode corner $::corner period $::period layout $::layout spef $::spef] {
    puts $channel "$key\t$value"
  }
  dict for {clock pin} $::references { puts $channel "reference_$clock\t[get_full_name $pin]" }
  dict for {check figures} $::summary {
    lassign $figures worst total failing
    puts $channel [format "%s_wns\t%.3f" $check $worst]
    puts $channel [format "%s_tns\t%.3f" $check $total]
    puts $channel "${check}_failing\t$failing"
  }
  puts $channel "tables\t$::tables"
  close $channel
}

if {!$tables} {
  write_summary
  puts "grade_margins: $name done, summary only"
  exit 0
}

# Tables of the failing endpoints and their paths
proc clock_of {clock} {
  return [expr {$clock in {NULL {}} ? "" : [get_name $clock]}]
}

proc cell_of {pin} {
  if {[$pin is_top_level_port]} { return port }
  return [get_property [$pin instance] ref_name]
}

# Launch latency of an input port's path, at the reference pin of its clock
proc reference_latency {clock side} {
  if {![dict exists $::references $clock]} { return "" }
  return [get_property [dict get $::references $clock] arrival_${side}_rise]
}

# Read the paths of report_checks -format json back, one record a path. The
# report is read line by line: check keys stand two spaces in, the points
# of the clock and data paths six.
proc json_paths {file} {
  set records {}
  set channel [open $file]
  set section ""
  set record {}
  set point {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^  "(source_clock_path|source_path|target_clock_path)": \[} $line -> section]} {
      dict set record $section {}
    } elseif {[regexp {^  \]} $line]} {
      set section ""
    } elseif {[regexp {^      "(\w+)": "?(.*?)"?,?$} $line -> key value]} {
      dict set point $key $value
    } elseif {[regexp {^    \}} $line] && $section ne ""} {
      dict lappend record $section $point
      set point {}
    } elseif {[regexp {^  "(\w+)": "?(.*?)"?,?$} $line -> key value]} {
      dict set record $key $value
    } elseif {[regexp {^\},?$} $line] && [dict size $record]} {
      lappend records $record
      set record {}
    }
  }
  close $channel
  return $records
}

# One row of the path table. The json report gives times to four digits
# only, so the data path takes its arrivals from the path itself, whose
# pins it must share.
proc path_row {record precise side} {
  foreach key {startpoint endpoint slack data_arrival_time crpr source_path} {
    if {![dict exists $record $key]} { stop "a path of the json report has no $key" }
  }
  set points [dict get $record source_path]
  if {[llength $points] != [llength $precise]} {
    stop "the json path to [dict get $record endpoint] has [llength $points] points against [llength $precise]"
  }
  set points [lmap point $points item $precise {
    lassign $item pin time
    if {[string map {\\ {}} [dict get $point pin]] ne [string map {\\ {}} $pin]} {
      stop "the json path to [dict get $record endpoint] passes [dict get $point pin] where the path passes $pin"
    }
    dict replace $point arrival [expr {$time * 1e-12}]
  }]
  set arrival [lindex $precise end 1]
  set launch_clock [expr {[dict exists $record source_clock] ? [dict get $record source_clock] : ""}]
  set capture_clock [expr {[dict exists $record target_clock] ? [dict get $record target_clock] : ""}]

  # Launch: the clock path to the start register, or the budget's reference
  if {[dict exists $record source_clock_path] && [llength [dict get $record source_clock_path]]} {
    set clock_points [dict get $record source_clock_path]
    set first [expr {[dict get [lindex $clock_points 0] arrival] * 1e12}]
    set start_time [expr {[dict get [lindex $clock_points end] arrival] * 1e12}]
    set launch [expr {$start_time - $first}]
  } else {
    set start_time [expr {[dict get [lindex $points 0] arrival] * 1e12}]
    set launch [reference_latency $launch_clock $side]
  }
  set capture ""
  if {[dict exists $record target_clock_path] && [llength [dict get $record target_clock_path]]} {
    set clock_points [dict get $record target_clock_path]
    set capture [expr {([dict get [lindex $clock_points end] arrival] - [dict get [lindex $clock_points 0] arrival]) * 1e12}]
  }

  # Latency of each side at the last clock pin that both pass through
  set shared_launch ""
  set shared_capture ""
  if {$capture ne "" && [dict exists $record source_clock_path] && [llength [dict get $record source_clock_path]]} {
    set launch_points [dict get $record source_clock_path]
    set capture_points [dict get $record target_clock_path]
    set index 0
    foreach one $launch_points other $capture_points {
      if {$one eq "" || $other eq "" || [dict get $one pin] ne [dict get $other pin]} { break }
      incr index
    }
    if {$index} {
      set shared_launch [expr {([dict get [lindex $launch_points $index-1] arrival] - [dict get [lindex $launch_points 0] arrival]) * 1e12}]
      set shared_capture [expr {([dict get [lindex $capture_points $index-1] arrival] - [dict get [lindex $capture_points 0] arrival]) * 1e12}]
    }
  }

  # Split the data path into cells and wires
  set hold_buffers 0
  set hold_delay 0.0
  set hold_cells {}
  set stages 0
  set buffers 0
  set wire 0.0
  set max_wire 0.0
  set max_wire_pin ""
  set max_slew 0.0
  set max_slew_pin ""
  set previous ""
  foreach point $points {
    set time [expr {[dict get $point arrival] * 1e12}]
    set slew [expr {[dict exists $point slew] ? [dict get $point slew] * 1e12 : 0.0}]
    if {$slew > $max_slew} { lassign [list $slew [dict get $point pin]] max_slew max_slew_pin }
    if {$previous ne ""} {
      set step [expr {$time - [dict get $previous time]}]
      if {[dict get $point instance] eq [dict get $previous instance] && [dict get $point instance] ne ""} {
        incr stages
        if {[regexp {^(BUF|INV)} [dict get $point cell]]} { incr buffers }
        if {[string match HB* [dict get $point cell]]} {
          incr hold_buffers
          set hold_delay [expr {$hold_delay + $step}]
          lappend hold_cells [dict get $point instance]=[regsub {_ASAP7_75t} [dict get $point cell] ""]
        }
      } else {
        set wire [expr {$wire + $step}]
        if {$step > $max_wire} { lassign [list $step [dict get $point pin]] max_wire max_wire_pin }
      }
    }
    set previous [dict merge $point [list time $time]]
  }
  set data [expr {$arrival - $start_time}]
  set crpr [expr {abs([dict get $record crpr]) * 1e12}]
  set cells [lmap point [list [lindex $points 0] [lindex $points end]] {
    expr {[dict get $point instance] eq "" ? "port" : [dict get $point cell]}
  }]
  return [list [expr {[dict get $record slack] * 1e12}] [dict get $record startpoint] [dict get $record endpoint] \
    {*}$cells $launch_clock $capture_clock \
    $data $launch $capture $crpr $hold_buffers $hold_delay [join $hold_cells +] $stages \
    [expr {$data - $hold_delay - $wire}] $wire $max_wire $max_wire_pin $max_slew $max_slew_pin $shared_launch $shared_capture $buffers]
}

proc number {value} {
  return [expr {$value eq "" ? "" : [format %.2f $value]}]
}

foreach {check side} {setup max hold min} {
  lassign [dict get $summary $check] worst total failing

  # Keep each failing endpoint's worst path, over the path groups
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0]
  set worst_end {}
  foreach end $ends {
    set slack [ps [$end slack]]
    if {$slack >= 0} { continue }
    set label [get_full_name [$end pin]]
    if {![dict exists $worst_end $label] || $slack < [lindex [dict get $worst_end $label] 0]} {
      dict set worst_end $label [list $slack $end]
    }
  }
  if {[dict size $worst_end] != $failing} {
    stop "$name $check: [dict size $worst_end] failing endpoints found by path against $failing counted"
  }
  set ranked [lsort -real -index 1 [lmap {label entry} $worst_end { list $label [lindex $entry 0] [lindex $entry 1] }]]

  # Write every failing endpoint
  set channel [open [file join $folder ${check}_endpoints.tsv] w]
  puts $channel "slack\tstart\tend\tstart_cell\tend_cell\tlaunch_clock\tcapture_clock"
  foreach item $ranked {
    lassign $item label slack end
    set start [get_property $end startpoint]
    puts $channel [join [list [number $slack] [get_full_name $start] $label [cell_of $start] [cell_of [$end pin]] \
      [clock_of [get_property $end startpoint_clock]] [clock_of [get_property $end endpoint_clock]]] "\t"]
  }
  close $channel

  # Write the worst paths in detail, as a report and as a table
  set detailed [lmap item [lrange $ranked 0 [expr {$path_limit - 1}]] { lindex $item 2 }]
  set precise [lmap end $detailed {
    lmap point [get_property $end points] { list [get_full_name [get_property $point pin]] [get_property $point arrival] }
  }]
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_fields 0 0 0 1 1 1 0 0
  sta::set_report_path_digits 2
  sta::redirect_file_begin [file join $folder ${check}_paths.rpt]
  if {[llength $detailed]} { sta::report_path_ends $detailed }
  sta::redirect_file_end
  sta::set_report_path_fields 0 0 0 0 0 0 0 0

  set json [file join $folder ${check}_paths.json]
  sta::set_report_path_format json
  sta::redirect_file_begin $json
  if {[llength $detailed]} { sta::report_path_ends $detailed }
  sta::redirect_file_end
  sta::set_report_path_format full
  set records [json_paths $json]
  if {[llength $records] != [llength $detailed]} {
    stop "$name $check: [llength $records] paths read back from $json against [llength $detailed] reported"
  }
  set rows [lmap record $records points $precise { path_row $record $points $side }]
  set channel [open [file join $folder ${check}_paths.tsv] w]
  puts $channel [join {slack start end start_cell end_cell launch_clock capture_clock data launch capture crpr \
    hold_buffers hold_delay hold_cells stages logic wire max_wire max_wire_pin max_slew max_slew_pin shared_launch \
    shared_capture buffers} "\t"]
  foreach row $rows {
    set label [lindex $row 2]
    if {![dict exists $worst_end $label]} { stop "$name $check: the json report names $label, which is not failing" }
    set slack [lindex [dict get $worst_end $label] 0]
    if {abs($slack - [lindex $row 0]) > 0.01 + 1e-3 * abs($slack)} {
      stop "$name $check: the json report gives $label a slack of [lindex $row 0] ps"
    }
    set fields {}
    set index 0
    foreach value $row {
      lappend fields [expr {$index in {0 7 8 9 10 12 15 16 17 19 21 22} ? [number $value] : $value}]
      incr index
    }
    puts $channel [join $fields "\t"]
  }
  close $channel
  file delete $json
  puts "grade_margins: $name $check, [llength $ranked] failing endpoints, [llength $rows] paths in detail"
}

# Write the worst slack of every endpoint, for joining setup at SS with hold at FF
set channel [open [file join $folder slacks.tsv] w]
puts $channel "endpoint\tsetup\thold"
foreach pin [sta::endpoints] {
  set values {}
  foreach property {slack_max slack_min} {
    set slack [get_property $pin $property]
    lappend values [expr {$slack eq "" || abs($slack) > 1e9 ? "" : [format %.2f $slack]}]
  }
  puts $channel [join [concat [list [get_full_name $pin]] $values] "\t"]
}
close $channel

# Write each hold buffer's early and late delay, so that buffers on a setup
# path at SS can be weighed against hold slack at FF
proc buffer_delay {instance side} {
  set delay ""
  foreach edge {rise fall} {
    set times {}
    foreach port {A Y} {
      set pin [get_pins -quiet [get_full_name $instance]/$port]
      if {$pin eq "" || [catch {get_property $pin arrival_${side}_$edge} time] || $time eq "" || abs($time) > 1e9} { return "" }
      lappend times $time
    }
    set step [expr {[lindex $times 1] - [lindex $times 0]}]
    if {$delay eq "" || $step > $delay} { set delay $step }
  }
  return $delay
}

set channel [open [file join $folder hold_buffers.tsv] w]
puts $channel "instance\tcell\tearly\tlate"
foreach instance [get_cells -quiet -hierarchical -filter "ref_name =~ HB*"] {
  set early [buffer_delay $instance min]
  set late [buffer_delay $instance max]
  if {$early eq "" || $late eq ""} { continue }
  puts $channel [join [list [get_full_name $instance] [get_property $instance ref_name] [number $early] [number $late]] "\t"]
}
close $channel

write_summary
puts "grade_margins: $name done"
