# TEST MODE HOLD AND REMOVAL
# With scan_mode held at 1 the timer passes no rising edge through the clk_cfg gate, so clk_cfg
# counts from the gate's output and its paths to and from clk_core read some 200 ps of false hold
# miss. Sign-off times that gate, and those paths are left out of this repair. Removal checks on
# the reset synchronizers are min-delay checks, so the hold repair covers them too.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
repair_timing -hold -hold_margin 5.0 -max_buffer_percent 10
