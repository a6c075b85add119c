Run r11: the release run
========================

r11 is one ``make signoff THREADS=7 "SIGNOFF_FLAGS=--release --record"``
from a clean clone of ``f367736`` with an empty ``build/``, on a new machine.
It built the partition from synthesis to its views and the top on those
views, and ran every own check on the results. Its two sign-off steps
stopped at once, since the command takes ``--record`` and ``--release`` only
in runs of their own, so the command then ran on the same build (see
Sign-off). The RTL is unchanged (``7448df4``), and the flow differs from
r10's (``0f8a3d1``) only in the partition's setup margin below. The logs are
kept outside the repository. The figures here are that run's.

MAC input budgets, three attempts
---------------------------------

Flat timing over both levels kept +9.2 ps at SS on the MAC inputs in r10,
against the 20 ps that each level now keeps on its own. Three changes were
tried at the partition, which holds the capturing registers.

1. r10 moved the split of the budget. The partition keeps 90 ps of each MAC
   input budget for the top (590 ps of input delay), which took flat setup
   from -21.5 ps (r09) to +9.2 ps.
2. Later leaves for the capturing registers. On r10's placement at the tree
   stage, BUFx4 delay buffers went in front of the 12 ``token_pipe``
   registers on the worst MAC paths. The worst MAC path inside the
   partition moved from -7.2 to -7.8 ps (slow corner alone, flow
   extraction), because after the tree those registers are not early at
   all: ``u_lane0/u_tx_coder/token_pipe[0][14]_reg`` is clocked at
   349.1 ps against a mean of 347.4 ps, and repair pulls each path back to
   zero whatever its start. The change was dropped. r10's record puts that
   leaf 54 ps ahead of the mean, a figure that mixes in the derates of the
   shared tree; without derates the leaf is about 16 ps early at the final
   stage (298 ps against 314 ps).
3. A setup margin in the partition's repair (``56863c4``). Every
   ``repair_timing -setup`` of the partition flow aims 25 ps above zero,
   and SLVT is released only while the worst slack stays below that margin.
   Hold repair keeps the same margin and drops it only if hold is still
   negative, because without it a hold buffer (21.5 ps) landed on
   ``token_pipe[0][14]/D`` after an SLVT swap had sped up a short MAC path
   into the same register. The top keeps a margin of 0.

Worst MAC input paths, SS
-------------------------

====================================== ============ ============
path                                   r10          r11
====================================== ============ ============
partition alone, at its 590 ps budget  -3.1 ps      +27.6 ps
partition alone, mbist                 n/a          +74.3 ps
flat, func and scan capture            +9.2 ps      +28.0 ps
flat, mbist                            n/a          +78.1 ps
====================================== ============ ============

The r11 rows are OpenSTA sessions of the own flat timing check (the limits'
margins, the slow corner alone, the final extraction), with the worst path
from any ``mac_*`` input reported after the check. The r10 partition row is
the flow's timer, and its flat func row is the own check's worst figure,
which was on the MAC inputs (r10's record gives no flat MAC figure for mbist).
In r11 the worst MAC path in func ends at
``u_port2/u_lane0/u_tx_coder/token_pipe[0][5]_reg/D`` from
``mac_tx_elec_idle_4``. The top's own sign-off setup (below) bounds the MAC
paths through the views in every mode.

Hold through the partition views
--------------------------------

The top read hold on ``u_port1``'s ``eq_req_data`` outputs about 7 ps later
through the partition's FF view than flat timing did (r09). The views are
written one corner a session and without a driving cell, so neither of those
is the cause. A view holds one delay table per arc, and
``write_timing_model`` fills it from the partition's late delay calculation.
For ``eq_req_data_0[13]`` at FF the view's fall arc at 10 fF is 239.3 ps; the
partition's own late path is 239.7 ps without derates and its early path
229.7 ps. The top derates the table only by its early 0.95, so the
partition's own spread between early and late delays, on its clock tree and
on the output path, is lost: through the view the top takes 220.3 ps from
the partition's clock pin to the output buffer, and flat timing 215.4 ps.
The top's flow derates the views' early arcs to 0.91 for its hold repair
(since r10), which covers that spread on this arc. Flat hold over both
levels is the check that judges it.

Stage figures
-------------

=============== ============ ======= ========== ========== ========== =======
level           stage        time    setup SS   hold SS    hold FF    cells
=============== ============ ======= ========== ========== ========== =======
pcs_port        synthesis    58 s                                     30,123
pcs_port        placement    263 s   -34.3 ps   +35.2 ps
pcs_port        clock tree   356 s   +22.2 ps   +21.0 ps   +8.4 ps    33,127
pcs_port        global route         +6.5 ps    +11.7 ps   +5.2 ps
pcs_port        repair at GR         +16.2 ps   +11.3 ps   +6.4 ps    33,223
pcs_port        route total  4016 s
pcs_port        ECO          247 s   no repair needed
pcs_port        finish       257 s   +27.6 ps   +4.4 ps    +3.3 ps    33,209
pcs_port        views        128 s
faenzal_pcs     synthesis    14 s                                     12,711
faenzal_pcs     placement    157 s   +10.1 ps   -29.4 ps
faenzal_pcs     clock tree   320 s   +11.8 ps   +10.3 ps   +5.2 ps    16,109
faenzal_pcs     global route         -102.4 ps  +9.5 ps    +1.6 ps
faenzal_pcs     repair at GR         +3.4 ps    +10.1 ps   +7.3 ps    16,202
faenzal_pcs     route total  3825 s
faenzal_pcs     ECO          3392 s  2 balancing steps, 256 new or resized cells
faenzal_pcs     finish       640 s   +28.7 ps   +10.0 ps   +4.7 ps    16,439
=============== ============ ======= ========== ========== ========== =======

The partition's placement figure is at its 590 ps MAC budget with ideal
clocks. The top's hold figures are those of its flow, with the views' early
arcs at 0.91. The partition's stages gave the same figures, to the tenth of a
picosecond, as an earlier run of the same commit at the same thread count
that was stopped during the top's detailed route. The stage times are longer
than r10's because other simulations shared the machine (the partition's
detailed route took 4016 s against 1884 s).

Sign-off
--------

``make signoff`` passed ``--release --record`` to both sign-off steps, and
the command refused both at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks of the same ``make signoff`` ran on. The command then ran on
that build, with no flow stage run again: ``signoff run CONFIG --record -j 7``
at the partition and then at the top (the top's levels check reads the
partition's run), which wrote ``runs/signoff.csv``, and ``signoff run CONFIG
--release`` (``-j 5``) at each level, which compares its figures with that
record.

========================= ======================== ========================
figure                    pcs_port                 faenzal_pcs
========================= ======================== ========================
``--record`` run          SIGNOFF PASS, 28 checks  SIGNOFF PASS, 29 checks
``--release`` run         SIGNOFF PASS, 29 checks  SIGNOFF PASS, 30 checks
                                                   (second run)
setup, SS                 +27.6 ps (func)          +30.0 ps (func), +37.5 ps
                                                   (mbist)
hold, FF                  +3.3 ps                  +4.7 ps
IR drop, VDD / VSS        0.547% / 0.532% (0.6)    1.225% / 1.156% (1.8)
clock-pin slew, TT        28.6 ps                  49.9 ps (limit 60)
mutants                   28 of 30, 17 of 20       26 of 30, 14 of 20
coverage, lines/branches  98.5% / 98.2%            98.8% / 98.5%
power (sign-off)          32.3 mW                  140.4 mW
die                       145.53 x 73.71 um        614.79 x 130.14 um
========================= ======================== ========================

Not applicable in the record runs: frozen, antenna (the kit has no antenna
rules), rebuilt and faults at both levels, levels at the partition, and
record (figures written, not compared). In the release runs record passes
(18 of 18 at each level).

The top's release run was started while the partition's release run was
still going, and it looks for the partition's report beside its own output
folder. It judged levels before that report was written::

    FAIL  levels       0 of 1 items passed, 0 s
            fail pcs_port: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 11.22, recorded as 140.41 (within 2.81)

Without the partition's run the top's power leaves out the partitions, so
the record check failed on power as well. Every other check passed (28),
among them mutants, drc and ir. The top's release run was started again
once the partition's report was in place, and passes::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS faenzal_pcs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record runs took 30 and 55 minutes, and the release runs 46 minutes
(partition) and 30 minutes (the top's second run, alone on the machine at
``-j 14``; the first took 76 beside other jobs).

Own checks
----------

Every own check of ``make signoff`` ran on the r11 results and passed.

==================== ============================================================
check                r11
==================== ============================================================
floorplan            pass at both levels (partition placed 47.2%, 51.7% grown)
scan paths           pass
flat timing, setup   +27.7 ps at SS in func, +17.4 ps in scan shift and
                     capture (``core_rst_n`` into ``u_port3``), +43.5 ps in
                     mbist; MAC inputs +28.0 ps in func and scan capture
flat timing, hold    +4.3 ps at FF in every mode (r10: +4.0 ps)
layout               partition 51.9% (52% +/- 1), core 143.37 x 71.55 um;
                     top die 614.8 x 130.1 um
SLVT                 93 cells in the partition (0.3%), none at the top; 372 of
                     149,885 over both levels (0.2%)
clock-path slew      121.1 ps worst at SS, an elastic-buffer SRAM's write clock
                     pin in the partition (own limit 227); top 69.8 ps
scan shift           every chain of both levels
four-state reset     4 reset sequences, no unknown control output
power ratios, TT     idle 7.2%, partial 31.6%; with the L1.2 lanes' resets held
                     7.5% and 31.7% (5.15, 22.47, 5.32, 22.60 of 71.20 mW)
IR at 1.25 x full    2.48% VDD, 2.37% VSS, both levels added (``doc/power.rst``)
==================== ============================================================

``make handoff THREADS=3`` wrote the views of both levels from the r11
databases into ``build/handoff`` (16 minutes, beside the sign-off runs).

Not run, and open
-----------------

- ``make signoff`` could not run sign-off with ``--record`` and
  ``--release`` together, so the sign-off figures come from runs of the
  command on the same build after it, not from its own steps.
- The bench of ``057e187`` came after r11 (``mutants_057e187.rst``). Its
  function checks pass at both levels, but sign-off's gate-level simulation
  of it on the r11 netlists was not run.
- The MAC paths through the views at the top were not measured apart. The
  top's sign-off setup, +30.0 ps at SS in func and scan capture and more in
  the other modes, bounds them.
- The stage times are not comparable with r10's, since simulations and a
  CI run shared the machine during the flow.
