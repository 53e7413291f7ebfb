source flow/txdsp/setup.tcl
source flow/lib/kit.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl

# PORT BUDGETS
# The budgets count from the mean arrival of the built tree, so the constraints are read with the
# tree in place.
set ::clock_tree_built 1
load_corners $build_dir/4_1_tree.odb
estimate_parasitics -placement
source flow/txdsp/clock_macros.tcl
source flow/txdsp/clock_balance.tcl
report_clock_tree 4_1_tree

# SETUP REPAIR
# Hold is repaired next, one mode and corner per session, and setup is checked again after it.
repair_timing -setup -setup_margin 5.0
puts [format "setup before hold repair: %.1f ps" [worst_slack -max]]
write_db $build_dir/4_2_setup.odb
