source scripts/check_session.tcl

# SESSIONS
# One corner per session, judged at the slow one and printed at the fast one.
if {![info exists ::env(CHECK_SESSION)]} {
  lassign [run_sessions [info script] {SS/func FF/func}] rows problems
  set format "%-16s %-6s %-6s %4s %8s %8s %8s %8s  %-8s %s"
  puts [format $format bus corner mode bits min max spread delay limit result]
  foreach row $rows {
    puts [format $format {*}[lrange $row 0 end-1]]
    if {[lindex $row end-1] eq "FAIL"} {
      lappend problems [join [lrange $row 0 2]]
      foreach bit [lindex $row end] {
        puts [format "    %-58s arrival %8.1f  delay %8.1f" {*}$bit]
      }
    }
  }
  finish check-gray $problems
}

# GRAY BUSES
# A bit's arrival at its first synchronizer flop counts from the launching clock's port, so the
# spread includes the launch latency. Its delay counts from the launching flop's clock pin, as the
# constraint's -ignore_clock_latency does.
foreach lane {0 1 2 3} {
  foreach {bus launch capture} [list wr lane_rclk_$lane clk_core rd clk_core lane_rclk_$lane] {
    set bits {}
    foreach bit {0 1 2 3} {
      set pin [get_pins -quiet u_lane_rx_$lane.u_${bus}_ptr_sync.stage\[$bit\]_reg/D]
      if {![llength $pin]} {
        continue
      }
      set arrival 0.0
      set delay 0.0
      foreach edge {-rise_to -fall_to} {
        set path [find_timing_paths $edge $pin -path_delay max]
        if {![llength $path] || [get_name [get_property $path startpoint_clock]] ne $launch
          || [get_name [get_property $path endpoint_clock]] ne $capture} {
          error "no $launch path to [get_full_name $pin]"
        }
        set start [get_cells -of_objects [get_property $path startpoint]]
        set clock_pin [get_pins -of_objects $start -filter "is_register_clock == 1"]
        set end_arrival [get_property [lindex [get_property $path points] end] arrival]
        set launch_arrival [get_property $clock_pin arrival_max_rise]
        if {![string is double -strict $end_arrival] || ![string is double -strict $launch_arrival]
          || $launch_arrival <= 0.0} {
          error "no arrival at [get_full_name $pin] or [get_full_name $clock_pin]"
        }
        set arrival [expr {max($arrival, $end_arrival)}]
        set delay [expr {max($delay, $end_arrival - $launch_arrival)}]
      }
      lappend bits [list [get_full_name $start] $arrival $delay]
    }

    set name "lane $lane ${bus}_gray"
    if {[llength $bits] < 4} {
      puts "ROW [list $name $corner $mode [llength $bits] - - - - 200/600 FAIL $bits]"
      continue
    }
    set arrivals [lmap bit $bits { lindex $bit 1 }]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set spread [expr {$high - $low}]
    set delay [tcl::mathfunc::max {*}[lmap bit $bits { lindex $bit 2 }]]
    set result [expr {$corner ne "SS" ? "-" : $spread <= 200.0 && $delay <= 600.0 ? "PASS" : "FAIL"}]
    set numbers [lmap value [list $low $high $spread $delay] { format %.1f $value }]
    puts "ROW [list $name $corner $mode 4 {*}$numbers 200/600 $result $bits]"
  }
}
puts DONE
