# Scan insertion procs

# Repeaters of the long scan wires of a top, where its settings give none
if {![info exists ::repeater_spacing]} { set ::repeater_spacing 80.0 }
if {![info exists ::repeater_cell]} { set ::repeater_cell BUFx16f_ASAP7_75t_SL }
if {![info exists ::scan_trunk_fanout]} { set ::scan_trunk_fanout $::scan_enable_fanout }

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

# A scan twin is wider than its flop, so a flop that the floorplan placed
# pushes the placed cells east of it along its row. Taps and fixed cells stay,
# and a cell that would overlap one moves past it.
proc make_room {swapped} {
  if {[llength $swapped] == 0} { return }
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows {}
  foreach inst $swapped { dict set rows [[$inst getBBox] yMin] 1 }
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} { continue }
    set row [[$inst getBBox] yMin]
    if {[dict exists $rows $row]} { dict lappend cells $row $inst }
  }
  set moved 0
  dict for {row insts} $cells {
    set fixed {}
    set movable {}
    foreach inst [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $insts] {
      set master [$inst getMaster]
      if {[$inst getPlacementStatus] eq "FIXED" || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
        lappend fixed [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
      } else {
        lappend movable $inst
      }
    }
    set cursor -1
    foreach inst $movable {
      set width [[$inst getMaster] getWidth]
      lassign [$inst getLocation] x y
      set left [expr {max($x, $cursor)}]
      foreach span $fixed {
        lassign $span low high
        if {$left < $high && $low < $left + $width} { set left $high }
      }
      if {$left != $x} {
        set left [expr {$left + ($site - $left % $site) % $site}]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation $left $y
        $inst setPlacementStatus $status
        incr moved
      }
      set cursor [expr {$left + $width}]
    }
  }
  if {$moved} { puts "scan: $moved placed cells moved east to make room for scan twins" }
}

# Swap every flop for its scan twin under the same name, so that the
# equivalence check and the register checks still pair it with the RTL
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $::scan_enable]
  set swapped 0
  set plain_left {}
  set placed {}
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
    set status [$inst getPlacementStatus]
    if {$status ni {NONE UNPLACED}} {
      $scan_inst setOrient [$inst getOrient]
      $scan_inst setLocation {*}[$inst getLocation]
      $scan_inst setPlacementStatus $status
      lappend placed $scan_inst
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  make_room $placed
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

# A synchronizer's first stage reads a flop of another clock. The reset
# synchronizers read a reset port, which the fan-in search passes over, so
# they are known by the register name that the RTL gives every first stage.
proc first_stage {inst domain} {
  if {[string match *first_stage* [$inst getName]]} { return 1 }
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

# Order one band of flops from east to west, so that a chain that comes
# back from the far block ends at the west end
proc order_band {places} {
  set order {}
  foreach item [lsort -real -decreasing -index 1 $places] { lappend order [lindex $item 0] }
  return $order
}

# Cut the flops of one domain into chains of equal length, by x stripes in a
# block whose scan pins are on its north edge, or by y bands in a top whose
# scan ports are at its west end
proc domain_chains {flops count style} {
  set places {}
  foreach inst $flops { lappend places [flop_place $inst] }
  set places [lsort -real -index [expr {$style eq "bands" ? 2 : 1}] $places]
  set total [llength $places]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set part [lrange $places $first $last]
    lappend chains [expr {$style eq "bands" ? [order_band $part] : [order_stripe $part]}]
  }
  return $chains
}

# Move a synchronizer's first stage off the end of its chain
proc settle_chain_end {order domain} {
  set position [expr {[llength $order] - 1}]
  while {$position > 0 && [first_stage [lindex $order $position] $domain]} {
    incr position -1
  }
  if {$position == 0 && [llength $order] > 1} {
    error "scan: every flop of a $domain chain is a synchronizer's first stage"
  }
  if {$position < [llength $order] - 1} {
    set tail [lindex $order $position]
    set order [lreplace $order $position $position]
    lappend order $tail
  }
  return $order
}

# Instances of the hardened blocks, in name order
proc block_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists ::blocks] && [[$inst getMaster] getName] in $::blocks} { lappend found [$inst getName] }
  }
  return [lmap name [lsort -dictionary $found] { [ord::get_db_block] findInst $name }]
}

# A pin of a hardened block, taken off the constant that the RTL gives it
proc block_scan_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "scan: [$inst getName] has no pin $name"
  }
  if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} { $iterm disconnect }
  return $iterm
}

# Place of a pin in database units: a block's pin where it lies on the block
proc pin_place {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [[$iterm getInst] getLocation]
}

# Drive a net from the end of a chain segment through a buffer, or through
# an inverter where the segment has an odd count of inverting stages
proc segment_driver {name input output length near} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster [expr {$length % 2 ? $::scan_inverter : $::scan_buffer}]]
  set driver [odb::dbInst_create $block $cell $name]
  [$driver findITerm A] connect $input
  [$driver findITerm Y] connect $output
  $driver setLocation {*}$near
  $driver setPlacementStatus PLACED
  return $driver
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Repeaters on a long wire across a top, along x and then along y, one every
# repeater_spacing microns, and one at the start where first is 0. The last
# one drives target where one is given. They are held with dont_touch, since
# the repairs otherwise trade them for chains of small buffers. Returns the
# net at the far end.
proc lay_repeaters {net from to prefix {first 1} {target ""}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set spacing [expr {round($::repeater_spacing * $dbu)}]
  set master [[ord::get_db] findMaster $::repeater_cell]
  lassign $from x0 y0
  lassign $to x1 y1
  set run_x [expr {abs($x1 - $x0)}]
  set length [expr {$run_x + abs($y1 - $y0)}]
  set count [expr {$length / $spacing}]
  for {set index $first} {$index <= $count} {incr index} {
    set distance [expr {$index * $spacing}]
    if {$distance <= $run_x} {
      set x [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $run_x)}]
    }
    set name "${prefix}_$index"
    set repeater [odb::dbInst_create $block $master $name]
    if {$index == $count && $target ne ""} {
      set output $target
    } else {
      set output [odb::dbNet_create $block "${name}_net"]
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    lappend ::scan_repeaters $repeater
    set net $output
  }
  return $net
}

# Hold the repeaters and their nets once everything is connected to them.
# They also stay where they were put while the placement settles, and only
# the legalizer moves them, by a row or so.
set ::scan_repeaters {}
set ::firm_repeaters {}
proc hold_repeaters {} {
  foreach repeater $::scan_repeaters {
    $repeater setDoNotTouch 1
    [[$repeater findITerm A] getNet] setDoNotTouch 1
    [[$repeater findITerm Y] getNet] setDoNotTouch 1
    $repeater setPlacementStatus FIRM
    lappend ::firm_repeaters $repeater
  }
  set count [llength $::scan_repeaters]
  set ::scan_repeaters {}
  return $count
}

proc release_repeaters {} {
  foreach repeater $::firm_repeaters {
    $repeater setPlacementStatus PLACED
  }
  set ::firm_repeaters {}
}

proc port_place {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, [$box yMin]))}]
  return [list $x $y]
}

# Stitch the chains by place: ring flops in one chain, core flops in the
# rest. In a top, chain i runs from its port through chain i of each
# hardened block in name order, west to east, and then back west through
# the top's own flops to its output port. A chain that ended in the far
# block would need a wire back across the whole top within one cycle.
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
  set slices [block_insts]
  set style [expr {[llength $slices] ? "bands" : "stripes"}]
  set chains [domain_chains $core_flops [expr {$::scan_chains - 1}] $style]
  set ring_places [lmap inst $ring_flops {flop_place $inst}]
  set chains [linsert $chains $::ring_chain [expr {$style eq "bands" ? [order_band $ring_places] : [order_stripe $ring_places]}]]
  if {$core_domain eq ""} { set core_domain clk }

  set channel [open $report w]
  puts $channel "# chain domain length port_to_port first last blocks"
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set domain [expr {$chain == $::ring_chain ? $::scan_ring_clock : $core_domain}]
    set order [settle_chain_end [lindex $chains $chain] $domain]
    set previous [port_net "scan_in\[$chain\]"]
    set names {}
    foreach slice $slices {
      set slice_in [block_scan_pin $slice "scan_in\[$chain\]"]
      set slice_out [block_scan_pin $slice "scan_out\[$chain\]"]
      $slice_in connect $previous
      set previous [net_of $slice_out "[$slice getName]_scan_out_$chain"]
      lappend names [$slice getName]
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
    }

    # Every SDFH stage inverts, so an odd segment ends in an inverter and the
    # chain reads the same from scan_in to scan_out
    set length [llength $order]
    if {$length} {
      set near [[lindex $order end] getLocation]
    } else {
      set near [port_place "scan_out\[$chain\]"]
    }
    set out_net [free_port_net "scan_out\[$chain\]"]
    segment_driver "scan_out_driver_$chain" $previous $out_net $length $near
    puts $channel [format "%d %s %d %s %s %s %s" $chain $domain [llength $order] \
      [expr {[llength $order] % 2 ? "inverted_at_end" : "direct"}] \
      [expr {[llength $order] ? [[lindex $order 0] getName] : "-"}] \
      [expr {[llength $order] ? [[lindex $order end] getName] : "-"}] [join $names ,]]
  }
  close $channel
  remove_idle_ties
  set repeaters [hold_repeaters]
  if {$repeaters} { puts "scan: $repeaters repeaters on the wires back to the scan outputs" }
  puts "scan: [llength $core_flops] core and [llength $ring_flops] ring flops in $::scan_chains chains[expr {[llength $slices] ? ", through [llength $slices] blocks" : ""}]"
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

# Hang groups of sinks, split by place, on one level of new buffers, each
# placed at the middle of its group
proc buffer_level {sinks fanout cell prefix root} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set drivers {}
  set index 0
  foreach group [split_by_place $sinks $fanout] {
    set name "${prefix}_$index"
    set net [odb::dbNet_create $block "${name}_net"]
    set inst [odb::dbInst_create $block $master $name]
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
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend drivers [list [$inst findITerm A] $x $y $inst $net]
    incr index
  }
  return $drivers
}

# Build a buffer tree for the scan enable by place, level by level, with
# stronger buffers and a smaller fanout above the leaves, and one buffer at
# the port. The scan enable is timed at the core clock, so later repairs may
# still size and buffer its long trunk wires.
#
# Ring flops and ring clock gates sit behind the crossing bound of one core
# period, which leaves them the least time of all sinks, so they hang on a
# branch of their own: one level of strong buffers straight on the port net.
# That branch and the port net are held with dont_touch, since the repair
# otherwise rebuilds them into a chain of inverters.
proc buffer_scan_enable {} {
  set block [ord::get_db_block]
  set root [port_net $::scan_enable]
  puts "scan: [strip_scan_enable $root] repeaters taken off the scan enable"
  set core_sinks {}
  set ring_sinks {}
  set block_sinks {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [pin_place $iterm] x y
    set item [list $iterm [dbu_to_um $x] [dbu_to_um $y]]
    set inst [$iterm getInst]
    set clock_pin [$inst findITerm CLK]
    if {[[$inst getMaster] isBlock]} {
      lappend block_sinks [list $iterm $x $y]
    } elseif {$clock_pin ne "NULL" && $clock_pin ne "" && [flop_clock $inst] eq $::scan_ring_clock} {
      lappend ring_sinks $item
    } else {
      lappend core_sinks $item
    }
  }

  # Core tree
  set trunk_fanout $::scan_trunk_fanout
  set sinks $core_sinks
  set level 0
  set total 0
  set fanout $::scan_enable_fanout
  while {[llength $sinks] > $fanout} {
    set cell [expr {$level ? $::scan_trunk_buffer : $::scan_buffer}]
    set sinks [buffer_level $sinks $fanout $cell "scan_enable_buffer_$level" $root]
    puts "scan: enable tree level $level, [llength $sinks] buffers"
    incr total [llength $sinks]
    set fanout $trunk_fanout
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
  lassign [port_place $::scan_enable] x y
  $port_buffer setLocation $x $y
  $port_buffer setPlacementStatus PLACED
  incr total

  # Ring branch: the clock gates, whose test enable has the longest setup,
  # on strong buffers straight on the port net, the flops on a second level
  # behind one more, so that the port drives few pins
  set ring_gates {}
  set ring_flops {}
  foreach item $ring_sinks {
    if {[string match ICG* [[[[lindex $item 0] getInst] getMaster] getName]]} {
      lappend ring_gates $item
    } else {
      lappend ring_flops $item
    }
  }
  set ring_buffer [expr {[info exists ::scan_ring_buffer] ? $::scan_ring_buffer : $::scan_trunk_buffer}]
  set ring_fanout [expr {[info exists ::scan_ring_fanout] ? $::scan_ring_fanout : $::scan_enable_fanout}]
  set drivers {}
  set at_port {}
  if {[llength $ring_gates] > 0} {
    set gate_drivers [buffer_level $ring_gates $ring_fanout $ring_buffer scan_enable_ring_gate $root]
    lappend drivers {*}$gate_drivers
    lappend at_port {*}$gate_drivers
  }
  if {[llength $ring_flops] > 0} {
    set leaves [buffer_level $ring_flops $ring_fanout $ring_buffer scan_enable_ring_flop $root]
    lappend drivers {*}$leaves
    if {[llength $leaves] > 1} {
      set ring_root [buffer_level $leaves [llength $leaves] $ring_buffer scan_enable_ring_root $root]
      lappend drivers {*}$ring_root
      lappend at_port {*}$ring_root
    }
  }

  # The buffers on the port net stand at the port, so that the port's own
  # driver sees a short wire
  foreach item $at_port {
    [lindex $item 3] setLocation $x $y
    [lindex $item 3] setPlacementStatus FIRM
    lappend ::firm_repeaters [lindex $item 3]
  }

  # Pins of hardened blocks, nearest first, on a repeated wire of their own
  set net $root
  set from [list $x $y]
  set repeaters 0
  foreach item [lsort -integer -index 1 $block_sinks] {
    lassign $item iterm pin_x pin_y
    set net [lay_repeaters $net $from [list $pin_x $pin_y] "scan_enable_repeater_$repeaters" [expr {$repeaters > 0}]]
    $iterm disconnect
    $iterm connect $net
    set from [list $pin_x $pin_y]
    incr repeaters
  }
  if {[llength $block_sinks]} {
    puts "scan: [llength $block_sinks] block pins on a wire from the port with [hold_repeaters] repeaters"
  }

  foreach item $drivers {
    [lindex $item 3] setDoNotTouch 1
    [lindex $item 4] setDoNotTouch 1
  }
  $root setDoNotTouch 1
  puts "scan: [llength $ring_gates] ring clock gates and [llength $ring_flops] ring flops on [llength $drivers] buffers of their own"
  return [expr {$total + [llength $drivers]}]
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
