source flow/txdsp/setup.tcl
source flow/stages/views_common.tcl

read_view_libs $corner
read_view_netlist

# MODEL CONSTRAINTS
# write_timing_model counts each input's driving cell into every arc of that port, the clock
# ports' into every arc of the block, and the top then adds its own driver again. So the driving
# cells are left out and the slews that they gave in the flat session stand in for them. Port
# delays and loads are left out too, since the model sets its own arrivals and loads.
# A model arc can only relate to a port, so a clock generated on an inner pin (clk_cfg) is left
# out and its master runs through the gate in its place, which gives the AXI ports arcs to
# clk_core. Any exception on such a clock stops the session.
set clock_ports [dict create]
set masters [dict create]
set port_clocks [dict create]
set derates {}
set skipped [dict create]
foreach command [sdc_commands $views_dir/${design}_${scene}.sdc] {
  set verb [lindex [regexp -inline {^\S+} $command] 0]
  if {$verb eq "create_clock" && [regexp -- {-name (\S+) .*\[get_ports \{([^\}]+)\}\]$} $command -> name port]} {
    dict set clock_ports $name $port
  }
  if {$verb eq "create_generated_clock" && [string match {*\[get_pins *} $command]} {
    if {![regexp -- {-name (\S+) -source \[get_ports \{([^\}]+)\}\]} $command -> name port]} {
      error "unparsed generated clock: $command"
    }
    dict for {clock source} $clock_ports {
      if {$source eq $port} {
        dict set masters $name $clock
      }
    }
    dict incr skipped $verb
    continue
  }
  if {$verb eq "set_input_delay"} {
    if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\] .*\[get_ports \{([^\}]+)\}\]$} $command -> clock port]} {
      error "unparsed input delay: $command"
    }
    if {[dict exists $masters $clock]} {
      set clock [dict get $masters $clock]
    }
    if {![dict exists $port_clocks $port] || $clock ni [dict get $port_clocks $port]} {
      dict lappend port_clocks $port $clock
    }
  }
  if {$verb in {set_driving_cell set_input_delay set_output_delay set_load}} {
    dict incr skipped $verb
    continue
  }
  foreach clock [dict keys $masters] {
    if {[regexp "(^|\[\\s\{\])${clock}(\[\\s\}\]|$)" $command]} {
      if {$verb ni {set_clock_uncertainty set_propagated_clock set_clock_latency set_clock_transition}} {
        error "$verb names the clock $clock, which the model leaves out"
      }
      dict incr skipped $verb
      set command ""
    }
  }
  if {$verb eq "set_timing_derate"} {
    lappend derates $command
  }
  if {$command ne ""} {
    eval $command
  }
}
source $work_dir/${scene}_slews.tcl
dict for {verb count} $skipped {
  puts [format "left out: %-24s %5d" $verb $count]
}

set raw_model $work_dir/${design}_${scene}_raw.lib
write_timing_model -library_name ${design}_$scene -cell_name $design $raw_model

# EARLY OUTPUT ARCS
# The model has one table for each clock to output arc, from the latest arrival. A top that
# reads it for hold sees outputs as late as they are for setup, which hides hold misses there.
# A second file holds the same model with every such table moved to the earliest arrival, for
# read_liberty -min. Arrivals are taken as the model takes them, without derates or loads.
unset_timing_derate

# Latest or earliest arrival at a port of the paths that a clock launches, in ps.
proc launch_arrival {clock port edge side} {
  set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side \
    -unconstrained -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
}

# The clocks of each output are those of its arcs in the model.
set stream [open $raw_model]
set lines [split [read $stream] \n]
close $stream
set arcs [dict create]
set pin ""
set related ""
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {related_pin : "([^"]+)";} $line -> related
  if {[regexp {timing_type : \w+_edge;} $line]
    && (![dict exists $arcs $pin] || $related ni [dict get $arcs $pin])} {
    dict lappend arcs $pin $related
  }
}
set port_clocks_by_port [dict create]
dict for {clock port} $clock_ports {
  dict set port_clocks_by_port $port $clock
}

set shifts [dict create]
dict for {name related_ports} $arcs {
  foreach clock_port $related_ports {
    set clock [dict get $port_clocks_by_port $clock_port]
    foreach edge {rise fall} {
      set late [launch_arrival $clock $name $edge max]
      set early [launch_arrival $clock $name $edge min]
      if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e20} {
        dict set shifts $name $clock_port $edge [expr {$early - $late}]
      }
    }
  }
}

# DERATE SHARES
# write_timing_model also sets the derates aside, so its setup and hold values lack the share
# that the flat block's checks carry on clock and data paths. Each input is timed from a zero
# delay against each of its clocks, without the derates and with them, and the model's values
# for that clock take the difference.
# A port of one clock takes the slack of its pin, one of several the worst path to each clock.
proc input_slacks {port_clocks} {
  set pins [dict create]
  set iterator [[sta::top_instance] pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    dict set pins [get_full_name $pin] $pin
  }
  $iterator finish
  set slacks [dict create]
  dict for {port clocks} $port_clocks {
    foreach clock $clocks {
      foreach {check delay} {setup max hold min} {
        if {[llength $clocks] == 1} {
          set found [get_property [dict get $pins $port] slack_$delay]
        } else {
          set found [lmap path [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] \
            -path_delay $delay -group_path_count 1 -endpoint_path_count 1] { get_property $path slack }]
        }
        set found [lsearch -all -inline -not [lmap slack $found {
          expr {[string is double -strict $slack] && abs($slack) < 1e20 ? $slack : ""}
        }] {}]
        if {[llength $found]} {
          dict set slacks $port $clock $check [tcl::mathfunc::min {*}$found]
        }
      }
    }
  }
  return $slacks
}

dict for {port clocks} $port_clocks {
  foreach clock $clocks {
    set_input_delay 0.0 -clock [get_clocks $clock] -add_delay [get_ports $port]
  }
}
set plain [input_slacks $port_clocks]
foreach command $derates {
  eval $command
}
set derated [input_slacks $port_clocks]
set shares [dict create]
dict for {port entry} $plain {
  dict for {clock checks} $entry {
    dict for {check slack} $checks {
      if {[dict exists $derated $port $clock $check]} {
        set share [expr {$slack - [dict get $derated $port $clock $check]}]
        dict set shares $port [dict get $clock_ports $clock] $check $share
      }
    }
  }
}

# WRITE MODELS
# Setup and hold values grow by their share. Clock to output tables move in the early file only.
proc write_model {source target name shares shifts} {
  set stream [open $source]
  set lines [split [read $stream] \n]
  close $stream
  set pin ""
  set related ""
  set type ""
  set group ""
  set counts [dict create checks 0 tables 0]
  set output {}
  foreach line $lines {
    if {[regexp {^library \(} $line]} {
      set line "library ($name) \{"
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {related_pin : "([^"]+)";} $line -> related
    regexp {timing_type : (\w+);} $line -> type
    regexp {^\s*(\w+)\((?:scalar|template_\d+)\)} $line -> group
    if {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
      set step ""
      if {[regexp {^(setup|hold)_} $type -> check] && [dict exists $shares $pin $related $check]} {
        set step [dict get $shares $pin $related $check]
        dict incr counts checks
      } elseif {[regexp {_edge$} $type] && [regexp {^cell_(rise|fall)$} $group -> edge]
        && [dict exists $shifts $pin $related $edge]} {
        set step [dict get $shifts $pin $related $edge]
        dict incr counts tables
      }
      if {$step ne ""} {
        set values [join [lmap value [split $values ,] { format %.5f [expr {$value + $step}] }] ,]
        set line $head$values$tail
      }
    }
    lappend output $line
  }
  set stream [open $target w]
  puts -nonewline $stream [join $output \n]
  close $stream
  return $counts
}

set late [write_model $raw_model $views_dir/${design}_${scene}.lib ${design}_$scene $shares {}]
set early [write_model $raw_model $views_dir/${design}_${scene}_early.lib ${design}_${scene}_early \
  $shares $shifts]
puts "late model: [dict get $late checks] check values moved by their derate share"
puts "early model: [dict get $early checks] check values, [dict get $early tables] clock to output tables moved"
if {![dict get $late checks] || ![dict get $early tables]} {
  error "the model's arcs were not found for correction"
}

set rows {}
dict for {port entry} $shares {
  dict for {clock checks} $entry {
    dict for {check share} $checks {
      lappend rows [list $port $clock $check [format %.3f $share]]
    }
  }
}
dict for {port entry} $shifts {
  dict for {clock edges} $entry {
    dict for {edge shift} $edges {
      lappend rows [list $port $clock early_$edge [format %.3f $shift]]
    }
  }
}
write_rows $views_report_dir/${scene}_model_corrections.tsv $rows
report_elapsed "model $scene"
