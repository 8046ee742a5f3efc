{
  "top": "dms_tap",
  "files": ["rtl/dms_tap*.v", "rtl/dms_clock_gate.v", "rtl/dms_sync.v", "rtl/dms_reset_sync.v"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_tap", "period_ns": 3.2, "target_ns": 3.2}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "link_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dms_tb",
    "files": ["rtl/dms_top.v", "rtl/dms_line_sram.v", "rtl/dms_seam_*.v", "rtl/dms_out_packer.v", "rtl/dms_regs.v", "rtl/dms_clock_*.v", "tb/dms_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "instance": "dut.u_tap0",
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=low", "+test=rate_switch", "+test=backpressure", "+test=stalls",
                  "+test=resets", "+test=reset_all +seed=1", "+test=reset_all +seed=2", "+test=errors", "+test=silent",
                  "+test=registers", "+test=seam"]
  },
  "spec": "doc/specification.rst",
  "model": "model/dms_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/dms_tap/config.mk", "sdc": ["constraints/dms_tap.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
