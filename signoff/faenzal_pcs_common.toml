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
# feeds every M9 strap of its rail under its 16 um pad, at three points along each. The points
# below are generated: flow/finish.tcl writes them from the layout's straps into
# power_sources.toml of the level's build folder, and scripts/power_sources.py copies them here.
[power]
sources.VDD = [
    ["M9", 6.280, 5.300], ["M9", 6.280, 12.500], ["M9", 6.280, 19.700], ["M9", 57.480, 5.300], ["M9", 57.480, 12.500], ["M9", 57.480, 19.700], ["M9", 51.080, 5.300], ["M9", 51.080, 12.500], ["M9", 51.080, 19.700], ["M9", 108.680, 5.300], ["M9", 108.680, 12.500], ["M9", 108.680, 19.700], ["M9", 102.280, 5.300], ["M9", 102.280, 12.500], ["M9", 102.280, 19.700], ["M9", 95.880, 5.300], ["M9", 95.880, 12.500], ["M9", 95.880, 19.700], ["M9", 153.480, 5.300], ["M9", 153.480, 12.500], ["M9", 153.480, 19.700], ["M9", 147.080, 5.300], ["M9", 147.080, 12.500], ["M9", 147.080, 19.700], ["M9", 204.680, 5.300], ["M9", 204.680, 12.500], ["M9", 204.680, 19.700], ["M9", 198.280, 5.300], ["M9", 198.280, 12.500], ["M9", 198.280, 19.700], ["M9", 255.880, 5.300], ["M9", 255.880, 12.500], ["M9", 255.880, 19.700], ["M9", 249.480, 5.300], ["M9", 249.480, 12.500], ["M9", 249.480, 19.700], ["M9", 307.080, 5.300], ["M9", 307.080, 12.500], ["M9", 307.080, 19.700], ["M9", 300.680, 5.300], ["M9", 300.680, 12.500], ["M9", 300.680, 19.700], ["M9", 358.280, 5.300], ["M9", 358.280, 12.500], ["M9", 358.280, 19.700], ["M9", 351.880, 5.300], ["M9", 351.880, 12.500], ["M9", 351.880, 19.700], ["M9", 345.480, 5.300], ["M9", 345.480, 12.500], ["M9", 345.480, 19.700], ["M9", 409.480, 5.300], ["M9", 409.480, 12.500], ["M9", 409.480, 19.700], ["M9", 403.080, 5.300], ["M9", 403.080, 12.500], ["M9", 403.080, 19.700], ["M9", 396.680, 5.300], ["M9", 396.680, 12.500], ["M9", 396.680, 19.700], ["M9", 454.280, 5.300], ["M9", 454.280, 12.500], ["M9", 454.280, 19.700], ["M9", 447.880, 5.300], ["M9", 447.880, 12.500], ["M9", 447.880, 19.700], ["M9", 505.480, 5.300], ["M9", 505.480, 12.500], ["M9", 505.480, 19.700], ["M9", 499.080, 5.300], ["M9", 499.080, 12.500], ["M9", 499.080, 19.700], ["M9", 556.680, 5.300], ["M9", 556.680, 12.500], ["M9", 556.680, 19.700], ["M9", 550.280, 5.300], ["M9", 550.280, 12.500], ["M9", 550.280, 19.700], ["M9", 607.880, 5.300], ["M9", 607.880, 12.500], ["M9", 607.880, 19.700], ["M9", 601.480, 5.300], ["M9", 601.480, 12.500], ["M9", 601.480, 19.700], ["M9", 6.280, 55.300], ["M9", 6.280, 62.500], ["M9", 6.280, 69.700], ["M9", 57.480, 55.300], ["M9", 57.480, 62.500], ["M9", 57.480, 69.700], ["M9", 51.080, 55.300], ["M9", 51.080, 62.500], ["M9", 51.080, 69.700], ["M9", 108.680, 55.300], ["M9", 108.680, 62.500], ["M9", 108.680, 69.700], ["M9", 102.280, 55.300], ["M9", 102.280, 62.500], ["M9", 102.280, 69.700], ["M9", 95.880, 55.300], ["M9", 95.880, 62.500], ["M9", 95.880, 69.700], ["M9", 153.480, 55.300], ["M9", 153.480, 62.500], ["M9", 153.480, 69.700], ["M9", 147.080, 55.300], ["M9", 147.080, 62.500], ["M9", 147.080, 69.700], ["M9", 204.680, 55.300], ["M9", 204.680, 62.500], ["M9", 204.680, 69.700], ["M9", 198.280, 55.300], ["M9", 198.280, 62.500], ["M9", 198.280, 69.700], ["M9", 255.880, 55.300], ["M9", 255.880, 62.500], ["M9", 255.880, 69.700], ["M9", 249.480, 55.300], ["M9", 249.480, 62.500], ["M9", 249.480, 69.700], ["M9", 307.080, 55.300], ["M9", 307.080, 62.500], ["M9", 307.080, 69.700], ["M9", 300.680, 55.300], ["M9", 300.680, 62.500], ["M9", 300.680, 69.700], ["M9", 358.280, 55.300], ["M9", 358.280, 62.500], ["M9", 358.280, 69.700], ["M9", 351.880, 55.300], ["M9", 351.880, 62.500], ["M9", 351.880, 69.700], ["M9", 345.480, 55.300], ["M9", 345.480, 62.500], ["M9", 345.480, 69.700], ["M9", 409.480, 55.300], ["M9", 409.480, 62.500], ["M9", 409.480, 69.700], ["M9", 403.080, 55.300], ["M9", 403.080, 62.500], ["M9", 403.080, 69.700], ["M9", 396.680, 55.300], ["M9", 396.680, 62.500], ["M9", 396.680, 69.700], ["M9", 454.280, 55.300], ["M9", 454.280, 62.500], ["M9", 454.280, 69.700], ["M9", 447.880, 55.300], ["M9", 447.880, 62.500], ["M9", 447.880, 69.700], ["M9", 505.480, 55.300], ["M9", 505.480, 62.500], ["M9", 505.480, 69.700], ["M9", 499.080, 55.300], ["M9", 499.080, 62.500], ["M9", 499.080, 69.700], ["M9", 556.680, 55.300], ["M9", 556.680, 62.500], ["M9", 556.680, 69.700], ["M9", 550.280, 55.300], ["M9", 550.280, 62.500], ["M9", 550.280, 69.700], ["M9", 607.880, 55.300], ["M9", 607.880, 62.500], ["M9", 607.880, 69.700], ["M9", 601.480, 55.300], ["M9", 601.480, 62.500], ["M9", 601.480, 69.700], ["M9", 6.280, 105.300], ["M9", 6.280, 112.500], ["M9", 6.280, 119.700], ["M9", 57.480, 105.300], ["M9", 57.480, 112.500], ["M9", 57.480, 119.700], ["M9", 51.080, 105.300], ["M9", 51.080, 112.500], ["M9", 51.080, 119.700], ["M9", 108.680, 105.300], ["M9", 108.680, 112.500], ["M9", 108.680, 119.700], ["M9", 102.280, 105.300], ["M9", 102.280, 112.500], ["M9", 102.280, 119.700], ["M9", 95.880, 105.300], ["M9", 95.880, 112.500], ["M9", 95.880, 119.700], ["M9", 153.480, 105.300], ["M9", 153.480, 112.500], ["M9", 153.480, 119.700], ["M9", 147.080, 105.300], ["M9", 147.080, 112.500], ["M9", 147.080, 119.700], ["M9", 204.680, 105.300], ["M9", 204.680, 112.500], ["M9", 204.680, 119.700], ["M9", 198.280, 105.300], ["M9", 198.280, 112.500], ["M9", 198.280, 119.700], ["M9", 255.880, 105.300], ["M9", 255.880, 112.500], ["M9", 255.880, 119.700], ["M9", 249.480, 105.300], ["M9", 249.480, 112.500], ["M9", 249.480, 119.700], ["M9", 307.080, 105.300], ["M9", 307.080, 112.500], ["M9", 307.080, 119.700], ["M9", 300.680, 105.300], ["M9", 300.680, 112.500], ["M9", 300.680, 119.700], ["M9", 358.280, 105.300], ["M9", 358.280, 112.500], ["M9", 358.280, 119.700], ["M9", 351.880, 105.300], ["M9", 351.880, 112.500], ["M9", 351.880, 119.700], ["M9", 345.480, 105.300], ["M9", 345.480, 112.500], ["M9", 345.480, 119.700], ["M9", 409.480, 105.300], ["M9", 409.480, 112.500], ["M9", 409.480, 119.700], ["M9", 403.080, 105.300], ["M9", 403.080, 112.500], ["M9", 403.080, 119.700], ["M9", 396.680, 105.300], ["M9", 396.680, 112.500], ["M9", 396.680, 119.700], ["M9", 454.280, 105.300], ["M9", 454.280, 112.500], ["M9", 454.280, 119.700], ["M9", 447.880, 105.300], ["M9", 447.880, 112.500], ["M9", 447.880, 119.700], ["M9", 505.480, 105.300], ["M9", 505.480, 112.500], ["M9", 505.480, 119.700], ["M9", 499.080, 105.300], ["M9", 499.080, 112.500], ["M9", 499.080, 119.700], ["M9", 556.680, 105.300], ["M9", 556.680, 112.500], ["M9", 556.680, 119.700], ["M9", 550.280, 105.300], ["M9", 550.280, 112.500], ["M9", 550.280, 119.700], ["M9", 607.880, 105.300], ["M9", 607.880, 112.500], ["M9", 607.880, 119.700], ["M9", 601.480, 105.300], ["M9", 601.480, 112.500], ["M9", 601.480, 119.700],
]
sources.VSS = [
    ["M9", 28.680, 30.300], ["M9", 28.680, 37.500], ["M9", 28.680, 44.700], ["M9", 22.280, 30.300], ["M9", 22.280, 37.500], ["M9", 22.280, 44.700], ["M9", 79.880, 30.300], ["M9", 79.880, 37.500], ["M9", 79.880, 44.700], ["M9", 73.480, 30.300], ["M9", 73.480, 37.500], ["M9", 73.480, 44.700], ["M9", 131.080, 30.300], ["M9", 131.080, 37.500], ["M9", 131.080, 44.700], ["M9", 124.680, 30.300], ["M9", 124.680, 37.500], ["M9", 124.680, 44.700], ["M9", 182.280, 30.300], ["M9", 182.280, 37.500], ["M9", 182.280, 44.700], ["M9", 175.880, 30.300], ["M9", 175.880, 37.500], ["M9", 175.880, 44.700], ["M9", 233.480, 30.300], ["M9", 233.480, 37.500], ["M9", 233.480, 44.700], ["M9", 227.080, 30.300], ["M9", 227.080, 37.500], ["M9", 227.080, 44.700], ["M9", 220.680, 30.300], ["M9", 220.680, 37.500], ["M9", 220.680, 44.700], ["M9", 284.680, 30.300], ["M9", 284.680, 37.500], ["M9", 284.680, 44.700], ["M9", 278.280, 30.300], ["M9", 278.280, 37.500], ["M9", 278.280, 44.700], ["M9", 271.880, 30.300], ["M9", 271.880, 37.500], ["M9", 271.880, 44.700], ["M9", 329.480, 30.300], ["M9", 329.480, 37.500], ["M9", 329.480, 44.700], ["M9", 323.080, 30.300], ["M9", 323.080, 37.500], ["M9", 323.080, 44.700], ["M9", 380.680, 30.300], ["M9", 380.680, 37.500], ["M9", 380.680, 44.700], ["M9", 374.280, 30.300], ["M9", 374.280, 37.500], ["M9", 374.280, 44.700], ["M9", 431.880, 30.300], ["M9", 431.880, 37.500], ["M9", 431.880, 44.700], ["M9", 425.480, 30.300], ["M9", 425.480, 37.500], ["M9", 425.480, 44.700], ["M9", 483.080, 30.300], ["M9", 483.080, 37.500], ["M9", 483.080, 44.700], ["M9", 476.680, 30.300], ["M9", 476.680, 37.500], ["M9", 476.680, 44.700], ["M9", 534.280, 30.300], ["M9", 534.280, 37.500], ["M9", 534.280, 44.700], ["M9", 527.880, 30.300], ["M9", 527.880, 37.500], ["M9", 527.880, 44.700], ["M9", 521.480, 30.300], ["M9", 521.480, 37.500], ["M9", 521.480, 44.700], ["M9", 579.080, 30.300], ["M9", 579.080, 37.500], ["M9", 579.080, 44.700], ["M9", 572.680, 30.300], ["M9", 572.680, 37.500], ["M9", 572.680, 44.700], ["M9", 623.880, 30.300], ["M9", 623.880, 37.500], ["M9", 623.880, 44.700], ["M9", 28.680, 80.300], ["M9", 28.680, 87.500], ["M9", 28.680, 94.700], ["M9", 22.280, 80.300], ["M9", 22.280, 87.500], ["M9", 22.280, 94.700], ["M9", 79.880, 80.300], ["M9", 79.880, 87.500], ["M9", 79.880, 94.700], ["M9", 73.480, 80.300], ["M9", 73.480, 87.500], ["M9", 73.480, 94.700], ["M9", 131.080, 80.300], ["M9", 131.080, 87.500], ["M9", 131.080, 94.700], ["M9", 124.680, 80.300], ["M9", 124.680, 87.500], ["M9", 124.680, 94.700], ["M9", 182.280, 80.300], ["M9", 182.280, 87.500], ["M9", 182.280, 94.700], ["M9", 175.880, 80.300], ["M9", 175.880, 87.500], ["M9", 175.880, 94.700], ["M9", 233.480, 80.300], ["M9", 233.480, 87.500], ["M9", 233.480, 94.700], ["M9", 227.080, 80.300], ["M9", 227.080, 87.500], ["M9", 227.080, 94.700], ["M9", 220.680, 80.300], ["M9", 220.680, 87.500], ["M9", 220.680, 94.700], ["M9", 284.680, 80.300], ["M9", 284.680, 87.500], ["M9", 284.680, 94.700], ["M9", 278.280, 80.300], ["M9", 278.280, 87.500], ["M9", 278.280, 94.700], ["M9", 271.880, 80.300], ["M9", 271.880, 87.500], ["M9", 271.880, 94.700], ["M9", 329.480, 80.300], ["M9", 329.480, 87.500], ["M9", 329.480, 94.700], ["M9", 323.080, 80.300], ["M9", 323.080, 87.500], ["M9", 323.080, 94.700], ["M9", 380.680, 80.300], ["M9", 380.680, 87.500], ["M9", 380.680, 94.700], ["M9", 374.280, 80.300], ["M9", 374.280, 87.500], ["M9", 374.280, 94.700], ["M9", 431.880, 80.300], ["M9", 431.880, 87.500], ["M9", 431.880, 94.700], ["M9", 425.480, 80.300], ["M9", 425.480, 87.500], ["M9", 425.480, 94.700], ["M9", 483.080, 80.300], ["M9", 483.080, 87.500], ["M9", 483.080, 94.700], ["M9", 476.680, 80.300], ["M9", 476.680, 87.500], ["M9", 476.680, 94.700], ["M9", 534.280, 80.300], ["M9", 534.280, 87.500], ["M9", 534.280, 94.700], ["M9", 527.880, 80.300], ["M9", 527.880, 87.500], ["M9", 527.880, 94.700], ["M9", 521.480, 80.300], ["M9", 521.480, 87.500], ["M9", 521.480, 94.700], ["M9", 579.080, 80.300], ["M9", 579.080, 87.500], ["M9", 579.080, 94.700], ["M9", 572.680, 80.300], ["M9", 572.680, 87.500], ["M9", 572.680, 94.700], ["M9", 623.880, 80.300], ["M9", 623.880, 87.500], ["M9", 623.880, 94.700],
]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL declares the ports with outputs tied low"
