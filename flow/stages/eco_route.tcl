source flow/txdsp/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl

# ECO ROUTE
# Routes the block again when the ECO rounds left nets without wires, from ECO_SOURCE to
# ECO_TARGET. With nothing to route, the source is passed on, as a copy with the time it was made.
set source_db $::env(ECO_SOURCE)
set target_db $::env(ECO_TARGET)
set work_dir [file dirname $target_db]
set report_dir $work_dir/reports
file mkdir $report_dir
load_stage $source_db
set block [ord::get_db_block]

proc open_nets {} {
  set names {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

set unrouted [open_nets]
puts [format "eco route: %d nets without wires" [llength $unrouted]]
if {[llength $unrouted] == 0} {
  file copy -force $source_db $target_db
  file mtime $target_db [clock seconds]
  exit
}

# DETAILED ROUTE
# A detailed route that kept every other wire in view left some 420 markers in its first pass over
# the whole block, half an hour each, and its next pass removed none (E3, E5). So every signal
# and clock wire goes, and the router routes the whole block again from the guides, which the
# ECO rounds updated for the nets they changed. The power grid's special wires stay.
set released 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr released
  }
}
puts [format "eco route: wires of %d more nets released, the block is routed again" $released]
set route_start [clock seconds]
set drc_report $report_dir/5_5_eco_drc.rpt
detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]

# ROUTE CHECKS
# The stage fails on any marker the router leaves and on any net without wires.
set markers 0
set report [open $drc_report]
foreach line [split [read $report] "\n"] {
  if {[string match "*violation type*" $line]} {
    incr markers
  }
}
close $report
set left [open_nets]
puts [format "eco route: %.1f min, %d markers, %d nets without wires" \
  $route_minutes $markers [llength $left]]
if {$markers > 0 || [llength $left] > 0} {
  error "eco route: failed its route checks (without wires: [lrange $left 0 9])"
}

source flow/txdsp/fill.tcl
write_db $target_db
