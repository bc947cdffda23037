# Parasitics of the flat session alone

set ::flat_design_only 1
set ::flat_tag flat_parasitics
source scripts/flat_timing.tcl
puts "flat_parasitics: every driver with a load carries parasitics"
