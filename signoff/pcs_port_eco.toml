include = ["signoff/pcs_port.limits.toml", "signoff/coverage.toml", "signoff/pcs_port_checks.toml", "signoff/pcs_port_common.toml"]
design = "designs/pcs_port_eco.json"
patience = 3

# Functional ECO 1 on release 1.0: the patched RTL resynthesized, and the ECO layout
[files]
synth = "build/eco/pcs_port/synth.v"
odb = "build/eco/pcs_port/final.odb"
gds = "build/eco/pcs_port/final.gds"

# RELEASE 1.0 KEPT
# The fill is removed ahead of the edit, so that the new cells find sites beside their loads,
# and placed again by the finish stage.
[frozen]
start = "build/pcs_port/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["FILLER_*"]
reason = "fill cells are removed ahead of the edit and placed again around the new cells"
