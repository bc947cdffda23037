# ECO stage

source flow/lib/common.tcl
source $flow_dir/setup.tcl
source $flow_dir/eco.tcl
set_thread_count $::env(THREADS)

open_stage 6_final [repair_corners]
set ::clock_tree_built 1

# The budgets count from the register nearest the mean clock arrival, which
# the constraints pick on the wires that the session holds when they are
# read. A level that asks for it reads the extracted wires first, as sign-off
# does, so that the repair times the ports from sign-off's register.
set parasitics_first [expr {[info exists eco_parasitics_first] && $eco_parasitics_first}]
if {$parasitics_first} { read_parasitics $build_dir/6_final.spef }
read_constraints
set_propagated_clock [all_clocks]
set_layers
set_dont_use $layout_dont_use
if {!$parasitics_first} { read_parasitics $build_dir/6_final.spef }
report_stage 6_final_before_eco

# Take out the fill and decap cells, which leave no room for new cells
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco: $removed fill and decap cells taken out"

# Masters of the placed cells before the repair
set masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { dict set masters [$inst getName] [[$inst getMaster] getName] }
}

# Repair on the extracted wires of the final layout
global_route -start_incremental

# Hold buffers that the repair at global routing put on paths that now miss
# setup come out first, since the extracted wires may need fewer of them.
# The hold repair behind puts back what hold still needs. Each round repeats
# both on the slack that the last one left. A level may take them off every
# path within a setup margin of its own, and keep some cells out of the hold
# repair alone.
proc hold_buffers_on_failing_paths {count {slack_max 0}} {
  set found {}
  foreach path [find_timing_paths -path_delay max -slack_max $slack_max -group_path_count $count -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq "" || ![string match hold* [get_full_name $cell]]} { continue }
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} { lappend found [get_full_name $cell] }
    }
  }
  return [lsort -unique $found]
}

if {![info exists eco_hold_rework_margin]} { set eco_hold_rework_margin 0 }
if {![info exists eco_hold_dont_use]} { set eco_hold_dont_use {} }
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$eco_setup} {
    set hold_buffers [hold_buffers_on_failing_paths $eco_path_count $eco_hold_rework_margin]
    puts "eco: round $round, [llength $hold_buffers] hold buffers on paths that miss setup"
    if {[llength $hold_buffers]} { remove_buffers {*}$hold_buffers }
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$eco_hold} {
    if {[llength $eco_hold_dont_use]} { set_dont_use $eco_hold_dont_use }
    repair_timing -hold -hold_margin $eco_hold_margin
    if {[llength $eco_hold_dont_use]} { unset_dont_use $eco_hold_dont_use }
  }
  puts [format "eco: round %d ends with setup %.1f ps and hold %.1f ps" $round \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
mend_port_buffers

# Hold repair can leave endpoints whose short paths share nets with paths
# that miss setup, since it delays whole nets. Where a level asks for it, a
# delay cell goes in front of the input pin on the endpoint's hold path that
# has the most setup slack: the largest cell that the missing hold calls for
# and that leaves that pin's setup within the margin, else a smaller one,
# else none.
proc place_delay_cell {pin tries setup_margin} {
  foreach cell $tries {
    set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $cell -buffer_name hold_mend -net_name hold_mend_net]
    if {[get_property $pin slack_max] >= $setup_margin} { return 1 }
    if {[catch {get_full_name $buffer} name]} { set name [$buffer getName] }
    if {$name eq ""} { error "eco: a delay cell in front of [get_full_name $pin] has no name" }
    remove_buffers $name
  }
  return 0
}

# Where no delay cell fits, the cell that drives the endpoint can give the
# setup that one needs: a stronger or faster equivalent shortens the path at
# SS far more than at FF, and a sharper edge cuts the flip-flop's setup time.
# The equivalent that leaves the endpoint the most setup is kept if the
# worst setup slack of the design stays within the margin.
proc speed_up_driver {path setup_margin} {
  set points [get_property $path points]
  if {[llength $points] < 3} { return "" }
  set endpoint [get_property [lindex $points end] pin]
  set output [get_property [lindex $points end-1] pin]
  if {[get_property $output is_port]} { return "" }
  set driver [get_cells -of_objects $output]
  set original [get_property $driver ref_name]
  set floor [expr {min([sta::time_sta_ui [sta::worst_slack_cmd max]], $setup_margin)}]
  set best $original
  set best_setup [get_property $endpoint slack_max]
  foreach equivalent [sta::find_equiv_cells [lindex [get_lib_cells */$original] 0]] {
    set name [$equivalent name]
    if {$name eq $original} { continue }
    set barred 0
    foreach pattern $::layout_dont_use {
      if {[string match $pattern $name]} { set barred 1 }
    }
    if {$barred} { continue }
    replace_cell $driver $name
    set setup [get_property $endpoint slack_max]
    if {$setup > $best_setup && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $floor} {
      set best $name
      set best_setup $setup
    }
  }
  replace_cell $driver $best
  if {$best eq $original} { return "" }
  return [list $driver $original]
}

proc mend_hold_at_endpoints {margin cells} {
  set setup_margin [expr {[info exists ::eco_hold_mend_setup_margin] ? $::eco_hold_mend_setup_margin : 0}]
  set resize [expr {[info exists ::eco_hold_mend_resize] && $::eco_hold_mend_resize}]
  set mended 0
  set left 0
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
    set missing [expr {$margin - [get_property $path slack]}]
    set best ""
    set best_setup -1e30
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} { continue }
      set setup [get_property $pin slack_max]
      if {$setup > $best_setup} {
        set best $pin
        set best_setup $setup
      }
    }
    if {$best eq ""} {
      incr left
      continue
    }
    set tries {}
    foreach {cell reach} $cells {
      set tries [linsert $tries 0 $cell]
      if {$missing <= $reach} { break }
    }
    set placed [place_delay_cell $best $tries $setup_margin]
    if {!$placed && $resize} {
      set resized [speed_up_driver $path $setup_margin]
      if {[llength $resized]} {
        set placed [place_delay_cell $best $tries $setup_margin]
        if {!$placed} { replace_cell {*}$resized }
      }
    }
    if {$placed} { incr mended } else { incr left }
  }
  puts "eco: $mended delay cells put on hold paths short of hold, $left left without setup to pay"
  return $mended
}

# Hold buffers come in coarse steps, so an input with a narrow window between
# setup at SS and hold at FF can end with one side short and the other with
# room to spare. Where a level asks for it, each delay cell on a path within
# the margin on either side, hold buffers and port buffers alike, is tried in
# the other delay cells, and the one that leaves the endpoint's smaller slack
# largest is kept, as long as no other endpoint falls below that.
proc endpoint_balance {pin} {
  return [expr {min([get_property $pin slack_max], [get_property $pin slack_min])}]
}

proc balance_hold_buffers {margin} {
  set endpoints {}
  foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
      set points [get_property $path points]
      set buffers {}
      foreach point $points {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_property $pin direction] ne "output"} { continue }
        if {[string match HB* [get_property $cell ref_name]]} { lappend buffers $cell }
      }
      set endpoint [get_property [lindex $points end] pin]
      if {[llength $buffers] && ![get_property $endpoint is_port]} {
        dict set endpoints [get_full_name $endpoint] $buffers
      }
    }
  }
  set changed 0
  dict for {name buffers} $endpoints {
    set endpoint [get_pins $name]
    foreach cell $buffers {
      set original [get_property $cell ref_name]
      set best $original
      set best_balance [endpoint_balance $endpoint]
      set setup_floor [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set hold_floor [sta::time_sta_ui [sta::worst_slack_cmd min]]
      foreach equivalent [sta::find_equiv_cells [lindex [get_lib_cells */$original] 0]] {
        set candidate [$equivalent name]
        if {$candidate eq $original || ![string match HB* $candidate]} { continue }
        set barred 0
        foreach pattern $::layout_dont_use {
          if {[string match $pattern $candidate]} { set barred 1 }
        }
        if {$barred} { continue }
        replace_cell $cell $candidate
        set balance [endpoint_balance $endpoint]
        if {$balance > $best_balance
            && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= min($setup_floor, $balance)
            && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= min($hold_floor, $balance)} {
          set best $candidate
          set best_balance $balance
        }
      }
      replace_cell $cell $best
      if {$best ne $original} { incr changed }
    }
  }
  puts "eco: [dict size $endpoints] endpoints within $margin ps on either side, $changed delay cells changed"
  return $changed
}

if {[info exists eco_balance_margin]} {
  balance_hold_buffers $eco_balance_margin
  puts [format "eco: after balancing setup %.1f ps and hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# The ring branch of the scan enable is held from the repairs, so none of
# them sees a flop that placement took far from its leaf buffer. Where a
# level asks for it, a held scan enable net whose slew at a sink passes the
# limit gets buffers among its sinks beyond the reach from its driver, one
# for each group of sinks within the reach of each other.
proc split_held_scan_enable {reach slew_limit cell} {
  set split 0
  foreach net [get_nets -quiet scan_enable*] {
    set db_net [sta::sta_to_db_net $net]
    if {![$db_net isDoNotTouch]} { continue }
    set driver ""
    set sinks {}
    set worst_slew 0.0
    foreach pin [get_pins -of_objects $net] {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      set place [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      if {[get_property $pin direction] eq "output"} {
        set driver $place
      } elseif {![[$iterm getInst] isDoNotTouch]} {
        lappend sinks [list $pin {*}$place]
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
      }
    }
    if {$driver eq "" || $worst_slew <= $slew_limit} { continue }
    lassign $driver driver_x driver_y
    set far {}
    foreach sink $sinks {
      lassign $sink pin x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} { lappend far $sink }
    }
    while {[llength $far]} {
      lassign [lindex $far 0] seed seed_x seed_y
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink pin x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} { lappend group $sink } else { lappend rest $sink }
      }
      set far $rest
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set count [llength $group]
      set center_x [expr {$sum_x / $count}]
      set center_y [expr {$sum_y / $count}]

      # Drive the group from its center, and repeat the wire back to the
      # driver at most the reach apart
      set hops [expr {int(ceil((abs($center_x - $driver_x) + abs($center_y - $driver_y)) / $reach))}]
      set loads [lmap sink $group {lindex $sink 0}]
      set chain {}
      $db_net setDoNotTouch 0
      for {set hop $hops} {$hop >= 1} {incr hop -1} {
        set fraction [expr {double($hop) / $hops}]
        set x [expr {$driver_x + $fraction * ($center_x - $driver_x)}]
        set y [expr {$driver_y + $fraction * ($center_y - $driver_y)}]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
                      -buffer_name scan_enable_far -net_name scan_enable_far_net]
        if {[catch {sta::sta_to_db_inst $buffer} db_buffer]} { set db_buffer $buffer }
        lappend chain $db_buffer
        set loads [list [sta::db_to_sta_pin [$db_buffer findITerm A]]]
      }
      foreach db_buffer $chain {
        $db_buffer setDoNotTouch 1
        [[$db_buffer findITerm Y] getNet] setDoNotTouch 1
      }
      $db_net setDoNotTouch 1
      puts [format "eco: %s, slew %.0f ps, %d sinks beyond %s um on %d buffers of their own" \
        [get_full_name $net] $worst_slew $count $reach $hops]
      incr split
    }
  }
  return $split
}

if {[info exists eco_scan_enable_reach]} {
  split_held_scan_enable $eco_scan_enable_reach $eco_scan_enable_slew $eco_scan_enable_buffer
}

if {[info exists eco_hold_mend_cells]} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    if {[mend_hold_at_endpoints $eco_hold_margin $eco_hold_mend_cells] == 0} { break }
  }
  puts [format "eco: after the delay cells setup %.1f ps and hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Legalize with every unchanged cell held, so that only new and resized
# cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
global_route -end_incremental

# Tracks for the touched nets, then fill as in the final stage
set drc_report $build_dir/reports/6_eco.drc.rpt
detailed_route -output_drc $drc_report
filler_placement $fill_cells
global_connect
detailed_route -check_only -output_drc $drc_report

# Write the database before extraction, which drops the router's patches
save_stage 6_eco

extract_layout 6_eco
read_parasitics $build_dir/6_eco.spef
report_stage 6_eco

# Checks
check_constraints 6_eco
check_macros
check_cells 6_eco
check_supplies
check_routes $drc_report
check_antenna_rules 6_eco
check_slack
write_checks 6_eco
