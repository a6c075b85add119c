# Faenzal-PCS

Faenzal-PCS is the physical coding sublayer of the four Type-C ports of a
notebook processor: PCIe Gen1 to Gen4 on two lanes per port, with each lane
handed to a USB3 or DisplayPort controller on request. It is built in ASAP7 at
1.0 GHz as two levels. The port partition `pcs_port` (two lanes, one 256x32
template SRAM, two 32x46 two-clock elastic-buffer SRAMs) is hardened once and
placed four times under the top `faenzal_pcs`, which holds the shared
equalization engine, two 256x64 equalization logs, the APB register bank,
clock-gate control and memory BIST.

![faenzal_pcs after routing](runs/pictures/faenzal_pcs_routed.png)

`faenzal_pcs` after routing (run r05 of `runs/`): the four `pcs_port`
partitions in a row along the south edge, the strip above them with the
equalization logs, the engine and the control units, and the M7 to M9 grid.

![pcs_port after routing](runs/pictures/pcs_port_routed.png)

`pcs_port` after routing (run r03): template SRAM at the middle of the south
edge, lane 0 and lane 1 elastic buffers at the west and east edges, M5 and M6
power straps.

## RTL freeze

The RTL is frozen at commit `7448df4`. Every later RTL change needs its reason
from a report, a review finding or a failing test, named in its commit.

## Targets and results

Each figure names the commit and the run that made it (records in `runs/`).
Nothing here is signed off yet: no level has a SIGNOFF PASS.

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, partition | 1.0 GHz | routed setup +6.5 ps, hold +7.1 ps (SS), +4.4 ps (FF), flow's extraction | 51ecf3e, r03 |
| core clock, top | 1.0 GHz | routed setup +0.9 ps (SS), hold -9.4 ps (SS) and -22.6 ps (FF) on MAC inputs of `u_port0`, flow's extraction | 51ecf3e, r05 |
| partition cells | about 22,000 (ceiling 44,000) | 30,126 at synthesis, 33,881 routed (`DESKEW_DEPTH` 8) | 51ecf3e, r03 |
| top cells | about 12,000 (ceiling 24,000) | 16,624 routed, without the partitions | 51ecf3e, r05 |
| partition utilization, outline | 52% at the floorplan, 2:1 | 56.6% routed, 135.1 x 67.8 um core | 51ecf3e, r03 |
| routing | no overflow, no DRC, no antenna | 0, 0, 0 at both levels (flow's checks) | 51ecf3e, r03, r05 |
| Gen4 line bits per cycle (bench) | at least 16 | 16 | a01d2ed, bench |
| equalization loop, uncontended (bench) | at most 11 cycles | 10 | a01d2ed, bench |
| testbench runs passing | 12 of 12 | 12 of 12 | a01d2ed, bench |
| line and branch coverage | 90% each | 98.5% lines, 98.2% branches at the top (pass at both levels) | a01d2ed, coverage |
| mutants | 26 of 30 and 14 of 20 caught | partition 25 of 30 and control pass; top 20 of 30 and 12 of 20 | a01d2ed, mutants |
| SLVT share | at most 25% | 0% in the partition, 3 cells at the top | 51ecf3e, r03, r05 |
| idle and partial power | at most 15% and 35% of full load | 6.2% and 29.6% (4.21, 20.09 and 67.81 mW at TT, four partitions on their final netlist, top cells not included) | 51ecf3e, r03, own check |
| static IR drop | 3% per rail at 1.25 x full load | top grid from bumps: 1.14% VDD, 1.79% VSS (flow's vectorless estimate); partition 2.0% against its 0.6% share (sign-off) | 51ecf3e, r05, r03 |
| sign-off, both levels | SIGNOFF PASS | partition FAIL with 22 checks passed (slack, drc, lvs, gatesim among them); top FAIL with 19 passed (lvs, gatesim, power among them; drc not run); misses in `signoff/pending` | 51ecf3e, r03, r05 |

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the
reference model checks, the sign-off command's function checks (lock, design,
bench, coverage, mutants) at both levels, the partition flow through
placement with the floorplan and scan-path checks, `signoff run --early` on
both levels, and the own checks on bad inputs.

`make signoff` builds both levels to GDS from a clean checkout (the partition
and its views first, then the top on them), runs `signoff run` on each level
and then every own check on the final results: floorplan and scan targets,
scan-path structure, flat timing over the hierarchy in every mode and corner,
layout (outline, utilization, channels, M6 reservation, layers), SLVT share,
clock-path slew, scan shift through every chain, the four-state reset check,
and the idle, partial and full-load power ratios at TT. `make
signoff-selftest` shows each of those own checks failing on a bad input.

Other targets: `make sim` (the twelve testbench runs in Verilator), `make
model` (the Murphi models, needs the Debian package rumur; outside CI),
`make LEVEL-STAGE` for one flow stage (`synth`, `scan`, `floorplan`, `pdn`,
`place`, `cts`, `route`, `eco`, `finish`, and `pcs_port-abstract`), `make
vectors` (regenerates `tests/cases` from `model/`).

Tools the project needs, used where they are installed: Yosys (with
read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts, and `signoff`, the
sign-off command. Only a SIGNOFF PASS from `signoff` at every level signs the
design off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural models of the kit SRAMs with their LEF pins |
| `tb/` | the self-checking top-level testbench `faenzal_tb` |
| `model/` | Python reference model, Murphi models of the equalization protocol |
| `tests/cases/` | generated vectors (with their generator) and bad inputs of the own checks |
| `sdc/` | constraints by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | own checks and CI steps |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures |

## Status

Done: specification, review table, reference model, Murphi models (both
pass), RTL of every unit (frozen), the testbench with twelve runs (all pass,
both goals met, coverage above 90%), constraints in four modes, the flow to
GDS at both levels with the partition's hand-off views, and the own checks of `make signoff`.

Open, each with its figure in `signoff/pending`:

- mutants: the partition catches 25 of 30 (26 needed), the top 20 of 30 and
  12 of 20 (26 and 14 needed);
- the full sign-off runs of the partition (r03) and the top (r05, without
  drc) leave misses, listed there: top hold at FF (-24 ps into `u_port0`),
  IR drop at both levels, clock and data slew, and the reset crossings in
  scan_capture;
- the partition is about 37% over its cell estimate at the smallest deskew
  depth, and the top about 39% (r03, r05);
- the own checks of `make signoff` have run on the partition of r03 only:
  flat timing passes in every mode at both corners, SLVT share is 0%, clock
  slew, scan shift through all 16 chains, the four-state reset check and
  the power ratios pass, and the layout check fails on utilization (56.6%
  routed against 52% +/- 4 at the floorplan). None has run at the top yet.

Weaknesses found by probes and left in place, each written down:

- in the `power_states` run, other seeds (20, 22, 23, 24, 27 and more) report
  a block start with no block sent after a Gen4-to-Gen3 change. The design
  delivers the partial block received before the change, as the interface
  note allows, and the bench is stricter; seed 10, in the run list, passes;
- in the `eq_contention` run, other seeds miss the bench's own guard that the
  contended latency of 13 is reached; no design error is reported;
- at 8b/10b a burst that ends at bit offset 0 in a pair of data codes (not
  IDL) still loses that pair at electrical idle;
- the `eq_errors` run loses lane 1's third request in the logging loop
  because the phase changes a few cycles before it completes; the design
  ignores it correctly, but that request is not tested.

Own checks that CI shows failing on a bad input: the floorplan and
scan-target check, the flow's constraint, supply and endpoint checks, and the
scan-path structure check behind the scan-port multicycle paths. The checks
of `make signoff` are shown failing on their bad inputs by `make
signoff-selftest`, outside CI.
