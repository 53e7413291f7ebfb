source flow/txdsp/setup.tcl
source flow/lib/kit.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl

load_corners $build_dir/3_place.odb

# CLOCK TREES
source flow/txdsp/clock.tcl
detailed_placement
write_db $build_dir/4_1_tree.odb
