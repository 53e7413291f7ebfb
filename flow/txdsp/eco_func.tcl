# LAST VIOLATIONS
# scan_en is released for hold as in the earlier stages, so that the chains are repaired too.
# The round times the nets it touches with estimated parasitics, and on F8 their routed delay
# left an endpoint 8.9 ps worse than the estimate, so setup is repaired to a wider margin.
if {$corner eq "slow"} {
  repair_timing -setup -setup_margin 12.0
}
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set_false_path -from $scan_enable
repair_timing -hold -hold_margin 5.0 -max_buffer_percent 10
set_case_analysis 0 $scan_enable
