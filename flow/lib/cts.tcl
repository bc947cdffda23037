# Clock tree stage

source flow/lib/common.tcl
source flow/$block_name/setup.tcl
set_thread_count $::env(THREADS)

open_stage 3_place SS
read_constraints
set_layers
set_dont_use $layout_dont_use

# Take the SRAM clock pins off their net, so that the tree builder does not
# give the SRAMs a tree of their own ahead of the registers
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} { continue }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL" || $net eq ""} { continue }
  lappend sram_pins $pin [$net getName]
  $pin disconnect
}
puts "cts: [expr {[llength $sram_pins] / 2}] SRAM clock pins off the tree"

source flow/$block_name/clock.tcl

# Hang each SRAM on the leaf net of the register tree whose driver is
# nearest to its clock pin
proc clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set leaf 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        } else {
          set leaf 1
        }
      }
      if {$leaf} { lappend leaves $net }
    }
    set nets $next
  }
  return $leaves
}

foreach {pin net_name} $sram_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf [clock_leaves [$block findNet $net_name]] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  $pin connect $best
  puts [format "cts: %s clock on %s, %.1f um from its driver" [[$pin getInst] getName] [$best getName] \
    [expr {$best_distance / 1000.0}]]
}

# Route the long clock wires from the north pins down the channel
repair_clock_nets
detailed_placement
stage_hook clock_tree

# Port budgets follow the tree, so the constraints are read again behind it
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold with a margin for the routes to come
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
hold_slvt_share
detailed_placement

estimate_parasitics -placement
save_stage 4_cts
report_stage 4_cts
report_clock_skew > $build_dir/reports/4_cts.skew.rpt

# Checks
check_constraints 4_cts
check_macros
check_cells 4_cts
check_supplies
write_checks 4_cts
