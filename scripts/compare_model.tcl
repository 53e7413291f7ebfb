source flow/txdsp/setup.tcl
source flow/stages/views_common.tcl

# The flat block's port slacks at this corner come from the readback of its written SDC on the
# hand-off netlist and parasitics (views_check_sdc.tcl). The model, its early file for hold
# beside it, is timed here against them. COMPARE_LIB names another model to judge.
set model_lib $views_dir/${design}_$scene.lib
if {[info exists ::env(COMPARE_LIB)]} {
  set model_lib $::env(COMPARE_LIB)
}
set early_lib [file rootname $model_lib]_early.lib
set sdc $views_dir/${design}_$scene.sdc
set flat_ports $views_report_dir/${scene}_readback_ports.tsv

# A model that reads a port better than the flat block lets a top close on slack that the block
# does not have. That error must stay under the smallest margin that the constraints hold back,
# the 8 ps of hold uncertainty on every clock. A model that reads worse costs the top margin but
# no silicon, and may cost up to the 28 ps of clk_core setup uncertainty before the top is made
# to repair paths that are met. Differences are model slack less flat slack, in ps.
set optimistic_limit 8.0
set pessimistic_limit 28.0
set judged_groups {merge_input merge_output axi_input axi_output}

# PORT GROUPS
# Reset ports are left out, since their crossing bounds end on synchronizer pins inside the block.
proc port_group {port} {
  set name [get_full_name $port]
  set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
  switch -glob -- $name {
    merge_* { return merge_$direction }
    s_axi_* { return axi_$direction }
    lane_data_* - lane_valid_* { return lane_$direction }
    scan_in* - scan_out* { return scan_$direction }
    cfg_phase { return core_$direction }
  }
  return ""
}

read_view_libs $corner

# MODEL TOP
# The model is one instance in a top with the block's ports. The top reads the same corner's
# constraints, less what names the block's inside.
read_liberty -max $model_lib
read_liberty -min $early_lib
set stream [open $views_dir/$design.v]
set netlist [read $stream 200000]
close $stream
set header_start [string first "module $design (" $netlist]
set header_end [string first ");\n" $netlist $header_start]
set declarations_end [string first "\n\n" $netlist $header_end]
if {$header_start < 0 || $header_end < 0 || $declarations_end < 0} {
  error "no module header in $design.v"
}
set port_list [string range $netlist [expr {$header_start + [string length "module $design ("]}] [expr {$header_end - 1}]]
set declarations [string range $netlist [expr {$header_end + 3}] $declarations_end]
set ports [lmap port [split $port_list ,] { string trim $port }]
set stream [open $work_dir/${scene}_top.v w]
puts $stream "module ${design}_top ([join $ports {, }]);"
puts $stream $declarations
puts $stream "  $design u_block ([join [lmap port $ports { string cat .$port ( $port ) }] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $work_dir/${scene}_top.v
link_design ${design}_top

# A clock that the block generates on an inner pin has no pin at the top. It is made on its
# source port instead, beside its master, with the same edges, and the model's arcs relate to
# that port for both. OpenSTA lets only one of them through the port when the second is a
# generated clock, so it is a plain one. Its ports count from a virtual copy of it. Each port is
# then timed against its own clock only, so the master is a false path to and from the other two,
# here and in this top alone.
proc edge_time {period edge} {
  return [expr {($edge - 1) / 2 * $period + ($edge % 2 ? 0.0 : $period / 2.0)}]
}

set masters [dict create]
set skipped [dict create]
set moved {}
set virtual {}
foreach command [sdc_commands $sdc] {
  set verb [lindex [regexp -inline {^\S+} $command] 0]
  if {$verb eq "create_clock" && ![string match *get_ports* $command]} {
    regexp -- {-name (\S+)} $command -> name
    lappend virtual $name
  } elseif {$verb eq "create_clock"} {
    if {![regexp -- {-name (\S+) -period (\S+) \[get_ports \{([^\}]+)\}\]$} $command -> name period port]} {
      error "unparsed clock: $command"
    }
    dict set masters $port [list $name $period]
  }
  if {$verb eq "current_design"} {
    continue
  }
  if {![regexp {get_pins|get_cells|get_lib_cells|get_nets} $command]} {
    eval $command
    continue
  }
  if {$verb eq "create_generated_clock"} {
    if {![regexp -- {-name (\S+) -source \[get_ports \{([^\}]+)\}\] (-edges|-divide_by) \{?([\d ]+)\}? \[get_pins} \
      $command -> name port kind values]} {
      error "unparsed generated clock: $command"
    }
    lassign [dict get $masters $port] master period
    if {$kind eq "-divide_by"} {
      set values [list 1 [expr {$values + 1}] [expr {2 * $values + 1}]]
    }
    lassign [lmap edge $values { edge_time $period $edge }] rise fall next
    create_clock -name $name -period [expr {$next - $rise}] -waveform [list $rise $fall] -add [get_ports $port]
    lappend moved $name $master
    continue
  }
  dict incr skipped $verb
}
foreach {clock master} $moved {
  foreach other [concat $clock $virtual] {
    set_false_path -from [get_clocks $other] -to [get_clocks $master]
    set_false_path -from [get_clocks $master] -to [get_clocks $other]
  }
}
dict for {verb count} $skipped {
  puts [format "left out of the top: %-24s %5d" $verb $count]
}

# COMPARISON
set model_rows [port_slacks]
set flat_rows [read_rows $flat_ports]
set table [dict create]
set misses {}
foreach row $flat_rows {
  lassign $row port check flat
  set group [port_group [get_ports $port]]
  if {$group eq ""} {
    continue
  }
  set match [lsearch -inline -exact -index 0 [lsearch -all -inline -exact -index 1 $model_rows $check] $port]
  set model [lindex $match 2]
  set judged [expr {$group in $judged_groups}]
  if {$flat eq "none" && $model eq "none"} {
    continue
  }
  if {$flat eq "none" || $model eq "none" || $model eq ""} {
    if {$judged} {
      lappend misses "$port $check: flat $flat, model [expr {$model eq "" ? "missing" : $model}]"
    }
    continue
  }
  set diff [expr {$model - $flat}]
  dict lappend table [list $group $check] [list $port $flat $model $diff]
  if {$judged && ($diff > $optimistic_limit || $diff < -$pessimistic_limit)} {
    lappend misses [format "%s %s: flat %.1f, model %.1f, difference %+.1f ps" $port $check $flat $model $diff]
  }
}

puts ""
puts "MODEL AGAINST FLAT, $scene, [file tail $model_lib] and [file tail $early_lib]"
puts "difference = model slack - flat slack (ps), judged within +$optimistic_limit / -$pessimistic_limit"
puts [format "%-13s %-6s %5s %10s %10s %9s %9s %9s  %s" group check ports flat_worst model_worst \
  diff_min diff_max diff_mean worst_port]
foreach key [lsort [dict keys $table]] {
  lassign $key group check
  set entries [dict get $table $key]
  set diffs [lmap entry $entries { lindex $entry 3 }]
  set worst [lindex [lsort -real -decreasing -index 3 $entries] 0]
  if {abs([tcl::mathfunc::min {*}$diffs]) > abs([tcl::mathfunc::max {*}$diffs])} {
    set worst [lindex [lsort -real -increasing -index 3 $entries] 0]
  }
  puts [format "%-13s %-6s %5d %10.1f %10.1f %+9.1f %+9.1f %+9.1f  %s%s" $group $check [llength $entries] \
    [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 1 }]] \
    [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 2 }]] \
    [tcl::mathfunc::min {*}$diffs] [tcl::mathfunc::max {*}$diffs] \
    [expr {[tcl::mathop::+ {*}$diffs] / [llength $diffs]}] [lindex $worst 0] \
    [expr {$group in $judged_groups ? "" : "  (not judged)"}]]
}
puts ""
report_elapsed "model check $scene"
if {[llength $misses]} {
  foreach miss $misses {
    puts "  $miss"
  }
  puts "MODEL CHECK $scene FAILED: [llength $misses] ports"
  exit 1
}
puts "MODEL CHECK $scene PASSED"
