set views_start [clock seconds]
set views_dir $::env(VIEWS_DIR)
set work_dir $views_dir/work
set views_report_dir $views_dir/reports
file mkdir $work_dir $views_report_dir

if {[info exists ::env(VIEWS_MODE)]} {
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  set scene ${mode}_$corner
}

# One corner of the kit, flops and clock gates from the build's timing copies of the SEQ files,
# whose clock gate arcs carry no when condition. The macros have only their typical view.
proc read_view_libs {corner} {
  global kit_dir vt_flavors macro_libs
  suppress_msg 1111 1212
  foreach flavor $vt_flavors {
    foreach lib [lsort [glob $kit_dir/lib/asap7sc7p5t_*_${flavor}_${corner}_*.lib]] {
      if {[string match *_SEQ_* [file tail $lib]]} {
        set lib $kit_dir/timing/[file tail $lib]
      }
      read_liberty $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# The flat netlist and its parasitics, for sessions without the database.
proc read_view_netlist {} {
  global views_dir design
  read_verilog $views_dir/$design.v
  link_design $design
  read_spef $views_dir/$design.spef
}

# Worst slack of every path group and the total negative slack, setup and hold, in ps.
proc timing_summary {} {
  set rows {}
  foreach {check side} {setup max hold min} {
    foreach group [sta::path_group_names] {
      set paths [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
      foreach path $paths {
        lappend rows [list $check $group [get_property $path slack]]
      }
    }
    lappend rows [list $check total [total_negative_slack -$side]]
  }
  return [lsort -index 1 [lsort -index 0 $rows]]
}

# Worst setup and hold slack at each input and output, in ps, from the slack of its pin.
proc port_slacks {} {
  set pins [dict create]
  set iterator [[sta::top_instance] pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    dict set pins [get_full_name $pin] $pin
  }
  $iterator finish
  set rows {}
  set names [lsort [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $port }]]
  foreach name $names {
    foreach {check side} {setup max hold min} {
      set slack [get_property [dict get $pins $name] slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        set slack none
      }
      lappend rows [list $name $check $slack]
    }
  }
  return $rows
}

proc write_rows {file rows} {
  set stream [open $file w]
  foreach row $rows {
    puts $stream [join $row \t]
  }
  close $stream
}

proc read_rows {file} {
  set stream [open $file]
  set rows [lmap line [split [string trim [read $stream]] \n] { split $line \t }]
  close $stream
  return $rows
}

# The commands of an SDC file, each whole, continuation lines joined.
proc sdc_commands {file} {
  set stream [open $file]
  set commands {}
  set command ""
  foreach line [split [read $stream] \n] {
    append command $line \n
    if {[info complete $command]} {
      if {[string trim $command] ne "" && ![string match #* [string trim $command]]} {
        lappend commands [string trim $command]
      }
      set command ""
    }
  }
  close $stream
  if {[string trim $command] ne ""} {
    error "$file ends inside a command"
  }
  return $commands
}

proc report_elapsed {name} {
  puts [format "%s: %d s" $name [expr {[clock seconds] - $::views_start}]]
}
