{
  "top": "txdsp",
  "files": [
    "rtl/txdsp_sync.sv",
    "rtl/txdsp_clock_gate.sv",
    "rtl/txdsp_sram_256x128.sv",
    "rtl/txdsp_sram_256x32.sv",
    "rtl/txdsp_sram_64x28.sv",
    "rtl/txdsp_clkrst.sv",
    "rtl/txdsp_lane_rx.sv",
    "rtl/txdsp_lane_feed.sv",
    "rtl/txdsp_pattern_feed.sv",
    "rtl/txdsp_shaper.sv",
    "rtl/txdsp_pulse.sv",
    "rtl/txdsp_butterfly.sv",
    "rtl/txdsp_predist.sv",
    "rtl/txdsp_merge_port.sv",
    "rtl/txdsp_regs.sv",
    "rtl/txdsp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "lane_rclk_0", "period_ns": 13.676, "target_ns": 13.676},
    {"port": "lane_rclk_1", "period_ns": 13.676, "target_ns": 13.676},
    {"port": "lane_rclk_2", "period_ns": 13.676, "target_ns": 13.676},
    {"port": "lane_rclk_3", "period_ns": 13.676, "target_ns": 13.676}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "lane_rst_n_0", "active": "low", "sync": false},
    {"port": "lane_rst_n_1", "active": "low", "sync": false},
    {"port": "lane_rst_n_2", "active": "low", "sync": false},
    {"port": "lane_rst_n_3", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "txdsp_tb",
    "files": ["tb/txdsp_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=lanes", "+test=switch", "+test=saturate", "+test=axi",
                 "+test=core_reset", "+test=cfg_reset", "+test=lane_reset",
                 "+test=lane_errors", "+test=lane_restart", "+test=lane_skew", "+test=lane_stop"]
  },
  "spec": "doc/specification.rst",
  "model": "model/txdsp_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/txdsp/setup.tcl", "sdc": ["constraints/txdsp_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["A nonlinear concurrent butterfly equalizer", "Efficient adaptive equalization for PMD mitigation"]}
}
