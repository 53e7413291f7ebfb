set block [ord::get_db_block]

set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# MACRO CLOCK PINS
# The tree builder gives the macros a tree of their own, clocked well before the registers, and
# that costs hold buffers on every macro input. Their clock pins are parked on undriven nets of
# their own while the tree is built, named after their clock net, and are driven in the repair
# session (clock_macros.tcl). The parasitics estimate refuses the database straight after the
# tree builder (EST-0104), so that work needs a session of its own.
set parked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      set root [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect [odb::dbNet_create $block ${root}_parked_[incr parked]]
    }
  }
}
puts "clock: $parked macro clock pins parked"

# TREES
# clk_cfg is defined on its gate's output, and the tree builder would take that gate for a
# clk_core leaf, build the clk_cfg tree below it on its own and then delay the gate by a chain of
# some 16 buffers. The clock is deleted while the tree is built, so the gate is balanced like
# every other clk_core gate. The constraints are read again once the tree stands.
delete_generated_clock [get_clocks clk_cfg]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
