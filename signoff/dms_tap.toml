include = "signoff/dms_tap.limits.toml"
design = "designs/dms_tap.json"
patience = 2

[files]
synth = "build/dms_tap/synth.v"
odb = "build/dms_tap/final.odb"
gds = "build/dms_tap/final.gds"

# the bench is the top's, whose line buffers are this macro
[[macro]]
name = "fakeram_256x64"
# the testbench's own model, which records the accesses on its pins for the reset check
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "high"
sdc = ["constraints/dms_tap.sdc"]

[[mode]]
name = "low"
sdc = ["constraints/dms_tap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dms_tap.sdc"]

# partition port budgets, the project's own split of each cycle between the
# partition and the top: link inputs as at the top (45% of the tap period,
# 150 ps minimum); clk_core inputs come from top flops and outputs feed top flops
# or SRAM pins
[[timing.port]]
name = ["link_data*", "link_valid", "link_sof", "link_sol", "link_eof"]
input_pct = [4.6875, 45]

[[timing.port]]
name = "*"
input_pct = [0, 35]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
reason = "the link reset is asynchronous and enters clk_tap and clk_core through a reset synchronizer each"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "FIFO pointers in Gray code, so one bit changes for each word written or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.overflow_toggle"]
reason = "an overflow toggles a level, which clk_core turns into one event pulse"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*"]
reason = "a FIFO word is read only after the synchronized write pointer has passed its entry"
