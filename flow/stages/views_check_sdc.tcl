source flow/txdsp/setup.tcl
source flow/stages/views_common.tcl

# A plain timer on the hand-off netlist and parasitics reads the written SDC and must give the
# source session's worst slack in every path group, its total negative slack and the worst
# setup and hold slack at every port.
read_view_libs $corner
read_view_netlist

set logical [lindex [lsearch -index 0 -inline [read_rows $views_report_dir/physical.tsv] logical] 1]
set cells [llength [get_cells *]]
if {$cells != $logical} {
  error "$design.v holds $cells instances, the database $logical logical ones"
}

sta::redirect_string_begin
read_sdc $views_dir/${design}_${scene}.sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
set warnings [lsearch -all -inline -regexp [split $messages \n] {Warning|Error}]

# Outputs of a generated clock are written against a virtual copy (views_constraints.tcl), whose
# path group counts here as the clock's own.
set copies {}
foreach command [sdc_commands $views_dir/${design}_${scene}.sdc] {
  if {[regexp {^create_clock -name (\S+)_io } $command -> clock] && ![string match *get_ports* $command]} {
    lappend copies ${clock}_io $clock
  }
}
set source [read_rows $views_report_dir/${scene}_source.tsv]
set groups [dict create]
foreach row [timing_summary] {
  lassign $row check group slack
  set group [string map $copies $group]
  if {[dict exists $groups $check $group]} {
    set slack [expr {min([dict get $groups $check $group], $slack)}]
  }
  dict set groups $check $group $slack
}
set readback {}
dict for {check entry} $groups {
  dict for {group slack} $entry {
    lappend readback [list $check $group $slack]
  }
}
set readback [lsort -index 1 [lsort -index 0 $readback]]
write_rows $views_report_dir/${scene}_readback.tsv $readback

# Values are written with 4 decimals in ps, so 0.01 ps is the rounding and nothing more.
set misses {}
puts [format "%-6s %-14s %12s %12s %8s" check group source readback diff]
foreach row $source {
  lassign $row check group slack
  set match [lsearch -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $readback $check] $group]
  if {$match eq ""} {
    puts [format "%-6s %-14s %12.3f %12s" $check $group $slack missing]
    lappend misses "$check $group"
    continue
  }
  set other [lindex $match 2]
  set diff [expr {$other - $slack}]
  puts [format "%-6s %-14s %12.3f %12.3f %8.3f" $check $group $slack $other $diff]
  if {abs($diff) > 0.01} {
    lappend misses "$check $group"
  }
}
if {[llength $readback] != [llength $source]} {
  lappend misses "[llength $readback] rows against [llength $source]"
}

set source_ports [read_rows $views_report_dir/${scene}_source_ports.tsv]
set readback_ports [port_slacks]
write_rows $views_report_dir/${scene}_readback_ports.tsv $readback_ports
set port_misses 0
set largest 0.0
set readback_slacks [dict create]
foreach row $readback_ports {
  lassign $row port check slack
  dict set readback_slacks $port $check $slack
}
foreach row $source_ports {
  lassign $row port check slack
  if {![dict exists $readback_slacks $port $check]} {
    puts "  port $port $check: missing in the readback"
    incr port_misses
    continue
  }
  set other_slack [dict get $readback_slacks $port $check]
  if {$slack eq "none" || $other_slack eq "none"} {
    set diff [expr {$slack eq $other_slack ? 0.0 : "inf"}]
  } else {
    set diff [expr {abs($other_slack - $slack)}]
  }
  if {$diff > 0.01} {
    puts "  port $port $check: source $slack, readback $other_slack"
    incr port_misses
  } else {
    set largest [expr {max($largest, $diff)}]
  }
}
if {[llength $readback_ports] != [llength $source_ports]} {
  puts "  [llength $readback_ports] port figures against [llength $source_ports]"
  incr port_misses
}
puts [format "ports: %d figures, %d differ, largest difference of the others %.4f ps" \
  [llength $source_ports] $port_misses $largest]
if {$port_misses} {
  lappend misses "$port_misses port figures"
}
foreach line $warnings {
  lappend misses $line
}
report_elapsed "SDC readback $scene"
if {[llength $misses]} {
  puts "SDC READBACK $scene FAILED: [join $misses {; }]"
  exit 1
}
puts "SDC READBACK $scene: [llength $source] group and [llength $source_ports] port figures equal"
