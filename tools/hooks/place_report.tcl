# Failing paths by register, from laypnr

set failing $::build_dir/reports/3_place.failing.tsv
report_failing_paths -format tsv -max_count 200 -file $failing
puts "hook: failing paths in $failing"
