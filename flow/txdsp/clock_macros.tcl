# MACRO CLOCK PINS
# A macro hung straight on a leaf loads it with a long wire and slows its register edges, and a
# long stub on any tree net slowed that net's whole subtree by 40 to 50 ps. Each macro clock pin
# therefore gets two buffers of its own, one at the tap beside the nearest pin of the tree net
# that feeds it and one beside the macro pin, so that the tree net sees a short stub and the macro
# pin a sharp edge. The feeding net is a buffer-driven net of the register tree, one macro to a
# net, chosen for the arrival nearest the register mean after the two buffers and the wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_buffer BUFx12_ASAP7_75t_L
set two_buffers 60.0
set wire_delay 0.5

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Nets of the register tree that a buffer drives and that drive buffers, from the root down.
proc tree_nets {root_net} {
  set nets {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set feeds 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
        set feeds 1
      }
    }
    if {$feeds && [net_driver $net] ne ""} {
      lappend nets $net
    }
  }
  return $nets
}

# The pin of a net nearest to a point, as {distance x y} in database units.
proc nearest_pin {net x y} {
  set best [list 1e12 $x $y]
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance < [lindex $best 0]} {
      set best [list $distance $pin_x $pin_y]
    }
  }
  return $best
}

# The pin buffer stands outside the halo on the side of the macro that the pin faces.
proc beside_pin {iterm} {
  global macro_halo
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [$iterm getBBox]
  set outline [[$iterm getInst] getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  if {[$pin xMin] - [$outline xMin] < [$outline xMax] - [$pin xMax]} {
    set x [expr {[$outline xMin] / double($dbu) - $macro_halo - 1.5}]
  } else {
    set x [expr {[$outline xMax] / double($dbu) + $macro_halo + 0.5}]
  }
  return [list $x $y]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc macro_offset {pin_name} {
  global register_means
  set clock [get_name [lindex [get_property [get_pins $pin_name] clocks] 0]]
  return [expr {[get_property [get_pins $pin_name] arrival_max_rise] - [dict get $register_means $clock]}]
}

set register_means [dict create]
dict for {clock pins} [::register_clock::latencies [::register_clock::macros]] {
  set times [dict values $pins]
  dict set register_means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# FEEDS
# Every macro is moved onto its feeding net before any buffer goes in, and the parasitics are
# estimated again, because a parked net destroyed under an estimate stops the next one (EST-0104).
set macro_pins {}
set used [dict create]
set taps [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set parked [$iterm getNet]
    if {$parked eq "NULL" || ![regexp {^(.*)_parked_\d+$} [$parked getName] -> root]} {
      continue
    }
    set mean [dict get $register_means $root]
    set pin [$iterm getBBox]
    set best ""
    set best_error 1e12
    foreach net [tree_nets [$block findNet $root]] {
      if {[dict exists $used [$net getName]]} {
        continue
      }
      set arrival [get_property [get_pins [[net_driver $net] getName]/Y] arrival_max_rise]
      lassign [nearest_pin $net [$pin xMin] [$pin yMin]] distance tap_x tap_y
      set error [expr {abs($arrival + $two_buffers + $wire_delay * $distance / $dbu - $mean)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
        set tap [list [expr {$tap_x / double($dbu) + 1.0}] [expr {$tap_y / double($dbu)}]]
      }
    }
    dict set used [$best getName] 1
    dict set taps [pin_name $iterm] $tap
    lappend macro_pins $iterm $parked $best
    puts [format "clock: %s from %s through two buffers, %.1f ps from the mean by estimate" [pin_name $iterm] \
      [$best getName] $best_error]
  }
}
foreach {iterm parked net} $macro_pins {
  $iterm disconnect
  odb::dbNet_destroy $parked
  $iterm connect $net
}
estimate_parasitics -placement

# BUFFERS
set macro_index 0
foreach {iterm parked net} $macro_pins {
  insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins [pin_name $iterm]] \
    -location [beside_pin $iterm] -buffer_name macro_clock_$macro_index -net_name macro_clock_$macro_index
  incr macro_index
  set pin_buffer [net_driver [$iterm getNet]]
  insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins [$pin_buffer getName]/A] \
    -location [dict get $taps [pin_name $iterm]] -buffer_name macro_clock_$macro_index \
    -net_name macro_clock_$macro_index
  incr macro_index
  [$iterm getNet] setSigType CLOCK
  [[$pin_buffer findITerm A] getNet] setSigType CLOCK
}

# BALANCE
# A macro more than 25 ps early gets a third buffer, which adds about 45 ps.
estimate_parasitics -placement
foreach {iterm parked net} $macro_pins {
  set offset [macro_offset [pin_name $iterm]]
  puts [format "clock: %s %.1f ps from the mean" [pin_name $iterm] $offset]
  if {$offset < -25.0} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [pin_name $iterm]] \
      -buffer_name macro_clock_$macro_index -net_name macro_clock_$macro_index
    [$iterm getNet] setSigType CLOCK
    incr macro_index
    estimate_parasitics -placement
    puts [format "clock: %s %.1f ps from the mean with a third buffer" [pin_name $iterm] \
      [macro_offset [pin_name $iterm]]]
  }
}
