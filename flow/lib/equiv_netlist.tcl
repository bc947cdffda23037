# Netlist of a layout stage for the equivalence check

source flow/lib/common.tcl
source $flow_dir/setup.tcl
set_thread_count $::env(THREADS)

open_stage $::env(EQUIV_STAGE) SS
set block [ord::get_db_block]

# Free the nets that the flow holds, so that the scan ports can be edited
foreach net [$block getNets] { $net setDoNotTouch 0 }

# Drop taps, fill and other cells without signal pins
set physical 0
foreach inst [$block getInsts] {
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
  }
  if {!$signal} {
    odb::dbInst_destroy $inst
    incr physical
  }
}

# Take the scan outputs off, since the reference leaves them out
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}

# Tie the scan inputs of the hardened blocks low again, as the RTL has them,
# and the scan inputs of flops that a floorplan has not stitched yet
proc tie_low {iterm} {
  set block [ord::get_db_block]
  set net [$block findNet equiv_scan_tie_net]
  if {$net eq "NULL" || $net eq ""} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] equiv_scan_tie]
    set net [odb::dbNet_create $block equiv_scan_tie_net]
    [$tie findITerm L] connect $net
  }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

set tied 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {([$master isBlock] && [$master getName] ni $macros && [string match {scan_in*} $pin]) ||
        ($pin eq "SI" && [$iterm getNet] eq "NULL")} {
      tie_low $iterm
      incr tied
    }
  }
}

# Tie the test enables of the scan flops and of the clock gates that
# synthesis inferred low, as synthesis left them. The scan enable still
# drives what the RTL gives it, and the check leaves it free, since holding
# it at the port left the top's check without an answer.
set enables 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set scan_flop [expr {[string match SDFH* $master_name] || [string match SDFL* $master_name]}]
  set inferred_gate [expr {[string match ICG* $master_name] && [string match {*clockgate$_*} [$inst getName]]}]
  if {$scan_flop || $inferred_gate} {
    tie_low [$inst findITerm SE]
    incr enables
  }
}

write_verilog $::env(EQ_DIR)/in/net.v
puts "equiv: $::env(EQUIV_STAGE) without $physical physical cells and $removed scan outputs, $tied scan inputs and $enables test enables tied low"
