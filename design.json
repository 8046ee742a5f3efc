{
  "top": "dms_top",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk_hi", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_lo", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "clk_tap0", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "clk_tap1", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "clk_tap2", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "clk_tap3", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "clk_scan", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_tap0_n", "active": "low", "sync": false},
    {"port": "rst_tap1_n", "active": "low", "sync": false},
    {"port": "rst_tap2_n", "active": "low", "sync": false},
    {"port": "rst_tap3_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dms_tb",
    "files": ["tb/dms_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=low", "+test=rate_switch +then=rate_glitch,reset_glitch",
                  "+test=backpressure +then=overflow_frame", "+test=stalls +then=seam_wait", "+test=resets",
                  "+test=reset_all +seed=1", "+test=reset_all +seed=2", "+test=errors +then=seam_rejoin",
                  "+test=silent", "+test=registers", "+test=seam +then=seam_frame_start"]
  },
  "spec": "doc/specification.rst",
  "model": "model/dms_model.py",
  "macros": ["fakeram_256x64", "dms_tap"],
  "platform": "asap7",
  "flow": {"config": "flow/dms_top/config.mk", "sdc": ["constraints/dms_top.sdc"]},
  "goal": {"figure": "bench_gpx_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
