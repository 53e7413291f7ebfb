set block [ord::get_db_block]

set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# MACRO CLOCK PINS
# The tree builder gives the macros a tree of their own, clocked well before the registers, and
# that costs hold buffers on every macro input. Their clock pins are parked on undriven nets of
# their own while the tree is built, and get a buffer of their own afterwards. A pin left without
# a net stops the parasitics estimate (EST-0104).
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      lappend macro_clock_pins $iterm [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect [odb::dbNet_create $block macro_clock_parked_[expr {[llength $macro_clock_pins] / 2}]]
    }
  }
}
puts "clock: [expr {[llength $macro_clock_pins] / 2}] macro clock pins parked"

# TREES
# clk_cfg is defined on its gate's output, and the tree builder would take that gate for a
# clk_core leaf, build the clk_cfg tree below it on its own and then delay the gate by a chain of
# some 16 buffers. The clock is deleted while the tree is built, so the gate is balanced like
# every other clk_core gate. The constraints are read again once the tree stands.
delete_generated_clock [get_clocks clk_cfg]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# MACROS ON THE REGISTER TREE
proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]
    && [[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

# Leaf nets of a root's ungated tree, each with its driver's location.
proc register_leaves {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[is_register_clock $iterm]} {
        set leaf 1
      }
    }
    if {$leaf} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves $net [[$iterm getInst] getLocation]
        }
      }
    }
  }
  return $leaves
}

# A macro hung straight on a leaf loads it with a long wire and slows its register edges, so each
# macro clock pin gets a buffer of its own beside the pin. The buffer is fed from a net one or two
# levels above the leaves, one macro to a net, because several long stubs on one net slowed its
# whole subtree by 40 ps. The net is chosen for the arrival nearest the register mean, counting
# the buffer and 0.6 ps for each micron of stub, and only nets that drive buffers are used.
proc leaf_parents {root_net} {
  set parents [dict create]
  foreach {net location} [register_leaves $root_net] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent [[[$iterm getInst] findITerm A] getNet]
        dict set parents [$parent getName] $parent
      }
    }
  }
  return [dict values $parents]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_distance {net x y} {
  set best 1e12
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set best [expr {min($best, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return $best
}

# Nets one and two levels above the leaves, each with its driver's output arrival.
proc feed_candidates {root_net} {
  set candidates [dict create]
  foreach net [leaf_parents $root_net] {
    foreach candidate [list $net [[[net_driver $net] findITerm A] getNet]] {
      set driver [net_driver $candidate]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set output [get_pins [$driver getName]/Y]
      dict set candidates [$candidate getName] [list $candidate [get_property $output arrival_max_rise]]
    }
  }
  return $candidates
}

# The buffer stands outside the halo on the side of the macro that the pin faces.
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

# The buffers go in first on the nearest net above the leaves, because the parasitics estimate
# refuses the database straight after the tree builder (EST-0104) until the netlist is edited.
set macro_index 0
set macro_buffers {}
foreach {iterm root} $macro_clock_pins {
  set pin [$iterm getBBox]
  set nearest ""
  set nearest_distance 1e12
  foreach net [leaf_parents [$block findNet $root]] {
    set distance [net_distance $net [$pin xMin] [$pin yMin]]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  set parked [$iterm getNet]
  $iterm disconnect
  odb::dbNet_destroy $parked
  $iterm connect $nearest
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $pin_name] -location [beside_pin $iterm] \
    -buffer_name macro_clock_$macro_index -net_name macro_clock_$macro_index
  [$iterm getNet] setSigType CLOCK
  lappend macro_buffers $iterm $root
  incr macro_index
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_means [dict create]
dict for {clock pins} [::register_clock::latencies [::register_clock::macros]] {
  set times [dict values $pins]
  dict set register_means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set dbu [$block getDbUnitsPerMicron]
set buffer_delay 30.0
set stub_delay 0.6
set used [dict create]
foreach {iterm root} $macro_buffers {
  set mean [dict get $register_means [regsub {_regs$} $root {}]]
  set pin [$iterm getBBox]
  set best ""
  set best_error 1e12
  dict for {name candidate} [feed_candidates [$block findNet $root]] {
    lassign $candidate net arrival
    if {[dict exists $used $name]} {
      continue
    }
    set distance [expr {[net_distance $net [$pin xMin] [$pin yMin]] / double($dbu)}]
    set error [expr {abs($arrival + $buffer_delay + $stub_delay * $distance - $mean)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  dict set used [$best getName] 1
  set input [[net_driver [$iterm getNet]] findITerm A]
  $input disconnect
  $input connect $best
  puts [format "clock: %s/%s on its own buffer from %s, %.1f ps from the mean by estimate" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $best_error]
}

# MACRO BALANCE
# A macro more than 20 ps late takes its buffer's input one level up the tree, and one more than
# 25 ps early gets a second buffer, which adds about 45 ps.
proc macro_offset {pin_name} {
  global register_means
  set clock [get_name [lindex [get_property [get_pins $pin_name] clocks] 0]]
  return [expr {[get_property [get_pins $pin_name] arrival_max_rise] - [dict get $register_means $clock]}]
}

estimate_parasitics -placement
foreach {iterm root} $macro_buffers {
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set offset [macro_offset $pin_name]
  puts [format "clock: %s %.1f ps from the mean" $pin_name $offset]
  if {$offset > 20.0} {
    set input [[net_driver [$iterm getNet]] findITerm A]
    set upper [[[net_driver [$input getNet]] findITerm A] getNet]
    $input disconnect
    $input connect $upper
    estimate_parasitics -placement
    set offset [macro_offset $pin_name]
    puts [format "clock: %s %.1f ps from the mean fed from %s" $pin_name $offset [$upper getName]]
  }
  if {$offset < -25.0} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin_name] \
      -buffer_name macro_clock_delay_$macro_index -net_name macro_clock_delay_$macro_index
    [$iterm getNet] setSigType CLOCK
    incr macro_index
    estimate_parasitics -placement
    puts [format "clock: %s %.1f ps from the mean with a second buffer" $pin_name [macro_offset $pin_name]]
  }
}
