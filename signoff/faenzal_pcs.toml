include = ["signoff/faenzal_pcs.limits.toml", "signoff/coverage.toml"]
design = "designs/faenzal_pcs.json"
patience = 3

[files]
synth = "build/faenzal_pcs/synth.v"
odb = "build/faenzal_pcs/final.odb"
gds = "build/faenzal_pcs/final.gds"

# PARTITION
[[macro]]
name = "pcs_port"
lef = "build/pcs_port/pcs_port.lef"
gds = "build/pcs_port/final.gds"
lib = { slow = "build/pcs_port/pcs_port_slow.lib", typical = "build/pcs_port/pcs_port_typical.lib", fast = "build/pcs_port/pcs_port_fast.lib" }

# MEMORIES
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

# MODES
[[mode]]
name = "func"
sdc = ["sdc/faenzal_pcs_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/faenzal_pcs_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["sdc/faenzal_pcs_scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/faenzal_pcs_mbist.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL declares the ports with outputs tied low"
