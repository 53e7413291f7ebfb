source flow/txdsp/setup.tcl
source flow/lib/kit.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl

# A round repairs one mode at one corner, from ECO_SOURCE to ECO_TARGET, and leaves the nets it
# changed with new guides and no wires. The rounds are routed together afterwards
# (flow/stages/eco_route.tcl), since each detailed route visits the whole block. A later round
# therefore sees an earlier round's nets without wires, which makes hold look slightly worse and
# setup slightly better there. Its reports and parasitics go beside the target.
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
# child session. A round whose source is the same database as the round before, since that one
# repaired nothing, reads the parasitics already extracted from it.
set source_hash [string range [lindex [exec sha256sum $source_db] 0] 0 15]
set spef $work_dir/eco_$source_hash.spef
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
if {![file exists $spef]} {
  puts [exec openroad -no_init -no_splash -threads [thread_count] -exit << "
    read_db $source_db
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef.tmp
  " 2>@1]
  file rename -force $spef.tmp $spef
}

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

# A round acts on a setup miss in its mode and corner, or on hold under 5 ps, and then repairs to
# its margins. Flat timing of a top reads hold inside a block some 4 to 6 ps worse than the block
# alone, and F12 came out at +0.7 ps. On a block that meets both the rounds pass the routed
# database on, and nothing is routed again. A copy takes the time it is made, since Tcl gives it
# the source's, and make would then find it older than the round's stamp and run the round again.
set hold_guard 5.0
if {$before_setup >= 0.0 && $before_hold >= $hold_guard} {
  file copy -force $source_db $target_db
  file mtime $target_db [clock seconds]
  puts [format "eco: %s met, setup %.1f ps, hold %.1f ps, nothing repaired" $round $before_setup $before_hold]
  exit
}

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
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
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

# A new, resized or moved cell can sit under wires of nets that it does not touch. The route
# stage reroutes those nets, and finds the cells by this property.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
      || [dict get $places $name] ne [$inst getLocation]} {
    odb::dbBoolProperty_create $inst eco_changed 1
  }
}

# TOUCHED NETS
# A net whose pins, cells or places changed loses its wires and gets new guides. Every other net
# keeps its wires.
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
  file mtime $target_db [clock seconds]
  puts [format "eco: %s unchanged, setup %.1f ps, hold %.1f ps" $round $before_setup $before_hold]
  exit
}
global_route -end_incremental
write_db $target_db
puts [format "eco: %s setup %.1f -> %.1f ps, hold %.1f -> %.1f ps in the estimate, %d nets to route" \
  $round $before_setup [worst_slack -max] $before_hold [worst_slack -min] [llength $touched]]
