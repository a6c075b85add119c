include = ["signoff/pcs_port.limits.toml", "signoff/coverage.toml"]
design = "designs/pcs_port.json"
patience = 3

[files]
synth = "build/pcs_port/synth.v"
odb = "build/pcs_port/final.odb"
gds = "build/pcs_port/final.gds"

# MEMORIES
[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

# the top's log SRAM, for the testbench around the partition
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["sdc/pcs_port_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/pcs_port_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["sdc/pcs_port_scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/pcs_port_mbist.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL declares the ports with outputs tied low"

# PORT BUDGETS
# The partition's own budgets at its pins, matching the top's for each interface.
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "phy_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
