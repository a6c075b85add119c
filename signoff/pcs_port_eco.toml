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
# and placed again by the finish stage; the frozen check does not count fill. The cells that
# the edit removes are named below.
[frozen]
start = "build/pcs_port/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# BEGIN except, written by eco/frozen_except.py from the edit's report
except = [
    "u_lane0/u_rx_aligner/_7276_",
    "u_lane0/u_rx_aligner/_7277_",
    "u_lane0/u_rx_aligner/_7278_",
    "u_lane0/u_rx_aligner/_7280_",
    "u_lane0/u_rx_aligner/_7281_",
    "u_lane0/u_rx_aligner/_7282_",
    "u_lane0/u_rx_aligner/_7283_",
    "u_lane0/u_rx_aligner/_7284_",
    "u_lane0/u_rx_aligner/_7285_",
    "u_lane0/u_rx_aligner/_7928_",
    "u_lane0/u_rx_aligner/_7929_",
    "u_lane0/u_rx_aligner/_7930_",
    "u_lane0/u_rx_aligner/_7931_",
    "u_lane0/u_rx_aligner/_7932_",
    "u_lane0/u_rx_aligner/_7933_",
    "u_lane0/u_rx_aligner/_7934_",
    "u_lane0/u_rx_aligner/_7935_",
    "u_lane0/u_rx_aligner/_7936_",
    "u_lane0/u_rx_aligner/_7937_",
    "u_lane0/u_rx_aligner/_7938_",
    "u_lane0/u_rx_aligner/_7939_",
    "u_lane1/u_rx_aligner/_7313_",
    "u_lane1/u_rx_aligner/_7314_",
    "u_lane1/u_rx_aligner/_7315_",
    "u_lane1/u_rx_aligner/_7316_",
    "u_lane1/u_rx_aligner/_7317_",
    "u_lane1/u_rx_aligner/_7318_",
    "u_lane1/u_rx_aligner/_7319_",
    "u_lane1/u_rx_aligner/_7320_",
    "u_lane1/u_rx_aligner/_7321_",
    "u_lane1/u_rx_aligner/_7322_",
    "u_lane1/u_rx_aligner/_7961_",
    "u_lane1/u_rx_aligner/_7962_",
    "u_lane1/u_rx_aligner/_7963_",
    "u_lane1/u_rx_aligner/_7964_",
    "u_lane1/u_rx_aligner/_7965_",
    "u_lane1/u_rx_aligner/_7967_",
    "u_lane1/u_rx_aligner/_7968_",
    "u_lane1/u_rx_aligner/_7969_",
    "u_lane1/u_rx_aligner/_7970_",
    "u_lane1/u_rx_aligner/_7971_",
    "u_lane1/u_rx_aligner/_7972_",
    "u_lane_deskew/_5152_",
    "u_lane_deskew/_5160_",
    "u_lane_deskew/_5229_",
    "u_lane_deskew/_5230_",
    "u_lane_deskew/_5231_",
    "u_lane_deskew/_5236_",
    "u_lane_deskew/_5258_",
    "u_lane_deskew/_5259_",
    "u_lane_deskew/_5265_",
    "u_lane_deskew/_5267_",
    "u_lane_deskew/_5269_",
    "u_lane_deskew/_5270_",
    "u_lane_deskew/_5283_",
    "u_lane_deskew/_5284_",
    "u_lane_deskew/_5285_",
    "u_lane_deskew/_5289_",
    "u_lane_deskew/_5292_",
    "u_lane_deskew/_5306_",
    "u_lane_deskew/_5315_",
    "u_lane_deskew/_5324_",
    "u_lane_deskew/_5325_",
    "u_lane_deskew/_5343_",
    "u_lane_deskew/_5458_",
    "u_lane_deskew/_5462_",
    "u_lane_deskew/_5463_",
    "u_lane_deskew/_5469_",
    "u_lane_deskew/_5470_",
    "u_lane_deskew/_5471_",
    "u_lane_deskew/_5472_",
    "u_lane_deskew/_5479_",
    "u_lane_deskew/_5480_",
    "u_lane_deskew/_5481_",
    "u_lane_deskew/_5484_",
    "u_lane_deskew/_5487_",
    "u_lane_deskew/_5488_",
    "u_lane_deskew/_5494_",
    "u_lane_deskew/_5499_",
    "u_lane_deskew/_5500_",
    "u_lane_deskew/_5501_",
    "u_lane_deskew/_5502_",
    "u_lane_deskew/_5510_",
    "u_lane_deskew/_5511_",
    "u_lane_deskew/_6609_",
    "u_lane_deskew/_7308_",
    "u_lane_deskew/_7319_",
    "u_lane_deskew/_7320_",
    "u_lane_deskew/_7321_",
    "u_lane_deskew/_7325_",
    "u_lane_deskew/_7326_",
    "u_lane_deskew/_7327_",
    "u_lane_deskew/_7330_",
    "u_lane_deskew/_7331_",
    "u_lane_deskew/_7332_",
    "u_lane_deskew/_7334_",
    "u_lane_deskew/_7335_",
    "u_lane_deskew/_7336_",
    "u_lane_deskew/_7337_",
    "u_lane_deskew/_7338_",
    "u_lane_deskew/_7339_",
    "u_lane_deskew/_7347_",
    "u_lane_deskew/_7348_",
    "u_lane_deskew/_7349_",
    "u_lane_deskew/_7350_",
    "u_lane_deskew/_7355_",
    "u_lane_deskew/_7356_",
    "u_lane_deskew/_7357_",
    "u_lane_deskew/_7358_",
    "u_lane_deskew/_7359_",
    "u_lane_deskew/_7360_",
    "u_lane_deskew/_7368_",
    "u_lane_deskew/_7369_",
    "u_lane_deskew/_7370_",
    "u_lane_deskew/_7371_",
    "u_lane_deskew/_7372_",
    "u_lane_deskew/_7373_",
    "u_lane_deskew/_7375_",
    "u_lane_deskew/_7377_",
    "u_lane_deskew/_7378_",
    "u_lane_deskew/_7379_",
    "u_lane_deskew/_7380_",
    "u_lane_deskew/_7381_",
    "u_lane_deskew/_7382_",
    "u_lane_deskew/_7383_",
    "u_lane_deskew/_7387_",
    "u_lane_deskew/_7388_",
    "u_lane_deskew/_7389_",
    "u_lane_deskew/_8773_",
    "u_lane_deskew/_8794_",
    "u_lane_deskew/_8795_",
    "u_lane_deskew/_8816_",
    "u_lane_deskew/_8939_",
    "u_lane_deskew/_8940_",
    "u_lane_deskew/_8953_",
    "u_lane_deskew/_9045_",
    "u_lane_deskew/_9049_",
    "u_lane_deskew/_9053_",
    "u_lane_deskew/_9054_",
    "u_lane_deskew/_9055_",
    "u_lane_deskew/_9056_",
    "u_lane_deskew/_9057_",
    "u_lane_deskew/_9058_",
    "u_lane_deskew/_9060_",
    "u_lane_deskew/_9061_",
    "u_lane_deskew/_9062_",
    "u_lane_deskew/_9063_",
    "u_lane_deskew/_9064_",
    "u_lane_deskew/_9065_",
]
# END except
reason = "the released next-state logic of the changed registers drives nothing once the patched cones replace it, and the edit removes it"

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

[[fault]]
name = "eco_aligner_drop_in_flight"
build = "patch -s build/eco/src/rtl/rx_aligner.sv tests/faults/eco_aligner_drop_in_flight.patch"
fails = "bench"

[[fault]]
name = "eco_aligner_lock_at_loss"
build = "patch -s build/eco/src/rtl/rx_aligner.sv tests/faults/eco_aligner_lock_at_loss.patch"
fails = "bench"

# The bench reads its tables from the repository root, and a run that cannot open one fails.
[[fault]]
name = "eco_missing_templates"
build = "rm tests/cases/templates.hex"
fails = "bench"
