include = ["signoff/pcs_port.limits.toml", "signoff/coverage.toml", "signoff/pcs_port_checks.toml", "signoff/pcs_port_common.toml"]
design = "designs/pcs_port_eco.json"
patience = 3

# Functional ECO 1 on release 1.0: the patched RTL resynthesized, and the ECO layout
[files]
synth = "build/eco/pcs_port/synth.v"
odb = "build/eco/pcs_port/final.odb"
gds = "build/eco/pcs_port/final.gds"

# MEMORIES
# The models as the ECO's bench patch leaves them
[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco/src/macros/fakeregfile_32x46.v"]

# the top's log SRAM, for the testbench around the partition
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/macros/fakeram_256x64.v"]

# RELEASE 1.0 KEPT
# The fill is removed ahead of the edit, so that the new cells find sites beside their loads,
# and placed again by the finish stage.
[frozen]
start = "build/pcs_port/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# BEGIN except, written by eco/frozen_except.py from the edit's report
except = ["FILLER_*"]
# END except
reason = "fill cells are removed ahead of the edit and placed again around the new cells; the other cells named are the released next-state logic of the changed registers, which drives nothing once the patched cones replace it, and is removed by the edit"

# RELEASE 1.0 BEHAVIOUR PLANTED AGAIN
# Each fix of the ECO is undone in a copy of the patched sources, and the patched bench must fail.
[[fault]]
name = "eco_tail_pair_idle_only"
build = "patch -s build/eco/src/rtl/rx_aligner.sv tests/faults/eco_tail_pair_idle_only.patch"
fails = "bench"

[[fault]]
name = "eco_hold_undelivered_symbol"
build = "patch -s build/eco/src/rtl/lane_deskew.sv tests/faults/eco_hold_undelivered_symbol.patch"
fails = "bench"

# The bench reads its tables from the repository root, and a run that cannot open one fails.
[[fault]]
name = "eco_missing_templates"
build = "rm tests/cases/templates.hex"
fails = "bench"
