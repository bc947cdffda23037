# Bypass ECO stage

source flow/lib/common.tcl
source $flow_dir/setup.tcl
source $flow_dir/eco_patch.tcl
set_thread_count $::env(THREADS)

set stage $::env(STAGE)
set frozen_build $::env(FROZEN_BUILD)
set frozen_stage $::env(FROZEN_STAGE)

# A level of hardened blocks reads their ECO'd views
if {$::env(BLOCK_VIEW_DIR) ne ""} { set block_views $::env(BLOCK_VIEW_DIR) }

# Frozen routed database
read_kit [repair_corners]
read_db $frozen_build/$frozen_stage.odb
set ::clock_tree_built 1

# A level whose budgets' reference register must be picked on the extracted
# wires, as in its ECO stage, reads them ahead of the constraints
set parasitics_first [expr {[info exists bypass_parasitics_first] && $bypass_parasitics_first}]
if {$parasitics_first} { read_parasitics $frozen_build/$frozen_stage.spef }
read_constraints
set_propagated_clock [all_clocks]
set_layers
set_dont_use $layout_dont_use
if {!$parasitics_first} { read_parasitics $frozen_build/$frozen_stage.spef }
report_stage ${frozen_stage}_frozen
set block [ord::get_db_block]

# Cells, wires and connections of the frozen layout, fill left out
proc is_fill {inst} {
  return [expr {[[$inst getMaster] getName] in $::fill_cells}]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} { return none }
  return "[$wire getLength] [$wire count]"
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

array set frozen_cell {}
set frozen_fill {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend frozen_fill [list [$inst getName] {*}[cell_state $inst] [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
  } else {
    set frozen_cell([$inst getName]) [cell_state $inst]
  }
}
array set frozen_wire {}
array set frozen_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set frozen_wire([$net getName]) [wire_print $net]
  set frozen_pins([$net getName]) [net_pins $net]
}

# Netlists of a synthesis run
#
# Names lose the escape of Verilog, so that they read as the database's. Each
# bit of a bus pin becomes a pin of its own, named as in the LEF.
proc read_netlist {tag file} {
  upvar #0 master_$tag master pins_$tag pins driver_$tag driver
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set cell ""
  foreach line $lines {
    if {[string match "    .*" $line]} {
      regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin value
      set value [string trim $value]
      if {[string index $value 0] eq "\{"} {
        set bits [split [string trim $value "{} "] ","]
        set index [llength $bits]
        foreach bit $bits {
          incr index -1
          lappend pins($cell) "$pin\[$index\]" [string trimleft [string trim $bit] "\\"]
        }
      } elseif {$value ne ""} {
        lappend pins($cell) $pin [string trimleft $value "\\"]
      }
    } elseif {[regexp {^  (\w+) (\S+)\s+\($} $line -> cell_master name]} {
      set cell [string trimleft $name "\\"]
      set master($cell) $cell_master
      set pins($cell) {}
    } elseif {[regexp {^  input (?:\[(\d+):(\d+)\] )?(\w+);$} $line -> high low port]} {
      if {$high eq ""} {
        set driver($port) {}
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} { set driver($port\[$bit\]) {} }
      }
    }
  }
  foreach cell [array names master] {
    foreach {pin net} $pins($cell) {
      if {[pin_is_output $master($cell) $pin]} { set driver($net) [list $cell $pin] }
    }
  }
  puts "eco: $file, [array size master] cells"
}

proc pin_is_output {master pin} {
  if {![info exists ::pin_output($master,$pin)]} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master in the kit" }
    set mterm [$cell findMTerm $pin]
    if {$mterm eq "NULL"} { error "eco: $master has no pin $pin" }
    set ::pin_output($master,$pin) [expr {[$mterm getIoType] eq "OUTPUT"}]
  }
  return $::pin_output($master,$pin)
}

# Registers, clock gates and macros end the cones; buffers are looked
# through, and sizes and thresholds do not count
proc is_sequential {master} {
  if {[[[ord::get_db] findMaster $master] isBlock]} { return 1 }
  foreach pattern {DFF* SDF* ICG* DHL* DLL*} { if {[string match $pattern $master]} { return 1 } }
  return 0
}

proc cell_function {master} {
  return [regsub {x[0-9p]+[a-z]*_ASAP7_75t_\w+$} $master ""]
}

proc register_name {cell} {
  return [regsub {\$.*$} $cell ""]
}

# Function of a net as a number, the same in both netlists for the same
# logic of the same registers, macros and ports
proc net_key {tag net} {
  upvar #0 key_$tag key driver_$tag driver master_$tag master pins_$tag pins
  if {[info exists key($net)]} { return $key($net) }
  set key($net) loop
  if {![info exists driver($net)]} {
    set text "open $net"
  } elseif {[llength $driver($net)] == 0} {
    set text "port $net"
  } else {
    lassign $driver($net) cell pin
    set cell_master $master($cell)
    set function [cell_function $cell_master]
    if {[is_sequential $cell_master]} {
      set text "out [register_name $cell] $pin"
    } elseif {[string match BUF* $function] || [string match HB* $function]} {
      set key($net) [net_key $tag [dict get $pins($cell) A]]
      return $key($net)
    } else {
      set inputs {}
      foreach {input input_net} $pins($cell) {
        if {![pin_is_output $cell_master $input]} { lappend inputs "$input=[net_key $tag $input_net]" }
      }
      set text "$function.$pin [lsort $inputs]"
    }
  }
  if {![info exists ::intern($text)]} { set ::intern($text) [incr ::intern_count] }
  set key($net) $::intern($text)
  return $key($net)
}

proc endpoint_pins {tag cell} {
  upvar #0 master_$tag master pins_$tag pins
  set found {}
  foreach {pin net} $pins($cell) {
    if {$pin in {CLK clk} || [pin_is_output $master($cell) $pin]} { continue }
    lappend found $pin $net
  }
  return $found
}

# Database net of a name from a netlist, with or without escaped brackets
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]] }
  return $net
}

proc has_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return 1 } }
  return [expr {[llength [$net getBTerms]] > 0}]
}

proc database_inst {cell} {
  set inst [[ord::get_db_block] findInst $cell]
  if {$inst eq "NULL" && [info exists ::frozen_register([register_name $cell])]} {
    set inst [[ord::get_db_block] findInst $::frozen_register([register_name $cell])]
  }
  if {$inst eq "NULL"} { error "eco: no cell $cell in the database" }
  return $inst
}

proc unique_name {kind name} {
  set block [ord::get_db_block]
  set prefix [expr {[string first . $name] >= 0 ? "[string range $name 0 [string last . $name]]" : ""}]
  set base "${prefix}bypass[string range $name [string length $prefix] end]"
  set candidate $base
  for {set count 1} {[$block find$kind $candidate] ne "NULL"} {incr count} { set candidate "${base}_$count" }
  return $candidate
}

# Net at macro pins alone that carries the function of a net, through the
# buffers in between, such as the write data of the banks behind their hold
# buffers
proc macro_side {net} {
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {![llength $loads]} { return NULL }
    set macros [lmap iterm $loads { expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]} }]
    if {[llength $macros] == [llength $loads]} { return $net }
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] > 1 || ![regexp {^(BUF|HB)} [$master getName]]} { return NULL }
    set net [[[lindex $loads 0] getInst] findITerm Y]
    set net [$net getNet]
    if {$net eq "NULL"} { return NULL }
  }
}

# Database net for a net of the patched netlist: a register, macro or port
# output, a frozen net of the same function at macro pins, or else
# a copy of its driver with the copies of its inputs. Other frozen logic is
# not shared, since its paths would slow under the new loads.
proc database_net {net} {
  if {[info exists ::database_net($net)]} { return $::database_net($net) }
  set key [net_key synth $net]
  if {[info exists ::frozen_net($key)]} {
    foreach name $::frozen_net($key) {
      set found [find_net $name]
      if {$found ne "NULL" && [has_driver $found]} { set found [macro_side $found] }
      if {$found ne "NULL"} {
        set ::database_net($net) $found
        lappend ::edge_nets $found
        return $found
      }
    }
  }
  lassign $::driver_synth($net) cell pin
  if {$cell eq ""} {
    set found [[[ord::get_db_block] findBTerm $net] getNet]
    lappend ::edge_nets $found
  } elseif {[is_sequential $::master_synth($cell)]} {
    set found [[database_inst $cell] findITerm $pin]
    set found [$found getNet]
    if {$found eq "NULL"} { error "eco: $cell/$pin drives no net in the database" }
    lappend ::edge_nets $found
  } else {
    if {![info exists ::copy($cell)]} {
      set master [[ord::get_db] findMaster $::master_synth($cell)]
      set ::copy($cell) [odb::dbInst_create [ord::get_db_block] $master [unique_name Inst $cell]]
      lappend ::new_insts $::copy($cell)
      foreach {input input_net} $::pins_synth($cell) {
        if {[pin_is_output $::master_synth($cell) $input]} { continue }
        [$::copy($cell) findITerm $input] connect [database_net $input_net]
      }
    }
    set found [odb::dbNet_create [ord::get_db_block] [unique_name Net $net]]
    [$::copy($cell) findITerm $pin] connect $found
  }
  set ::database_net($net) $found
  return $found
}

# A level without a patch changes only where its new views make timing fail
set new_insts {}
set edge_nets {}
set patch [llength $bypass_registers]
set change [expr {$patch || [sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0}]
set drc_report $build_dir/reports/$stage.drc.rpt
if {!$change} {
  puts "eco: timing meets with the new views, so the layout stays as frozen"
  detailed_route -check_only -output_drc $drc_report
} else {
  # Take out the fill and decap cells, which leave no room for new cells
  set removed_fill 0
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      odb::dbInst_destroy $inst
      incr removed_fill
    }
  }
  puts "eco: $removed_fill fill and decap cells taken out"
  global_route -start_incremental

  # Registers of the patched and the frozen synthesis
  if {$patch} {
    read_netlist synth $build_dir/1_synth.v
    read_netlist frozen $frozen_build/1_synth.v
    array set frozen_register {}
    foreach cell [array names master_frozen] {
      if {[is_sequential $master_frozen($cell)]} { set frozen_register([register_name $cell]) $cell }
    }

    # The plan names the registers whose cones change. Their cones are taken
    # whole from the patched netlist, because a new synthesis maps much of the
    # unchanged logic anew and a compare of structure would flag it too.
    set changed {}
    set registers [dict create]
    foreach cell [lsort [array names master_synth]] {
      if {![is_sequential $master_synth($cell)]} { continue }
      set name [register_name $cell]
      dict set registers $name 1
      if {![info exists frozen_register($name)]} { error "eco: $cell is a new register, which this stage does not place" }
      foreach pattern $bypass_registers {
        if {[string match $pattern $name]} { lappend changed $cell }
      }
    }
    foreach name [array names frozen_register] {
      if {![dict exists $registers $name]} { error "eco: register $name left the patched netlist" }
    }
    puts "eco: [llength $changed] registers take new cones, first [lrange $changed 0 3]"
    if {![llength $changed]} { error "eco: no register of the patched netlist matches $bypass_registers" }

    # Key every frozen net that reaches a register, a macro or a port
    foreach cell [array names master_frozen] {
      foreach {pin net} [endpoint_pins frozen $cell] { net_key frozen $net }
    }

    # Frozen nets by function
    foreach net [array names key_frozen] { lappend frozen_net($key_frozen($net)) $net }

    # Connect each changed pin to its new cone and keep the old net to sweep
    set swept {}
    set rewired 0
    foreach cell $changed {
      set inst [database_inst $cell]
      foreach {pin net} [endpoint_pins synth $cell] {
        set target [database_net $net]
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old eq $target} { continue }
        if {$old ne "NULL"} {
          $iterm disconnect
          lappend swept $old
        }
        $iterm connect $target
        incr rewired
      }
    }
    puts "eco: $rewired register pins take [llength $new_insts] new cells"

    # Remove the old cone cells that now drive nothing
    set removed_cells {}
    set destroyed [dict create]
    while {[llength $swept]} {
      set net [lindex $swept 0]
      set swept [lrange $swept 1 end]
      if {[dict exists $destroyed $net]} { continue }
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
      if {[llength $loads] || [llength [$net getBTerms]]} { continue }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [is_sequential [[$inst getMaster] getName]]} { continue }
        set live 0
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} { set live 1 }
        }
        if {$live} { continue }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend swept [$input getNet] }
        }
        lappend removed_cells [$inst getName]
        odb::dbInst_destroy $inst
      }
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
        dict set destroyed $net 1
      }
    }
    puts "eco: [llength $removed_cells] old cone cells removed: $removed_cells"
    global_connect

    # A new cell on a macro's net stands beside that macro pin. Each other
    # new cell stands at the middle of the pins it connects, again once its
    # new neighbours stand. Nets of many pins are left out, or the select
    # would pull every cell to the middle of its loads.
    set placed [dict create]
    foreach inst $new_insts {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $placed $inst]} { continue }
        foreach other [$net getITerms] {
          if {[[[$other getInst] getMaster] isBlock] && ![dict exists $placed $inst]} {
            set box [$other getBBox]
            $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            dict set placed $inst macro
          }
        }
      }
    }
    for {set pass 0} {$pass < 4} {incr pass} {
      foreach inst $new_insts {
        if {[dict exists $placed $inst] && [dict get $placed $inst] eq "macro"} { continue }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $bypass_place_fanout} { continue }
          foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} { continue }
            if {[$neighbour getPlacementStatus] in {NONE UNPLACED} && ![dict exists $placed $neighbour]} { continue }
            set box [$neighbour getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
            incr count
          }
        }
        if {$count} {
          $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
          dict set placed $inst pins
        }
      }
    }
    foreach inst $new_insts { $inst setPlacementStatus PLACED }
    puts "eco: [dict size $placed] of [llength $new_insts] new cells placed by their pins"
  }

  # Hold every unchanged cell, so that repair sizes and moves only the new
  # cells. The nets at the edge of the new logic are buffered instead.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists frozen_cell([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "eco: [llength $held] cells held"

  # Hold every net outside the new logic too, so that hold buffers go only
  # on the new paths
  set eco_nets [dict create]
  foreach net $edge_nets { dict set eco_nets $net 1 }
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set eco_nets [$iterm getNet] 1 }
    }
  }
  set held_nets {}
  if {$patch} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $eco_nets $net]} {
        $net setDoNotTouch 1
        lappend held_nets $net
      }
    }
  }
  puts "eco: [llength $held_nets] nets held, [dict size $eco_nets] nets of the new logic free"

  # Repair on the new wires
  if {$patch} {
    detailed_placement
    repair_design
  }
  repair_timing -setup -setup_margin $bypass_setup_margin
  repair_timing -hold -hold_margin $bypass_hold_margin
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  foreach net $held_nets { $net setDoNotTouch 0 }
  puts [format "eco: repair ends with setup %.1f ps and hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # Take the wires off every net whose pins changed or moved
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set name [$net getName]
    set changed_pins [expr {![info exists frozen_pins($name)] || $frozen_pins($name) ne [net_pins $net]}]
    if {!$changed_pins} {
      foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {[info exists frozen_cell($inst_name)] && $frozen_cell($inst_name) ne [cell_state [$iterm getInst]]} { set changed_pins 1 }
      }
    }
    if {$changed_pins && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "eco: wires of $touched nets taken off"
  global_route -end_incremental

  # Put the frozen decap cells back where no cell stands now, before the
  # tracks, since decap put in after routing can break spacing to new wires
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set taken [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists frozen_cell($name)] && $frozen_cell($name) eq [cell_state $inst]} { continue }
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} { dict set taken "$x [$box yMin]" 1 }
  }
  set restored 0
  foreach item $frozen_fill {
    lassign $item name master x y orient left bottom
    if {![string match DECAP* $master]} { continue }
    set cell [[ord::get_db] findMaster $master]
    set free 1
    for {set step $left} {$step < $left + [$cell getWidth]} {incr step $site_width} {
      if {[dict exists $taken "$step $bottom"]} { set free 0 }
    }
    if {!$free} { continue }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setOrigin $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  puts "eco: $restored decap cells put back"
  global_connect
  detailed_route -output_drc $drc_report

  # Repair antennas and route again until the check is clean
  for {set round 1} {$round <= $bypass_antenna_rounds && [check_antennas] > 0} {incr round} {
    repair_antennas -jumper_only
    detailed_route -output_drc $drc_report
  }

  # Fill the gaps that are left
  filler_placement -prefix FILLER_BYPASS_ [lsearch -all -inline $fill_cells FILLER*]
  global_connect
  detailed_route -check_only -output_drc $drc_report
}

# Write the database before extraction, which drops the router's patches
save_stage $stage

extract_layout $stage
read_parasitics $build_dir/$stage.spef
report_stage $stage

# Changes against the frozen layout, fill left out
set added {}
set resized {}
set moved {}
array set final_cell {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} { continue }
  set name [$inst getName]
  set final_cell($name) 1
  if {![info exists frozen_cell($name)]} {
    lappend added $name
    continue
  }
  lassign $frozen_cell($name) master x y orient
  if {$master ne [[$inst getMaster] getName]} { lappend resized $name }
  if {[list $x $y $orient] ne [list {*}[$inst getOrigin] [$inst getOrient]]} { lappend moved $name }
}
set removed [lmap name [array names frozen_cell] { expr {[info exists final_cell($name)] ? [continue] : $name} }]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {![info exists frozen_wire($name)] || $frozen_wire($name) ne [wire_print $net]} { incr rerouted }
}

set channel [open $build_dir/reports/$stage.summary a]
foreach {figure value} [list cells_added [llength $added] cells_removed [llength $removed] \
                          cells_resized [llength $resized] cells_moved [llength $moved] nets_rerouted $rerouted] {
  puts "$stage: $figure $value"
  puts $channel "$figure $value"
}
close $channel
set channel [open $build_dir/reports/$stage.changes w]
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
  foreach name [lsort $names] { puts $channel "$kind $name" }
}
close $channel

# Checks
check_constraints $stage
check_macros
check_cells $stage
check_supplies
check_routes $drc_report
check_antenna_rules $stage
check_slack
write_checks $stage
