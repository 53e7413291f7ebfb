# LAST VIOLATIONS
# scan_en is released for hold as in the earlier stages, so that the chains are repaired too.
if {$corner eq "slow"} {
  repair_timing -setup -setup_margin 2.0
}
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set_false_path -from $scan_enable
repair_timing -hold -hold_margin 3.0 -max_buffer_percent 10
set_case_analysis 0 $scan_enable
