source flow/txdsp/setup.tcl
source flow/lib/kit.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl

set ::clock_tree_built 1
load_corners $build_dir/4_3_hold.odb
estimate_parasitics -placement

# SETUP AFTER HOLD
# The hold sessions saw one corner each, so setup is repaired again with both.
puts [format "setup after hold repair: %.1f ps" [worst_slack -max]]
repair_timing -setup -setup_margin 5.0

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/4_cts.odb

# REPORTS
estimate_parasitics -placement
report_stage 4_cts
report_clock_tree 4_cts
foreach corner {slow fast} {
  puts "CORNER $corner"
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
