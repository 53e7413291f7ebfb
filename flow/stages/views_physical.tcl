source flow/txdsp/setup.tcl
source flow/stages/views_common.tcl

read_db $::env(VIEWS_SOURCE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set facts {}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# NETLISTS
# A master without a signal pin is physical only (fillers, taps, decaps). The full netlist keeps
# them with their supply pins for LVS, the logical one leaves them and the supplies out.
set physical {}
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [$inst getMaster]
}
set physical_count 0
dict for {master count} $counts {
  set signals 0
  foreach term [$master getMTerms] {
    incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
    incr physical_count $count
  }
}
set instances [llength [$block getInsts]]
write_verilog -remove_cells $physical $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/$design.pg.v
lappend facts [list instances $instances] [list physical_only $physical_count] \
  [list logical [expr {$instances - $physical_count}]] [list physical_masters [lsort $physical]]

# ABSTRACT
# write_abstract_lef gives the pins and the block's own shapes as obstructions, also on the
# implant layers. The hand-off LEF keeps its pins and replaces the obstructions with the whole
# outline on M1 to M7, where the block routes, and the block's own grid straps on M8. M9 holds
# only the supply pins, where the chip grid meets the block.
write_abstract_lef $work_dir/abstract.lef
set stream [open $work_dir/abstract.lef]
set abstract [read $stream]
close $stream
set obstruction [string first "\n  OBS\n" $abstract]
if {$obstruction < 0 || ![regexp -- "\n  PIN VDD\n" $abstract] || ![regexp -- "\n  PIN VSS\n" $abstract]} {
  error "write_abstract_lef gave no obstructions or no supply pins"
}

set outline "[um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  append obstructions "    LAYER $layer ;\n      RECT $outline ;\n"
}
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend straps "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
      }
    }
  }
}
if {![llength $straps]} {
  error "no M8 straps on the supply nets"
}
append obstructions "    LAYER M8 ;\n"
foreach strap [lsort -real -index 1 [lsort -unique $straps]] {
  append obstructions "      RECT $strap ;\n"
}
append obstructions "  END\nEND $design\n\nEND LIBRARY\n"

set header [string range $abstract 0 $obstruction]
set header [string map [list "  CLASS BLOCK ;\n" "  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n"] $header]
set stream [open $views_dir/$design.lef w]
puts -nonewline $stream $header$obstructions
close $stream

# Signal pins lie on the die edge, on M4 at the west and east edges and on M5 at the others.
set edges [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin] && $layer eq $pin_layer_horizontal} {
        set edge west
      } elseif {[$box xMax] == [$die xMax] && $layer eq $pin_layer_horizontal} {
        set edge east
      } elseif {[$box yMin] == [$die yMin] && $layer eq $pin_layer_vertical} {
        set edge south
      } elseif {[$box yMax] == [$die yMax] && $layer eq $pin_layer_vertical} {
        set edge north
      } else {
        error "pin [$bterm getName] on $layer at ([um [$box xMin]] [um [$box yMin]]) is on no edge with its layer"
      }
      dict incr edges $edge
    }
  }
}
dict for {edge count} $edges {
  lappend facts [list pins_$edge $count]
}

# The abstract is read back as a master beside the block and held against it.
read_lef $views_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$design.lef gives no master $design"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  error "$design.lef has the size [um [$master getWidth]] x [um [$master getHeight]], the die [um [$die dx]] x [um [$die dy]]"
}
foreach bterm [$block getBTerms] {
  set term [$master findMTerm [$bterm getName]]
  if {$term eq "NULL"} {
    error "$design.lef has no pin [$bterm getName]"
  }
  if {[$term getIoType] ne [$bterm getIoType] || [$term getSigType] ne [$bterm getSigType]} {
    error "pin [$bterm getName] is [$term getIoType] [$term getSigType] in $design.lef"
  }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  error "$design.lef has [llength [$master getMTerms]] pins, the block [llength [$block getBTerms]]"
}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    set layers {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne "M9"} {
      error "supply pin [$term getName] lies on $layers"
    }
  }
}
set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
if {$blocked ne {M1 M2 M3 M4 M5 M6 M7 M8}} {
  error "$design.lef obstructs $blocked"
}
lappend facts [list lef_pins [llength [$master getMTerms]]] [list lef_obstructions $blocked] \
  [list m8_straps [llength [lsort -unique $straps]]]

# PARASITICS
# ASAP7 has one rule set, so this one file serves every corner. Extraction counts via resistance
# from the cut layers, which must have it, and drops the router's patches, so it comes last.
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
  if {[[$tech findLayer $layer] getResistance] <= 0} {
    error "cut layer $layer has no resistance"
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $views_dir/$design.spef

write_rows $views_report_dir/physical.tsv $facts
foreach fact $facts {
  puts [format "%-20s %s" {*}$fact]
}
report_elapsed "physical views"
