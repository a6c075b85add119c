# Faenzal-PCS

Faenzal-PCS is the physical coding sublayer of the four Type-C ports of a
notebook processor: PCIe Gen1 to Gen4 on two lanes per port, with each lane
handed to a USB3 or DisplayPort controller on request. It is built in ASAP7 at
1.0 GHz as two levels. The port partition `pcs_port` (two lanes, one 256x32
template SRAM, two 32x46 two-clock elastic-buffer SRAMs) is hardened once and
placed four times under the top `faenzal_pcs`, which holds the shared
equalization engine, two 256x64 equalization logs, the APB register bank,
clock-gate control and memory BIST.

![faenzal_pcs after routing](runs/pictures/faenzal_pcs_small.png)

`faenzal_pcs` after routing (release run r11, commit `f367736`; M7, M8 and
M9 are left out, since the M7 straps every 1.8 um would hide the rest): the
four `pcs_port` partitions in a row along the south edge, and the strip
above them with the equalization logs, the engine and the control units.
Larger pictures of both levels are in `runs/pictures/`.

## RTL freeze

The RTL was frozen at commit `7448df4` for release 1.0. `rtl/` and `tb/` now
hold release 1.1's RTL and bench with the receive-path and APB handshake
repairs (release 1.2 in the making), which are not laid out yet; the layouts
and sign-off figures below are those of releases 1.0 and 1.1. Every RTL
change needs its reason from a report, a review finding or a failing test,
named in its commit.

## Targets and results

Release 1.1 is release 1.0 with functional ECO 1, and it is not released
yet: its partition is, its top is not. The figures below are those of run
r13 (`runs/r13_aligner_drain.rst`) where the row says r13: the 8b/10b tail
pair, the hold after a new lock, the aligner's drain at a loss of lock and
its new lock at a loss fixed in the RTL patch, three clock pins buffered,
and the revised bench. They come from `make eco THREADS=7` on this
machine's build of release 1.0, with the stage inputs of commit `d5dc10c`,
and from `make signoff-release` on each ECO configuration (the partition
from `3146916` with the target of `6a1d8b4`, the top at `1b6875f`; no file
that sign-off reads differs between them but a comment).
Rows marked r12 give the figure of release 1.1's earlier layout
(`runs/r12_eco1.rst`, without the drain fix), not measured again on r13,
and a row marked r11 gives release 1.0's. Bench figures name the bench
that made them.

What release 1.1 changed against release 1.0's databases (sign-off's frozen
check, run r13; the top's row is from its edit and repair reports):

| level | cells added | removed | resized | moved | nets rerouted |
|---|---|---|---|---|---|
| `pcs_port` | 1,672 | 1,261 | 68 | 0 | 18,704 |
| `faenzal_pcs` | 149 (a clock buffer and 148 hold buffers) | 0 | 0 | 0 | 18,017 routed again in the repair |

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, partition | 1.0 GHz | sign-off setup +4.1 ps (SS), hold +3.5 ps (FF), all four modes pass (r12: +28.0 and +3.6 ps) | d5dc10c, r13 |
| core clock, top | 1.0 GHz | sign-off setup +15.6 ps (SS), hold +2.9 ps (FF), all four modes pass (r12: +30.0 and +4.4 ps) | 1b6875f, r13 |
| flat timing over both levels (own check) | passes, MAC inputs at least 20 ps at SS | fails: setup -10.0 ps (SS, scan shift and scan capture: the reset path from `core_rst_n` into `u_port3`'s grafted aligner, listed); func +4.1 ps setup, +2.9 ps hold (FF). r12: +10.6 ps, hold +4.3 ps, MAC inputs +28.3 ps in func and +78.7 ps in mbist | d5dc10c, r13 |
| partition cells | about 22,000 (ceiling 44,000) | 30,358 at synthesis of the patched RTL, 33,620 after routing (`DESKEW_DEPTH` 8) | d5dc10c, r13 |
| top cells | about 12,000 (ceiling 24,000) | 12,711 at synthesis, 16,563 after routing (148 hold buffers more than r12), without the partitions | 1b6875f, r13 |
| partition outline | 52%, 2:1, die 10,500 to 10,950 um2 | 145.53 x 73.71 um die, 10,727.0 um2 (unchanged), 52.3% routed (1.0: 51.9%) | d5dc10c, r13 |
| top outline | about 584 x 125 um (the plan's rule gives 614 um with the partition as built) | 614.8 x 130.1 um die (unchanged) | a7a6634, r12 |
| routing | no overflow, no DRC, no antenna | 0, 0, 0 at both levels; sign-off drc and routing pass at both levels | r13 |
| clock-pin slew at TT | at most 60 ps | partition 28.4 ps (sign-off), top 55.3 ps at log B's SRAM clock (own check; sign-off's clocks check passes, its figure not kept); own check at TT: every clock pin under 60 ps, the EB SRAM write clocks 20.7 and 21.4 ps and log A's SRAM clock 20.4 ps (1.0: 79.8, 79.6 and 64.1 ps) | r12 |
| Gen4 line bits per cycle (bench) | at least 16 | 16 | r12 sign-off |
| equalization loop, uncontended (bench) | at most 11 cycles | 10 | r12 sign-off |
| testbench runs passing | 12 of 12 | 12 of 12 in sign-off's bench check at both levels, with the 1.1 bench; seeds 1 to 20 (`make regress`) were run on the 1.0 bench only (r11) | r12 sign-off |
| line and branch coverage | 90% each | partition 98.8% lines, 98.7% branches (r13 sign-off); top 99.0% and 98.8% (r12; r13's coverage check passes, its figure not kept) | r13, r12 sign-off |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 15 of 20 at the top, partition 27 of 30 and 17 of 20 (r12: 28 of 30) | r13 sign-off |
| SLVT share | at most 25% | 155 cells in the partition (0.5%), one at the top (flow's finish figures) | r13 |
| idle and partial power | at most 15% and 35% of full load | idle 7.2% and partial 31.5% (5.159, 22.625 and 71.801 mW at TT, whole design on its final netlists); 7.4% and 31.7% with the L1.2 lanes' PHY resets held; the five activity runs end with BENCH PASS (r12's idle runs had not) | r13 |
| SRAMs on idle cycles | none enabled | none of the 14 in the idle and partial runs, with and without the lane resets (the activity runs' SRAM monitors) | r12 |
| static IR drop | 3% per rail at 1.25 x full load (1.8% top, 0.6% partition) | partition 0.432% VDD, 0.554% VSS; top passes (sign-off, figure not kept); release 1.0 scaled to 1.25 x full load and added, 2.48% VDD and 2.37% VSS (estimate, `doc/power.rst`, r11) | r12 |
| sign-off, both levels | SIGNOFF PASS | partition: SIGNOFF PASS with `--record` (30 checks) and with `--release` (31 checks); top: SIGNOFF PASS with `--record` (31 checks), its `--release` run not finished; `signoff/pending` empty | r13 |

Release 1.0's figures (run r11, commit `f367736`) are in
`runs/r11_release.rst`.

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the
reference model checks, the sign-off command's function checks (lock, design,
bench, coverage, mutants) at both levels on the RTL in `rtl/`, the
equivalence proof of the partition's mutant 8 (`make prove-mutant8`), the
partition flow through placement with the floorplan and scan-path checks,
`signoff run --early` on both levels, the own checks on bad inputs, and
last the structural check of the RTL's reset and clock crossings (`make
check-reset-crossings`).

`make signoff` builds both levels to GDS from a clean checkout (the
partition and its views first, then the top on them), runs `signoff run` on
each level, the floorplan and scan-path checks, and every own check: flat
timing over the hierarchy in every mode and corner, layout (outline,
utilization, channels, M6 reservation, layers), SLVT share, clock-path slew
(at TT as well, where clock pins are held to 60 ps), scan shift through every
chain, the four-state reset check, the idle, partial and full-load power
ratios at TT (idle and partial also with the L1.2 lanes' PHY resets held) with
the SRAM enable counts, and the tables of `doc/power.rst` with the IR drop of
both levels at 1.25 times full load. `make signoff-selftest` shows each of
those own checks failing on a bad input. `make signoff-release` records the
figures and then holds them to the release bars, on the built results, since
the command refuses `--record` and `--release` in one run. The partition is
recorded first, as the top's levels check reads that run's report; the
partition's `--release` run (in a folder of its own) and the top's `--record`
run then go side by side, and the top's `--release` starts when both have
passed. Run one make at a time in a build folder: two at once race on the
stage hashes.

Release 1.1 was made by a functional ECO on release 1.0's routed databases.
Its scripts, patches and sign-off configurations stay in `eco/`
(`eco/flow_eco.mk`, `eco/signoff/`, `eco/designs/`), outside the build and
CI; they run at commit `448a566`, where `make eco` applied them.

Other targets: `make sim` (the twelve testbench runs in Verilator), `make
model` (the Murphi models, needs the Debian package rumur; outside CI),
`make LEVEL-STAGE` for one flow stage (`synth`, `scan`, `floorplan`, `pdn`,
`place`, `cts`, `route`, `eco`, `finish`, and `pcs_port-abstract`), `make
vectors` (regenerates `tests/cases` from `model/`), `make power-report` (the
activity runs of the top and sign-off's last IR runs into the tables of
`doc/power.rst`, named by `RUN=rNN` and the commit; with
`SIGNOFF_FLAGS=--release` it refuses an unnamed run or a checkout with
uncommitted changes to the files the build reads), `make power-sources` (copies the top's bump points from its
finish stage into `signoff/faenzal_pcs_common.toml`, which both top configurations include), `make handoff` (the hand-off
views of both levels from their final databases into `build/handoff`, with a
manifest; it builds no flow stage), `make regress` (every run of the sign-off
bench list on seeds 1 to 20 in RTL, `REGRESS_JOBS` at a time, default 3;
outside CI). The regression writes `runs/regress_seeds.rst`, where a failing
seed is listed with its first error; only a simulation that did not run or
left no result line fails the target.

Tools the project needs, used where they are installed: Yosys (with
read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3,
KLayout, the ASAP7 platform of
OpenROAD-flow-scripts, and `signoff`, the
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
| `tests/faults/` | faults that sign-off plants again: the repaired receive-path faults, and release 1.0 behaviours of the ECO |
| `sdc/` | constraints by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `eco/` | the ECO's RTL and bench patches, its edit, graft and repair scripts |
| `scripts/` | own checks and CI steps |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | plan, interface, design review, integration notes, power and IR drop, known weaknesses |
| `runs/` | run table, run records, layout pictures |

## Status

Release 1.0 is the layout of run r11, commit `f367736`. `signoff run
--release` gives SIGNOFF PASS at both levels (29 checks at the partition, 30
at the top), with `signoff/pending` empty (`runs/r11_release.rst`).

Release 1.1, functional ECO 1 on release 1.0, was built in run r12
(`runs/r12_eco1.rst`). It fixes the 8b/10b tail pair lost at electrical
idle and the hold after a new lock in the RTL, traces the `partial` run's
failure to the bench's table files, turns port 0's checks back on in the
squelch chatter stage, buffers the three clock pins that read over 60 ps at
TT in release 1.0, and gives top mutant 3 a check. The changed registers'
next state is grafted from the patched RTL's synthesis, stopping at every
released net that z3 proves to compute the same function (197 cells in the
partition, one buffer at the top). `make signoff-release` gave SIGNOFF PASS with `--record` and then with
`--release` on the partition's ECO configuration, and with `--record` on the
top's, whose `--release` run was stopped unfinished; `signoff/pending` is
empty. In those runs there, `equiv` proves the grafted logic against the
patched RTL's synthesis, `frozen` holds the rest of release 1.0, and the
faults that plant the 1.0 behaviour again fail the 1.1 bench. One own check failed on the r12
ECO'd design: the power ratios, whose two idle activity runs met the listed
loss of lock after a word strobe.

Run r13 (`runs/r13_aligner_drain.rst`) fixes that loss in the RTL patch, and
a second aligner fault that a surviving mutant pointed to: a K28.5 found in
the cycle that clears lock was dropped. Each has a new stage at the end of
`rates` that fails on the earlier patch, and a sign-off fault that plants it
again. The fixes change the next state of most of the aligner's grouping
and output registers, so the graft grows to 1,638 cells in the partition
(r12: 197). Release 1.0 was built again on a new machine for it (its top
differs from r11 from the global route on; see the weaknesses below). The
partition's edit spreads the new cells to 5 um bins within the flow's
placement density and routes with no violation; it leaves -222.6 ps setup
at SS, and the repair stage, sizing and buffering on global-route
parasitics, routes at +4.1 ps setup and +3.5 ps hold. `make
signoff-release` then gave SIGNOFF PASS on the partition's ECO
configuration with `--record` (30 checks) and with `--release` (31
checks, record 18 of 18). The top's edit read -0.3 ps hold on the new
views; its repair added 148 hold buffers with release 1.0's cells locked,
and routed at +15.1 ps setup and +2.9 ps hold; the top's ECO configuration
gave SIGNOFF PASS with `--record` (31 checks). Of the own checks on the
r13 ECO, layout, SLVT share, the partition's clock-path slew (every mode at
SS, TT and FF), scan shift through all 80 chains of the top, the reset
check and the five activity runs' benches pass; flat timing fails at SS in
both scan modes by 10.0 ps (listed below); the power ratios pass (idle
7.2%, partial 31.5%); the top's clock-path slew did not run.

Run r14 (`runs/r14_receive_repairs.rst`) repairs in `rtl/` the receive
path's lost and corrupted words (held words at a loss of lock, SKP sets of
other lengths at 128b/130b, short bursts, a comma across an idle gap,
markers of an ended burst, the 8b/10b pairing window, the underflow and
error statuses), sets `DESKEW_DEPTH` to 10, and brings each side of the APB
handshake the other side's reset through a synchronizer. Each repair but the
deskew depth has a bench stage or check that fails on release 1.1's RTL,
and sign-off's `faults` check plants ten of them again (13 of 13 fail the
bench). On commit `e6197ae`, `signoff run --only
lock,design,bench,coverage,mutants` passes at both levels (lock not
compared outside the project): bench 17 of 17 and 24 of 24, lines and
branches 99.7% and 99.3% (partition) and 99.7% and 99.4% (top), mutants 27
of 30 and 17 of 20 at each level. The repaired partition was laid out once
at 4 threads (`8a25e0f`): the flow's finish reads +5.2 ps setup at SS and
+9.3 ps hold at FF with 34,970 cells at 51.9%, 0 DRC; it has not been
through sign-off, and the top on it was not finished. Releases 1.0 and 1.1
above are unchanged.

Run r15 (`runs/r15_receive_mends.rst`) mends two more receive faults in
`rtl/`. At 128b/130b the SKP add or removal is chosen on the fill seen at
the set's first entry, and the buffer's centre leaves room for the reads
while the aligner holds a set (`a9a5987`). A pair of markers taken in the
cycle before the alignment ends raises `mac_aligned_<p>`, and no pair is
taken in a cycle in which a lane is idle or the rate changes (`26916b6`).
Each has a bench stage that fails on `509f7e6` and a sign-off fault that
plants it again, and a lane reset stage at Gen4 now fails with a deskew
depth of 8. The bench also measures the receive latency against the
interface note's limits. The Gen1 and Gen2 burst that follows before the
buffers have drained is still never deskewed (Known weaknesses, No
alignment on a burst that follows without a gap); it is open, and its
failing stage is not in the bench. r15 is not laid out. The last finished
layouts are those of releases 1.0 (r11) and 1.1 (r13) above, and neither
holds the repairs of r14 or r15.
holds the repairs of r14 or r15.

Run r16 (`runs/r16_receive_faults.rst`) mends four more receive faults in
`rtl/`: at 8b/10b a held lane no longer delivers a symbol twice when the
alignment ends during a SKP adjustment (`94ce10e`); the deskew's pairing
window now applies to the line skew, since each lane's buffer gives the
deskew its read delay and 8b/10b reads start on the first entry's wait
(`6709e3b`), so a burst with a 6-symbol skew is deskewed whichever read
slot it arrives in; and at 128b/130b reads start at 8 entries, an early SKP
set passes unheld and the write path is three cycles shorter (`79bd2d7`,
`2c43c5a`, `71ca0a4`), so a lane reset at Gen4 no longer leaves a hold past
the stored words and each lane's latency is within the interface note's
bounds (largest 58 cycles at Gen3 and 36 at Gen4). Each fault has a bench
test that fails on `68118b9`, and three stages whose cases were tuned to the
old receive timing were given new cases. r16 is not laid out; the last
finished layouts are still those of releases 1.0 (r11) and 1.1 (r13).

Done: specification, review table, reference model, Murphi models (both
pass), RTL of every unit (frozen), the testbench with twelve runs (all pass
on seeds 1 to 20, both goals met, coverage above 90%), constraints in four
modes, the flow to GDS at both levels with the partition's hand-off views,
the power and IR document (`doc/power.rst`), the hand-off views of both
levels (`make handoff`, `doc/integration.rst`), and the release run r11 with
every own check of `make signoff` passing. Each row of the design review
table (`doc/design_review.rst`) names the test or run that covers it. At r11
every testbench run named there passes in sign-off's bench check at both
levels, and the four-state reset check, the power ratios with the lane
resets held, the SRAM enable counts and the floorplan check pass on the r11
results. Rows that name the record of an earlier run (trial synthesis, depth
choice) keep it, and cases that a row names as not built stay so.

Closed in r11: the MAC inputs keep at least 20 ps at SS at each level and
in flat timing (the partition's setup repair aims 25 ps above zero), the
cause of the partition views' hold optimism is traced (one delay table per
arc, filled from the late delay calculation, `runs/r11_release.rst`), and
`make signoff` ran from a clean checkout.

Open:

- the repaired RTL of r14, r15 and r16 is not laid out or signed off at
  either level, so its receive repairs stay open until it is; the timing of
  the r16 changes is not known (Known weaknesses, Timing of the r16 receive
  changes);
- sign-off's `faults` check has not run on the r16 RTL: five of its patches
  were made again to apply to it, and of the new ones only those listed in
  `runs/r16_receive_faults.rst` were seen to fail the bench;
- the top's `--release` run on the r13 ECO (its `--record` run passed);
- flat timing on the r13 ECO fails in both scan modes (listed below); the
  top's clock-path slew and the tables of `doc/power.rst` from a clean
  checkout were not run on the r13 build;
- `make signoff-release` with a partition and its top together (the
  partition's release beside the top's record) has not run; r13 ran each
  ECO configuration alone;
- one clean `make signoff` over release 1.0 and the ECO from an empty build
  folder;
- the release steps of r11 ran by hand; those of r12 ran through `make
  signoff-release`;
- sign-off's gate-level simulation of the bench of `057e187` (two stages at
  the end of `rates`, after r11) was not run on the r11 netlists; the 1.1
  bench, which holds them, passes it on the r12 netlists;
- the partition is about 37% over its cell estimate at the smallest deskew
  depth, and the top about 36% (`doc/plan.rst`).

Weaknesses found by probes are written down in `doc/weaknesses.rst`, one
section each:

- the bench does not run some phases and waits of an 8b/10b loss of lock,
  nor a new lock at another code boundary in the cycle of a loss (Known
  weaknesses, Cases of an 8b/10b loss of lock that the bench does not run);
- bursts that reach a receiver closer than about 60 ns at Gen2 and 120 ns
  at Gen1 are not run (Known weaknesses, Bursts closer than the bench's
  loopback allows);
- at 8b/10b each lane's read delay is sampled about every 16 words, so a
  pair found in the middle of a run can see the skew a symbol off (Known
  weaknesses, Read delay between samples);
- a pair after a new lock can start with an old symbol of the previous
  burst, seen in a standalone bench only (Known weaknesses, Old symbol at a
  pair after a new lock);
- resetting the held lane with line skew at Gen4 gave bench errors whose
  cause, design or reference, is not established (Known weaknesses, Lane
  reset of the held lane at Gen4 with line skew);
- words received before a rate change are not held to the latency bounds,
  and the bench's per-lane check leaves them out (Known weaknesses, Latency
  of words across a rate change);
- a core reset glitch shorter than an `apb_pclk` period can leave the bus
  waiting (Known weaknesses, Core reset pulse shorter than an APB cycle);
- the bench's runs take about 170 s together, over sign-off's guidance of
  40 s, which slows its mutants and gate-level simulation (Known
  weaknesses, Length of the bench's runs);
- the `eq_errors` run does not test lane 1's third request (Known
  weaknesses, Third request lost in the logging loop);
- the `rates` run ends with a stress stage beyond the specification (Known
  weaknesses, Receive clocks beyond the specification);
- at 8b/10b the checker does not compare the words dropped at a loss of
  alignment with the hold, and a take-up search that finds no COM does not
  name the lost symbol (Known weaknesses, Checker take-up at 8b/10b);
- the unequal SKP sets once seen on port 2 are not traced (Known
  weaknesses, Unequal SKP sets on port 2);
- the lane reset stage's reference and cases have limits (Known weaknesses,
  Lane reset stage);
- on the r16 RTL two or three mutants of each draw survive at each level;
  some are held equivalent by reasoning or proof, and several in the deskew,
  two of them new with r16, have neither a test nor a proof (Known
  weaknesses, Mutants);
- at 8b/10b the bench accepts a SKP status word only in the cycle after a
  fall of the alignment (Known weaknesses, Status words after a fall at
  8b/10b);
- the top's IR figure leaves out the partition's own drop (Known
  weaknesses, Partition current in the top's IR check).
- on the r13 ECO, flat timing fails at SS in both scan modes by 10.0 ps on
  the reset path from `core_rst_n` into lane 1's grafted aligner in
  `u_port3`, since the asynchronous inputs' 1 ns bound is not shared
  between the levels (Known weaknesses, Reset path through the grafted
  aligner);
- release 1.0's top, built again on a new machine, differs from r11 from
  its global route on (+13.7 ps against +28.7 ps at the finish), and that
  build has not been through sign-off (Known weaknesses, Release 1.0's top
  on a new machine).

Own checks that CI shows failing on a bad input: the floorplan and
scan-target check, the flow's constraint, supply and endpoint checks, and the
scan-path structure check behind the scan-port multicycle paths. The checks
of `make signoff` are shown failing on their bad inputs by `make
signoff-selftest`, outside CI. Among them is a small check at the top:
the bump points in `signoff/faenzal_pcs_common.toml` must equal those that the
finish stage writes from the layout (`make power-sources` copies them).
