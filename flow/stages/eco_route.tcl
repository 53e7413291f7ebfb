source flow/txdsp/setup.tcl
source flow/lib/kit.tcl

# ECO ROUTE
set source_db $::env(ECO_SOURCE)
set target_db $::env(ECO_TARGET)
set work_dir [file dirname $target_db]
set report_dir $work_dir/reports
set scratch_dir $work_dir/eco_route_scratch
file mkdir $report_dir $scratch_dir
set stage_start [clock seconds]
read_db $source_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc open_nets {} {
  set names {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

set unrouted [open_nets]
puts [format "eco route: %d nets without wires: %s" [llength $unrouted] $unrouted]
if {[llength $unrouted] == 0} {
  file copy -force $source_db $target_db
  file mtime $target_db [clock seconds]
  exit
}

# PLACEMENT
# The rounds take the fill out before they place, so a new cell must not overlap anything.
check_placement -verbose

# WIRE STEPS
# A wire as a list of steps that name their layers, vias and pins, so that it can be carried from
# one session to another. The router writes paths, points, tech vias and patches only.
proc wire_ops {wire} {
  set tech [[[$wire getBlock] getDb] getTech]
  set ops {}
  set points 0
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    set code [$wire getOpcode $i]
    set data [$wire getData $i]
    switch [expr {$code & 0x1f}] {
      0 {
        set type [dict get {0 NONE 32 COVER 64 FIXED 96 ROUTED} [expr {$code & 0xe0}]]
        lappend ops [list path [[odb::dbTechLayer_getTechLayer $tech $data] getName] $type]
        set points 0
      }
      3 {
        set rule [[$wire getNet] getNonDefaultRule]
        lset ops end [linsert [lindex $ops end] end [$rule getName]]
      }
      4 - 5 {
        if {($code & 0x1f) == 4} {
          set x $data
          if {$points == 0} {
            set code [$wire getOpcode [incr i]]
            set y [$wire getData $i]
          }
        } else {
          set y $data
        }
        set point [list point $x $y]
        if {$code & 0x80} {
          lappend point [$wire getData [incr i]]
        }
        lappend ops $point
        incr points
      }
      7 {
        set exit [expr {$code & 0x80 ? "top" : "bottom"}]
        lappend ops [list via [[odb::dbVia_getVia [$wire getBlock] $data] getName] $exit]
      }
      8 {
        set exit [expr {$code & 0x80 ? "top" : "bottom"}]
        lappend ops [list techvia [[odb::dbTechVia_getTechVia $tech $data] getName] $exit]
      }
      9 {
        set term [odb::dbITerm_getITerm [$wire getBlock] $data]
        lappend ops [list iterm [[$term getInst] getName] [[$term getMTerm] getName]]
      }
      10 {
        lappend ops [list bterm [[odb::dbBTerm_getBTerm [$wire getBlock] $data] getName]]
      }
      14 {
        lappend ops [list rect $data [$wire getData [incr i]] [$wire getData [incr i]] \
          [$wire getData [incr i]]]
      }
      12 - 15 {}
      16 - 17 {
        if {$data != 0} {
          error "eco route: [[$wire getNet] getName] has mask colors, which are not carried over"
        }
      }
      default {
        error "eco route: opcode [expr {$code & 0x1f}] not expected in [[$wire getNet] getName]"
      }
    }
  }
  return $ops
}

# SCRATCH SESSION
# With the other nets' wires in view as its own, the router works over the whole die and stops
# at some 420 spacing markers at the pins of the clock trunks (E3, E5). In the scratch session
# every routed net becomes a special net with its wires as special wires, which the router keeps
# as fixed shapes, and only the nets without wires are routed. The session reads the block from
# DEF, because read from the .odb the router stops on the held nets' stored guides (DRT-0218).
set drc_report $report_dir/5_5_eco_drc.rpt
set wires_file $scratch_dir/wires.tcl
set scratch_template {
  source flow/txdsp/setup.tcl
  source flow/lib/kit.tcl
  read_kit_lefs
  read_def @DEF@
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  @WIRE_OPS@

  proc segment_box {x1 y1 ext1 x2 y2 ext2 half} {
    if {$x1 == $x2 && $y1 == $y2} {
      return [list [expr {$x1 - $half}] [expr {$y1 - $half}] [expr {$x1 + $half}] [expr {$y1 + $half}]]
    }
    if {$x1 == $x2} {
      if {$y1 > $y2} {
        lassign [list $y2 $ext2 $y1 $ext1] y1 ext1 y2 ext2
      }
      return [list [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x1 + $half}] [expr {$y2 + $ext2}]]
    }
    if {$x1 > $x2} {
      lassign [list $x2 $ext2 $x1 $ext1] x1 ext1 x2 ext2
    }
    return [list [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y1 + $half}]]
  }

  # CHANGED CELLS
  # A held net with a shape on M1 or M2, or a via to them, over a new, resized or moved cell
  # would short to the cell's pins or obstructions, so it is released and routed again.
  set changed_boxes @CELLS@
  set released {}

  proc over_changed {net layer x1 y1 x2 y2} {
    if {[lsearch {M1 M2} $layer] < 0} {
      return
    }
    foreach box $::changed_boxes {
      lassign $box cx1 cy1 cx2 cy2
      if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
        dict set ::released [$net getName] 1
        return
      }
    }
  }

  # HELD NETS
  # The router ends a special wire flush with its box only if the box has a shape type, so each
  # box gets one. It takes the box's smaller even side as the width, and stops on a box that is
  # odd on both sides: such a patch is grown by one unit, which only keeps new wires further off.
  proc hold_net {net} {
    global tech
    set swire [odb::dbSWire_create $net ROUTED]
    foreach op [wire_ops [$net getWire]] {
      switch [lindex $op 0] {
        path {
          set layer [$tech findLayer [lindex $op 1]]
          set width [$layer getWidth]
          if {[llength $op] > 3} {
            set width [[[$net getNonDefaultRule] getLayerRule $layer] getWidth]
          }
          set points 0
        }
        point {
          lassign $op - x y ext
          if {$ext eq ""} {
            set ext [expr {$width / 2}]
          }
          if {$points > 0} {
            set box [segment_box $last_x $last_y $last_ext $x $y $ext [expr {$width / 2}]]
            odb::dbSBox_create $swire $layer {*}$box COREWIRE
            over_changed $net [$layer getName] {*}$box
          }
          lassign [list $x $y $ext] last_x last_y last_ext
          incr points
        }
        techvia - via {
          lassign $op kind name exit
          set via [expr {$kind eq "via" ? [[$net getBlock] findVia $name] : [$tech findVia $name]}]
          set cut [odb::dbSBox_create $swire $via $last_x $last_y COREWIRE]
          over_changed $net [[$via getBottomLayer] getName] [$cut xMin] [$cut yMin] [$cut xMax] [$cut yMax]
          set layer [expr {$exit eq "top" ? [$via getTopLayer] : [$via getBottomLayer]}]
          set width [$layer getWidth]
          set last_ext [expr {$width / 2}]
        }
        rect {
          lassign $op - x1 y1 x2 y2
          set box [list [expr {$last_x + $x1}] [expr {$last_y + $y1}] [expr {$last_x + $x2}] [expr {$last_y + $y2}]]
          if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
            lset box 2 [expr {[lindex $box 2] + 1}]
            incr ::grown
          }
          odb::dbSBox_create $swire $layer {*}$box COREWIRE
          over_changed $net [$layer getName] {*}$box
        }
      }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
  }

  set held 0
  set grown 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      hold_net $net
      incr held
    }
  }
  puts [format "eco route: %d nets held as special wires, %d patches grown" $held $grown]

  foreach name [dict keys $released] {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
  puts [format "eco route: %d held nets over changed cells released: %s" [dict size $released] [dict keys $released]]

  # ROUTE
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -verbose
  detailed_route -output_drc @DRC@ -verbose 1

  set out [open @WIRES@ w]
  foreach name [concat @NETS@ [dict keys $released]] {
    set wire [[$block findNet $name] getWire]
    puts $out [list $name [expr {$wire eq "NULL" ? {} : [wire_ops $wire]}]]
  }
  close $out
}

proc marker_nets {report_file} {
  set names {}
  set report [open $report_file]
  foreach line [split [read $report] "\n"] {
    if {![string match "*srcs:*" $line]} {
      continue
    }
    foreach source [lrange [string trim $line] 1 end] {
      if {[string match "net:*" $source]} {
        set net [$::block findNet [string range $source 4 end]]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && [lsearch $names [$net getName]] < 0} {
          lappend names [$net getName]
        }
      }
    }
  }
  close $report
  return $names
}

# ATTEMPTS
# A new cell's pin can sit under a held wire, which the router cannot move, and the marker then
# stays to the end (a hold buffer under a clock leaf in F8). The held nets named in the markers
# lose their wires in this session and are routed with the others in the next attempt.
set changed_boxes {}
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst eco_changed] ne "NULL"} {
    set box [$inst getBBox]
    lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts [format "eco route: %d new, resized or moved cells" [llength $changed_boxes]]

set released {}
set route_start [clock seconds]
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  write_def $scratch_dir/source.def
  set scratch_script [string map [list @DEF@ $scratch_dir/source.def @DRC@ $drc_report \
    @WIRES@ $wires_file @NETS@ [list $unrouted] @CELLS@ [list $changed_boxes] @WIRE_OPS@ [list proc wire_ops {wire} [info body wire_ops]]] \
    $scratch_template]
  set script_file $scratch_dir/route.tcl
  set handle [open $script_file w]
  puts $handle $scratch_script
  close $handle
  file delete -force $drc_report $wires_file
  exec openroad -no_init -no_splash -threads [thread_count] -exit -log $scratch_dir/route_$attempt.log \
    $script_file >@ stdout 2>@ stderr

  set release [marker_nets $drc_report]
  puts [format "eco route: attempt %d, held nets in markers: %s" $attempt $release]
  if {[llength $release] == 0 || $attempt == 3} {
    break
  }
  foreach name $release {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  lappend released {*}$release
  set unrouted [open_nets]
}
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]

# SPLICE
# Each new wire is encoded step by step and must read back as the scratch session wrote it.
set handle [open $wires_file]
set routed [read $handle]
close $handle
foreach {name ops} $routed {
  set net [$block findNet $name]
  if {[lsearch -exact $unrouted $name] < 0 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend released $name
  }
  if {[llength $ops] == 0 || [$net getWire] ne "NULL"} {
    continue
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  foreach op $ops {
    switch [lindex $op 0] {
      path {
        set layer [$tech findLayer [lindex $op 1]]
        if {[llength $op] > 3} {
          set rule [[$block findNonDefaultRule [lindex $op 3]] getLayerRule $layer]
          $encoder newPath $layer [lindex $op 2] $rule
        } else {
          $encoder newPath $layer [lindex $op 2]
        }
      }
      point {
        $encoder addPoint {*}[lrange $op 1 end]
      }
      techvia {
        $encoder addTechVia [$tech findVia [lindex $op 1]]
      }
      via {
        set via [$block findVia [lindex $op 1]]
        if {$via eq "NULL"} {
          error "eco route: via [lindex $op 1] of $name is not in the source database"
        }
        $encoder addVia $via
      }
      rect {
        $encoder addRect {*}[lrange $op 1 end]
      }
      iterm {
        $encoder addITerm [[$block findInst [lindex $op 1]] findITerm [lindex $op 2]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $op 1]]
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
  if {[wire_ops $wire] ne $ops} {
    error "eco route: the wire of $name reads back differently"
  }
}

# ROUTE CHECKS
set markers 0
set report [open $drc_report]
foreach line [split [read $report] "\n"] {
  if {[string match "*violation type*" $line]} {
    incr markers
  }
}
close $report
set left [open_nets]
puts [format "eco route: %.1f min in %d scratch sessions, %d markers, %d nets without wires, held nets rerouted: %s" \
  $route_minutes [expr {min($attempt, 3)}] $markers [llength $left] $released]
if {$markers > 0 || [llength $left] > 0} {
  error "eco route: failed its route checks (without wires: [lrange $left 0 9])"
}

source flow/txdsp/fill.tcl
write_db $target_db
puts [format "eco route: %.1f min in all" [expr {([clock seconds] - $stage_start) / 60.0}]]
