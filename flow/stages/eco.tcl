source flow/txdsp/setup.tcl
source flow/lib/kit.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl

# A round repairs one mode at one corner, from ECO_SOURCE to ECO_TARGET. Its reports, parasitics
# and DRC markers go beside the target.
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set source_db $::env(ECO_SOURCE)
set target_db $::env(ECO_TARGET)
set round eco_${mode}_${corner}
set work_dir [file dirname $target_db]
set report_dir $work_dir/reports
file mkdir $report_dir

# PARASITICS
# Extraction rewrites the wires of every net it reads and drops the router's patches, and the
# router then finds the whole block in violation. It runs on its own copy of the database in a
# child session.
set spef $work_dir/$round.spef
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
puts [exec openroad -no_init -no_splash -threads [thread_count] -exit << "
  read_db $source_db
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
" 2>@1]

# ONE CORNER
# With both corners loaded, a generated clock's latency mixes them, and hold is repaired against
# misses that sign-off does not see. A round loads only its own corner.
read_db $source_db
suppress_message STA 1212
suppress_message STA 1111
set kit_corner [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach flavor $vt_flavors {
  foreach lib [lsort [glob $kit_dir/lib/asap7sc7p5t_*_${flavor}_${kit_corner}_*.lib]] {
    read_liberty -corner $corner [timing_lib $lib]
  }
}
foreach lib $macro_libs {
  read_liberty -corner $corner $lib
}
set_dont_use_cells
set_layers
set_wire_rc -clock -layers {M5 M6 M7}
set ::clock_tree_built 1
read_mode_sdc $mode
read_spef -corner $corner $spef
set block [ord::get_db_block]

report_stage ${round}_before
set before_setup [worst_slack -max]
set before_hold [worst_slack -min]

# EDITS
proc net_signatures {} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]@[$inst getLocation]/[$inst getOrient]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

remove_fillers
set before [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
source flow/txdsp/eco_$mode.tcl

# Only new and resized cells move during legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# TOUCHED NETS
# A net whose pins, cells or places changed loses its wires and gets new guides. Every other net
# keeps its wires, and the router leaves them alone in its first passes.
set after [net_signatures]
set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
set new_cells [expr {[llength [$block getInsts]] - [dict size $masters]}]
puts [format "eco: %d nets touched, %d cells added" [llength $touched] $new_cells]

# A round that changed nothing passes its source on as it is.
if {[llength $touched] == 0} {
  file copy -force $source_db $target_db
  puts [format "eco: %s unchanged, setup %.1f ps, hold %.1f ps" $round $before_setup $before_hold]
  exit
}
global_route -end_incremental

# HELD NETS
# Even with nothing to route, the router's first three passes visit every part of the block and
# check every wire in it. Nets whose wires stay out of reach of the edit are hidden for the route:
# their wires are detached and their guides kept aside, so the router has nothing of theirs to
# route or check. Nets within reach stay in view as they are, and the router keeps their wires in
# those passes. Hidden nets are not marked special, since the router then writes stale access
# points for their pins and crashes.

# Points of a wire as paths of x y pairs, from the X and Y operands of its encoding (opcodes 4
# and 5). Opcodes 0 to 2 start a path.
proc wire_paths {wire} {
  set paths {}
  set path {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    switch [expr {[$wire getOpcode $i] & 31}] {
      0 - 1 - 2 {
        if {[llength $path]} {
          lappend paths $path
        }
        set path {}
      }
      4 {
        set x [$wire getData $i]
        if {$i + 1 < $length && ([$wire getOpcode [expr {$i + 1}]] & 31) == 5} {
          continue
        }
        lappend path $x $y
      }
      5 {
        set y [$wire getData $i]
        lappend path $x $y
      }
    }
  }
  if {[llength $path]} {
    lappend paths $path
  }
  return $paths
}

# Length, vias, patches and extent of a wire, none of which changes when the router writes the
# same wire again in another order.
proc wire_signature {wire} {
  set length 0
  set xs {}
  set ys {}
  foreach path [wire_paths $wire] {
    lassign $path px py
    foreach {x y} $path {
      incr length [expr {abs($x - $px) + abs($y - $py)}]
      lappend xs $x
      lappend ys $y
      set px $x
      set py $y
    }
  }
  set vias 0
  set patches 0
  for {set i 0} {$i < [$wire length]} {incr i} {
    switch [expr {[$wire getOpcode $i] & 31}] {
      7 - 8 { incr vias }
      14 { incr patches }
    }
  }
  return [list $length $vias $patches [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# A kept wire's signature and the points it passes, so that a rerouted wire's new points can be
# told from its old ones.
proc wire_record {wire} {
  set points [dict create]
  foreach {x y} [concat {*}[wire_paths $wire]] {
    dict set points $x,$y 1
  }
  return [list [wire_signature $wire] $points]
}

# Each touched net reaches 3 um around its guides and cells, well beyond any spacing rule of the
# kit. Reach is tracked on a grid of 1 um bins, and a net stays in view if its wire crosses a bin
# within reach of the edit.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {3 * $dbu}]
set bin $dbu
set near [dict create]

proc net_boxes {net} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc mark_reach {boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set i [expr {($x0 - $::reach) / $::bin}]} {$i <= ($x1 + $::reach) / $::bin} {incr i} {
      for {set j [expr {($y0 - $::reach) / $::bin}]} {$j <= ($y1 + $::reach) / $::bin} {incr j} {
        dict set ::near $i,$j 1
      }
    }
  }
}

proc in_reach {paths} {
  foreach path $paths {
    set px [lindex $path 0]
    set py [lindex $path 1]
    foreach {x y} $path {
      for {set i [expr {min($x, $px) / $::bin}]} {$i <= max($x, $px) / $::bin} {incr i} {
        for {set j [expr {min($y, $py) / $::bin}]} {$j <= max($y, $py) / $::bin} {incr j} {
          if {[dict exists $::near $i,$j]} {
            return 1
          }
        }
      }
      set px $x
      set py $y
    }
  }
  return 0
}

proc hide_net {net} {
  set wire [$net getWire]
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $wire detach
  $net clearGuides
  dict set ::hidden [$net getName] [list $wire [wire_paths $wire] $guides]
}

proc show_net {name} {
  lassign [dict get $::hidden $name] wire paths guides
  set net [$::block findNet $name]
  $wire attach $net
  set rect [odb::Rect]
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
    $rect init $x0 $y0 $x1 $y1
    set created [odb::dbGuide_create $net $layer $via_layer $rect $congested]
    $created setIsJumper $jumper
    $created setIsConnectedToTerm $to_term
  }
  dict unset ::hidden $name
}

foreach name $touched {
  mark_reach [net_boxes [$block findNet $name]]
}
set hidden [dict create]
set kept [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[in_reach [wire_paths [$net getWire]]]} {
    dict set kept [$net getName] [wire_record [$net getWire]]
  } else {
    hide_net $net
  }
}
puts [format "eco: %d nets in view with their wires, %d hidden" [dict size $kept] [dict size $hidden]]

# DETAILED ROUTE
# The router can stop on a pin it finds no access to (DRT-1231), on a net the edit did not touch
# but that runs beside a new cell. Such a net loses its wires too, hidden nets within its reach
# come back into view, and the route starts again.
set route_start [clock seconds]
set drc_report $report_dir/${round}_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    tee -variable route_log [list detailed_route -output_drc $drc_report -save_guide_updates -verbose 1]
  } message]
  if {!$failed} {
    break
  }
  if {$message ne "DRT-1231" || $attempt == 3} {
    error "eco: detailed route failed on attempt $attempt: $message"
  }
  set released 0
  foreach phrase [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $route_log]] {
    set pin [lindex $phrase 1]
    set term [$block findITerm $pin]
    if {$term eq "NULL"} {
      set term [$block findBTerm $pin]
    }
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      set name [$net getName]
      mark_reach [net_boxes $net]
      odb::dbWire_destroy [$net getWire]
      dict unset kept $name
      lappend touched $name
      incr released
      puts "eco: $pin has no access point, net $name unrouted"
    }
  }
  if {$released == 0} {
    error "eco: DRT-1231 named no routed net to release"
  }
  dict for {name held} $hidden {
    if {[in_reach [lindex $held 1]]} {
      show_net $name
      dict set kept $name [wire_record [[$block findNet $name] getWire]]
    }
  }
}
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
set hidden_paths [dict map {name held} $hidden { lindex $held 1 }]
foreach name [dict keys $hidden] {
  show_net $name
}

# ROUTE CHECKS
# The router's repair passes may still reroute some nets in view to clear its last markers, and
# they are listed with the round's reports. The round fails on any marker left, any net without
# wires, or any new piece of wire that comes within a bin of a wire the router did not see.
set markers 0
set report [open $drc_report]
foreach line [split [read $report] "\n"] {
  if {[string match "*violation type*" $line]} {
    incr markers
  }
}
close $report

set open_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}

set rerouted {}
set old_points [dict create]
dict for {name record} $kept {
  lassign $record signature points
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL" && [wire_signature $wire] ne $signature} {
    lappend rerouted $name
    dict set old_points $name $points
  }
}
set listing [open $report_dir/${round}_rerouted.txt w]
puts $listing [join $rerouted "\n"]
close $listing

# Bins around every new piece of wire. A piece is new if one of its ends was not on the net's
# wire before, so a rerouted net counts only where it moved.
set watched [dict create]
foreach name [concat $touched $rerouted] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set points [expr {[dict exists $old_points $name] ? [dict get $old_points $name] : {}}]
  foreach path [wire_paths $wire] {
    lassign $path px py
    foreach {x y} $path {
      if {![dict exists $points $x,$y] || ![dict exists $points $px,$py]} {
        for {set i [expr {min($x, $px) / $bin - 1}]} {$i <= max($x, $px) / $bin + 1} {incr i} {
          for {set j [expr {min($y, $py) / $bin - 1}]} {$j <= max($y, $py) / $bin + 1} {incr j} {
            dict set watched $i,$j $name
          }
        }
      }
      set px $x
      set py $y
    }
  }
}

set conflicts {}
dict for {name paths} $hidden_paths {
  foreach path $paths {
    lassign $path px py
    foreach {x y} $path {
      for {set i [expr {min($x, $px) / $bin}]} {$i <= max($x, $px) / $bin} {incr i} {
        for {set j [expr {min($y, $py) / $bin}]} {$j <= max($y, $py) / $bin} {incr j} {
          if {[dict exists $watched $i,$j]} {
            lappend conflicts "[dict get $watched $i,$j]/$name"
            break
          }
        }
      }
      set px $x
      set py $y
    }
  }
}
set conflicts [lsort -unique $conflicts]

puts [format "eco: detailed route %.1f min in %d attempts, %d markers, %d open nets, %d nets in view rerouted, %d conflicts with hidden wires" \
  $route_minutes $attempt $markers [llength $open_nets] [llength $rerouted] [llength $conflicts]]
if {$markers > 0 || [llength $open_nets] > 0 || [llength $conflicts] > 0} {
  error "eco: $round failed its route checks (open: [lrange $open_nets 0 9], conflicts: [lrange $conflicts 0 9])"
}

source flow/txdsp/fill.tcl
write_db $target_db

# AFTER
# The database is written first, since extraction changes its wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $work_dir/${round}_after.spef
read_spef -corner $corner $work_dir/${round}_after.spef
report_stage ${round}_after
puts [format "eco: %s setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" $round \
  $before_setup [worst_slack -max] $before_hold [worst_slack -min]]
