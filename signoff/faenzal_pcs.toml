include = ["signoff/faenzal_pcs.limits.toml", "signoff/coverage.toml", "signoff/faenzal_pcs_checks.toml", "signoff/faenzal_pcs_common.toml"]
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

# FAULTS
# The log B clock gate held open by its record term: the idle run sees clock edges at the log SRAMs.
[[fault]]
name = "eco_log_gate_open"
build = "patch -s rtl/eq_log.sv tests/faults/eco_log_gate_open.patch"
fails = "bench"
