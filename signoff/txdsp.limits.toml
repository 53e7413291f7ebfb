kind = "block"
kit = "asap7"
cells = 106000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# IR analysis macro power
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_256x32 = 1.2
fakeram7_64x28 = 0.6

# Gray pointer buses, launch to first synchronizer flop
[timing]
max_delay_ns = 0.6

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_cfg*"]
modes = ["func"]
period_ns = 1.882352
uncertainty_ns = [0.008, 0.0565]

[[timing.clock]]
name = ["lane_rclk_*"]
modes = ["func"]
period_ns = 13.676
uncertainty_ns = [0.008, 0.410]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# FUNCTIONAL PORTS
[[timing.port]]
name = ["lane_data_*", "lane_valid_*"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["merge_*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# SCAN SHIFT PORTS
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT AND SEGMENT LATENCY FROM THE WORKLOAD
[[goal]]
figure = "bench_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_segment_latency_cycles"
max = 17

# OUTLINE AT RTL FREEZE
# 157.248 x 131.760 um, the die that 52% starting utilization gives at 1.2:1
[[goal]]
figure = "die_area_um2"
max = 20720
