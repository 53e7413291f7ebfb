set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid {offset 0.0}} {
  return [expr {round(($value - $offset) / $grid) * $grid + $offset}]
}

proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# DIE
# The outline was frozen with the RTL: the core that the first synthesis gave at the planned
# utilization and aspect, 152.928 x 127.440 um, a die of 157.248 x 131.760 um. Later netlists
# keep it, and the utilization they reach is reported.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The height is a whole number of row pairs, so that the rails are symmetric, and the width a
# whole number of sites.
set core_width 152.928
set core_height 127.440
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
# Macro origins sit on a 2.16 um grid, the common multiple of the row height and the M4 pitch,
# so every macro pin lies on an M4 track.
set macro_grid 2.16

proc put_macro {inst x y orientation} {
  set x [snap $x 0.054]
  set y [snap $y $::macro_grid]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# The pattern macro stands upright at the west center, mirrored so that its pins face east.
set pattern [lindex [macros_of fakeram_256x128] 0]
set pattern_master [$pattern getMaster]
set pattern_x [expr {$core_lx + 0.12 * $core_width}]
set pattern_y [expr {$core_ly + ($core_height - [um [$pattern_master getHeight]]) / 2}]
put_macro $pattern $pattern_x $pattern_y MY

# The distribution table sits east of the reservoirs and the shaper, its pins facing the shaper.
set table [lindex [macros_of fakeram7_256x32] 0]
set table_master [$table getMaster]
set table_x [expr {$core_lx + 0.48 * $core_width}]
set table_y [expr {$core_ly + ($core_height - [um [$table_master getHeight]]) / 2}]
put_macro $table $table_x $table_y R0

# The predistorter tables stand in two groups of four, 10 um in from the east edge, pins west.
# Table t = 2d + p goes from north to south, in the order of the merge_sample bytes.
set predist {}
foreach inst [macros_of fakeram7_64x28] {
  if {![regexp {predist_ram_(\d+)} [$inst getName] -> index]} {
    error "[$inst getName] carries no table index"
  }
  lappend predist [list $index $inst]
}
set predist [lmap entry [lsort -integer -index 0 $predist] { lindex $entry 1 }]
set predist_master [[lindex $predist 0] getMaster]
set predist_width [um [$predist_master getWidth]]
set predist_height [um [$predist_master getHeight]]
set predist_pitch [expr {ceil(($predist_height + 2 * $macro_halo) / $macro_grid) * $macro_grid}]
set predist_x [expr {$core_ux - 10.0 - $predist_width}]
set group_height [expr {3 * $predist_pitch + $predist_height}]
set predist_slots {}
foreach center {0.75 0.25} {
  set top [expr {$core_ly + $center * $core_height + $group_height / 2}]
  for {set slot 0} {$slot < 4} {incr slot} {
    lappend predist_slots [expr {$top - $slot * $predist_pitch - $predist_height}]
  }
}
foreach inst $predist y $predist_slots {
  put_macro $inst $predist_x $y R0
}

# HOLD BUFFER ROOM
# Macro inputs need about 50 ps of hold at every corner, some five buffers each. A soft blockage
# on the pin side keeps placement out of that room, and lets the later repair fill it.
set buffer_master [[ord::get_db] findMaster $hold_buffer]
set buffer_area [expr {[um [$buffer_master getWidth]] * [um [$buffer_master getHeight]]}]

proc input_count {master} {
  set count 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

proc hold_room {insts} {
  global buffer_area hold_buffers_per_input macro_halo
  set lx 1e9; set ly 1e9; set ux -1e9; set uy -1e9
  set inputs 0
  foreach inst $insts {
    set box [$inst getBBox]
    set lx [expr {min($lx, [um [$box xMin]])}]
    set ly [expr {min($ly, [um [$box yMin]])}]
    set ux [expr {max($ux, [um [$box xMax]])}]
    set uy [expr {max($uy, [um [$box yMax]])}]
    incr inputs [input_count [$inst getMaster]]
  }

  # Filled to half, as detailed placement can't pack buffers tighter next to the pins.
  set depth [expr {max(2.0, $inputs * $hold_buffers_per_input * $buffer_area / (0.5 * ($uy - $ly)))}]
  set depth [expr {ceil($depth / 0.054) * 0.054}]
  set orientation [[lindex $insts 0] getOrient]
  if {$orientation eq "MY"} {
    set region [list $ux $ly [expr {$ux + $macro_halo + $depth}] $uy]
  } else {
    set region [list [expr {$lx - $macro_halo - $depth}] $ly $lx $uy]
  }
  create_blockage -region $region -soft
  puts [format "hold room: %d inputs, %.2f um beside %s" $inputs $depth [[lindex $insts 0] getName]]
}

hold_room [list $pattern]
hold_room [list $table]
hold_room [lrange $predist 0 3]
hold_room [lrange $predist 4 7]

# PINS
# Pins are spread evenly over a stretch of an edge, on the edge's layer and its tracks.
proc place_edge_pins {edge from to names} {
  global die_ux die_uy pin_layer_horizontal pin_layer_vertical
  set count [llength $names]
  set step [expr {($to - $from) / max(1, $count)}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0 [snap $position 0.048 0.012]] }
      east  { set location [list $die_ux [snap $position 0.048 0.012]] }
      south { set location [list [snap $position 0.048 0.012] 0] }
      north { set location [list [snap $position 0.048 0.012] $die_uy] }
    }
    if {$edge in {west east}} {
      place_pin -pin_name $name -layer $pin_layer_horizontal -location $location \
        -pin_size {0.096 0.024} -force_to_die_boundary -placed_status
    } else {
      place_pin -pin_name $name -layer $pin_layer_vertical -location $location \
        -pin_size {0.024 0.096} -force_to_die_boundary -placed_status
    }
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Lanes on the west, lane 0 north. Each lane clock sits among its own lane's data bits.
set lane_span [expr {$die_uy / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
  set data [bus lane_data_$lane 40]
  set names [concat [list lane_rst_n_$lane lane_valid_$lane] [lrange $data 0 19] \
    [list lane_rclk_$lane] [lrange $data 20 39]]
  set top [expr {$die_uy - $lane * $lane_span}]
  place_edge_pins west $top [expr {$top - $lane_span}] $names
}

# Merge on the east, each sample byte beside its predistorter table.
foreach inst $predist table_index {0 1 2 3 4 5 6 7} {
  set box [$inst getBBox]
  place_edge_pins east [um [$box yMax]] [um [$box yMin]] \
    [lreverse [lrange [bus merge_sample 64] [expr {8 * $table_index}] [expr {8 * $table_index + 7}]]]
}
set middle [expr {$die_uy / 2}]
place_edge_pins east [expr {$middle + 2.0}] [expr {$middle - 2.0}] {merge_seg_start merge_valid}

# Register interface on the north.
set axi [concat \
  s_axi_awvalid s_axi_awready [bus s_axi_awaddr 16] \
  s_axi_wvalid s_axi_wready [bus s_axi_wdata 32] [bus s_axi_wstrb 4] \
  s_axi_bvalid s_axi_bready [bus s_axi_bresp 2] \
  cfg_rst_n cfg_phase \
  s_axi_arvalid s_axi_arready [bus s_axi_araddr 16] \
  s_axi_rvalid s_axi_rready [bus s_axi_rdata 32] [bus s_axi_rresp 2]]
place_edge_pins north [expr {0.15 * $die_ux}] [expr {0.85 * $die_ux}] $axi

# Clock, reset and scan on the south, clk_core at the center.
set center [expr {$die_ux / 2}]
place_edge_pins south [expr {$center - 0.4}] [expr {$center + 0.4}] clk_core
place_edge_pins south [expr {$center - 4.0}] [expr {$center - 1.0}] {scan_mode core_rst_n}
place_edge_pins south [expr {$center + 1.0}] [expr {$center + 4.0}] {scan_en}
place_edge_pins south [expr {0.05 * $die_ux}] [expr {0.45 * $die_ux}] [bus scan_in 12]
place_edge_pins south [expr {0.55 * $die_ux}] [expr {0.95 * $die_ux}] [bus scan_out 12]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place on the floorplan"
  }
}
