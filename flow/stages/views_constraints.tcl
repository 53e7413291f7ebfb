source flow/txdsp/setup.tcl
source flow/stages/views_common.tcl

read_view_libs $corner
read_db $::env(VIEWS_SOURCE)
read_spef $views_dir/$design.spef

# SOURCE SESSION
# The project's constraints on the final database, with the tree built.
set ::clock_tree_built 1
read_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
write_rows $views_report_dir/${scene}_source.tsv [timing_summary]
write_rows $views_report_dir/${scene}_source_ports.tsv [port_slacks]
write_sdc -no_timestamp -digits 4 $work_dir/${scene}_written.sdc

# PORT DELAYS
# The port budgets count from a reference register's clock pin. Each delay is written again
# against the clock edge at the port, with that register's late or early arrival at this corner
# folded in, so the file needs no helper procs but holds for this corner only.
# For a clock that the block generates (clk_cfg), OpenSTA adds its source latency to a plain port
# delay, so the inputs mark it as included. The outputs count from a virtual copy of the clock,
# because against the clock itself OpenSTA credits them with the reconvergence pessimism of the
# path to the generator (18 ps at TT), which the reference pin does not give them. Against the
# copy the inputs would lose that credit, which the reference pin gives them.
proc reference_arrival {name side} {
  set pin [get_pins $name]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "reference pin $name has [llength $clocks] clocks"
  }
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival]} {
    error "reference pin $name has no $side arrival"
  }
  dict set ::references $name clock [get_name $clocks]
  dict set ::references $name $side $arrival
  return $arrival
}

set virtual_clocks [dict create]
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    dict set virtual_clocks [get_name $clock] [get_name $clock]_io
  }
}

set references [dict create]
set resolved {}
set uncertainties {}
foreach command [sdc_commands $work_dir/${scene}_written.sdc] {
  if {[regexp {^set_clock_uncertainty (.*) (\S+)$} $command -> values clock]
    && [dict exists $virtual_clocks $clock]} {
    lappend uncertainties "set_clock_uncertainty $values [dict get $virtual_clocks $clock]"
  }
  if {![string match *-reference_pin* $command]} {
    lappend resolved $command
    continue
  }
  set pattern {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
  if {![regexp $pattern $command -> verb delay options reference objects]} {
    error "unparsed delay: $command"
  }
  if {[string match *-clock_fall* $options]} {
    error "falling reference edge: $command"
  }
  set sides [regexp -all -inline {(?:^| )-(?:min|max)(?= |$)} $options]
  set sides [lmap side $sides { string trim $side }]
  if {![llength $sides]} {
    set sides {-min -max}
  } else {
    regsub -all {(?:^| )-(?:min|max)(?= |$)} $options {} options
  }
  foreach side $sides {
    set arrival [reference_arrival $reference [string range $side 1 end]]
    set sign [expr {$verb eq "set_input_delay" ? 1 : -1}]
    set value [format %.4f [expr {$delay + $sign * $arrival}]]
    if {[regexp {\[get_clocks \{([^\}]+)\}\]} $options -> clock] && [dict exists $virtual_clocks $clock]} {
      if {$verb eq "set_input_delay"} {
        append options " -source_latency_included"
      } else {
        set options [string map [list "{$clock}" "{[dict get $virtual_clocks $clock]}"] $options]
      }
    }
    lappend resolved "$verb $value $options $side $objects"
  }
}

set stream [open $views_dir/${design}_${scene}.sdc w]
puts $stream "# $design, mode $mode, corner $corner. Port delays count from the clock edge at the port and"
puts $stream "# include the block's clock latency at this corner, so they hold at this corner only."
set virtual_written 0
foreach command $resolved {
  if {!$virtual_written && [regexp {^set_(input|output)_delay } $command]} {
    dict for {clock copy} $virtual_clocks {
      set object [get_clocks $clock]
      set period [get_property $object period]
      set scale [expr {$period / [$object period]}]
      set waveform [lmap edge [$object waveform] { format %.4f [expr {$edge * $scale}] }]
      puts $stream "create_clock -name $copy -period [format %.4f $period] -waveform {$waveform}"
    }
    foreach line $uncertainties {
      puts $stream $line
    }
    set virtual_written 1
  }
  puts $stream $command
}
close $stream

set rows {}
dict for {pin entry} $references {
  lappend rows [list [dict get $entry clock] [dict get $entry min] [dict get $entry max] $pin]
}
write_rows $views_report_dir/${scene}_references.tsv [lsort -index 0 $rows]

# INPUT SLEWS
# The timing model is written without the driving cells, whose delay the top adds again. The
# slews that they give here stand in for them.
set stream [open $work_dir/${scene}_slews.tcl w]
foreach port [all_inputs] {
  foreach side {max min} {
    foreach edge {rise fall} {
      set slew [get_property $port slew_${side}_$edge]
      puts $stream "set_input_transition -$edge -$side [format %.4f $slew] \[get_ports {[get_full_name $port]}\]"
    }
  }
}
close $stream

foreach row [read_rows $views_report_dir/${scene}_source.tsv] {
  puts [format "%-6s %-14s %10.3f" {*}$row]
}
report_elapsed "constraints $scene"
