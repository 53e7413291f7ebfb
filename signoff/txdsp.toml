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
from = ["u_lane_rx_*.wr_gray[*]_reg", "u_lane_rx_*.rd_gray[*]_reg"]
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
scheme = "other"
from = ["lane_rst_n_*"]
modes = ["shift"]
reason = "In test mode a lane reset clears its lane's write side straight from the port. The tester launches the lane resets with clk_core and drives every clock port in phase from one test clock, so these paths are synchronous in test and are timed in shift mode, recovery and removal against the lane clock."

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
  ["M9", 18.660, 2.980],
  ["M9", 18.660, 10.980],
  ["M9", 18.660, 18.980],
  ["M9", 13.260, 2.980],
  ["M9", 13.260, 10.980],
  ["M9", 13.260, 18.980],
  ["M9", 7.860, 2.980],
  ["M9", 7.860, 10.980],
  ["M9", 7.860, 18.980],
  ["M9", 18.660, 46.900],
  ["M9", 18.660, 54.900],
  ["M9", 18.660, 62.900],
  ["M9", 13.260, 46.900],
  ["M9", 13.260, 54.900],
  ["M9", 13.260, 62.900],
  ["M9", 7.860, 46.900],
  ["M9", 7.860, 54.900],
  ["M9", 7.860, 62.900],
  ["M9", 18.660, 90.820],
  ["M9", 18.660, 98.820],
  ["M9", 18.660, 106.820],
  ["M9", 13.260, 90.820],
  ["M9", 13.260, 98.820],
  ["M9", 13.260, 106.820],
  ["M9", 7.860, 90.820],
  ["M9", 7.860, 98.820],
  ["M9", 7.860, 106.820],
  ["M9", 72.660, 2.980],
  ["M9", 72.660, 10.980],
  ["M9", 72.660, 18.980],
  ["M9", 67.260, 2.980],
  ["M9", 67.260, 10.980],
  ["M9", 67.260, 18.980],
  ["M9", 61.860, 2.980],
  ["M9", 61.860, 10.980],
  ["M9", 61.860, 18.980],
  ["M9", 72.660, 46.900],
  ["M9", 72.660, 54.900],
  ["M9", 72.660, 62.900],
  ["M9", 67.260, 46.900],
  ["M9", 67.260, 54.900],
  ["M9", 67.260, 62.900],
  ["M9", 61.860, 46.900],
  ["M9", 61.860, 54.900],
  ["M9", 61.860, 62.900],
  ["M9", 72.660, 90.820],
  ["M9", 72.660, 98.820],
  ["M9", 72.660, 106.820],
  ["M9", 67.260, 90.820],
  ["M9", 67.260, 98.820],
  ["M9", 67.260, 106.820],
  ["M9", 61.860, 90.820],
  ["M9", 61.860, 98.820],
  ["M9", 61.860, 106.820],
  ["M9", 121.260, 2.980],
  ["M9", 121.260, 10.980],
  ["M9", 121.260, 18.980],
  ["M9", 115.860, 2.980],
  ["M9", 115.860, 10.980],
  ["M9", 115.860, 18.980],
  ["M9", 110.460, 2.980],
  ["M9", 110.460, 10.980],
  ["M9", 110.460, 18.980],
  ["M9", 121.260, 46.900],
  ["M9", 121.260, 54.900],
  ["M9", 121.260, 62.900],
  ["M9", 115.860, 46.900],
  ["M9", 115.860, 54.900],
  ["M9", 115.860, 62.900],
  ["M9", 110.460, 46.900],
  ["M9", 110.460, 54.900],
  ["M9", 110.460, 62.900],
  ["M9", 121.260, 90.820],
  ["M9", 121.260, 98.820],
  ["M9", 121.260, 106.820],
  ["M9", 115.860, 90.820],
  ["M9", 115.860, 98.820],
  ["M9", 115.860, 106.820],
  ["M9", 110.460, 90.820],
  ["M9", 110.460, 98.820],
  ["M9", 110.460, 106.820],
  ["M9", 142.860, 96.960],
  ["M9", 142.860, 104.960],
  ["M9", 142.860, 112.960],
  ["M9", 137.460, 96.960],
  ["M9", 137.460, 104.960],
  ["M9", 137.460, 112.960],
  ["M9", 132.060, 96.960],
  ["M9", 132.060, 104.960],
  ["M9", 132.060, 112.960],
  ["M9", 142.860, 34.320],
  ["M9", 142.860, 42.320],
  ["M9", 142.860, 50.320],
  ["M9", 137.460, 34.320],
  ["M9", 137.460, 42.320],
  ["M9", 137.460, 50.320],
  ["M9", 132.060, 34.320],
  ["M9", 132.060, 42.320],
  ["M9", 132.060, 50.320],
]
sources.VSS = [
  ["M9", 42.960, 24.940],
  ["M9", 42.960, 32.940],
  ["M9", 42.960, 40.940],
  ["M9", 37.560, 24.940],
  ["M9", 37.560, 32.940],
  ["M9", 37.560, 40.940],
  ["M9", 32.160, 24.940],
  ["M9", 32.160, 32.940],
  ["M9", 32.160, 40.940],
  ["M9", 42.960, 68.860],
  ["M9", 42.960, 76.860],
  ["M9", 42.960, 84.860],
  ["M9", 37.560, 68.860],
  ["M9", 37.560, 76.860],
  ["M9", 37.560, 84.860],
  ["M9", 32.160, 68.860],
  ["M9", 32.160, 76.860],
  ["M9", 32.160, 84.860],
  ["M9", 42.960, 112.780],
  ["M9", 42.960, 120.780],
  ["M9", 42.960, 128.780],
  ["M9", 37.560, 112.780],
  ["M9", 37.560, 120.780],
  ["M9", 37.560, 128.780],
  ["M9", 32.160, 112.780],
  ["M9", 32.160, 120.780],
  ["M9", 32.160, 128.780],
  ["M9", 96.960, 24.940],
  ["M9", 96.960, 32.940],
  ["M9", 96.960, 40.940],
  ["M9", 91.560, 24.940],
  ["M9", 91.560, 32.940],
  ["M9", 91.560, 40.940],
  ["M9", 86.160, 24.940],
  ["M9", 86.160, 32.940],
  ["M9", 86.160, 40.940],
  ["M9", 96.960, 68.860],
  ["M9", 96.960, 76.860],
  ["M9", 96.960, 84.860],
  ["M9", 91.560, 68.860],
  ["M9", 91.560, 76.860],
  ["M9", 91.560, 84.860],
  ["M9", 86.160, 68.860],
  ["M9", 86.160, 76.860],
  ["M9", 86.160, 84.860],
  ["M9", 96.960, 112.780],
  ["M9", 96.960, 120.780],
  ["M9", 96.960, 128.780],
  ["M9", 91.560, 112.780],
  ["M9", 91.560, 120.780],
  ["M9", 91.560, 128.780],
  ["M9", 86.160, 112.780],
  ["M9", 86.160, 120.780],
  ["M9", 86.160, 128.780],
  ["M9", 150.960, 24.940],
  ["M9", 150.960, 32.940],
  ["M9", 150.960, 40.940],
  ["M9", 145.560, 24.940],
  ["M9", 145.560, 32.940],
  ["M9", 145.560, 40.940],
  ["M9", 140.160, 24.940],
  ["M9", 140.160, 32.940],
  ["M9", 140.160, 40.940],
  ["M9", 150.960, 68.860],
  ["M9", 150.960, 76.860],
  ["M9", 150.960, 84.860],
  ["M9", 145.560, 68.860],
  ["M9", 145.560, 76.860],
  ["M9", 145.560, 84.860],
  ["M9", 140.160, 68.860],
  ["M9", 140.160, 76.860],
  ["M9", 140.160, 84.860],
  ["M9", 150.960, 112.780],
  ["M9", 150.960, 120.780],
  ["M9", 150.960, 128.780],
  ["M9", 145.560, 112.780],
  ["M9", 145.560, 120.780],
  ["M9", 145.560, 128.780],
  ["M9", 140.160, 112.780],
  ["M9", 140.160, 120.780],
  ["M9", 140.160, 128.780],
  ["M9", 145.560, 80.960],
  ["M9", 145.560, 88.960],
  ["M9", 145.560, 96.960],
  ["M9", 140.160, 80.960],
  ["M9", 140.160, 88.960],
  ["M9", 140.160, 96.960],
  ["M9", 134.760, 80.960],
  ["M9", 134.760, 88.960],
  ["M9", 134.760, 96.960],
  ["M9", 145.560, 18.320],
  ["M9", 145.560, 26.320],
  ["M9", 145.560, 34.320],
  ["M9", 140.160, 18.320],
  ["M9", 140.160, 26.320],
  ["M9", 140.160, 34.320],
  ["M9", 134.760, 18.320],
  ["M9", 134.760, 26.320],
  ["M9", 134.760, 34.320],
]
