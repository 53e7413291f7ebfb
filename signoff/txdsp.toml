include = "signoff/txdsp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/txdsp/1_synth.v"
odb = "build/txdsp/6_final.odb"
gds = "build/txdsp/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the flops for scan flops and stitches the chains by location after placement, so the scan ports are tied off in the RTL and wired only in the layout."

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "The slave answers only OKAY or SLVERR, so bit 0 of both responses is always 0."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx_*.wr_gray[*]_reg", "u_lane_rx_*.wr_bin[*]_reg", "u_lane_rx_*.rd_gray[*]_reg", "u_lane_rx_*.rd_bin[*]_reg"]
reason = "Gray write and read pointers of the lane buffers, each bit registered in its own clock domain and read through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_lane_rx_*.g_word[*].word_q[*]_reg"]
to = ["u_lane_rx_*.head_word[*]_reg"]
reason = "Lane buffer words are read by clk_core only after the synchronized write pointer shows them written, two core edges after the pointer arrives."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "lane_rst_n_*"]
modes = ["func"]
reason = "Reset ports assert at any time and are released through two-flop synchronizers on clk_core."

[[crossing]]
scheme = "reset"
from = ["u_lane_feed.wr_clear[*]_reg"]
reason = "The core clears the write side of a lane buffer through a reset synchronizer on that lane clock."

[[mode]]
name = "func"
sdc = ["constraints/txdsp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txdsp_shift.sdc"]

[power]
# Written by flow/lib/power_sources.tcl from the floorplan's grid
mode = "func"
sources.VDD = [
  ["M9", 8.760, 2.980],
  ["M9", 8.760, 10.980],
  ["M9", 8.760, 18.980],
  ["M9", 8.760, 46.900],
  ["M9", 8.760, 54.900],
  ["M9", 8.760, 62.900],
  ["M9", 8.760, 90.820],
  ["M9", 8.760, 98.820],
  ["M9", 8.760, 106.820],
  ["M9", 73.560, 2.980],
  ["M9", 73.560, 10.980],
  ["M9", 73.560, 18.980],
  ["M9", 73.560, 46.900],
  ["M9", 73.560, 54.900],
  ["M9", 73.560, 62.900],
  ["M9", 73.560, 90.820],
  ["M9", 73.560, 98.820],
  ["M9", 73.560, 106.820],
  ["M9", 116.760, 2.980],
  ["M9", 116.760, 10.980],
  ["M9", 116.760, 18.980],
  ["M9", 116.760, 46.900],
  ["M9", 116.760, 54.900],
  ["M9", 116.760, 62.900],
  ["M9", 116.760, 90.820],
  ["M9", 116.760, 98.820],
  ["M9", 116.760, 106.820],
  ["M9", 138.360, 96.960],
  ["M9", 138.360, 104.960],
  ["M9", 138.360, 112.960],
  ["M9", 138.360, 34.320],
  ["M9", 138.360, 42.320],
  ["M9", 138.360, 50.320],
]
sources.VSS = [
  ["M9", 48.360, 24.940],
  ["M9", 48.360, 32.940],
  ["M9", 48.360, 40.940],
  ["M9", 48.360, 68.860],
  ["M9", 48.360, 76.860],
  ["M9", 48.360, 84.860],
  ["M9", 48.360, 112.780],
  ["M9", 48.360, 120.780],
  ["M9", 48.360, 128.780],
  ["M9", 91.560, 24.940],
  ["M9", 91.560, 32.940],
  ["M9", 91.560, 40.940],
  ["M9", 91.560, 68.860],
  ["M9", 91.560, 76.860],
  ["M9", 91.560, 84.860],
  ["M9", 91.560, 112.780],
  ["M9", 91.560, 120.780],
  ["M9", 91.560, 128.780],
  ["M9", 134.760, 24.940],
  ["M9", 134.760, 32.940],
  ["M9", 134.760, 40.940],
  ["M9", 134.760, 68.860],
  ["M9", 134.760, 76.860],
  ["M9", 134.760, 84.860],
  ["M9", 134.760, 112.780],
  ["M9", 134.760, 120.780],
  ["M9", 134.760, 128.780],
  ["M9", 134.760, 80.960],
  ["M9", 134.760, 88.960],
  ["M9", 134.760, 96.960],
  ["M9", 134.760, 18.320],
  ["M9", 134.760, 26.320],
  ["M9", 134.760, 34.320],
]
