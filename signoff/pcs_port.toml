include = ["signoff/pcs_port.limits.toml", "signoff/coverage.toml", "signoff/pcs_port_checks.toml", "signoff/pcs_port_common.toml"]
design = "designs/pcs_port.json"
patience = 3

[files]
synth = "build/pcs_port/synth.v"
odb = "build/pcs_port/final.odb"
gds = "build/pcs_port/final.gds"
