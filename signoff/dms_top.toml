include = "signoff/dms_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dms_top/synth.v"
odb = "build/dms_top/final.odb"
gds = "build/dms_top/final.gds"

[[mode]]
name = "high"
sdc = ["constraints/dms_top.sdc", "constraints/dms_top_functional.sdc"]

[[mode]]
name = "low"
sdc = ["constraints/dms_top.sdc", "constraints/dms_top_functional.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dms_top.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "dms_tap"
lef = "build/dms_tap/dms_tap.lef"
gds = "build/dms_tap/final.gds"
lib = { slow = "build/dms_tap/dms_tap_slow.lib", typical = "build/dms_tap/dms_tap_typical.lib", fast = "build/dms_tap/dms_tap_fast.lib" }

# scan ports, the project's own budget: 40% of the clock that times them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

# functional ports in shift mode keep their functional shares, against clk_scan
[[timing.port]]
name = ["tap*"]
modes = ["shift"]
input_pct = [1.5, 45]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
