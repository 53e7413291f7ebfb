source flow/txdsp/setup.tcl
source flow/lib/kit.tcl

# DETAILED ROUTE
# From the global route after the test-mode hold sessions, ROUTE_SOURCE, to 5_2_route.odb.
load_stage $::env(ROUTE_SOURCE)

# ANTENNAS
# The kit's technology LEF states no antenna rules and has no diode cell, so the check is kept
# and finds nothing to repair.
check_antennas

# DETAILED ROUTE
detailed_route -output_drc $report_dir/5_2_route_drc.rpt \
  -save_guide_updates -verbose 1
write_db $build_dir/5_2_route.odb
