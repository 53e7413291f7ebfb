source flow/txdsp/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl

# ECO ROUTE
# Routes the nets that the ECO rounds left without wires, from ECO_SOURCE to ECO_TARGET. Every
# other wire stays in the router's view as it is. With nothing to route, the source is passed on.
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
  exit
}

# DETAILED ROUTE
# The router can stop on a pin it finds no access to (DRT-1231), on a net the edit did not touch
# but that runs beside a new cell: such a net loses its wires too, and the route starts again.
# Each pass of the router visits the whole block, about half an hour here, and on a block it had
# routed clean it left some 420 markers that its next pass did not reduce (E3, E5), so the route
# stops after five passes and the stage then fails on the markers left.
set route_start [clock seconds]
set drc_report $report_dir/5_5_eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    tee -variable route_log [list detailed_route -output_drc $drc_report -save_guide_updates -verbose 1 \
      -droute_end_iter 5 -drc_report_iter_step 1]
  } message]
  if {!$failed} {
    break
  }
  if {![string match "*DRT-1231*" $message] || $attempt == 3} {
    error "eco route: detailed route failed on attempt $attempt: $message"
  }
  set released 0
  foreach phrase [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $route_log]] {
    set pin [lindex $phrase 1]
    set term [$block findITerm $pin]
    if {$term eq "NULL"} {
      set term [$block findBTerm $pin]
    }
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
      puts "eco route: $pin has no access point, net [$net getName] unrouted"
    }
  }
  if {$released == 0} {
    error "eco route: DRT-1231 named no routed net to release"
  }
}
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
puts [format "eco route: %.1f min in %d attempts, %d markers, %d nets without wires" \
  $route_minutes $attempt $markers [llength $left]]
if {$markers > 0 || [llength $left] > 0} {
  error "eco route: failed its route checks (without wires: [lrange $left 0 9])"
}

source flow/txdsp/fill.tcl
write_db $target_db
