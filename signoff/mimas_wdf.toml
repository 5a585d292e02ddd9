include = ["signoff/mimas_wdf.limits.toml", "signoff/mimas_wdf.coverage.toml", "signoff/mimas_wdf.power.toml"]
design = "design.json"
# A flat block of about 110,000 cells: every tool's time-out is multiplied by four
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# The functional mode comes first: it is the main mode
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "tap"
sdc = ["flow/constraints/tap.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/capture.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# In scan modes every functional port is on the tester's clock
[[timing.port]]
name = "rsp_*"
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "cmd_*"
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "desc_*"
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "drain_*"
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "cpl_*"
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "ring_in_*"
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "ring_out_*"
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock's tree to another's"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; the RTL ties scan_out low"

# In scan modes the functional clock inputs are deselected by the clock multiplexers, and the tester holds them
[[timing.port]]
name = "clk"
modes = ["shift", "capture"]
input_pct = [0, 40]

[[timing.port]]
name = "ring_clk"
modes = ["shift", "capture"]
input_pct = [0, 40]

# The bump sources are committed for sign-off and rebuilt with the power grid
[[rebuilt]]
committed = "signoff/mimas_wdf.power.toml"
built = "build/flow/power_sources.toml"
