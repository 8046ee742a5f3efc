include = "signoff/dms_tap.limits.toml"
design = "designs/dms_tap.json"
patience = 2

[files]
synth = "build/dms_tap/synth.v"
odb = "build/dms_tap/final.odb"
gds = "build/dms_tap/final.gds"

[[mode]]
name = "high"
sdc = ["constraints/dms_tap.sdc"]

[[mode]]
name = "low"
sdc = ["constraints/dms_tap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dms_tap.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
