# Layout picture from a stage's DEF

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach file [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_*.lef] { read_lef $file }
foreach macro {fakeram7_64x256 fakeram_256x64} { read_lef $platform_dir/lef/$macro.lef }

puts "picture: reading $::env(PICTURE_DEF)"
read_def $::env(PICTURE_DEF)
save_image -resolution 0.1 $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
