source scripts/check_session.tcl

# SESSIONS
if {![info exists ::env(CHECK_SESSION)]} {
  lassign [run_sessions [info script] {SS/func FF/func SS/shift FF/shift}] rows problems
  set format "%-16s %-6s %-6s %6s %8s %8s %8s %8s  %-10s %s"
  puts [format $format clock corner mode sinks min mean max skew limit result]
  foreach row $rows {
    puts [format $format {*}$row]
    if {[lindex $row end] eq "FAIL"} {
      lappend problems [join [lrange $row 0 2]]
    }
  }
  finish check-clocks $problems
}

# SINKS
# Register and SRAM clock pins by clock, each with its rising arrival from the clock's port.
proc clock_sinks {clock} {
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival <= 0.0} {
      error "no arrival of $clock at [get_full_name $pin]: '$arrival'"
    }
    set macro [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
    dict set sinks [get_full_name $pin] [list $arrival $macro]
  }
  if {![dict size $sinks]} {
    error "$clock reaches no register"
  }
  return $sinks
}

# Count, min, mean and max of the arrivals, with the SRAMs left out if asked.
proc figures {sinks {registers_only 0}} {
  set times {}
  dict for {pin sink} $sinks {
    lassign $sink arrival macro
    if {!($registers_only && $macro)} {
      lappend times $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

proc row {name corner mode count low mean high skew limit result} {
  set numbers [lmap value [list $low $mean $high $skew] {
    expr {$value eq "-" ? "-" : [format %.1f $value]}
  }]
  puts "ROW [list $name $corner $mode $count {*}$numbers $limit $result]"
}

# In shift mode the clk_cfg gate has its test enable held at 1, which makes one of its
# conditional CLK to GCLK arcs true. OpenSTA then drops the unconditional arc, the only one that
# rises, and clk_cfg would be timed from the gate output. The case value on scan_mode is lifted
# for the measurement, after making sure that no clk_core register moves.
set cfg_pins [lmap pin [all_registers -clock clk_cfg -clock_pins] { get_full_name $pin }]
if {$mode eq "shift"} {
  set before [dict remove [clock_sinks clk_core] {*}$cfg_pins]
  unset_case_analysis [get_ports scan_mode]
  set after [clock_sinks clk_core]
  dict for {pin sink} $before {
    if {abs([lindex $sink 0] - [lindex [dict get $after $pin] 0]) > 0.05} {
      error "scan_mode moves the clk_core arrival at $pin"
    }
  }
}

set cfg_sinks [clock_sinks clk_cfg]
set core_sinks [dict remove [clock_sinks clk_core] {*}$cfg_pins]

# INSERTION AND SKEW
# Judged at the slow corner in the functional mode and printed at the fast one. clk_cfg's sinks
# count as clk_core's.
if {$mode eq "func"} {
  set trees [list clk_core [dict merge $core_sinks $cfg_sinks] 420.0]
  foreach lane {0 1 2 3} {
    lappend trees lane_rclk_$lane [clock_sinks lane_rclk_$lane] 350.0
  }
  foreach {clock sinks limit} $trees {
    lassign [figures $sinks] count low mean high
    set skew [expr {$high - $low}]
    set result [expr {$corner ne "SS" ? "-" : $skew <= 80.0 && $high <= $limit ? "PASS" : "FAIL"}]
    row $clock $corner $mode $count $low $mean $high $skew "80/[format %.0f $limit]" $result

    lassign [figures $sinks 1] count low mean high
    row "$clock regs" $corner $mode $count $low $mean $high [expr {$high - $low}] - -
  }
}

# CLK_CFG LEAF MEAN
# Both means are over registers, as the tree was balanced, and clk_core's leaves out clk_cfg's.
lassign [figures $core_sinks 1] count low core_mean high
row "clk_core leaf" $corner $mode $count $low $core_mean $high [expr {$high - $low}] - -
lassign [figures $cfg_sinks 1] count low cfg_mean high
row "clk_cfg leaf" $corner $mode $count $low $cfg_mean $high [expr {$high - $low}] - -
set offset [expr {$cfg_mean - $core_mean}]
row "clk_cfg offset" $corner $mode - - $offset - - 40 [expr {abs($offset) <= 40.0 ? "PASS" : "FAIL"}]
puts DONE
