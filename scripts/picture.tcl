# Layout picture from a stage's DEF

foreach file $::env(PICTURE_LEFS) { read_lef $file }

puts "picture: reading $::env(PICTURE_DEF)"
read_def $::env(PICTURE_DEF)

# Scale the longer side of the die to about 600 pixels
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set longest [expr {max([$die dx], [$die dy]) / double($dbu)}]
# Leave the supply wiring out, which covers the whole top from M7 to M9
save_image -resolution [expr {$longest / 600.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
