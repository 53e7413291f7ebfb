# CLK_CFG BALANCE
# The clk_cfg gate hangs one level nearer the root than most clk_core leaves, so its registers
# are clocked some 45 ps early. Buffers go in ahead of the gate until the two means at the slow
# corner are within 20 ps. In a session with both corners, a generated clock's latency at the
# fast one is partly the slow one's, so the fast corner is not used here.
proc cfg_offset {} {
  set macros [::register_clock::macros]
  return [expr {[::register_clock::mean clk_cfg $macros] - [::register_clock::mean clk_core $macros]}]
}

set cfg_gate u_clkrst.u_cfg_gate
set offset [cfg_offset]
puts [format "clock: clk_cfg leaves %.1f ps from clk_core" $offset]
for {set count 0} {$count < 4 && $offset < -20.0} {incr count} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $cfg_gate/CLK] \
    -buffer_name cfg_clock_delay_$count -net_name cfg_clock_delay_$count
  estimate_parasitics -placement
  set offset [cfg_offset]
  puts [format "clock: clk_cfg leaves %.1f ps from clk_core after %d buffers" $offset [expr {$count + 1}]]
}

# PORT REGISTERS
# A register on a port path must be clocked within 30 ps of its clock's mean, and the merge
# registers hang on an early leaf. Every port register more than 20 ps off is moved to the
# nearest leaf of its own gate whose registers are clocked within 5 ps of the mean. A leaf takes
# at most four, because a heavier load would move its own registers off the mean, and only within
# 30 um of the register, because a longer leaf wire breaks the clock pin slew limit (66.2 ps at TT
# on four reset synchronizer flops moved 100 um in F2).
proc tree_domain {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return [list 0 0]
}

set block [ord::get_db_block]
set leaf_reach [expr {30.0 * [$block getDbUnitsPerMicron]}]
set latencies [::register_clock::latencies [::register_clock::macros]]
set registers [port_registers]
set moved 0
set taken [dict create]
dict for {clock pins} $latencies {
  set sums [dict create]
  set counts [dict create]
  set total 0.0
  dict for {pin latency} $pins {
    set total [expr {$total + $latency}]
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict incr counts $net
    dict set sums $net [expr {[dict exists $sums $net] ? [dict get $sums $net] + $latency : $latency}]
  }
  set mean [expr {$total / [dict size $pins]}]

  set leaves [dict create]
  dict for {net sum} $sums {
    if {abs($sum / [dict get $counts $net] - $mean) < 5.0} {
      dict lappend leaves [tree_domain $net] $net
    }
  }

  dict for {pin latency} $pins {
    set name [get_full_name $pin]
    if {![dict exists $registers [regsub {/[^/]+$} $name {}]] || abs($latency - $mean) <= 20.0} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set domain [tree_domain [$iterm getNet]]
    if {![dict exists $leaves $domain]} {
      puts [format "clock: %s is %.1f ps off the %s mean, and its gate has no leaf near the mean" \
        $name [expr {$latency - $mean}] $clock]
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 1e12
    foreach net [dict get $leaves $domain] {
      if {[dict exists $taken $net] && [dict get $taken $net] >= 4} {
        continue
      }
      lassign [net_driver_location $net] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance <= $leaf_reach && $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts [format "clock: %s is %.1f ps off the %s mean, and no free leaf near the mean lies within 30 um" \
        $name [expr {$latency - $mean}] $clock]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    dict incr taken $best
    incr moved
    puts [format "clock: %s, %.1f ps off the %s mean, moved to %s, %.1f um away" $name \
      [expr {$latency - $mean}] $clock [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}
estimate_parasitics -placement
puts "clock: $moved port registers moved"
