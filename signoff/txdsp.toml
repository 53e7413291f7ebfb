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
  ["M9", 18.660, 3.025],
  ["M9", 18.660, 11.025],
  ["M9", 18.660, 19.025],
  ["M9", 13.260, 3.025],
  ["M9", 13.260, 11.025],
  ["M9", 13.260, 19.025],
  ["M9", 7.860, 3.025],
  ["M9", 7.860, 11.025],
  ["M9", 7.860, 19.025],
  ["M9", 18.660, 47.125],
  ["M9", 18.660, 55.125],
  ["M9", 18.660, 63.125],
  ["M9", 13.260, 47.125],
  ["M9", 13.260, 55.125],
  ["M9", 13.260, 63.125],
  ["M9", 7.860, 47.125],
  ["M9", 7.860, 55.125],
  ["M9", 7.860, 63.125],
  ["M9", 18.660, 91.225],
  ["M9", 18.660, 99.225],
  ["M9", 18.660, 107.225],
  ["M9", 13.260, 91.225],
  ["M9", 13.260, 99.225],
  ["M9", 13.260, 107.225],
  ["M9", 7.860, 91.225],
  ["M9", 7.860, 99.225],
  ["M9", 7.860, 107.225],
  ["M9", 72.660, 3.025],
  ["M9", 72.660, 11.025],
  ["M9", 72.660, 19.025],
  ["M9", 67.260, 3.025],
  ["M9", 67.260, 11.025],
  ["M9", 67.260, 19.025],
  ["M9", 61.860, 3.025],
  ["M9", 61.860, 11.025],
  ["M9", 61.860, 19.025],
  ["M9", 72.660, 47.125],
  ["M9", 72.660, 55.125],
  ["M9", 72.660, 63.125],
  ["M9", 67.260, 47.125],
  ["M9", 67.260, 55.125],
  ["M9", 67.260, 63.125],
  ["M9", 61.860, 47.125],
  ["M9", 61.860, 55.125],
  ["M9", 61.860, 63.125],
  ["M9", 72.660, 91.225],
  ["M9", 72.660, 99.225],
  ["M9", 72.660, 107.225],
  ["M9", 67.260, 91.225],
  ["M9", 67.260, 99.225],
  ["M9", 67.260, 107.225],
  ["M9", 61.860, 91.225],
  ["M9", 61.860, 99.225],
  ["M9", 61.860, 107.225],
  ["M9", 121.260, 3.025],
  ["M9", 121.260, 11.025],
  ["M9", 121.260, 19.025],
  ["M9", 115.860, 3.025],
  ["M9", 115.860, 11.025],
  ["M9", 115.860, 19.025],
  ["M9", 110.460, 3.025],
  ["M9", 110.460, 11.025],
  ["M9", 110.460, 19.025],
  ["M9", 121.260, 47.125],
  ["M9", 121.260, 55.125],
  ["M9", 121.260, 63.125],
  ["M9", 115.860, 47.125],
  ["M9", 115.860, 55.125],
  ["M9", 115.860, 63.125],
  ["M9", 110.460, 47.125],
  ["M9", 110.460, 55.125],
  ["M9", 110.460, 63.125],
  ["M9", 121.260, 91.225],
  ["M9", 121.260, 99.225],
  ["M9", 121.260, 107.225],
  ["M9", 115.860, 91.225],
  ["M9", 115.860, 99.225],
  ["M9", 115.860, 107.225],
  ["M9", 110.460, 91.225],
  ["M9", 110.460, 99.225],
  ["M9", 110.460, 107.225],
  ["M9", 142.860, 99.120],
  ["M9", 142.860, 107.120],
  ["M9", 142.860, 115.120],
  ["M9", 137.460, 99.120],
  ["M9", 137.460, 107.120],
  ["M9", 137.460, 115.120],
  ["M9", 132.060, 99.120],
  ["M9", 132.060, 107.120],
  ["M9", 132.060, 115.120],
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
  ["M9", 42.960, 25.075],
  ["M9", 42.960, 33.075],
  ["M9", 42.960, 41.075],
  ["M9", 37.560, 25.075],
  ["M9", 37.560, 33.075],
  ["M9", 37.560, 41.075],
  ["M9", 32.160, 25.075],
  ["M9", 32.160, 33.075],
  ["M9", 32.160, 41.075],
  ["M9", 42.960, 69.175],
  ["M9", 42.960, 77.175],
  ["M9", 42.960, 85.175],
  ["M9", 37.560, 69.175],
  ["M9", 37.560, 77.175],
  ["M9", 37.560, 85.175],
  ["M9", 32.160, 69.175],
  ["M9", 32.160, 77.175],
  ["M9", 32.160, 85.175],
  ["M9", 42.960, 113.275],
  ["M9", 42.960, 121.275],
  ["M9", 42.960, 129.275],
  ["M9", 37.560, 113.275],
  ["M9", 37.560, 121.275],
  ["M9", 37.560, 129.275],
  ["M9", 32.160, 113.275],
  ["M9", 32.160, 121.275],
  ["M9", 32.160, 129.275],
  ["M9", 96.960, 25.075],
  ["M9", 96.960, 33.075],
  ["M9", 96.960, 41.075],
  ["M9", 91.560, 25.075],
  ["M9", 91.560, 33.075],
  ["M9", 91.560, 41.075],
  ["M9", 86.160, 25.075],
  ["M9", 86.160, 33.075],
  ["M9", 86.160, 41.075],
  ["M9", 96.960, 69.175],
  ["M9", 96.960, 77.175],
  ["M9", 96.960, 85.175],
  ["M9", 91.560, 69.175],
  ["M9", 91.560, 77.175],
  ["M9", 91.560, 85.175],
  ["M9", 86.160, 69.175],
  ["M9", 86.160, 77.175],
  ["M9", 86.160, 85.175],
  ["M9", 96.960, 113.275],
  ["M9", 96.960, 121.275],
  ["M9", 96.960, 129.275],
  ["M9", 91.560, 113.275],
  ["M9", 91.560, 121.275],
  ["M9", 91.560, 129.275],
  ["M9", 86.160, 113.275],
  ["M9", 86.160, 121.275],
  ["M9", 86.160, 129.275],
  ["M9", 150.960, 25.075],
  ["M9", 150.960, 33.075],
  ["M9", 150.960, 41.075],
  ["M9", 145.560, 25.075],
  ["M9", 145.560, 33.075],
  ["M9", 145.560, 41.075],
  ["M9", 140.160, 25.075],
  ["M9", 140.160, 33.075],
  ["M9", 140.160, 41.075],
  ["M9", 150.960, 69.175],
  ["M9", 150.960, 77.175],
  ["M9", 150.960, 85.175],
  ["M9", 145.560, 69.175],
  ["M9", 145.560, 77.175],
  ["M9", 145.560, 85.175],
  ["M9", 140.160, 69.175],
  ["M9", 140.160, 77.175],
  ["M9", 140.160, 85.175],
  ["M9", 150.960, 113.275],
  ["M9", 150.960, 121.275],
  ["M9", 150.960, 129.275],
  ["M9", 145.560, 113.275],
  ["M9", 145.560, 121.275],
  ["M9", 145.560, 129.275],
  ["M9", 140.160, 113.275],
  ["M9", 140.160, 121.275],
  ["M9", 140.160, 129.275],
  ["M9", 145.560, 83.120],
  ["M9", 145.560, 91.120],
  ["M9", 145.560, 99.120],
  ["M9", 140.160, 83.120],
  ["M9", 140.160, 91.120],
  ["M9", 140.160, 99.120],
  ["M9", 134.760, 83.120],
  ["M9", 134.760, 91.120],
  ["M9", 134.760, 99.120],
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
