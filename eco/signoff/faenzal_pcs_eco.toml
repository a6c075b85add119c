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

# MEMORIES
# The models as the ECO's bench patch leaves them
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco/src/macros/fakeregfile_32x46.v"]

# RELEASE 1.0 KEPT
# The netlist changes are a clock buffer at log A's SRAM clock pin and the repair's hold
# buffers, so the logic is kept too. The fill is removed ahead of the edit and placed again by the finish stage; the frozen
# check does not count fill.
[frozen]
start = "build/faenzal_pcs/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic"]
# BEGIN except, written by eco/frozen_except.py from the edit's report
except = [
]
# END except
reason = "the top edit removes no cell; the list is written from its report"

# LOG CLOCK GATES
# The logs' clock-gate requests held open on every cycle, in a copy of the patched sources: the
# idle run's check of the log SRAMs' clock edges must fail.
[[fault]]
name = "eco_log_gate_open"
build = "patch -s build/eco/src/rtl/eq_log.sv tests/faults/eco_log_gate_open.patch"
fails = "bench"
