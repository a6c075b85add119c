Run r10: the partition at its 52% outline and the top on it
===========================================================

Both levels were built again with the flow of ``0f8a3d1``: the partition
from synthesis with ``make pcs_port-abstract THREADS=8``, then the top from
synthesis on its new views with ``make faenzal_pcs-finish THREADS=8``. The
RTL is unchanged (``7448df4``). The partition's finish stage ran a second
time once the memory landings below were in, and its views came out byte for
byte the same. Both levels then had full sign-off runs with ``--record``,
the partition on the bench of ``0db2532`` and the top on that of
``677a979``, and the own checks of ``make signoff`` ran on the results.

Causes and fixes
----------------

- Outline. r06 routed to 53.5% of a 10,428.7 um2 die, below the outline
  goal of 10,500 to 10,950 um2. It had grown its cells by 10% past the scan
  netlist against the floorplan's allowance of 6%. The allowance is now
  9.5%, which gave a die of 145.53 x 73.71 um (10,727.0 um2) and a routed
  51.9%. The layout check now holds the routed partition to 52% +/- 1, the
  goal's window. The top's strip is 1 um lower (50 um), so the die stays at
  130.1 um high.
- MAC input budgets. The partition kept about 8 ps on its MAC inputs. In r06
  the worst path ran from ``mac_tx_elec_idle_1`` through ten cells (359 ps
  from the pin, a BUFx6f with 19 loads and a 36 ps wire among them) into
  ``u_lane1/u_tx_coder/token_pipe[0][17]_reg``, whose leaf is 46 ps ahead of
  the partition's mean arrival. The top then spends its port buffer, the
  derate of its own tree in flat timing (about 30 ps at SS) and, in mbist,
  a reference 45 ps later than in func, with the partition's view keeping
  its func arcs. The partition now keeps 90 ps of each MAC input budget for
  the top instead of 40 (590 ps of input delay), so its own sign-off holds
  the margin and repair works on those paths. The same path now takes
  307 ps from the pin, with larger cells and two SLVT gates.
- Hold through the views. The top read hold from ``u_port1``'s
  ``eq_req_data`` outputs 7 ps better through the partition view than flat
  timing did. From ``u_port1``'s clock pin to that output, flat timing at FF
  takes 214 ps, the view's fall arc 220 ps at the top, and the partition
  alone 224 ps (rise). The views are written one corner a session and
  without a driving cell, and which of the remaining differences (the clock
  pin's slew, the output load, the derates inside the arc) makes the 7 ps
  was not traced. The top's flow constraints now derate the views' early
  arcs to 0.91 (the constraints give 0.95), so its hold repair leaves that
  margin. The tree stage on the r09 placement added 1,534 hold buffers
  against 1,489 without it.
- Clock slew. ``cg_port_req[0]_reg`` sat 80 um from the wire buffer of its
  leaf. The tree stage now gives any register more than 72 um from its leaf
  driver a repeater halfway along the wire, which moves only that register
  by one buffer. In r10 ``cg_port_req[0]`` came within 72 um of its leaf, and
  ``cg_port_req[2]`` and ``[3]`` got repeaters (74.8 and 73.5 um out). A
  reach of 50 um, tried on the r09 placement, also caught 14 of the engine's
  timestamp registers, whose clock slew had passed, so 72 um is used.
- drc at the top. The finish stage redraws the grid's M4 landings on the
  partition memories' supply pins 72 nm tall with one row of cuts, inside
  the 96 nm pin (``runs/memory_landings_r06_r09.rst``). The top's drc now
  passes, so its ``tool:`` row and the stand-in check are gone.

Worst MAC input paths, SS, flow extraction
------------------------------------------

====================================== ============ ============
path                                   r06 / r09    r10
====================================== ============ ============
partition, at the old 540 ps budget    +5.3 ps      +46.9 ps
partition, at its own budget           +5.3 ps      -3.1 ps (590)
top through the views, func            +0.3 ps      +43.1 ps
top through the views, mbist           -7.2 ps      +37.2 ps
flat, func and scan capture            -21.5 ps     +9.2 ps
====================================== ============ ============

The partition's row at its own budget is the flow's timer. Sign-off reads
that level's setup at +4.9 ps. The flat figure still falls short of 20 ps.
The capturing ``token_pipe[0]`` registers sit on a leaf 54 ps ahead of the
partition's mean clock arrival, and flat timing derates the whole tree
above them.

Stage figures
-------------

=============== ============ ======= ========== ========== ========== =======
level           stage        time    setup SS   hold SS    hold FF    cells
=============== ============ ======= ========== ========== ========== =======
pcs_port        placement    136 s   -34.3 ps   +35.2 ps
pcs_port        clock tree   188 s   +3.4 ps    +21.0 ps   +8.4 ps    33,118
pcs_port        global route         -5.2 ps    +11.7 ps   +5.2 ps
pcs_port        repair at GR         -3.6 ps    +11.6 ps   +6.4 ps    33,214
pcs_port        route total  1884 s
pcs_port        ECO          140 s   no repair needed
pcs_port        finish       169 s   +4.4 ps    +4.9 ps    +3.1 ps    33,200
faenzal_pcs     placement    190 s   +8.4 ps    -30.5 ps
faenzal_pcs     clock tree   158 s   +10.7 ps   +10.2 ps   +8.5 ps    16,024
faenzal_pcs     global route         -73.0 ps   +9.1 ps    +0.9 ps
faenzal_pcs     repair at GR         -29.5 ps   +9.9 ps    +4.5 ps    16,114
faenzal_pcs     route total  2045 s
faenzal_pcs     ECO          1893 s  2 balancing steps, 287 new or resized cells
faenzal_pcs     finish       384 s   +35.9 ps   +10.0 ps   +1.5 ps    16,369
=============== ============ ======= ========== ========== ========== =======

The top's hold figures are those of its flow, with the views' early arcs at
0.91. Both detailed routes ended with 0 violations, and global routing with
no overflow. The partition's placement figure is at the new 590 ps budget
with ideal clocks.

Sign-off
--------

Both levels had full runs with ``--record``: the partition on the bench of
``0db2532`` (``signoff run signoff/pcs_port.toml -j 6 --record``), then the
top on the bench of ``677a979`` (``-j 8``). Both say SIGNOFF PASS, with
``signoff/pending`` empty.

========================= ======================== ========================
figure                    pcs_port                 faenzal_pcs
========================= ======================== ========================
verdict                   PASS, 28 checks          PASS, 29 checks
setup, SS                 +4.9 ps                  +34.3 ps
hold                      +3.1 ps (FF)             +4.4 ps
IR drop, VDD / VSS        0.548% / 0.532% (0.6)    1.225% / 1.155% (1.8)
clock-pin slew, TT        28.4 ps                  52.6 ps (limit 60)
mutants                   28 of 30, 17 of 20       26 of 30, 14 of 20
coverage, lines/branches  98.5% / 98.2%            98.8% / 98.5%
die                       145.53 x 73.71 um        614.79 x 130.14 um
========================= ======================== ========================

The top's first full run (bench of ``0db2532``, started beside the
partition's) failed on two items. Its levels check ran before the partition's
run had written its report, and its mutants caught 25 of 30, since
mutant 18 (the software hold of the engine's clock gate ignored) survived
the bench of that commit. The bench of ``677a979`` catches it with a stage
at the end of the ``eq_errors`` run, and the second run passes. The IR
figures above are from the second run. The first, without the partition's
report, took the top's power as 11.3 mW instead of 140.4 mW and read only
0.46% on VDD. Before the full runs, a run of the partition's layout checks
on the redrawn landings passed drc, lvs, grid, routing, macros and ir, and
the top's run of the physical checks passed drc with no M4.W.3 marker.

Own checks
----------

``make check-floorplan``, ``make check-scan``, ``make own-sta`` and ``make
own-sim`` ran on the r10 databases (bench of ``0db2532`` for the activity
runs, whose windows the later bench stages do not reach). All pass.

==================== ============================================================
check                r10
==================== ============================================================
floorplan            pass at both levels (after the two fixes below)
scan paths           pass
flat timing, setup   +9.2 ps at SS (func and scan capture), +47.8 ps in mbist
flat timing, hold    +4.0 ps at FF in every mode (r09: -6.5 ps)
layout               partition 51.9% (52% +/- 1), core 143.37 x 71.55 um;
                     top die 614.8 x 130.1 um
SLVT                 21 cells in the partition, none at the top
clock-path slew      121.3 ps worst at SS, an elastic-buffer SRAM's write clock
                     pin in the partition (own limit 227); top 65.5 ps
scan shift           every chain of both levels
four-state reset     every sequence, no unknown control output
power ratios, TT     idle 7.2%, partial 31.6%; with the L1.2 lanes' resets held
                     7.5% and 31.8% (5.14, 22.49, 5.31, 22.61 of 71.20 mW)
==================== ============================================================

The floorplan check failed twice on its first run, on two of its own
faults. It judged the placed partition (47.2%) against the routed target of
52% +/- 4, although the floorplan leaves room for 9.5% of growth, and it
judges the placed cells grown by that factor now (51.7%). At the top it
looked for the partitions on the core's south edge, where they have stood on
the 4.32 um port band since r07, so the top's floorplan check had failed on
every top since then. The seed regression (``make regress``) passes 240 of
240 on the merged bench.

``make signoff-selftest`` on ``a4a407d`` shows each of the 14 own checks of
``make signoff`` failing on its bad input. The layout check's narrower
window fails on the r06 partition (53.5% against 52% +/- 1). The floorplan
check's port band test fails on a copy of the top's r10 placement with
``u_port0`` moved 2 um down (2.32 um above the core's edge against 4.32);
that copy was made by hand and is not among the self-tests.

Hand-off
--------

``make handoff THREADS=3`` wrote the views of both levels from the r10
databases into ``build/handoff`` (about 11 minutes, from a checkout of
``677a979`` with uncommitted record edits only, as its manifests say). The
partition's LEF and three Liberty views equal byte for byte those the top of
r10 was built on.

Not run, and open
-----------------

- ``make signoff`` from a clean checkout was not run. Both levels were built
  stage by stage, and sign-off and the own checks ran on the results.
- Flat setup on the MAC inputs is +9.2 ps at SS, short of the 20 ps that the
  partition and the top now keep. A later leaf for the ``tx_coder`` input
  registers, or a wider share for the top, would be the next step.
- The outline checks judge the top's width from the partition as built (4 x
  145.53 um and three 10 um channels, 614.8 um), since the plan's 584 um
  rests on the first partition estimate of 136 um.
