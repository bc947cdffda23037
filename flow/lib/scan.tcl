# Scan insertion procs

proc dbu_to_um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc is_scan_flop {inst} {
  set name [[$inst getMaster] getName]
  foreach {plain scan} $::scan_twins {
    if {[string match "${scan}x*" $name]} { return 1 }
  }
  return 0
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} { lappend flops $inst }
  }
  return $flops
}

# Swap every flop for its scan twin under the same name, so that the
# equivalence check and the register checks still pair it with the RTL
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $::scan_enable]
  set swapped 0
  set plain_left {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin_name ""
    foreach {plain scan} $::scan_twins {
      if {[string match "${plain}x*" $master_name]} {
        set twin_name [string map [list $plain $scan] $master_name]
      }
    }
    if {$twin_name eq ""} {
      if {[string match DFF* $master_name]} {
        lappend plain_left "[$inst getName] ($master_name)"
      }
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || $twin eq ""} {
      error "scan: no scan twin $twin_name for [$inst getName]"
    }
    set name [$inst getName]
    set connections {}
    foreach pin {D CLK QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set scan_inst [odb::dbInst_create $block $twin "${name}_scan"]
    foreach {pin net} $connections {
      if {$net ne "NULL" && $net ne ""} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  if {[llength $plain_left] > 0} {
    error "scan: flops without a scan twin: [lrange $plain_left 0 9]"
  }

  # Synthesis ties the test enable of the clock gates that it infers low
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set test [$inst findITerm SE]
    set net [$test getNet]
    if {$net eq "NULL" || $net eq "" || $net eq $enable} { continue }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} { continue }
    $test disconnect
    $test connect $enable
    incr gates
  }
  remove_idle_ties
  puts "scan: $swapped flops swapped, $gates clock gates moved to $::scan_enable"
  return $swapped
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return [expr {[llength $loads] + [llength [$net getBTerms]]}]
}

# Remove tie cells and their nets once nothing reads them
proc remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} { continue }
    set idle 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
        set idle 0
      }
    }
    if {$idle} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
    }
  }
}

# Take the constant driver off a scan output port
proc free_port_net {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
    if {![string match TIE* $master_name] && ![get_property $lib_cell is_buffer]} {
      error "scan: $name is driven by [$inst getName] ($master_name), not by a constant"
    }
    $iterm disconnect
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { $input disconnect }
    }
    odb::dbInst_destroy $inst
  }
  remove_idle_ties
  return $net
}

# Clock domain of a flop, by the clocks that reach its clock pin
proc flop_clock {inst} {
  set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_property $clock full_name]
  }
  return [lsort -unique $names]
}

# A synchronizer's first stage reads a flop of another clock
proc first_stage {inst domain} {
  set data [sta::db_to_sta_pin [$inst findITerm D]]
  foreach start [get_fanin -to $data -startpoints_only -flat] {
    if {[$start is_top_level_port]} { continue }
    set other [[sta::sta_to_db_pin $start] getInst]
    if {![is_scan_flop $other]} { continue }
    if {[flop_clock $other] ne $domain} { return 1 }
  }
  return 0
}

proc flop_place {inst} {
  lassign [$inst getLocation] x y
  return [list $inst [dbu_to_um $x] [dbu_to_um $y]]
}

# Order one stripe of flops down its west half and up its east half, so
# that a chain starts and ends near the north edge
proc order_stripe {places} {
  set by_x [lsort -real -index 1 $places]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -real -index 2 [lrange $by_x $half end]]
  set order {}
  foreach item [concat $down $up] { lappend order [lindex $item 0] }
  return $order
}

# Cut the flops of one domain into chains of equal length by x stripes
proc domain_chains {flops count} {
  set places {}
  foreach inst $flops { lappend places [flop_place $inst] }
  set places [lsort -real -index 1 $places]
  set total [llength $places]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [order_stripe [lrange $places $first $last]]
  }
  return $chains
}

# Move a synchronizer's first stage off the end of its chain
proc settle_chain_end {order domain} {
  set position [expr {[llength $order] - 1}]
  while {$position > 0 && [first_stage [lindex $order $position] $domain]} {
    incr position -1
  }
  if {$position == 0} {
    error "scan: every flop of a $domain chain is a synchronizer's first stage"
  }
  if {$position < [llength $order] - 1} {
    set tail [lindex $order $position]
    set order [lreplace $order $position $position]
    lappend order $tail
  }
  return $order
}

# Stitch the chains by place: ring flops in one chain, core flops in the rest
proc stitch_scan_chains {report} {
  set block [ord::get_db_block]
  set ring_flops {}
  set core_flops {}
  set core_domain ""
  foreach inst [scan_flops] {
    set clocks [flop_clock $inst]
    if {[llength $clocks] != 1} {
      error "scan: [$inst getName] has clocks {$clocks}, not one"
    }
    if {$clocks eq $::scan_ring_clock} {
      lappend ring_flops $inst
    } else {
      lappend core_flops $inst
      if {$core_domain eq ""} { set core_domain $clocks }
      if {$clocks ne $core_domain} {
        error "scan: [$inst getName] is clocked by $clocks, not by $core_domain or $::scan_ring_clock"
      }
    }
  }
  set chains [domain_chains $core_flops [expr {$::scan_chains - 1}]]
  set chains [linsert $chains $::ring_chain [order_stripe [lmap inst $ring_flops {flop_place $inst}]]]

  set inverter [[ord::get_db] findMaster $::scan_inverter]
  set buffer [[ord::get_db] findMaster $::scan_buffer]
  set channel [open $report w]
  puts $channel "# chain domain length port_to_port first last"
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set domain [expr {$chain == $::ring_chain ? $::scan_ring_clock : $core_domain}]
    set order [settle_chain_end [lindex $chains $chain] $domain]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL" || $previous eq ""} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }

    # Every SDFH stage inverts, so an odd chain ends in an inverter and the
    # chain reads the same from scan_in to scan_out
    set length [llength $order]
    set out_net [free_port_net "scan_out\[$chain\]"]
    set last [lindex $order end]
    set cell [expr {$length % 2 ? $inverter : $buffer}]
    set driver [odb::dbInst_create $block $cell "scan_out_driver_$chain"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out_net
    lassign [$last getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    puts $channel [format "%d %s %d %s %s %s" $chain $domain $length \
      [expr {$length % 2 ? "inverted_at_end" : "direct"}] [[lindex $order 0] getName] [$last getName]]
  }
  close $channel
  puts "scan: [llength $core_flops] core and [llength $ring_flops] ring flops in $::scan_chains chains"
}

# Split sinks at the median of the longer side until each group fits
proc split_by_place {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [split_by_place [lrange $sorted $half end] $fanout]]
}

# Take out the buffers and inverters that earlier repairs hung on the scan
# enable, which grow chains of twenty levels and more. Loads behind an odd
# number of inverters keep one inverter of their own.
proc repeater_kind {inst} {
  set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$lib_cell eq ""} { return "" }
  if {[get_property $lib_cell is_buffer]} { return buffer }
  if {[get_property $lib_cell is_inverter]} { return inverter }
  return ""
}

proc signal_output {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} { return $pin }
  }
  return ""
}

proc strip_scan_enable {root} {
  set repeaters {}
  set even {}
  set odd {}
  set front [list [list $root 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net parity
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set kind [repeater_kind $inst]
        if {$kind eq ""} {
          if {$parity} { lappend odd $iterm } else { lappend even $iterm }
          continue
        }
        lappend repeaters $inst
        set output [signal_output $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] [expr {$kind eq "inverter" ? !$parity : $parity}]]
        }
      }
    }
    set front $next
  }

  # Remove the repeaters and their nets, then hang every load on the root
  foreach inst $repeaters {
    set output [signal_output $inst]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      set branch [$output getNet]
      $output disconnect
      odb::dbNet_destroy $branch
    }
    odb::dbInst_destroy $inst
  }
  foreach iterm $even {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $root
  }
  if {[llength $odd] > 0} {
    set block [ord::get_db_block]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_inverter] scan_enable_inverted]
    set inverted [odb::dbNet_create $block scan_enable_inverted_net]
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $inverted
    foreach iterm $odd {
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect $inverted
    }
    lassign [[[lindex $odd 0] getInst] getLocation] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    puts "scan: [llength $odd] loads read the scan enable inverted"
  }
  return [llength $repeaters]
}

# Build a buffer tree for the scan enable by place, level by level, with
# stronger buffers and a smaller fanout above the leaves, and one buffer at
# the port. The scan enable is timed at the core clock, so later repairs may
# still size and buffer its long trunk wires.
proc buffer_scan_enable {} {
  set block [ord::get_db_block]
  set root [port_net $::scan_enable]
  puts "scan: [strip_scan_enable $root] repeaters taken off the scan enable"
  set sinks {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm [dbu_to_um $x] [dbu_to_um $y]]
  }
  set level 0
  set total 0
  set fanout $::scan_enable_fanout
  while {[llength $sinks] > $fanout} {
    set buffer [[ord::get_db] findMaster [expr {$level ? $::scan_trunk_buffer : $::scan_buffer}]]
    set drivers {}
    set index 0
    foreach group [split_by_place $sinks $fanout] {
      set name "scan_enable_buffer_${level}_$index"
      set net [odb::dbNet_create $block "${name}_net"]
      set inst [odb::dbInst_create $block $buffer $name]
      set sum_x 0.0
      set sum_y 0.0
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
      }
      [$inst findITerm Y] connect $net
      [$inst findITerm A] connect $root
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend drivers [list [$inst findITerm A] $x $y]
      incr index
    }
    puts "scan: enable tree level $level, [llength $drivers] buffers"
    incr total [llength $drivers]
    set sinks $drivers
    set fanout $::scan_trunk_fanout
    incr level
  }

  # Drive the trunk from a buffer at the port
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_trunk_buffer] scan_enable_port_buffer]
  set trunk [odb::dbNet_create $block scan_enable_trunk]
  foreach item $sinks {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $trunk
  }
  [$port_buffer findITerm A] connect $root
  [$port_buffer findITerm Y] connect $trunk
  set bterm [$block findBTerm $::scan_enable]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, [$box yMin]))}]
  $port_buffer setLocation $x $y
  $port_buffer setPlacementStatus PLACED
  return [incr total]
}

# Walk the scan enable tree from its port and report its depth and fanout
proc report_scan_enable {report} {
  set nets [list [port_net $::scan_enable]]
  set level 0
  set sinks 0
  set widest 0
  set channel [open $report w]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        incr loads
        set inst [$iterm getInst]
        set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    puts $channel "level $level: [llength $nets] nets"
    set nets $next
    incr level
  }
  puts $channel "sinks $sinks, largest fanout $widest"
  close $channel
  puts "scan: enable tree of $level levels, $sinks sinks, largest fanout $widest"
}
