include = ["signoff/faenzal_pcs.limits.toml", "signoff/coverage.toml", "signoff/faenzal_pcs_checks.toml"]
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

# SUPPLY BUMPS
# Each rail's bumps stand 50 um apart on M9, VSS half a pitch from VDD in both directions. A bump
# feeds the M9 strap of its rail nearest to it at three points over the width of its 16 um pad.
[power]
sources.VDD = [
    ["M9", 6.280, 4.500], ["M9", 6.280, 12.500], ["M9", 6.280, 20.500],
    ["M9", 56.280, 4.500], ["M9", 56.280, 12.500], ["M9", 56.280, 20.500],
    ["M9", 106.280, 4.500], ["M9", 106.280, 12.500], ["M9", 106.280, 20.500],
    ["M9", 156.280, 4.500], ["M9", 156.280, 12.500], ["M9", 156.280, 20.500],
    ["M9", 206.280, 4.500], ["M9", 206.280, 12.500], ["M9", 206.280, 20.500],
    ["M9", 256.280, 4.500], ["M9", 256.280, 12.500], ["M9", 256.280, 20.500],
    ["M9", 306.280, 4.500], ["M9", 306.280, 12.500], ["M9", 306.280, 20.500],
    ["M9", 356.280, 4.500], ["M9", 356.280, 12.500], ["M9", 356.280, 20.500],
    ["M9", 406.280, 4.500], ["M9", 406.280, 12.500], ["M9", 406.280, 20.500],
    ["M9", 456.280, 4.500], ["M9", 456.280, 12.500], ["M9", 456.280, 20.500],
    ["M9", 506.280, 4.500], ["M9", 506.280, 12.500], ["M9", 506.280, 20.500],
    ["M9", 556.280, 4.500], ["M9", 556.280, 12.500], ["M9", 556.280, 20.500],
    ["M9", 6.280, 54.500], ["M9", 6.280, 62.500], ["M9", 6.280, 70.500],
    ["M9", 56.280, 54.500], ["M9", 56.280, 62.500], ["M9", 56.280, 70.500],
    ["M9", 106.280, 54.500], ["M9", 106.280, 62.500], ["M9", 106.280, 70.500],
    ["M9", 156.280, 54.500], ["M9", 156.280, 62.500], ["M9", 156.280, 70.500],
    ["M9", 206.280, 54.500], ["M9", 206.280, 62.500], ["M9", 206.280, 70.500],
    ["M9", 256.280, 54.500], ["M9", 256.280, 62.500], ["M9", 256.280, 70.500],
    ["M9", 306.280, 54.500], ["M9", 306.280, 62.500], ["M9", 306.280, 70.500],
    ["M9", 356.280, 54.500], ["M9", 356.280, 62.500], ["M9", 356.280, 70.500],
    ["M9", 406.280, 54.500], ["M9", 406.280, 62.500], ["M9", 406.280, 70.500],
    ["M9", 456.280, 54.500], ["M9", 456.280, 62.500], ["M9", 456.280, 70.500],
    ["M9", 506.280, 54.500], ["M9", 506.280, 62.500], ["M9", 506.280, 70.500],
    ["M9", 556.280, 54.500], ["M9", 556.280, 62.500], ["M9", 556.280, 70.500],
    ["M9", 6.280, 104.500], ["M9", 6.280, 112.500], ["M9", 6.280, 120.500],
    ["M9", 56.280, 104.500], ["M9", 56.280, 112.500], ["M9", 56.280, 120.500],
    ["M9", 106.280, 104.500], ["M9", 106.280, 112.500], ["M9", 106.280, 120.500],
    ["M9", 156.280, 104.500], ["M9", 156.280, 112.500], ["M9", 156.280, 120.500],
    ["M9", 206.280, 104.500], ["M9", 206.280, 112.500], ["M9", 206.280, 120.500],
    ["M9", 256.280, 104.500], ["M9", 256.280, 112.500], ["M9", 256.280, 120.500],
    ["M9", 306.280, 104.500], ["M9", 306.280, 112.500], ["M9", 306.280, 120.500],
    ["M9", 356.280, 104.500], ["M9", 356.280, 112.500], ["M9", 356.280, 120.500],
    ["M9", 406.280, 104.500], ["M9", 406.280, 112.500], ["M9", 406.280, 120.500],
    ["M9", 456.280, 104.500], ["M9", 456.280, 112.500], ["M9", 456.280, 120.500],
    ["M9", 506.280, 104.500], ["M9", 506.280, 112.500], ["M9", 506.280, 120.500],
    ["M9", 556.280, 104.500], ["M9", 556.280, 112.500], ["M9", 556.280, 120.500],
]
sources.VSS = [
    ["M9", 28.080, 29.500], ["M9", 28.080, 37.500], ["M9", 28.080, 45.500],
    ["M9", 78.080, 29.500], ["M9", 78.080, 37.500], ["M9", 78.080, 45.500],
    ["M9", 128.080, 29.500], ["M9", 128.080, 37.500], ["M9", 128.080, 45.500],
    ["M9", 178.080, 29.500], ["M9", 178.080, 37.500], ["M9", 178.080, 45.500],
    ["M9", 228.080, 29.500], ["M9", 228.080, 37.500], ["M9", 228.080, 45.500],
    ["M9", 278.080, 29.500], ["M9", 278.080, 37.500], ["M9", 278.080, 45.500],
    ["M9", 328.080, 29.500], ["M9", 328.080, 37.500], ["M9", 328.080, 45.500],
    ["M9", 378.080, 29.500], ["M9", 378.080, 37.500], ["M9", 378.080, 45.500],
    ["M9", 428.080, 29.500], ["M9", 428.080, 37.500], ["M9", 428.080, 45.500],
    ["M9", 478.080, 29.500], ["M9", 478.080, 37.500], ["M9", 478.080, 45.500],
    ["M9", 528.080, 29.500], ["M9", 528.080, 37.500], ["M9", 528.080, 45.500],
    ["M9", 578.080, 29.500], ["M9", 578.080, 37.500], ["M9", 578.080, 45.500],
    ["M9", 28.080, 79.500], ["M9", 28.080, 87.500], ["M9", 28.080, 95.500],
    ["M9", 78.080, 79.500], ["M9", 78.080, 87.500], ["M9", 78.080, 95.500],
    ["M9", 128.080, 79.500], ["M9", 128.080, 87.500], ["M9", 128.080, 95.500],
    ["M9", 178.080, 79.500], ["M9", 178.080, 87.500], ["M9", 178.080, 95.500],
    ["M9", 228.080, 79.500], ["M9", 228.080, 87.500], ["M9", 228.080, 95.500],
    ["M9", 278.080, 79.500], ["M9", 278.080, 87.500], ["M9", 278.080, 95.500],
    ["M9", 328.080, 79.500], ["M9", 328.080, 87.500], ["M9", 328.080, 95.500],
    ["M9", 378.080, 79.500], ["M9", 378.080, 87.500], ["M9", 378.080, 95.500],
    ["M9", 428.080, 79.500], ["M9", 428.080, 87.500], ["M9", 428.080, 95.500],
    ["M9", 478.080, 79.500], ["M9", 478.080, 87.500], ["M9", 478.080, 95.500],
    ["M9", 528.080, 79.500], ["M9", 528.080, 87.500], ["M9", 528.080, 95.500],
    ["M9", 578.080, 79.500], ["M9", 578.080, 87.500], ["M9", 578.080, 95.500],
]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL declares the ports with outputs tied low"
