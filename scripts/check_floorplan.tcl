# Placed-design check against the floorplan and scan targets

# Inputs and the block's flow settings
set block_name $::env(BLOCK)
set def_file $::env(DEF)
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set check_chains [expr {[info exists ::env(CHAINS)] && $::env(CHAINS)}]
source [expr {[info exists ::env(SETTINGS_DIR)] && $::env(SETTINGS_DIR) ne "" ? $::env(SETTINGS_DIR) : "flow/$block_name"}]/setup.tcl

# Open items of this check, listed in signoff/pending as floorplan_BLOCK_ITEM
set open_items {}
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  foreach line [split [read $pending] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {[string match "floorplan_${block_name}_*" $key]} {
      lappend open_items [string range $key [string length "floorplan_${block_name}_"] end]
    }
  }
  close $pending
}

set passed 0
set failed 0
set opened 0
proc item {name ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $text"
    if {$name in $::open_items} {
      incr ::failed
      puts "FAIL $name: passes, so its row floorplan_${::block_name}_$name must leave signoff/pending"
    }
  } elseif {$name in $::open_items} {
    incr ::opened
    puts "OPEN $name: $text (listed in signoff/pending)"
  } else {
    incr ::failed
    puts "FAIL $name: $text"
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc some {names} {
  set count [llength $names]
  set shown [join [lrange $names 0 4] {, }]
  return [expr {$count > 5 ? "$shown and [expr {$count - 5}] more" : $shown}]
}

# Read the layout
puts "check_floorplan: reading $def_file"
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_*.lef]
}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}
if {$block_name eq "ce_top"} {
  read_lef $::env(SLICE_LEF)
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Sort the instances
set cell_area 0.0
set macro_area 0.0
set blocks {}
set unplaced {}
set std_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { lappend unplaced [$inst getName] }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend blocks $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend std_cells $inst
  }
}
puts [format "check_floorplan: %s, die %.2f x %.2f um, %d cells, %d macros" \
  $block_name $die_width $die_height [llength $std_cells] [llength $blocks]]

item placed [expr {[llength $unplaced] == 0}] \
  "[llength $unplaced] instances without a place[expr {[llength $unplaced] ? ": [some $unplaced]" : ""}]"

# Edge of a port, from its pin shapes
proc port_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      return inside
    }
  }
  return none
}

proc port_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { return $box }
  }
  return ""
}

# Layer index by name, for the layer rules
proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Routing layers of the flow against the specification's limits
set limits_text [read [open signoff/$block_name.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> limit_top
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> limit_supply
set flow_top [lindex $signal_layers end]
item routing_layers [expr {[layer_number $flow_top] <= [layer_number $limit_top] && [lindex $routing_layers end] eq $limit_top}] \
  "the flow routes signals on [join $signal_layers { to }], the specification allows up to $limit_top"

# Pins on the specification's layers
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_number $limit_top]} { lappend high_pins [$bterm getName] }
    }
  }
}
item pin_layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above $limit_top[expr {[llength $high_pins] ? ": [some $high_pins]" : ""}]"

# Supply wires up to the specification's supply layer
set high_straps {}
set top_strap 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [$box getTechLayer]
      set top_strap [expr {max($top_strap, [$layer getRoutingLevel])}]
      if {[$layer getRoutingLevel] > [layer_number $limit_supply]} { lappend high_straps [$layer getName] }
    }
  }
}
item supply_layers [expr {[llength $high_straps] == 0 && $top_strap == [layer_number $limit_supply]}] \
  "supply straps reach M$top_strap, the specification's supply layer is $limit_supply"

# Registers that would sit in a box
proc registers_in {box} {
  set found {}
  foreach inst $::std_cells {
    if {![regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} { continue }
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc covered {x1 y1 x2 y2} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} { return $blockage }
  }
  return ""
}

if {$block_name eq "ce_slice"} {
  # Utilization of cells, taps and macros over the die, in its band
  set band 0.05
  set measured [expr {($cell_area + $macro_area) / ([um [$die dx]] * [um [$die dy]])}]
  item utilization [expr {abs($measured - $utilization) <= $band}] \
    [format "%.1f%% of the die, target %.0f%% within %.0f points" [expr {100 * $measured}] [expr {100 * $utilization}] [expr {100 * $band}]]

  # Macros: west column mirrored, east column R0, pin edges facing the channel
  set wrong {}
  set middle [expr {[$die xMin] + [$die dx] / 2}]
  foreach inst $blocks {
    set box [$inst getBBox]
    set west [expr {([$box xMin] + [$box xMax]) / 2 < $middle}]
    set expected [expr {$west ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} { lappend wrong "[$inst getName] [$inst getOrient]" }
  }
  item macro_orientation [expr {[llength $wrong] == 0 && [llength $blocks] == 6}] \
    "[llength $blocks] macros, [llength $wrong] not MY in the west column or R0 in the east[expr {[llength $wrong] ? ": [some $wrong]" : ""}]"

  # Keep-outs along the macros' pin edges, free of registers
  set bare {}
  set crowded {}
  set depth [expr {round($macro_pin_keepout * $dbu)}]
  foreach inst $blocks {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
    } else {
      set strip [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
    }
    set blockage [covered {*}$strip]
    if {$blockage eq ""} {
      lappend bare [$inst getName]
    } else {
      lappend crowded {*}[registers_in [$blockage getBBox]]
    }
  }
  item keepouts [expr {[llength $bare] == 0 && [llength $crowded] == 0}] \
    "[llength $bare] pin edges without a ${macro_pin_keepout} um keep-out, [llength $crowded] registers inside one[expr {[llength $bare] + [llength $crowded] ? ": [some [concat $bare $crowded]]" : ""}]"

  # AXI pins on the south edge, every other pin on the north edge
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    set expected [expr {[string match axi_* $name] ? "south" : "north"}]
    set edge [port_edge $bterm]
    if {$edge ne $expected} { lappend misplaced "$name $edge" }
  }
  item pin_edges [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] ports off their edge (AXI south, the rest north)[expr {[llength $misplaced] ? ": [some $misplaced]" : ""}]"
} else {
  # Slices in one row, west to east by name, all R0
  set order {}
  foreach inst $blocks { lappend order [list [$inst getName] [[$inst getBBox] xMin] $inst] }
  set order [lsort -integer -index 1 $order]
  set names [lmap entry $order {lindex $entry 0}]
  set expected {}
  for {set index 0} {$index < $slice_count} {incr index} { lappend expected u_slice$index }
  set rows [lsort -unique [lmap inst $blocks {[$inst getBBox] yMin}]]
  set orients [lsort -unique [lmap inst $blocks {$inst getOrient}]]
  item slice_row [expr {$names eq $expected && [llength $rows] == 1 && $orients eq "R0"}] \
    "slices west to east: [join $names { }], [llength $rows] row, orientations $orients"

  # Plain channels of at most the limit between neighbours
  set widths {}
  set wide {}
  set crowded {}
  for {set index 1} {$index < [llength $order]} {incr index} {
    set west [[lindex $order [expr {$index - 1}] 2] getBBox]
    set east [[lindex $order $index 2] getBBox]
    set gap [um [expr {[$east xMin] - [$west xMax]}]]
    lappend widths [format %.3f $gap]
    if {$gap > 12.0 || $gap < 0} { lappend wide [format "%s %.3f um" [lindex $order $index 0] $gap] }
    set channel [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    foreach inst $std_cells {
      set cell [$inst getBBox]
      if {[$cell xMin] < [lindex $channel 2] && [$cell xMax] > [lindex $channel 0] \
          && [$cell yMin] < [lindex $channel 3] && [$cell yMax] > [lindex $channel 1] \
          && ![string match TAP* [[$inst getMaster] getName]]} {
        lappend crowded [$inst getName]
      }
    }
  }
  item channels [expr {[llength $wide] == 0 && [llength $crowded] == 0 && [llength $widths] == $slice_count - 1}] \
    "channel widths [join $widths { }] um (12 um at most), [llength $crowded] cells inside them[expr {[llength $crowded] ? ": [some $crowded]" : ""}]"

  # AXI ports on the south edge under their slice, the rest at the spine's west end
  set spine_bottom [lindex $rows 0]
  set spine_bottom [expr {$spine_bottom + [[[lindex $blocks 0] getMaster] getHeight]}]
  set slice_box [dict create]
  foreach entry $order { dict set slice_box [lindex $entry 0] [[lindex $entry 2] getBBox] }
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    set edge [port_edge $bterm]
    set box [port_box $bterm]
    if {[regexp {^axi(\d)_} $name -> index]} {
      set under [dict get $slice_box u_slice$index]
      if {$edge ne "south" || [$box xMin] < [$under xMin] || [$box xMax] > [$under xMax]} {
        lappend misplaced "$name $edge"
      }
    } elseif {$edge ne "west" || [$box yMin] < $spine_bottom} {
      lappend misplaced "$name $edge"
    }
  }
  item pin_edges [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] ports off their place (AXI south under its slice, the rest west by the spine)[expr {[llength $misplaced] ? ": [some $misplaced]" : ""}]"

  # Each rail's M9 straps at most 50 um apart, and the sign-off's supply
  # points on them
  set sources_text [read [open signoff/$block_name.toml]]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set columns {}
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
        lappend straps $box
        lappend columns [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
    set columns [lsort -real -unique $columns]
    set gap 0.0
    for {set index 1} {$index < [llength $columns]} {incr index} {
      set gap [expr {max($gap, [lindex $columns $index] - [lindex $columns [expr {$index - 1}]])}]
    }
    set points {}
    if {[regexp "sources\\.$net_name\\s*=\\s*\\\[(\[^=\]*)" $sources_text -> list]} {
      set points [regexp -all -inline {\[\s*"M9"\s*,\s*([\d.]+)\s*,\s*([\d.]+)\s*\]} $list]
    }
    set off {}
    set count 0
    foreach {whole x y} $points {
      incr count
      set on 0
      foreach box $straps {
        if {[um [$box xMin]] <= $x && $x <= [um [$box xMax]] && [um [$box yMin]] <= $y && $y <= [um [$box yMax]]} { set on 1 }
      }
      if {!$on} { lappend off "$x $y" }
    }
    item bumps_$net_name [expr {[llength $columns] > 0 && $gap <= 50.0 && $count > 0 && [llength $off] == 0}] \
      [format "%d M9 strap columns at most %.1f um apart, %d supply points, %d off the straps%s" \
        [llength $columns] $gap $count [llength $off] [expr {[llength $off] ? ": [some $off]" : ""}]]
  }
}

# Scan chains: each from scan_in to scan_out through one domain's flops
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} { return none }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return none }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]
    }
  }
  return none
}

# The next stage of a chain from a net: a flop's scan input, a block's scan
# input pin or the chain's output port, also through buffers, inverters and
# the repeaters of long wires
proc next_stage {net chain} {
  set waiting [list $net]
  for {set depth 0} {$depth < 64 && [llength $waiting]} {incr depth} {
    set later {}
    foreach net $waiting {
      if {"scan_out\[$chain\]" in [lmap port [$net getBTerms] {$port getName}]} { return [list end "" ""] }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} { return [list flop $inst $pin] }
        if {[[$inst getMaster] isBlock] && [string match {scan_in*} $pin]} { return [list block $inst $pin] }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL" && $out ne ""} { lappend later $out }
        }
      }
    }
    set waiting $later
  }
  return [list none "" ""]
}

# Chains inside a hardened block, from the stitching report in the block's
# own build folder unless BLOCK_CHAINS names another
set block_chains [dict create]
set chains_file ""
if {[info exists ::env(BLOCK_CHAINS)]} {
  set chains_file $::env(BLOCK_CHAINS)
} else {
  foreach inst $blocks {
    if {[[$inst getMaster] findMTerm {scan_in[0]}] ne "NULL"} {
      set chains_file build/[[$inst getMaster] getName]/scan_chains.txt
    }
  }
}
if {$chains_file ne "" && [file exists $chains_file]} {
  puts "check_floorplan: chains inside the blocks from $chains_file"
  set channel [open $chains_file]
  foreach line [split [read $channel] "\n"] {
    if {[string match "#*" $line] || [llength $line] < 3} { continue }
    dict set block_chains [lindex $line 0] [list [lindex $line 1] [lindex $line 2]]
  }
  close $channel
}

if {$check_chains} {
  set broken {}
  set mixed {}
  set lengths {}
  set block_names {}
  foreach inst $blocks {
    if {[[$inst getMaster] findMTerm {scan_in[0]}] ne "NULL"} { lappend block_names [$inst getName] }
  }
  set block_names [lsort -dictionary $block_names]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set domains {}
    set length 0
    set inside 0
    set visited {}
    set ended 0
    set fault ""
    set seen [dict create]
    while {$net ne "NULL" && $net ne ""} {
      lassign [next_stage $net $chain] kind inst pin
      if {$kind eq "end"} {
        set ended 1
        break
      }
      if {$kind eq "none"} {
        set fault "ends in an open net"
        break
      }
      if {[dict exists $seen $inst]} {
        set fault "loops back to [$inst getName]"
        break
      }
      dict set seen $inst 1
      if {$kind eq "flop"} {
        lappend domains [clock_root [$inst findITerm CLK]]
        incr length
        set net [[$inst findITerm QN] getNet]
        continue
      }

      # Through a block: in at the chain's own scan input, out at its output
      if {$pin ne "scan_in\[$chain\]"} {
        set fault "enters [$inst getName] at $pin"
        break
      }
      lappend visited [$inst getName]
      if {[dict exists $block_chains $chain]} {
        lassign [dict get $block_chains $chain] block_domain block_length
        incr inside $block_length
        set ring_domain [expr {$block_domain eq $scan_ring_clock}]
        if {$ring_domain != ($chain == $ring_chain)} {
          lappend mixed "$chain {[$inst getName] $block_domain}"
        }
      }
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    }
    if {$ended && [llength $block_names] && $visited ne $block_names} {
      set fault "passes the blocks [join $visited ,], not [join $block_names ,]"
    }
    lappend lengths [expr {$length + $inside}]
    if {!$ended || $fault ne "" || $length + $inside == 0} {
      lappend broken "$chain ([expr {$fault eq "" ? "no flops" : $fault}])"
    }
    set domain($chain) [lsort -unique $domains]
    if {[llength $domain($chain)] > 1} { lappend mixed "$chain {$domain($chain)}" }
  }

# The ring chain on its own domain, the core chains on one other
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set core_chain [expr {$ring_chain == 0 ? 1 : 0}]
    if {[llength $domain($chain)] != 1} { continue }
    set same [expr {$domain($chain) eq $domain($core_chain)}]
    if {$chain == $ring_chain ? $same : !$same} { lappend mixed "$chain {$domain($chain)}" }
  }
  set through ""
  if {[llength $block_names]} {
    set through [expr {[dict size $block_chains] ? " through [llength $block_names] blocks" : " through [llength $block_names] blocks, their own flops not counted"}]
  }
  item chains_present [expr {[llength $broken] == 0}] \
    "$scan_chains chains of [join $lengths { }] flops$through, [llength $broken] broken[expr {[llength $broken] ? ": [some $broken]" : ""}]"
  item chains_domains [expr {[llength $mixed] == 0}] \
    "[llength $mixed] chains mixing clock domains[expr {[llength $mixed] ? ": [some $mixed]" : ""}]"
} else {
  puts "NOTE chains: not checked, since CHAINS=1 was not given for this stage"
}

puts "check_floorplan: $passed passed, $opened open, $failed failed"
exit [expr {$failed > 0}]
