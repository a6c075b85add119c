include = ["signoff/pcs_port.limits.toml", "signoff/coverage.toml", "signoff/pcs_port_checks.toml", "signoff/pcs_port_common.toml"]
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
