# Extraction with the vias' resistance

set platform_dir $::env(PLATFORM_DIR)
set def_file $::env(EXTRACT_DEF)
set spef_file $::env(EXTRACT_SPEF)
set lef_files $::env(EXTRACT_LEFS)

# Read the layout from its DEF, since the router's database is not readable here
foreach file $lef_files { read_lef $file }
read_def $def_file

# Set each via's resistance from the platform's estimates, which give kilohms
set channel [open $platform_dir/setRC.tcl]
set text [read $channel]
close $channel
set cuts 0
foreach {line layer kilohms} [regexp -all -inline -line {^\s*set_layer_rc -via (\S+) -resistance (\S+)} $text] {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL" || $cut eq ""} { error "extract_cuts: no layer $layer in the technology" }
  $cut setResistance [expr {$kilohms * 1000.0}]
  incr cuts
}
if {$cuts == 0} { error "extract_cuts: $platform_dir/setRC.tcl gives no via resistance" }
puts "extract_cuts: $cuts cut layers with their resistance"

# Extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
puts "extract_cuts: wrote $spef_file"
