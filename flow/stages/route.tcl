source flow/txdsp/setup.tcl
source flow/lib/kit.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl

set ::clock_tree_built 1
load_corners $build_dir/4_cts.odb

# GLOBAL ROUTE
# M2 and M3 carry most of the wiring after placement, and crowded low layers slow the detailed
# router. They are held back more, which moves wires up to the M4 and M5 tracks that stand idle.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $report_dir/5_1_grt_congestion.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt
foreach corner {slow fast} {
  puts "CORNER $corner"
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}

# REPAIR AT GLOBAL ROUTE
# Extraction after detailed routing read 12% more slew than this estimate on the worst net of F3
# (326.8 ps against 292.7 at FF, a BUFx10 driving 86 inputs over 25 um), past the fast corner's
# 320 ps limit, so the repair keeps 20% of every slew limit in hand.
global_route -start_incremental
repair_design -slew_margin 20
repair_timing -setup -setup_margin 5.0

# Hold repair covers the scan chains too, so scan_en is released for it. Its own port paths
# reach every clock and are timed in shift mode, so they are left out of this session.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set_false_path -from $scan_enable

# With both corners loaded, clk_cfg's fast-corner latency is partly the slow corner's, which reads
# some 90 ps of false hold miss between clk_core and clk_cfg. Those paths were repaired in the tree
# stage with one corner loaded, so they are left out of this session only.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
repair_timing -hold -hold_margin 10.0 -max_buffer_percent 40
set_case_analysis 0 $scan_enable
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_repair.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt_repair
write_db $build_dir/5_1_grt.odb

# Detailed routing starts only from a route that fits and nearly meets timing. The test-mode hold
# repair follows in sessions of one corner each (flow/stages/hold.tcl), before detailed routing.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "global route: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < -20.0 || $hold_slack < -10.0} {
  error "global route: timing too far off to start detailed routing"
}
