# Slice paths across clocks, with and without each exception

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "view_exceptions: $name is not set"
    exit 1
  }
  return $::env($name)
}

set corner [setting CORNER]
set platform_dir [setting PLATFORM_DIR]
set netlist [setting NETLIST]
set spef [setting SPEF]
set sdc [setting MODE_SDC]
set out [setting OUT_DIR]
foreach file [list $netlist $spef $sdc] {
  if {![file exists $file]} {
    puts "view_exceptions: $file is missing"
    exit 1
  }
}
file mkdir $out

# Cells of one corner, as the views session reads them
source flow/ce_slice/setup.tcl
foreach flavor $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]]
    if {![llength $files]} {
      puts "view_exceptions: no $group ${flavor}VT library at $corner"
      exit 1
    }
    foreach file $files { read_liberty $file }
  }
}
foreach macro $macros {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_verilog $netlist
link_design ce_slice

# Constraints after the tree, then the parasitics, in the order of the views session
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "view_exceptions: $corner, $sdc, $netlist"

# Clocks and the ports that carry them
set clock_port {}
foreach clock [all_clocks] {
  set sources [$clock sources]
  if {[llength $sources] != 1 || ![[lindex $sources 0] is_top_level_port]} {
    puts "view_exceptions: clock [get_name $clock] has no single port"
    exit 1
  }
  dict set clock_port [get_name $clock] [get_full_name [lindex $sources 0]]
}
set clocks [dict keys $clock_port]

# Port delays and exceptions as the timer holds them
proc held_constraints {file} {
  write_sdc -no_timestamp $file
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  return [split $text "\n"]
}

# The view's tables are read at zero slew on every input, so no driver or
# transition may stand at the ports
set input_clock {}
set output_clock {}
set output_load {}
set exceptions {}
foreach line [held_constraints $out/held.sdc] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(.+)\}\]$} $line -> side clock port]} {
    if {[dict exists $clock_port $clock] && $port ni [dict values $clock_port]} {
      dict set ${side}_clock $port $clock 1
    }
  } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{(.+)\}\]$} $line -> load port]} {
    dict set output_load $port $load
  } elseif {[regexp {^set_(driving_cell|drive|input_transition)\M} $line]} {
    puts "view_exceptions: $sdc drives its ports ($line)"
    exit 1
  } elseif {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path|clock_groups)\M} $line]} {
    lappend exceptions [regsub -all {\s+} $line " "]
  }
}
if {![dict size $input_clock] || ![dict size $output_clock]} {
  puts "view_exceptions: no port delays found in $out/held.sdc"
  exit 1
}

proc ports_of {delays clock} {
  set ports {}
  dict for {port clocks} $delays {
    if {[dict exists $clocks $clock]} { lappend ports $port }
  }
  return $ports
}

proc start_name {path_end} {
  return [get_full_name [[[$path_end path] start_path] pin]]
}

proc is_port {name} {
  return [expr {[llength [get_ports -quiet $name]] == 1}]
}

# Ports and registers that reach each crossing
set channel [open $out/reach.txt w]
set items {}
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} { continue }

    # Inputs, found in rounds, because a port's path can hide behind a worse
    # path from another port to the same register
    set remaining [ports_of $input_clock $launch]
    while {[llength $remaining]} {
      set found {}
      foreach path_end [find_timing_paths -from [get_ports $remaining] -to [get_clocks $capture] \
                          -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set start [start_name $path_end]
        if {[is_port $start] && $start ni $found} { lappend found $start }
      }
      if {![llength $found]} { break }
      foreach port $found {
        puts $channel "input $port $launch $capture"
        lappend items [list input $port $launch $capture]
        set remaining [lsearch -all -inline -exact -not $remaining $port]
      }
    }

    # Outputs reached from the other clock's registers
    set outputs [ports_of $output_clock $capture]
    if {[llength $outputs]} {
      foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_ports $outputs] \
                          -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set port [get_full_name [$path_end pin]]
        puts $channel "output $port $launch $capture"
        lappend items [list output $port $launch $capture]
      }
    }

    # Every crossing endpoint, by the kind of its worst startpoint
    set from_ports 0
    set from_registers 0
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                        -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      if {[is_port [start_name $path_end]]} { incr from_ports } else { incr from_registers }
    }
    puts $channel "endpoints $launch $capture $from_ports $from_registers"
    puts "view_exceptions: $launch to $capture, $from_ports endpoints with a port start, $from_registers with a register start"
  }
}

# Paths from any input to any output, timed or not
set through [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -unconstrained \
               -path_delay max -group_path_count 10 -endpoint_path_count 1]
puts $channel "combinational [llength $through]"
close $channel

# The same arcs within their own clock, as a check of the method, and for an
# output one other port of the launching clock
foreach item $items {
  lassign $item side port launch capture
  if {$side eq "input" && [list input $port $launch $launch] ni $items} {
    lappend items [list input $port $launch $launch]
  }
  if {$side eq "output"} {
    set other [lindex [lsort [ports_of $output_clock $launch]] 0]
    if {$other ne "" && [list output $other $launch $launch] ni $items} {
      lappend items [list output $other $launch $launch]
    }
  }
}
set channel [open $out/items.txt w]
set index 0
foreach item $items {
  lassign $item side port launch capture
  set load [expr {[dict exists $output_load $port] ? [dict get $output_load $port] : 0}]
  puts $channel "$index $side $port $launch $capture [dict get $clock_port $launch] [dict get $clock_port $capture] $load"
  incr index
}
close $channel

# Each arc keeps its 200 worst endpoints. Endpoints of one clock relation
# rank by slack as by their setup or hold figure, so the largest figure is
# among them.
set path_count 200

proc kind {path_end} {
  foreach kind {path_delay output_delay gated_clock latch_check data_check check} {
    if {[$path_end is_$kind]} { return $kind }
  }
  return other
}

# Times in ps, each arrival from its own launching edge
proc ps {seconds} {
  return [format %.4f [expr {$seconds * 1e12}]]
}

proc measure {state} {
  set channel [open $::out/$state.paths w]
  set index 0
  foreach item $::items {
    lassign $item side port launch capture
    foreach edge {rise fall} {
      foreach delay {max min} {
        if {$side eq "input"} {
          set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $capture] -path_delay $delay \
                      -group_path_count $::path_count -endpoint_path_count 1]
        } else {
          set ends [find_timing_paths -from [get_clocks $launch] -${edge}_to [get_ports $port] -path_delay $delay \
                      -group_path_count $::path_count -endpoint_path_count 1]
        }
        puts $channel "arc $index $edge $delay [llength $ends]"
        foreach path_end $ends {
          set path [$path_end path]
          set start [$path start_path]
          puts $channel [list path [kind $path_end] [ps [$path_end slack]] [ps [$path_end margin]] \
                           [ps [$path_end data_arrival_time]] [ps [$path_end target_clk_delay]] \
                           [get_full_name [$start pin]] [ps [$start arrival]] \
                           [get_full_name [$path pin]] [ps [$path arrival]]]
        }
      }
    }
    incr index
  }
  close $channel
}

# The unset command that removes exactly one held exception
proc unset_command {line} {
  if {![regexp {^(set_\w+)\s(.*)$} $line -> command options]} {
    return ""
  }
  set sides ""
  switch -- $command {
    set_max_delay { set sides "-setup" }
    set_min_delay { set sides "-hold" }
    set_false_path -
    set_multicycle_path {
      foreach side {-setup -hold} {
        if {[regexp -- "(^| )${side}( |\$)" $options]} { lappend sides $side }
      }
      if {[llength $sides] == 2} { set sides "" }
    }
    default { return "" }
  }
  regsub -all -- {-(ignore_clock_latency|reset_path|setup|hold|start|end)( |$)} $options "" options
  regsub -- {\s*-?[0-9.]+\s*$} $options "" options
  if {![regexp -- {-(from|to|through)} $options]} {
    return ""
  }
  return "unset_path_exceptions $sides $options"
}

proc held_exceptions {} {
  set held {}
  foreach line [held_constraints $::out/held_now.sdc] {
    if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path|clock_groups)\M} $line]} {
      lappend held [regsub -all {\s+} $line " "]
    }
  }
  return [lsort $held]
}

# All exceptions held
puts "view_exceptions: [llength $items] arcs, [llength $exceptions] exceptions"
measure all
set channel [open $out/exceptions.txt w]

# Each exception left out in turn, and put back
set number 0
foreach exception $exceptions {
  incr number
  set command [unset_command $exception]
  if {$command eq ""} {
    puts "view_exceptions: cannot leave out $exception"
    exit 1
  }
  eval $command
  set left [held_exceptions]
  set expected [lsort [lsearch -all -inline -exact -not $exceptions $exception]]
  if {$left ne $expected} {
    puts "view_exceptions: '$command' left [llength $left] exceptions, not [llength $expected]"
    exit 1
  }
  puts $channel "without_$number $exception"
  puts "view_exceptions: without $exception"
  measure without_$number
  eval $exception
  if {[held_exceptions] ne [lsort $exceptions]} {
    puts "view_exceptions: $exception did not come back as it was"
    exit 1
  }
}
close $channel
puts "view_exceptions: done, $out"
