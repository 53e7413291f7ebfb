source flow/txdsp/setup.tcl
source flow/lib/kit.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl

# One mode and one corner per session, named by HOLD_MODE and HOLD_CORNER, from HOLD_SOURCE to
# HOLD_TARGET.
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set ::clock_tree_built 1
load_corners $::env(HOLD_SOURCE) $mode [list $corner]
estimate_parasitics -placement

# Hold repair covers the scan chains too, so scan_en is released for it in the functional mode.
# Its port paths are timed in test mode, where it has its own budget.
set scan_enable [get_ports scan_en]
if {$mode eq "func"} {
  unset_case_analysis $scan_enable
  set_false_path -from $scan_enable
}

set before [worst_slack -min]

# The margin covers the change from placement estimates to extracted wires, which took 6 ps of
# hold from the flow's global-route figure to sign-off's on the first routed block.
repair_timing -hold -hold_margin 10.0 -max_buffer_percent 40
puts [format "hold %s %s: %.1f ps before, %.1f ps after" $mode $corner $before [worst_slack -min]]
report_checks -path_delay min -group_path_count 3 -format end

write_db $::env(HOLD_TARGET)
