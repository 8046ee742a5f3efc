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
# the testbench's own model, which records the accesses on its pins for the reset check
model = ["tb/models/fakeram_256x64.v"]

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

# crossings of the top
[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
reason = "rate_sel is asynchronous and enters clk_hi through the glitch-free mux's two-stage synchronizer, and only the grant that the clk_hi side derives from it crosses into clk_lo"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.stage1", "u_reset_sync_hi.stage1", "u_reset_sync_lo.stage1"]
reason = "rst_n is asynchronous and enters clk_core, clk_hi and clk_lo through a reset synchronizer each"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_tap*_n"]
to = ["u_tap*.link_rst_n"]
reason = "a partition's link reset is the AND of rst_n and its rst_tapK_n, and the partition synchronizes it into clk_tap and clk_core itself, which its own sign-off judges"

[[crossing]]
scheme = "other"
from = ["scan_in", "u_tap*.scan_out", "u_reset_sync_hi.stage2"]
modes = ["high", "low"]
reason = "scan ports serve only shift mode; in high and low scan_en is held low, so no flop takes scan_in, and scan_out is not sampled outside (the top chain of the clock root's own flops is stitched by location, ends on the clk_hi reset synchronizer in run top-p11 and drives scan_out[32], which low mode times against clk_lo)"

# ports that the register map leaves without function
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY (the specification's register interface)"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so the two low address bits select nothing"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no register holds bits 15:13 or 31:28; gain and offset words take 12-bit fields at bits 11:0 and 27:16, and bit 12 is the top bit of the frame-height register"

# the specification counts each sram as 4 mW in the static drop
[power]
macro_mw.fakeram_256x64 = 4.0
