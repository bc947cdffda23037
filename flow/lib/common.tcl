# Shared flow procs

set platform_dir $::env(PLATFORM_DIR)
set block_name $::env(BLOCK)
set build_dir $::env(BUILD)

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

# Layout session
proc read_kit {corner} {
  read_lef [kit_tech_lef]
  foreach file [kit_cell_lefs $::vt_flavors] { read_lef $file }
  foreach file [macro_lefs $::macros] { read_lef $file }
  foreach file [kit_liberty $::vt_flavors $corner] { read_liberty $file }
  foreach file [macro_liberty $::macros] { read_liberty $file }
}

proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} { set sdc $::env(FLOW_SDC) }
  read_sdc $sdc

  # The constraints run in the global namespace and may reuse a setting's
  # name, so the block's settings are read again behind them
  source flow/$::block_name/setup.tcl
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
}

proc set_layers {} {
  set range [join $::signal_layers -]
  set_routing_layers -signal $range -clock $range
}

proc open_stage {name corner} {
  read_kit $corner
  read_db $::build_dir/$name.odb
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
        set slack [expr {min($slack, [sta::time_sta_ui [get_property $pin slack_max]])}]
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
  close $channel
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/$name.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.drv.rpt
  report_design_area > $reports/$name.area.rpt
}
