# Timer session of one hand-off SDC

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff_sdc: $name is not set"
    exit 1
  }
  return $::env($name)
}

set session [setting SESSION]
set design [setting DESIGN]
set netlist [setting NETLIST]
set spef [setting SPEF]
set liberty_files [setting LIBERTY]
set sdc [setting SDC]
set result [setting RESULT]
set helper /opt/signoff/sdc.tcl
set helper_commands {at_mean_arrival mean_clock_arrival flat_port_reference}

if {$session ni {constraints standalone}} {
  puts "handoff_sdc: SESSION is $session, not constraints or standalone"
  exit 1
}
foreach file [concat $liberty_files [list $netlist $spef $sdc]] {
  if {![file exists $file]} {
    puts "handoff_sdc: $file is missing"
    exit 1
  }
}
puts "handoff_sdc: $session session of $sdc on $netlist"

# Refuse the helper in a stand-alone session
# A stand-alone SDC must need nothing but the timer, so source fails and no
# command of the helper may exist before or after it is read.
if {$session eq "standalone"} {
  rename source standalone_source
  proc source {args} {
    error "the stand-alone SDC sources [lindex $args end]"
  }
}

proc helper_left {} {
  set found {}
  foreach command $::helper_commands {
    if {[info commands ::$command] ne ""} { lappend found $command }
  }
  if {[namespace exists ::clock_arrival]} { lappend found ::clock_arrival }
  return $found
}

# Cells, netlist and parasitics
# In openroad the layout's LEF gives the helper the masters that are blocks,
# which it leaves out of the clock tree's sinks as sign-off's database does.
if {[info commands ::ord::get_db] ne ""} {
  foreach file [setting LEF] {
    read_lef $file
  }
}
foreach file $liberty_files {
  read_liberty $file
}
read_verilog $netlist
link_design $design
read_spef $spef

# Constraints
# The project SDC is read as sign-off reads it, from the project's root with
# the helper loaded and the clock trees built, and the parasitics are read
# again after it, because a load set after the helper asked for an arrival
# is not seen until then.
sta::redirect_string_begin
if {$session eq "constraints"} {
  set status [catch {
    source $helper
    set ::clock_tree_built 1
    uplevel #0 [list source $sdc]
  } error]
} else {
  set before [helper_left]
  set status [catch {read_sdc $sdc} error]
  if {!$status && [llength [concat $before [helper_left]]]} {
    set status 1
    set error "the helper's [join [lsort -unique [concat $before [helper_left]]] {, }] are defined"
  }
}
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
  puts "handoff_sdc: $sdc stops with: $error"
  exit 1
}
set warnings [regexp -all -line {^(Warning|\[WARNING)} $messages]
if {$session eq "constraints"} {
  read_spef $spef
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
}

# Every real clock must run on its tree
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    puts "handoff_sdc: $sdc leaves [get_name $clock] ideal"
    exit 1
  }
}

set channel [open $result w]
puts $channel "session\t$session\t$sdc"
puts $channel "warnings\t$warnings"

# Reference pins of the port delays, as the timer holds them
set written [file rootname $result].written.sdc
write_sdc -no_timestamp $written
set references {}
set reader [open $written]
while {[gets $reader line] >= 0} {
  if {![regexp {^set_(input|output)_delay } $line]} { continue }
  if {[string first -reference_pin $line] < 0} { continue }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]
      || ![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin_name]} {
    puts "handoff_sdc: cannot read the port delay '$line' of $written"
    exit 1
  }
  set pin [get_pins $pin_name]
  dict set references $clock [get_full_name $pin] 1
}
close $reader
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    puts $channel "reference\t$clock\t$pin"
  }
}

# Worst path to each endpoint, slack in ps
proc worst {kind side count args} {
  foreach end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 {*}$args] {
    set clock [get_property $end endpoint_clock]
    set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
    set slack [format %.4f [expr {[$end slack] * 1e12}]]
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    puts $::channel [join [list $kind $side $clock $slack $endpoint $startpoint] "\t"]
  }
}

# Port paths, every endpoint
puts "handoff_sdc: timing the port paths"
set every 1000000
foreach side {max min} {
  worst input $side $every -from [all_inputs -no_clocks]
  worst output $side $every -to [all_outputs]
}

# Worst path between registers, to compare the session with sign-off's own
foreach side {max min} {
  worst internal $side 1 -from [all_registers -clock_pins] -to [all_registers -data_pins]
}

puts $channel "done"
close $channel
puts "handoff_sdc: wrote $result"
exit 0
