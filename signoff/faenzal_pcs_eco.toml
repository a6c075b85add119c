include = ["signoff/faenzal_pcs.limits.toml", "signoff/coverage.toml", "signoff/faenzal_pcs_checks.toml", "signoff/faenzal_pcs_common.toml"]
design = "designs/faenzal_pcs_eco.json"
patience = 3

# Functional ECO 1 on release 1.0. The top's RTL is unchanged, so its released synthesis
# netlist is the resynthesized RTL.
[files]
synth = "build/eco/faenzal_pcs/synth.v"
odb = "build/eco/faenzal_pcs/final.odb"
gds = "build/eco/faenzal_pcs/final.gds"

# PARTITION
[[macro]]
name = "pcs_port"
lef = "build/eco/pcs_port/pcs_port.lef"
gds = "build/eco/pcs_port/final.gds"
lib = { slow = "build/eco/pcs_port/pcs_port_slow.lib", typical = "build/eco/pcs_port/pcs_port_typical.lib", fast = "build/eco/pcs_port/pcs_port_fast.lib" }
report = "build/eco/signoff_runs/pcs_port_eco/report.json"

# RELEASE 1.0 KEPT
# The only netlist change is a clock buffer at log A's SRAM clock pin, so the logic is kept
# too. The fill is removed ahead of the edit and placed again by the finish stage.
[frozen]
start = "build/faenzal_pcs/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
except = ["FILLER_*"]
reason = "fill cells are removed ahead of the edit and placed again around the new cells"
