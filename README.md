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

`faenzal_pcs` after routing (run r07 of `runs/`, M8 and M9 left out of the
picture): the four `pcs_port` partitions in a row along the south edge, the
strip above them with the equalization logs, the engine and the control
units, and the M7 straps over the partitions.

![pcs_port after routing](runs/pictures/pcs_port_routed.png)

`pcs_port` after routing (run r06): template SRAM at the middle of the south
edge, lane 0 and lane 1 elastic buffers at the west and east edges under
their dense M5 straps, and the M5 and M6 power straps.

## RTL freeze

The RTL is frozen at commit `7448df4`. Every later RTL change needs its reason
from a report, a review finding or a failing test, named in its commit.

## Targets and results

Each figure names the commit and the run that made it (records in `runs/`).
Nothing here is signed off yet: no level has a SIGNOFF PASS.

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, partition | 1.0 GHz | sign-off setup +8.2 ps (SS), hold +9.2 ps (FF), all four modes pass | b198f12, r06 |
| core clock, top | 1.0 GHz | sign-off hold passes in every mode; setup passes in func and the scan modes and misses by 2.9 ps at SS in mbist (2 endpoints) | c9c6590, r07 |
| partition cells | about 22,000 (ceiling 44,000) | 30,126 at synthesis, 33,423 routed (`DESKEW_DEPTH` 8) | b198f12, r06 |
| top cells | about 12,000 (ceiling 24,000) | 16,273 routed, without the partitions | c9c6590, r07 |
| partition utilization, outline | 52%, 2:1 | 53.5% routed, 141.4 x 70.5 um core | b198f12, r06 |
| top outline | about 584 x 125 um | 607.0 x 130.1 um die | c9c6590, r07 |
| routing | no overflow, no DRC, no antenna | 0, 0, 0 at both levels; sign-off drc passes in the partition | r06, r07 |
| Gen4 line bits per cycle (bench) | at least 16 | 16 | 0f23637, bench |
| equalization loop, uncontended (bench) | at most 11 cycles | 10 | 0f23637, bench |
| testbench runs passing | 12 of 12 | 12 of 12 | 0f23637, bench |
| line and branch coverage | 90% each | 98.8% lines, 98.5% branches at the top; 98.5% and 98.2% in the partition | 0f23637, coverage |
| mutants | 26 of 30 and 14 of 20 caught | top 26 of 30 and 14 of 20 (pass); partition 25 of 30 (open) and 17 of 20 | 0f23637, mutants |
| SLVT share | at most 25% | 1 cell at each level | r06, r07 |
| idle and partial power | at most 15% and 35% of full load | 7.2% and 31.6% (5.14, 22.47 and 71.11 mW at TT, whole design on its final netlists) | c9c6590, r07, own check |
| static IR drop | 3% per rail at 1.25 x full load (1.8% top, 0.6% partition) | partition 0.53% VDD, 0.43% VSS; top 2.14% VDD (open), VSS passes (sign-off) | r06, r07 |
| sign-off, both levels | SIGNOFF PASS | partition: FAIL only on three stale rows of `signoff/pending`, since removed, so OPEN on mutants (25 of 30); top: FAIL on exceptions, since passed with `1640d78`, and open on ir, drc, slack, clocks, electrical and levels | r06, r07 |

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
GDS at both levels with the partition's hand-off views, full sign-off runs
of both levels (r06, r07), and the own checks of `make signoff` on both.

Open, each with its figure in `signoff/pending`:

- the partition (r06) passes every sign-off check but mutants, where it
  catches 25 of 30 (26 needed); its own checks all pass;
- the top (r07, on the r06 views) misses setup by 2.9 ps at SS in mbist on
  two MAC inputs, the slew limit on two BIST command nets (0.584 ns), the
  clock slew limit at one register (80 ps), and the IR share on VDD (2.14%
  against 1.8%), and it stays open while the partition is; the rest of its
  sign-off run is in `runs/r07_top_second_pass.rst`;
- the top's drc finds 380 markers of M4.W.3 (an M4 width that is an even
  multiple of the minimum) inside `u_port3`, at the west elastic-buffer
  register file's supply pin where the dense M5 straps of r06 land. The
  partition's own drc passed on the 36 of its 120 windows that it drew, none
  of them there, so the partition's pass does not clear this; the grid
  needs its strap width or via rule changed and both levels rebuilt;
- flat timing over both levels (own check) misses at the top: setup by 32.1
  ps at SS on MAC input budgets into `u_port2`, and hold by 1.1 ps at FF from
  `u_port1` into the equalization engine. In a flat netlist the budgets count
  from the mean arrival over every register of the hierarchy, which lies
  about 40 ps after the capturing partition's registers, and the partition
  keeps only 8 ps on those paths;
- the partition is about 37% over its cell estimate at the smallest deskew
  depth, and the top about 36% (r06, r07).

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
  ignores it correctly, but that request is not tested;
- the `rates` run ends with a stress stage beyond the specification: port 0
  at Gen2 with both receive clocks 9,000 ppm fast (the specification allows
  300), COM first in every received pair and every third SKP set two symbols
  longer. It makes a skipped SKP removal show within the run's length;
- while the bench's skew walk was being built, one seed of the `rates` run
  showed the two aligned lanes of port 2 delivering SKP sets of 1 and 3
  symbols, after which the port lost alignment. The interface allows a loss
  of alignment on a word mismatch, so the bench accepts it, but the deskew
  may fail to even out a two-symbol difference in SKP set length. The cause
  was not traced;
- `signoff`'s IR check takes each partition at the top as one load at its
  supply pins, so the top's figure leaves out the partition's own drop,
  which the partition's run judges (0.53%). The two add, within the 1.8% and
  0.6% shares of the plan.

Own checks that CI shows failing on a bad input: the floorplan and
scan-target check, the flow's constraint, supply and endpoint checks, and the
scan-path structure check behind the scan-port multicycle paths. The checks
of `make signoff` are shown failing on their bad inputs by `make
signoff-selftest`, outside CI.
