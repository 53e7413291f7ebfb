# Timing repair sees the slow and the fast corner in one session. The macros have only their
# typical view, which serves both. The kit's fast RVT file names the arcs of seven XOR, XNOR and
# half adder cells differently from the slow one, which only warns.
proc read_corner_libs {{corners {slow fast}}} {
  global kit_dir vt_flavors macro_libs
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners {*}$corners
  foreach {name kit_corner} {slow SS fast FF} {
    if {$name ni $corners} {
      continue
    }
    foreach flavor $vt_flavors {
      foreach lib [lsort [glob $kit_dir/lib/asap7sc7p5t_*_${flavor}_${kit_corner}_*.lib]] {
        read_liberty -corner $name [timing_lib $lib]
      }
    }
    foreach lib $macro_libs {
      read_liberty -corner $name $lib
    }
  }
}

# Hold is repaired with one corner loaded, because with both a generated clock's latency at the
# fast corner is partly the slow one's.
proc load_corners {db {mode func} {corners {slow fast}}} {
  read_db $db
  read_corner_libs $corners
  set_dont_use_cells
  set_layers

  # The kit estimates clock wires at 51 ohm/um, while the trunks run on M5 to M7 at 12 to 19, so
  # the tree is sized and timed before routing with the mean of those three layers.
  set_wire_rc -clock -layers {M5 M6 M7}
  read_mode_sdc $mode
}

# CLOCK ARRIVALS
# A register's clock latency is the rising-edge arrival at its clock pin. With both corners
# loaded, the timer gives the larger one, which is the slow corner's, so the fast corner is
# measured by the clock check in a session of its own.
namespace eval register_clock {
  proc is_register {pin} {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    return [expr {![string match ICG* [$master getName]]}]
  }

  # Clock pins of the macros, which signoff leaves out of the register figures.
  proc macros {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend pins [get_full_name $pin]
      }
    }
    return $pins
  }

  # Latency in ps of every register clock pin, by clock, with the pins in exclude left out.
  # A generated clock's registers are also found under its master, so they are taken first.
  proc latencies {{exclude {}}} {
    set result [dict create]
    set taken [dict create]
    foreach name $exclude {
      dict set taken $name 1
    }
    set generated [lsearch -all -inline -not [lmap clock [all_clocks] {
      expr {[get_property $clock is_generated] ? $clock : ""}
    }] {}]
    set masters [lsearch -all -inline -not [lmap clock [all_clocks] {
      expr {[get_property $clock is_generated] ? "" : $clock}
    }] {}]
    foreach clock [concat $generated $masters] {
      set name [get_name $clock]
      foreach pin [all_registers -clock $clock -clock_pins] {
        if {[dict exists $taken [get_full_name $pin]] || ![is_register $pin]} {
          continue
        }
        dict set taken [get_full_name $pin] 1
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
          dict set result $name $pin $arrival
        }
      }
    }
    return $result
  }

  proc mean {clock {exclude {}}} {
    set times [dict values [dict get [latencies $exclude] $clock]]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
}

proc report_clock_tree {name} {
  global report_dir
  set ::clock_latencies [::register_clock::latencies [::register_clock::macros]]
  tee -file $report_dir/${name}_clock.rpt [list eval {
    puts "REGISTER CLOCK LATENCY, SLOW CORNER"
    puts [format "%-14s %8s %8s %8s %8s %8s" clock sinks mean min max spread]
    foreach clock [lsort [dict keys $::clock_latencies]] {
      set times [dict values [dict get $::clock_latencies $clock]]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts [format "%-14s %8d %8.1f %8.1f %8.1f %8.1f" $clock [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high [expr {$high - $low}]]
    }
    puts ""
    report_port_registers $::clock_latencies
    report_clock_skew -setup
    report_clock_skew -hold
  }]
}

# Registers that ports launch or capture, each with one of its ports.
proc port_registers {} {
  set registers [dict create]
  set inputs [all_inputs -no_clocks]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    dict set registers [regsub {/[^/]+$} $pin {}] [get_full_name [get_property $path startpoint]]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set pin [get_full_name [get_property $path startpoint]]
    dict set registers [regsub {/[^/]+$} $pin {}] [get_full_name [get_property $path endpoint]]
  }
  return $registers
}

# Port registers by their clock's deviation from its mean, worst first.
proc report_port_registers {latencies} {
  set registers [port_registers]
  set rows {}
  dict for {clock pins} $latencies {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict for {pin latency} $pins {
      set register [regsub {/[^/]+$} [get_full_name $pin] {}]
      if {[dict exists $registers $register]} {
        set offset [expr {$latency - $mean}]
        lappend rows [list [expr {abs($offset)}] $offset $clock $register [dict get $registers $register]]
      }
    }
  }
  puts "PORT REGISTERS, OFFSET FROM THEIR CLOCK'S MEAN"
  foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
    puts [format "%8.1f %-12s %-60s %s" {*}[lrange $row 1 end]]
  }
  puts ""
}
