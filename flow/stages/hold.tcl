source flow/txdsp/setup.tcl
source flow/lib/kit.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl

# One mode and one corner per session, named by HOLD_MODE and HOLD_CORNER, from HOLD_SOURCE to
# HOLD_TARGET. HOLD_STAGE is tree (placement estimates) or grt (global-route estimates, with the
# repaired nets routed again incrementally).
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set stage $::env(HOLD_STAGE)
set ::clock_tree_built 1
load_corners $::env(HOLD_SOURCE) $mode [list $corner]
if {$stage eq "grt"} {
  estimate_parasitics -global_routing
  global_route -start_incremental
} else {
  estimate_parasitics -placement
}

# Hold repair covers the scan chains too, so scan_en is released for it in the functional mode.
# Its port paths are timed in test mode, where it has its own budget.
set scan_enable [get_ports scan_en]
if {$mode eq "func"} {
  unset_case_analysis $scan_enable
  set_false_path -from $scan_enable
}

# At global route, the session with both corners loaded left slews that only the fast corner breaks:
# F4 read 332 ps against 320 at FF on a net whose driver is fast and whose far inputs are slow, which
# a session of the fast corner alone repairs (290.2 to 191.4 ps in the estimate on F3). The margin
# covers the 12% by which extraction exceeded the estimate there.
if {$stage eq "grt"} {
  repair_design -slew_margin 20
}

set before [worst_slack -min]

# The margin covers the change from placement estimates to extracted wires, which took 6 ps of
# hold from the flow's global-route figure to sign-off's on the first routed block.
repair_timing -hold -hold_margin 10.0 -max_buffer_percent 40
if {$stage eq "grt"} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
set after [worst_slack -min]
puts [format "hold %s %s %s: %.1f ps before, %.1f ps after, setup %.1f ps" $stage $mode $corner $before $after \
  [worst_slack -max]]
report_checks -path_delay min -group_path_count 3 -format end
if {$stage eq "grt" && $after < 0.0} {
  error "hold $stage $mode $corner: $after ps left after repair"
}

write_db $::env(HOLD_TARGET)
