include = ["signoff/mimas_wdf.limits.toml", "signoff/mimas_wdf.power.toml",
    "signoff/mimas_wdf.crossings.toml"]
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
model = ["tb/fakeram_models.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_models.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram_models.sv"]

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
what = "constant_output"
names = [
    "cpl_parity[3]", "cpl_data[15]", "cpl_data[19]", "cpl_data[20]", "cpl_data[21]", "cpl_data[22]",
    "cpl_data[23]", "cpl_data[24]", "cpl_data[25]", "cpl_data[26]", "cpl_data[27]", "cpl_data[28]",
    "cpl_data[29]", "cpl_data[30]", "cpl_data[31]"]
reason = "Reserved completion bits (15 and 31 to 20) and their parity bit 3 are driven low, and status bit 19 is always 0 since the highest status is 5"

[[allow]]
what = "constant_output"
names = [
    "desc_data[0]", "desc_data[1]", "desc_data[2]", "desc_data[3]", "desc_data[4]", "desc_data[96]",
    "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[124]", "desc_data[125]",
    "desc_data[126]", "desc_data[127]"]
reason = "Commands whose address or length is not a multiple of 32 bytes are rejected, so a descriptor's address bits 4 to 0 and length bits 100 to 96 are always 0; bits 127 to 124 are reserved and driven low"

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
