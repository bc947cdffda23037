# Clock tree stage

source flow/lib/common.tcl
source $flow_dir/setup.tcl
set_thread_count $::env(THREADS)

open_stage 3_place [repair_corners]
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

source $flow_dir/clock.tcl

# Hang each SRAM on a buffer of its own, driven by the leaf buffer of the
# register tree nearest to its clock pin, since its clock pin loads a leaf
# as much as ten registers do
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

# Put each SRAM's clock buffer in front of its clock pin, past the first
# strap beyond the macro's halo. Rows beside a macro get their rails fed from
# one side only up to that strap, and a buffer there dropped 0.72% on VSS.
proc sram_clock_buffer_site {sram buffer pin_x pin_y} {
  set box [$sram getBBox]
  set gap [expr {round($::sram_clock_buffer_gap * 1000)}]
  if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
    return [list [expr {[$box xMax] + $gap}] $pin_y]
  }
  return [list [expr {[$box xMin] - $gap - [[$buffer getMaster] getWidth]}] $pin_y]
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
        set best [$iterm getInst]
        set best_distance $distance
      }
    }
  }
  set sram [[$pin getInst] getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_tree_buffer] "${sram}_clock_buffer"]
  set net [odb::dbNet_create $block "${sram}_clock"]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[sram_clock_buffer_site [$pin getInst] $buffer $pin_x $pin_y]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clock beside leaf %s, %.1f um from it" $sram [$best getName] [expr {$best_distance / 1000.0}]]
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

# Hold buffers are weak and some drive long wires, so slews are repaired
# behind them and hold once more behind that
repair_design
repair_timing -hold -hold_margin $cts_hold_margin
mend_port_buffers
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
