proc read_kit_lefs {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# The file a timing session reads for a kit Liberty file: the sequential ones come from the copies
# whose clock gates carry no test-enable condition (flow/lib/gate_condition.awk).
proc timing_lib {lib} {
  if {[string match asap7sc7p5t_SEQ_* [file tail $lib]]} {
    return [file join $::kit_dir timing [file tail $lib]]
  }
  return $lib
}

proc read_kit_libs {} {
  global stdcell_libs macro_libs

  # The kit's timing groups on output pins are harmless and flood the log.
  suppress_message STA 1212

  # Standard cells first, so that their units (ps, fF) become the session's.
  foreach lib [concat $stdcell_libs $macro_libs] {
    read_liberty [timing_lib $lib]
  }
}

proc set_dont_use_cells {} {
  foreach pattern $::dont_use_cells {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
}

proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

  # M8 and M9 carry only the grid. The kit gives them no resistance, which stops drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc read_mode_sdc {mode} {
  global sdc_func sdc_shift
  if {$mode eq "func"} {
    read_sdc $sdc_func
  } else {
    read_sdc $sdc_shift
  }
}

proc load_stage {db {mode func}} {
  read_db $db
  read_kit_libs
  set_dont_use_cells
  set_layers
  read_mode_sdc $mode
}
