# CLOCKS
# Every clock comes from its port at the tester's 5 ns.
set shift_period 5000.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
foreach lane {0 1 2 3} {
  create_clock -name lane_rclk_$lane -period $shift_period [get_ports lane_rclk_$lane]
}

# scan_mode holds the clk_cfg gate open, so clk_cfg is clk_core. OpenSTA passes no edge through
# a gate whose test enable is constant, so the gate's output gets a clock of its own.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 1 \
  [get_pins u_clkrst.u_cfg_gate/GCLK]

set_clock_uncertainty -setup 150.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view, so they carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# MODE
# Test mode: resets come straight from their ports and the clk_cfg gate is open. scan_en stays
# free, so that both shift and capture paths are timed.
set_case_analysis 1 [get_ports scan_mode]

# ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# PORT BUDGETS
# Every port gets half the period, from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set half_shift [expr {0.5 * $shift_period}]

foreach lane {0 1 2 3} {
  set outside [at_mean_arrival lane_rclk_$lane]
  set lane_inputs [get_ports [list lane_data_$lane* lane_valid_$lane scan_in[$lane]]]
  set_input_delay {*}$outside -max $half_shift $lane_inputs
  set_input_delay {*}$outside -min 0.0 $lane_inputs
  set_output_delay {*}$outside -max $half_shift [get_ports scan_out[$lane]]
  set_output_delay {*}$outside -min 0.0 [get_ports scan_out[$lane]]
}

set outside [at_mean_arrival clk_core]
set core_inputs [get_ports {merge_seg_start core_rst_n cfg_rst_n scan_mode
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_outputs [get_ports {merge_valid merge_sample* cfg_phase
  scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$outside -max $half_shift $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max $half_shift $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

set outside [at_mean_arrival clk_cfg]
set_input_delay {*}$outside -max $half_shift [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata*
  s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set_input_delay {*}$outside -min 0.0 [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata*
  s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set_output_delay {*}$outside -max $half_shift [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp*
  s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_output_delay {*}$outside -min 0.0 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp*
  s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]

# The tester launches scan_en and the lane resets with clk_core, and drives every clock port from
# the same test clock, edges aligned at the ports. They reach registers of every clock, so each
# keeps that one reference, and the lane registers see them from clk_core's later insertion.
set outside [at_mean_arrival clk_core]
set test_controls [get_ports {scan_en lane_rst_n_0 lane_rst_n_1 lane_rst_n_2 lane_rst_n_3}]
set_input_delay {*}$outside -max $half_shift $test_controls
set_input_delay {*}$outside -min 0.0 $test_controls

# CROSSINGS
# The tester captures with one clock at a time, so no test edge launches and captures across a
# crossing, and the functional bounds hold here too. Every bound is 600 ps of data path, clock
# latency left out, and none has a hold check.
set crossing_limit 600.0

foreach lane {0 1 2 3} {
  set write_sync [get_pins [lmap bit {0 1 2 3} { string cat u_lane_rx_$lane.u_wr_ptr_sync.stage\[$bit\]_reg/D }]]
  set read_sync [get_pins [lmap bit {0 1 2 3} { string cat u_lane_rx_$lane.u_rd_ptr_sync.stage\[$bit\]_reg/D }]]

  # The Gray write pointer into clk_core changes one bit per word. The first synchronizer flop
  # must see each bit within one core cycle of the others.
  set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks lane_rclk_$lane] -to $write_sync
  set_false_path -hold -from [get_clocks lane_rclk_$lane] -to $write_sync

  # Gray read pointer into the lane clock, bounded for the same reason.
  set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks clk_core] -to $read_sync
  set_false_path -hold -from [get_clocks clk_core] -to $read_sync

  # Buffer words are read by clk_core straight from the lane flops. A word is admitted only two
  # core edges after its write pointer arrives, so it is long stable when it is used.
  set words [get_cells u_lane_rx_$lane.g_word*.word_q*_reg]
  set_max_delay $crossing_limit -ignore_clock_latency -from $words -to [get_clocks clk_core]
  set_false_path -hold -from $words -to [get_clocks clk_core]

  # The core's clear of the write side is released into the lane clock by its own synchronizer.
  set clear_sync [get_pins u_lane_rx_$lane.u_wr_rst_sync.stage*_reg/RESETN]
  set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks clk_core] -to $clear_sync
  set_false_path -hold -from [get_clocks clk_core] -to $clear_sync
}

# RESET BYPASS
# In test, cfg_rst_n passes straight to the AXI ready and valid outputs, which it forces low. The
# tester holds it through shift and capture, so this port-to-port path carries no event to time.
set_false_path -from [get_ports cfg_rst_n] \
  -to [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]
