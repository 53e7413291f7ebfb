source flow/txdsp/setup.tcl
source flow/lib/kit.tcl

set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
set check_spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build_dir/6_final.spef"}]

# SESSIONS
# Every corner and mode is timed in a session of its own. With both corners loaded, a generated
# clock's latency at the fast corner is partly the slow one's. The check's script is run once per
# session and hands back its ROW lines, which are returned with the problems found.
proc run_sessions {script sessions} {
  global check_db check_spef
  set rows {}
  set problems {}
  foreach file [list $check_db $check_spef] {
    if {$file ne "placement" && ![file exists $file]} {
      lappend problems "$file missing"
    }
  }
  foreach session [expr {[llength $problems] ? {} : $sessions}] {
    set ::env(CHECK_SESSION) $session
    set failed [catch {exec timeout 3600 openroad -no_init -no_splash -threads 4 -exit $script 2>@1} output]
    if {$failed || ![regexp -line {^DONE$} $output]} {
      puts [join [lrange [split $output \n] end-20 end] \n]
      lappend problems "$session session failed"
      continue
    }
    foreach {line row} [regexp -all -inline -line {^ROW (.*)$} $output] {
      lappend rows $row
    }
  }
  return [list $rows $problems]
}

proc finish {check problems} {
  if {[llength $problems]} {
    puts "$check: FAIL ([join $problems {, }])"
    exit 1
  }
  puts "$check: PASS"
  exit 0
}

if {[info exists ::env(CHECK_SESSION)]} {
  # LIBRARIES AND DESIGN
  lassign [split $::env(CHECK_SESSION) /] corner mode
  if {$corner eq "FF"} {
    set stdcell_libs [lmap lib $stdcell_libs { string map {_SS_ _FF_} $lib }]
  }
  read_db $check_db
  read_kit_libs
  set ::clock_tree_built 1
  read_mode_sdc $mode
  set_propagated_clock [all_clocks]

  # PARASITICS
  # Before routing, the clock wires are estimated on the trunk layers as the clock stages do.
  if {$check_spef eq "placement"} {
    set_layers
    set_wire_rc -clock -layers {M5 M6 M7}
    estimate_parasitics -placement
  } else {
    read_spef $check_spef

    # A net that the SPEF leaves out would be timed without its wires, so every driver with a load
    # must be annotated.
    tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
      $annotation -> count drivers partial] || [llength $drivers] != $count} {
      error "unreadable parasitic annotation report"
    }
    foreach driver $drivers {
      set pin [expr {[string first / $driver] < 0 ? [get_ports $driver] : [get_pins $driver]}]
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        error "$check_spef has no parasitics for the net driven by $driver"
      }
    }
    if {$partial} {
      error "$check_spef leaves $partial nets partly without parasitics"
    }
  }
}
