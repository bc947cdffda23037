# ce_top clock trees at 1.45 GHz

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock nets by the gates that drive them
set inferred_nets {}
set segment_nets {}
foreach inst [get_cells -hierarchical *] {
  if {![string match ICG* [get_property $inst ref_name]]} { continue }
  set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  set name [get_full_name $inst]
  if {[string match *u_slice_gate* $name]} { continue }
  if {[string match *u_segment_gate* $name]} { lappend segment_nets $net } else { lappend inferred_nets $net }
}
set core_root [$block findNet [get_full_name [get_nets -of_objects [get_pins u_clock.u_core_mux.u_mux/Y]]]]
set ring_root [get_nets -of_objects [get_pins u_clock.u_ring_mux.u_mux/Y]]

# Build the trees behind the inferred gates, then behind the segment gates
set tree_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
  -distance_between_buffers $clock_buffer_distance]
clock_tree_synthesis -clk_nets $inferred_nets {*}$tree_options
clock_tree_synthesis -clk_nets $segment_nets {*}$tree_options

# Price the trunk on its own layers, in its own width and double spacing.
# The layers take only the widths of their width tables, and the router
# tapers a net of any other width to the default along its whole length.
set_routing_layers -signal [join $signal_layers -] -clock $trunk_layers
create_ndr -name clock_trunk -width $trunk_widths -spacing *2

# Find the taps above the slices' clock pins and each slice's gate
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} { lappend slices [$inst getName] }
}
set slices [lsort -dictionary $slices]
set tap_x {}
set slice_gates {}
set slice_top 0
foreach name $slices {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  lappend tap_x $x
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { lappend slice_gates [[$iterm getInst] findITerm CLK] }
  }
  set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
}
# Find the row nearest a height
proc nearest_row {y} {
  set found $y
  set best 1e30
  foreach row [[ord::get_db_block] getRows] {
    set origin [lindex [$row getOrigin] 1]
    if {abs($origin - $y) < $best} {
      set best [expr {abs($origin - $y)}]
      set found $origin
    }
  }
  return $found
}

# Put the runs to the taps in the centre row, and the run from the root in
# a row halfway up to the core's edge. Between the middle and the west
# centre tap both runs go the same way, and so each has a row of its own.
set core_top [[$block getCoreArea] yMax]
set centre [expr {($slice_top + $core_top) / 2}]
set trunk_row [nearest_row $centre]
set root_row [nearest_row [expr {($centre + $core_top) / 2}]]

proc clock_buffer {master name x input {row ""}} {
  if {$row eq ""} { set row $::trunk_row }
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] $row
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

proc trunk_buffer {name x input {row ""}} {
  set net [clock_buffer $::trunk_buffer $name $x $input $row]
  assign_ndr -ndr clock_trunk -net ${name}_net
  lappend ::trunk_nets ${name}_net
  return $net
}

# Lay a run of trunk buffers from one place to another, no stretch longer
# than trunk_stretch, and return the net that arrives there
proc trunk_run {name from to input {row ""}} {
  set stretches [expr {max(1, int(ceil(abs($to - $from) / ($::trunk_stretch * double($::dbu)))))}]
  set net $input
  for {set index 0} {$index < $stretches} {incr index} {
    set net [trunk_buffer ${name}_$index [expr {$from + $index * ($to - $from) / double($stretches)}] $net $row]
  }
  return $net
}

# Run the trunk from the root mux to the middle of the taps, on to the
# centre tap of each half, and there branch to each tap of the half. Every
# tap then lies the same way from the root but the centre taps, which are
# evened out below.
set trunk_nets {}
lassign [[[$block findInst u_clock.u_core_mux.u_mux] findITerm Y] getAvgXY] found root_x root_y
set middle [expr {([lindex $tap_x 0] + [lindex $tap_x end]) / 2.0}]
set net [trunk_run clock_root [expr {$root_x + 4 * $dbu}] $middle $core_root $root_row]
set half_size [expr {[llength $tap_x] / 2}]
set tap_points {}
set branch_buffers {}
foreach {first last} [list 0 [expr {$half_size - 1}] $half_size [expr {[llength $tap_x] - 1}]] {
  set centre_x [lindex $tap_x [expr {($first + $last + 1) / 2}]]
  set half [trunk_run clock_half_$first $middle $centre_x $net]
  for {set tap $first} {$tap <= $last} {incr tap} {
    lappend tap_points [trunk_buffer clock_branch_$tap $centre_x $half]
    lappend branch_buffers clock_branch_$tap
  }
}

# Hang each slice gate on its tap, and the other sinks of the root mux on a
# driver at the nearest tap
set tap_drivers {}
set tap_nets {}
set index 0
foreach point $tap_points gate $slice_gates {
  $gate disconnect
  $gate connect $point
  lappend tap_nets [clock_buffer $trunk_buffer clock_tap_$index [expr {[lindex $tap_x $index] + 4 * $dbu}] $point]
  lappend tap_drivers clock_tap_$index
  incr index
}
set tap_registers [lrepeat [llength $tap_x] {}]
set moved 0
foreach iterm [$core_root getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "clock_root_0"} { continue }
  lassign [$iterm getAvgXY] found x y
  set nearest 0
  for {set index 1} {$index < [llength $tap_x]} {incr index} {
    if {abs($x - [lindex $tap_x $index]) < abs($x - [lindex $tap_x $nearest])} { set nearest $index }
  }
  $iterm disconnect
  $iterm connect [lindex $tap_nets $nearest]
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lset tap_registers $nearest [concat [lindex $tap_registers $nearest] [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  }
  incr moved
}
puts "clock: trunk of [llength $trunk_nets] stretches in rows [format %.2f [expr {$root_row / double($dbu)}]] and [format %.2f [expr {$trunk_row / double($dbu)}]] um, $moved sinks moved to [llength $tap_nets] taps"

# Build each tap's tree and the ring tree from its root mux
clock_tree_synthesis -clk_nets [get_nets [lmap net $tap_nets { $net getName }]] {*}$tree_options
clock_tree_synthesis -clk_nets $ring_root {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the slice's insertion at the slow corner from its view, by the slew
# at its clock pin (the max_clock_tree_path table)
set view [open [lindex [block_liberty [lindex [repair_corners] 0]] 0]]
set text [read $view]
close $view
set table {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"}
if {![regexp $table $text -> template values]} { error "clock: no max_clock_tree_path of clk in the slice's view" }
set index_pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"} $template]
if {![regexp $index_pattern $text -> slews]} { error "clock: no template $template in the slice's view" }
set slews [split $slews ,]
set values [split $values ,]
proc slice_insertion {slew} {
  set last [expr {[llength $::slews] - 2}]
  for {set i 0} {$i < $last && $slew >= [lindex $::slews [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $::slews $i [expr {$i + 1}]] x0 x1
  lassign [lrange $::values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($slew - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

proc pin_arrival {name} { return [get_property [get_pins $name] arrival_max_rise] }
proc mean_arrival {names} {
  set total 0.0
  foreach name $names { set total [expr {$total + [pin_arrival $name]}] }
  return [expr {$total / [llength $names]}]
}

# Put delay buffers in front of a pin until its arrival reaches a target
# within half a buffer, then size the last one to come closest. The sizes
# span about a buffer's delay, from BUFx6f to HB1xp67.
set delay_step 0.0
proc delay_to {pin target measure name} {
  set count 0
  set last ""
  while {1} {
    set before [eval $measure]
    if {$target - $before < ($::delay_step > 0 ? $::delay_step / 2 : 2.0)} { break }
    set inst [[ord::get_db_block] findInst [lindex [split $pin /] 0]]
    lassign [$inst getLocation] x y
    set last [get_full_name [insert_buffer -buffer_cell $::tap_delay_buffer -load_pins [get_pins $pin] \
      -location [list [expr {$x / double($::dbu) - 1.0}] [expr {$y / double($::dbu)}]] \
      -buffer_name $name -net_name ${name}_net]]
    estimate_parasitics -placement
    set ::delay_step [expr {[eval $measure] - $before}]
    incr count
  }
  if {$last ne ""} {
    set buffer [[ord::get_db_block] findInst $last]
    set best ""
    set best_error 1e30
    foreach cell $::tap_trim_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      set error [expr {abs([eval $measure] - $target)}]
      if {$error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
  }
  return $count
}

# Even out the slice pins, the centre taps being short of a branch. The taps go
# from the earliest, so that the step of a buffer is known before a tap
# that is only a little early is reached.
set arrivals [lmap name $slices { pin_arrival $name/clk }]
set latest [tcl::mathfunc::max {*}$arrivals]
foreach item [lsort -real -index 0 [lmap name $slices branch $branch_buffers time $arrivals { list $time $name $branch }]] {
  lassign $item time name branch
  set count [delay_to $branch/A $latest [list pin_arrival $name/clk] clock_branch_delay]
  puts [format "clock: %s %d delay buffers, clock pin at %.1f ps" $name $count [pin_arrival $name/clk]]
}

# Bring each tap's registers to its slice's registers, its clock pin
# arrival and insertion
foreach name $slices driver $tap_drivers registers $tap_registers {
  set pin $name/clk
  set target [expr {[pin_arrival $pin] + [slice_insertion [get_property [get_pins $pin] slew_max_rise]]}]
  set count [delay_to $driver/A $target [list mean_arrival $registers] clock_tap_delay]
  puts [format "clock: %s %d delay buffers, %d registers at %.1f ps against %.1f ps" $name $count \
    [llength $registers] [mean_arrival $registers] $target]
}

# Keep the trunk on its layers, and out of the repairs' reach
set_net_routing -layers $trunk_layers [get_nets $trunk_nets]
set_dont_touch [get_nets $trunk_nets]
set_dont_touch [get_cells {clock_root_* clock_half_* clock_branch_* clock_tap_*}]
