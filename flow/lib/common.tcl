# Shared flow procs

set platform_dir $::env(PLATFORM_DIR)
set block_name $::env(BLOCK)
set build_dir $::env(BUILD)

# Folder of the level's settings, floorplan and clock files. A speed grade
# names its own, whose files read the level's and then change them.
set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : "flow/$block_name"}]

# Kit views
proc kit_tech_lef {} {
  return $::platform_dir/lef/asap7_tech_1x_201209.lef
}

proc kit_cell_lefs {flavors} {
  set files {}
  foreach flavor $flavors {
    lappend files [glob $::platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_*.lef]
  }
  return $files
}

proc kit_liberty {flavors corner} {
  set files {}
  foreach flavor $flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]]
    }
  }
  return $files
}

proc macro_lefs {macros} {
  set files {}
  foreach macro $macros {
    lappend files $::platform_dir/lef/$macro.lef
  }
  return $files
}

# The macros ship typical views only, so every corner reads the same file
proc macro_liberty {macros} {
  set files {}
  foreach macro $macros {
    lappend files $::platform_dir/lib/NLDM/$macro.lib
  }
  return $files
}

# Views of the hardened blocks below this level, one Liberty file a corner
proc block_lefs {} {
  if {![info exists ::blocks]} { return {} }
  return [lmap block $::blocks { file join $::block_views $block.lef }]
}

proc block_liberty {corner} {
  if {![info exists ::blocks]} { return {} }
  return [lmap block $::blocks { file join $::block_views ${block}_$corner.lib }]
}

# Layout session
# One corner, or several for repairs that must hold at each (SS and FF)
proc read_kit {corners} {
  read_lef [kit_tech_lef]
  foreach file [kit_cell_lefs $::vt_flavors] { read_lef $file }
  foreach file [macro_lefs $::macros] { read_lef $file }
  foreach file [block_lefs] { read_lef $file }
  set several [expr {[llength $corners] > 1}]
  if {$several} { define_corners {*}$corners }
  foreach corner $corners {
    set option [expr {$several ? [list -corner $corner] : {}}]
    foreach file [concat [kit_liberty $::vt_flavors $corner] [macro_liberty $::macros] [block_liberty $corner]] {
      read_liberty {*}$option $file
    }
  }
}

# Corners of the stages behind the tree, where hold is repaired
proc repair_corners {} {
  return [expr {[info exists ::repair_corners] ? $::repair_corners : "SS"}]
}

# Parasitics of a routed stage, the same extraction for every corner
proc read_parasitics {spef} {
  set corners [repair_corners]
  if {[llength $corners] == 1} {
    read_spef $spef
    return
  }
  foreach corner $corners { read_spef -corner $corner $spef }
}

# Read the constraints and count the names in them that match nothing
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} { set sdc $::env(FLOW_SDC) }
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  set unmatched [regexp -all -line {STA-\d+\].*(not found|does nothing)} $messages]

  # Constraints that only the layout flow adds
  if {[info exists ::env(LAYOUT_SDC)] && $::env(LAYOUT_SDC) ne ""} {
    with_output_to_variable messages { read_sdc $::env(LAYOUT_SDC) }
    puts -nonewline $messages
    incr unmatched [regexp -all -line {STA-\d+\].*(not found|does nothing)} $messages]
  }
  record_check constraints_match $unmatched "names in $sdc that match nothing"

  # The constraints run in the global namespace and may reuse a setting's
  # name, so the block's settings are read again behind them
  source $::flow_dir/setup.tcl
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
}

proc set_layers {} {
  set range [join $::signal_layers -]
  set_routing_layers -signal $range -clock $range
}

proc open_stage {name corners} {
  read_kit $corners
  read_db $::build_dir/$name.odb

  # Setup repair takes out port buffers like any other buffer unless told
  # not to, and each stage is a session of its own. Placement sets it itself
  # once it has buffered the ports.
  if {[info exists ::keep_port_buffers] && $::keep_port_buffers && $name ne "2_floorplan"} {
    set_opt_config -keep_port_buffers 1
  }
}

proc stage_hook {name} {
  set hook $::env(HOOK_DIR)/$name.tcl
  if {[file exists $hook]} {
    puts "hook: $hook"
    source $hook
  }
}

proc save_stage {name} {
  global_connect
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  write_verilog $::build_dir/$name.v
}

# Put a port buffer back on each input port whose net reaches logic, which
# setup repair's rebuffering can leave behind, where the settings keep port
# buffers
proc mend_port_buffers {} {
  if {![info exists ::keep_port_buffers] || !$::keep_port_buffers} { return 0 }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set mended 0
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in $clock_ports} { continue }
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} { continue }
    set logic 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set lib_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
      if {$lib_cell eq "" || ![get_property $lib_cell is_buffer]} { incr logic }
    }
    if {$logic == 0} { continue }
    insert_buffer -net $net -buffer_cell $::port_buffer -buffer_name port_buffer
    incr mended
  }
  puts "mend_port_buffers: $mended input ports given a buffer again"
  return $mended
}

# Extraction of a saved stage into its SPEF
#
# The technology LEF leaves the cut layers' resistance at zero, and the
# router's own extraction ignores a resistance set on the database. A level
# that sets extract_cut_resistance therefore extracts the stage's DEF in
# OpenROAD with each via's resistance from the platform's estimates, as
# sign-off does, so that its repairs see the parasitics it is judged on.
proc extract_layout {stage} {
  set spef $::build_dir/$stage.spef
  if {![info exists ::extract_cut_resistance] || !$::extract_cut_resistance} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    return $spef
  }
  set log $::build_dir/logs/${stage}_extract.log
  set ::env(EXTRACT_DEF) $::build_dir/$stage.def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_LEFS) [concat [kit_tech_lef] [kit_cell_lefs $::vt_flavors] [macro_lefs $::macros] [block_lefs]]
  file delete $spef
  if {[catch {exec openroad -threads 1 -no_splash -exit flow/lib/extract_cuts.tcl > $log 2>@1} error]} {
    error "extract_layout: extraction of $stage failed, see $log: $error"
  }
  if {![file exists $spef]} { error "extract_layout: $spef is missing, see $log" }
  puts "extract_layout: $stage extracted with the vias' resistance, log $log"
  return $spef
}

# Stage checks
#
# Each check adds a line to reports/STAGE.checks with its count of faults.
# The stage itself goes on, and the CI target fails on any line with faults.
set ::stage_checks {}

proc record_check {name faults detail} {
  lappend ::stage_checks [list $name $faults $detail]
  puts [format "check: %s %s, %d faults, %s" $name [expr {$faults ? "FAIL" : "pass"}] $faults $detail]
}

proc write_checks {stage} {
  set reports $::build_dir/reports
  file mkdir $reports
  set channel [open $reports/$stage.checks w]
  foreach item $::stage_checks {
    lassign $item name faults detail
    puts $channel [format "%s %s %d %s" $name [expr {$faults ? "fail" : "pass"}] $faults $detail]
  }
  close $channel
}

# Unconstrained endpoints and unclocked registers. Before the chains are
# stitched, the open scan inputs of the scan flops are left out.
proc check_constraints {stage {unstitched 0}} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks }
  set file $::build_dir/reports/$stage.check_setup.rpt
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  set faults 0
  set open_scan_inputs 0
  set bounded 0
  set unread 0
  foreach line [split $text "\n"] {
    if {[regexp {There (?:are|is) (\d+)} $line -> count]} {
      incr faults $count
    } elseif {$unstitched && [regexp {^\s+(\S+)/SI$} $line -> name]} {
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst ne "NULL" && $inst ne "" && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_scan_inputs
        incr faults -1
      }
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && [llength [get_ports -quiet $name]] &&
              [get_property [get_ports $name] direction] eq "input"} {
      # An input that reads nothing shows as an endpoint once repair has
      # taken its idle port buffer away
      incr unread
      incr faults -1
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      # Count an asynchronous input's first stage as constrained when a
      # set_max_delay bounds it, as the sign-off timing does
      with_output_to_variable path { report_checks -to [get_pins $name] -format end }
      if {[regexp {\-?\d+\.\d+\s+\-?\d+\.\d+\s+\-?\d+\.\d+} $path]} {
        incr bounded
        incr faults -1
      }
    }
  }
  record_check timing_setup $faults "unconstrained endpoints, unclocked or unlinked clocks ($file, $open_scan_inputs open scan inputs, $unread unread inputs and $bounded endpoints under set_max_delay left out)"
}

# Macros must be placed and fixed, inside the core, on the manufacturing
# grid and clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      puts "check: macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      puts "check: macro $name at $x $y is off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "check: macro $name lies outside the core"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        puts "check: macros $name and $other overlap"
        incr faults
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  record_check macros $faults "[expr {[llength $boxes] / 2}] macros placed, fixed, on grid, inside the core, apart"
}

# Every supply pin on a supply net of its kind, and each grid in one piece
proc check_supplies {{floorplan 0}} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $kind} {
        if {$faults < 10} { puts "check: [$inst getName]/[[$iterm getMTerm] getName] is on no $kind net" }
        incr faults
      }
    }
  }
  foreach net {VDD VSS} {
    set options [expr {$floorplan ? "-floorplanning" : ""}]

    # A top is fed at its bumps and has no supply pins
    if {[llength [[[ord::get_db_block] findNet $net] getBTerms]] == 0} {
      lappend options -dont_require_terminals
    }
    if {[catch {check_power_grid -net $net {*}$options -error_file $::build_dir/reports/grid_$net.rpt} message]} {
      puts "check: grid $net: $message"
      incr faults
    }
  }
  record_check supplies $faults "supply pins on their nets, VDD and VSS grids in one piece"
}

# Legal placement of the standard cells
proc check_cells {stage} {
  set file $::build_dir/reports/$stage.placement.rpt
  set faults 0
  if {[catch {check_placement -verbose -report_file_name $file} message]} {
    puts "check: $message"
    incr faults
  }
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
  }
  record_check placement [expr {$faults + $unplaced}] "$unplaced unplaced, check_placement ($file)"
}

# Signal nets without wire, wiring faults and router markers
proc check_routes {drc_report} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} { continue }
    if {[$net getWire] eq "NULL" || [$net getWire] eq ""} {
      if {$unrouted < 10} { puts "check: net [$net getName] has no wire" }
      incr unrouted
    }
  }
  set wiring [check_wiring]
  set markers 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  record_check routing [expr {$unrouted + $wiring + $markers}] \
    "$unrouted unrouted nets, $wiring wiring faults, $markers router markers ($drc_report)"
}

# Antenna rules of the technology LEF on the routed wires
proc check_antenna_rules {stage} {
  set file $::build_dir/reports/$stage.antenna.rpt
  set faults [check_antennas -report_file $file]
  record_check antennas $faults "nets and pins over the antenna rules ($file)"
}

# Setup and hold at every loaded corner, counted by failing endpoint
proc check_slack {} {
  foreach {name kind} {setup_slack max hold_slack min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
    set failing [expr {$worst < 0 ? max(1, [sta::endpoint_violation_count $kind]) : 0}]
    record_check $name $failing [format "worst %s slack %.1f ps over the corners %s" \
      [expr {$kind eq "max" ? "setup" : "hold"}] $worst [repair_corners]]
  }
}

# Share of SLVT among the standard cells, taps and fill left out
proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isEndCap] || [$master isFiller]} { continue }
    set name [$master getName]
    if {[string match TAPCELL* $name]} { continue }
    incr total
    if {[string match *_$::slvt_flavor $name]} { incr slvt }
  }
  return [expr {$total ? double($slvt) / $total : 0.0}]
}

# Swap SLVT cells back to LVT, those with the most setup slack first, in
# rounds with a shrinking margin, until SLVT is under its share
proc hold_slvt_share {} {
  set db [ord::get_db]
  set share [slvt_share]
  puts [format "slvt: %.1f%% of the cells" [expr {100 * $share}]]
  foreach margin $::slvt_recovery_margins {
    if {$share <= $::slvt_share_target} { break }
    set candidates {}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isEndCap] || [$master isFiller] || [$inst isDoNotTouch]} { continue }
      incr total
      set name [$master getName]
      if {![string match *_$::slvt_flavor $name]} { continue }
      set slack 1e30
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set pin [sta::db_to_sta_pin $iterm]
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
      if {$slack > $margin} { lappend candidates [list $inst $slack $name] }
    }
    set excess [expr {int(ceil(($share - $::slvt_share_target) * $total))}]
    set swapped 0
    foreach item [lsort -real -decreasing -index 1 $candidates] {
      if {$swapped >= $excess} { break }
      lassign $item inst slack name
      set twin [$db findMaster [regsub "_$::slvt_flavor\$" $name _L]]
      if {$twin eq "NULL" || $twin eq ""} { continue }
      $inst swapMaster $twin
      incr swapped
    }
    set share [slvt_share]
    puts [format "slvt: %d cells back to LVT above %.0f ps of slack, %.1f%% left, WNS %.1f ps" \
      $swapped $margin [expr {100 * $share}] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  }
  return $share
}

# Timing summary at the end of a stage
proc report_stage {name} {
  set reports $::build_dir/reports
  file mkdir $reports
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name \
    [expr {min($wns, 0.0)}] $tns [expr {min($hold, 0.0)}]]
  puts $summary
  set channel [open $reports/$name.summary w]
  puts $channel $summary
  puts $channel [format "worst setup slack %.1f ps" $wns]
  puts $channel [format "worst hold slack %.1f ps" $hold]
  puts $channel [format "slvt share %.1f%%" [expr {100 * [slvt_share]}]]
  close $channel
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/$name.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.drv.rpt
  report_design_area > $reports/$name.area.rpt
}
