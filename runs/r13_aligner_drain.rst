r13: release 1.1 with the aligner's drain at a loss of lock
===========================================================

Run r12 built release 1.1 (functional ECO 1 on release 1.0) and left one
listed fault: at an 8b/10b loss of lock just after a PHY word strobe the
aligner lost up to three codes received before electrical idle (Known
weaknesses, Loss of lock after a word strobe). Run r13 adds its fix to the
ECO's RTL patch, with a bench stage that tests it and a sign-off fault that
plants the r12 aligner again, and does the same for a second aligner fault
that the work found (a K28.5 found in the cycle that clears lock). It then
builds the ECO once more on a fresh build of release 1.0. The RTL, bench and flow scripts of release 1.0 stay as they
are, and every other part of the ECO is r12's (``runs/r12_eco1.rst``).

The bench stage, test first
---------------------------

The bench patch adds an idle phase stage at the end of ``rates``, after the
data-tail stage of r12. It sends electrical idle into 8b/10b data bursts 0
to 3 recovered-clock cycles after a PHY word strobe: 40 cases at each line
bit offset on both lanes of port 0 (Gen1) and port 2 (Gen2), lane 1 two
cycles later in the word than lane 0, and 16 cases at offsets 0 and 13 on
lane 0 of each port, one or two words after two SKP sets into which the
elastic buffer adds a SKP (the receive clock 3% slow). Each delivered
symbol is checked against the reference, and a case fails when any symbol
received before the idle does not reach the MAC port. The ``rates``
watchdog is 200,000 cycles in the r13 bench.

``make sim-rates`` in RTL with the bench of ``bfb8a6e``, on copies of the
patched sources with the aligner of each attempt (the last row with the r13
bench of ``05c85fe``, which adds the new-lock stage below):

======================================== ============================ ========
RTL                                      idle phase stage             rates
======================================== ============================ ========
release 1.0 (``rtl/``)                   56 of 56 cases with errors   292 errors
r12's ECO patch (first attempt)          53 of 56                     198 errors
second attempt (``eb478ea``)             3 of 56                      6 errors
third attempt (``143322d``)              0 of 56                      PASS
fourth change (``39d4562``)              0 of 56                      PASS
r13 (``6a2ce10``)                        0 of 56                      PASS
======================================== ============================ ========

The first error of the r12 aligner::

    [53743.500 ns, cycle 53743] ERROR lane 4: 2 symbols received before electrical idle never reached the MAC port

Release 1.0 also fails the data-tail stage of r12 (44 errors up to cycle
53280, as in r12), and the error count stops being printed after 40.

Cause and fix
-------------

The aligner moves a code pair through three stages (``s1_valid``,
``s2_valid``, ``pair_valid``) in the cycles after a word strobe. In r12 a
loss of lock flushed in the first cycle of ``clear``, which also emptied the
next stage, so a pair in any stage was dropped, and the flush then skipped
the tail pair because ``tail_ready`` needed all three stages empty.

First attempt (r12): the tail pair only; the pair in flight was still lost.

Second attempt (``eb478ea``): a pair that is past the comma stage at the loss
is grouped as usual, and the flush waits until the pipeline, and the second
entry of the last group, are empty; a word still in the comma stage at the
flush gives the tail pair one word lower. It failed 3 of the 56 cases, all
at Gen2 on lane 4, offset 0, two words after the SKP sets, phases 1 to 3::

    [101005.500 ns, cycle 101005] ERROR lane 4: symbol 371 is f6 K 0, expected 6b K 0

The two-entry SKP write holds the flush behind ``out_valid[1]`` for a cycle,
and at Gen2 the next word strobe came in that cycle and moved the comma
window, so the tail pair was read from a word received after the loss.

Third attempt (``143322d``): as the second, and the comma window takes a
new word only while lock is not clear, so that the tail pair stays in its
upper half however long the flush waits. It passed every case in RTL, but
it could not be grafted. Release 1.0's synthesis keeps one register for
``comma_window[39:20]`` and the PHY word history ``hist1`` (and one for
``comma_window[15:0]`` and ``hist2``), since they load the same value on
every strobe. Holding the window split them, the graft's register list grew
to 211 registers per aligner, and the edit stopped on a leaf that the
released layout does not have::

    Error: edit.tcl, 182 eco: no instance u_lane0/u_rx_aligner/hist2[12]_reg in the released database

Fourth change (``39d4562``): the window moves on every strobe again, as
in release 1.0. While lock is clear the candidate register holds no relock
candidate, so ``candidate_valid`` then records a strobe since the loss, and
the tail pair is read from the lower half of the window when it is set. No
register is added. That no wait passes two strobes rests on reasoning (Gen2
words are four cycles apart, and the flush waits for at most the three
pipeline stages and one cycle of the SKP write); the stage's two-word SKP
cases, where the flush waits longest, pass.

With the ``39d4562`` RTL, seeds 1 to 20 of ``rates`` and of ``idle +squelch``
pass, and so do the twelve runs of ``make sim``. With the r12 aligner and
the bench of ``bfb8a6e`` every seed of ``idle +squelch`` fails with three errors, for
example on seed 1::

    [13919.500 ns, cycle 13919] ERROR lane 0: 3 symbols lost ahead of the take-up COM, the first 27 K 0 (symbol 1268)

The sign-off fault ``eco_aligner_drop_in_flight`` plants the r12 aligner
again (its patch leaves ``rx_aligner.sv`` byte for byte as r12's patch made
it); the r13 bench fails ``rates`` on it with 198 errors, 53 of 56 idle
phase cases.

Weaknesses that the stage leaves, listed in Known weaknesses: Gen1 phases
4 to 7 after a strobe are not run, the SKP cases rely on the slow receive
clock, a wait past two strobes is ruled out by reasoning only, and the
``no COM within the hold`` message does not name the lost symbol.

New lock at a loss
------------------

Sign-off's function checks on the ``143322d`` RTL left the partition's
aligner mutant 22 alive: ``clear`` stuck at 0 in ``pair_valid <= s2_valid &&
(lock_now ? !clear : symbol_locked)``. A new last stage of ``rates`` reaches
that term. A one-cycle squelch dropout drops lock in a burst of TS1s or TS2s,
the lane locks again at the next COM, and electrical idle comes 0 to 3 cycles
after the word behind the one that holds that COM, at each line bit offset
on both lanes of port 0 (Gen1) and port 2 (Gen2): 40 cases. A temporary
monitor bound into the aligner (not kept) saw ``lock_now`` with ``clear`` in
the 40 phase-1 bursts.

On the ``39d4562`` RTL the stage fails 20 of its 40 cases (80 errors), and
with mutant 22 planted it passes::

    [125415.000 ns, cycle 125415] ERROR lane 4: symbol 81 (bc K 1) received before electrical idle never reached the MAC port, COM at line bit offset 0, electrical idle at phase 1

The mutant does what the interface asks. The lane has lock from the first
K28.5 (Faenzal-PCS interface, Alignment), but the aligner dropped the pair
that holds it, and with lock gone no flush stored it. Fix (``6a2ce10``): the
pair is taken and flushed, the boundary is set from it in the cycle that
clears lock, and the strobe flag starts again there. The sign-off fault
``eco_aligner_lock_at_loss`` plants the ``39d4562`` lines again and fails
``rates`` the same way (80 errors, 20 of 40 cases). On ``6a2ce10``, seeds 1
to 20 of ``rates`` and of ``idle +squelch`` and the twelve runs of ``make
sim`` pass.

A first form of the stage, with bursts into an unlocked lane, could not tell
the mutant apart: every case failed on every RTL, because the elastic buffer
never starts reading a burst that loses its first lock before the fill
reaches the centre (Known weaknesses, Short bursts in the elastic buffer).

The ECO
-------

The drain fix changes the next state of most of the aligner's grouping,
flush and output registers, since the flush condition and the tail pair feed
them all. The graft (``eco/graft.py`` at ``6a2ce10``) therefore copies far
larger cones than r12's:

============================ ========= ===== ========= ====== ==============
module                       registers cells inverters leaves released nets
                             and gates                        (proved of
                                                              candidates)
============================ ========= ===== ========= ====== ==============
``u_lane0/u_rx_aligner``     122       687   48        358    196 (373 of 374)
``u_lane1/u_rx_aligner``     122       679   64        359    199 (356 of 357)
``u_lane_deskew``            23        143   15        148    97 (215 of 281)
============================ ========= ===== ========= ====== ==============

With the inverters and the two clock buffers, 1,638 cells go into the
partition. r12's graft was 9, 10 and 149 cells, 197 with its inverters and
buffers. The deskew's cone differs from r12's
only because ABC built the resynthesized module differently; its RTL is
r12's. ``equiv`` passed on the placed edit before routing (6 of 6 items,
52 s, ``signoff run --only equiv`` on a copy of the configuration that reads
the placed database).

Release 1.0 was built again first, since the machine had been replaced:
``make pcs_port-abstract THREADS=7`` at ``bfb8a6e`` gave r11's partition
(finish stage +27.6 ps at SS, hold +3.3 ps at FF, 33,209 cells, 51.9%), and
``make faenzal_pcs-finish THREADS=7`` followed; the top was stopped after
its route stage (0 violations), since its ECO could not start before the
partition's.

The partition's first edit (``make eco-pcs_port-abstract THREADS=7`` at
``6a2ce10``) routes every net again from its global routes, as in r12. Its
detailed router did not converge, and it was stopped in its fourth pass:

=========== ============================== ==============================
pass        r13 edit (1,638 new cells)     r12 edit (197 new cells)
=========== ============================== ==============================
0           13486                          10364
1           3152                           1199
2           2558                           722
3           1302 at 70%, stopped           11
=========== ============================== ==============================

The pattern is that of r12's first graft (889 cells), which stood at 337
after fourteen passes. The router's report after pass 2 puts 1444 of the
2558 violations in x 120 to 140 um, y 0 to 20 um (lane 1's aligner, in the
south-east corner beside its PHY pins) and 415 in x 20 to 40 um, y 20 to
30 um (lane 0's aligner); 1473 name a net of the grafted logic. By type:
1156 end-of-line keep-out, 431 shorts, 339 metal spacing, 283 end-of-line
spacing; by layer: M2 1078, M3 728, M4 471. The cell area does not explain
it. In the placed edit the busiest 10 um tiles hold 267 and 362 new cells,
but their cell area rises only from 39.6 to 50.8 um2 and from 56.2 to 65.4
um2, since the released cones that the graft replaces are removed. The new
cells are small and many, each with its pins on M1 and one free site on
either side, so the violations point at pin access on M2 and M3 where the
cones were packed beside their registers. A global route of the placed edit
with every wire taken off (an own session, not kept) had no overflow, at
39% use of M2 and 36% of M3, so the global router sees no congestion there. The router ran beside the top's
route and sign-off's function checks, 14 to 16 threads on 15 cores.

Second edit: the new cells spread
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A map of the placed first edit in 5 um bins (cell area over bin area, an own
session on its placed database and on release 1.0's, not kept) put the
router's violations after pass 2 where the graft had packed the bins: 867 of
the 1,444 around lane 1's aligner fell in one bin (x 130 to 135 um, y 5 to
10 um) that the graft took from 49% to 77% with 108 new cells, and the next
bins were at 88% (65% in release 1.0, 71 new cells) and 77% (48%, 134 new
cells, lane 0's aligner). Release 1.0's own bins reach 79% and route, but
their cells are larger; the new cells are small and many. Seven bins with
ten or more new cells were above 70%.

``eco/pcs_port_changes.tcl`` at ``ff0cb84`` therefore spreads the new cells
before the legalizer: each new cell, in the order of the edit, takes the
5 um bin nearest its centroid target whose cell area, its own with one free
site on either side included, stays within the flow's placement density
(0.60) of the bin's row area, less the macros and their halos; two more
centroid passes then run within the bins. In the placed edit no bin with
ten or more new cells is above 68% (42 such bins, at most 105 new cells in
one), the largest rise of a bin is 15 points (first edit: 28), the
legalizer moved no cell more than 3.5 um, and HPWL rose by 1%.

A second variant with two free sites on either side (and its padding counted
in the bin area) ran beside it on a scratch copy of the script, 7 threads
each. Its passes went 12299, 1894, 1404, then 9 early in pass 4, and it was
stopped when the first one finished.

The edit (``make eco-pcs_port-edit THREADS=7`` at ``ff0cb84``, 5202 s)
routed with no violation:

=========== ===================== ==================== ===================
pass        r13 second edit       r13 first edit       r12 edit
=========== ===================== ==================== ===================
0           12933                 13486                10364
1           1978                  3152                 1199
2           1488                  2558                 722
3           142                   1302 at 70%, stopped 11
4 to 7      4, 2, 2, 0
=========== ===================== ==================== ===================

Its report: 1,638 cells added, 1,261 removed (the released cones that the
graft left driving nothing), 3,935 nets with changed pins, 30,924 signal and
clock nets routed again from their global routes, 0 violations, no antenna
violation. The detailed router took 82 minutes on 7 threads; the wire length
is 176,111 um (release 1.0's route: 159,821 um).

Repair
~~~~~~

On extracted wires the edit left the partition at -222.6 ps setup at SS in
every mode, +3.1 ps hold at FF and 417 slew violations (``5_eco_repair.rpt``).
The grafted cones hang on released nets whose drivers were sized for their
released loads, and the graft leaves synthesis buffers out. The worst path
of the first repaired layout shows it: from lane 1's ``candidate_valid``
register through the released inverter ``_4470_`` (INVx1, 22 loads, 285 ps
slew) into the grafted cones of ``out_data[0][15]``.

The repair stage (``eco/repair.tcl``) had never changed anything before
(r12's edit met timing), and its first runs failed:

============ =================================================================
commit       result
============ =================================================================
``c092d75``  The resizer on the extracted parasitics, then only the changed
             nets routed again. Its detailed router started from 408,741
             violations 30% into its first pass, since the extraction had
             dropped the router's patches from the wires in memory; stopped.
``bf14953``  Released cells under dont_touch, every signal net routed again
             from its global route. ``repair_design`` stopped with RSZ-3006:
             it could not put a buffer before the D pin of lane 1's
             ``out_data[1][41]`` register.
``f7ece36``  No dont_touch; released cells that the resizer widened given
             back their masters: 11, among them lane 1's ``candidate_valid``,
             ``symbol_locked``, ``s1_valid``, ``carry_valid`` and
             ``offset[3:0]`` registers and the inverter ``_4470_``. The
             resizer put 30 buffers on 14 nets and resized 78 cells, and
             reported +25.2 ps; it had estimated the nets it changed from
             wire load models (EST-0027). Routed again from the global
             routes with 0 violations in six passes (12767, 1914, 1399, 136,
             29, 0; 5133 s for the stage), extracted: -86.5 ps setup in every
             mode (TNS -934.9 ps), +3.5 ps hold, no slew violation. The
             finish stage gave the same figures, 33,616 cells, 143 SLVT.
``1d1e2f5``  The resizer on the parasitics of a fresh global route of the
             edited level, as in the main flow's repair at global route.
             ``repair_design`` stopped with RSZ-0074 (a net of the edit
             routed to two of its three pins), since the incremental global
             route had been started ahead of the resizer.
``753a1cf``  The incremental global route only around the legalizer. The
             stage stopped in its second round of the resizer: the
             constraint files set a global ``core``, which overwrote the
             script's core box.
``70ef8c9``  That name changed. ``repair_design`` put 32 buffers on 14 nets;
             ``repair_timing`` (25 ps margin, on global-route parasitics)
             resized 102 cells (31 up, 71 to SLVT), swapped pins on 5 and
             cloned 1, and ended at +5.4 ps on its own figures. Of the
             released cells that it widened, 26 stayed in place and 4 got
             their masters back; a second round found no miss. After the
             legalizer (no cell moved more than 0.8 um) the global route's
             estimate was +10.0 ps setup in func and scan capture, +27.3 ps
             in mbist, +6.4 ps hold, no slew violation. The level is then
             routed again from its global routes; see below.
============ =================================================================

A global route of the edited level, with parasitics estimated from it (an
own session, not kept), gave -207.3 ps where the extracted wires gave -222.6
ps; a placement estimate gave -144.3 ps.

The routed repair
~~~~~~~~~~~~~~~~~

The repair of ``70ef8c9`` routed the level again from its global routes
with no violation in seven passes (12715, 2125, 1466, 57, 17, 17, 0) and,
extracted, left +4.1 ps setup at SS in every mode, +3.5 ps hold at FF and
no slew violation, with 116 new or resized cells. Its first run ended after
its last line on a Tcl error ("Ambiguous command name t", at line 266 of a
265-line script), and make removed the checkpoint. The cause was the
script file itself: OpenROAD reads a script as it runs it, not whole at the
start, and the script of ``dec35e1`` was written over it while the stage
was routing; one line less put the reader inside a word. A test in an own
session (a script that waits, rewritten with fewer lines while it waits)
ran the new file's tail. No script of a running stage is edited since.

``make eco-pcs_port-abstract THREADS=7`` at ``3146916`` then ran the same
stage again (7379 s, beside the top's edit) and gave the same figures to
the picosecond (``5_eco_repair.rpt``):

================================= ============================== ========== =====
partition, in every mode          setup at SS                    hold at FF slew
================================= ============================== ========== =====
after the edit, extracted         -222.6 ps                      +3.1 ps    417
after the repair, global routes   +10.0 ps, +27.3 ps in mbist    +6.4 ps    0
after the repair, extracted       +4.1 ps                        +3.5 ps    0
finish stage                      +4.1 ps                        +3.5 ps
================================= ============================== ========== =====

The finish stage (331 s) gave 33,620 cells, 155 of them SLVT (0.5%), and
52.3% utilization; release 1.0 had 33,209 cells and 51.9%. Its clock
latency at SS: ``core_clk`` 3,735 sinks, 259.0 to 299.5 ps (skew 40.5 ps),
``phy_rx_clk_0`` and ``_1`` 751 sinks each, skew 41.1 and 43.4 ps. The
abstract stage (155 s) wrote a LEF equal to release 1.0's (``make
eco-check-abstract``). ``signoff run --only frozen`` on the finished
partition passed 6 of 6 (placement: the 1,261 removed cells named in
``except``).

The top's ECO
~~~~~~~~~~~~~

The top's edit (eco/edit.tcl with ``eco/faenzal_pcs_changes.tcl``, run at
``3146916`` on this machine's build of release 1.0's top, 6311 s beside the
partition's repair) added the same one cell as in r12, the BUFx12 at log A's
SRAM clock pin, removed none, changed the pins of two nets and routed
18,163 nets again from their global routes with no violation in seven
passes (5667, 696, 451, 10, 1, 1, 0). The top's ``except`` list
stays empty.

On extracted wires with the ECO partition's views, the edited top read
+15.5 ps setup at SS in func and scan capture (+23.2 ps in mbist) and
-0.3 ps hold at FF in every mode, so its repair stage ran (r12: +29.6 ps
and +4.4 ps, no repair). This machine's build of release 1.0's top
already finished at +0.4 ps hold (r11: +4.7 ps; Known weaknesses,
Rebuilding). With hold parasitics from a fresh global route the resizer
saw -16.1 ps (TNS -376.6 ps) over 145 endpoints; the endpoints that its
log names are ``port_active_q``, the engine's ``lane_request`` and
``lane_pending`` registers, ``port_status_q`` and the template read data
``tpl_rdata_q``.

The first repair run stopped on its own check: the resizer's hold repair
legalized the whole level by itself (21,399 cells) and moved the released
inverter ``_0741_`` (INVx1, driving a net of the APB register bank), and
the stage refused the result::

    Error: repair.tcl, 200 eco: _0741_ moved in the repair

The top's repair stage therefore runs ``eco/faenzal_pcs_repair.tcl``, which
locks release 1.0's cells while ``repair_timing`` runs and then sources
``eco/repair.tcl`` unchanged (the partition's repair widens released cells
in place, so it cannot lock them, and its stage is left as it ran). In the
second run the resizer's legalization took 73 cells, it put 148 hold
buffers in (WNS +10.05 ps on its own figures, resizing nothing), and no
released cell moved; on the global routes after the legalizer (no cell
moved more than 2.7 um) the estimate was +0.5 ps setup in func and scan
capture, +5.3 ps in mbist, -2.2 ps hold and one slew violation. The level
was then routed again from its global routes with no violation in seven
passes (5902, 641, 533, 10, 1, 1, 0) and, extracted, read +15.1 ps setup
at SS in func and scan capture (+23.4 ps in mbist), +2.9 ps hold at FF
(+9.3 ps in mbist) and no slew violation, with 148 new cells (6529 s for
the stage, ``make eco THREADS=7`` at ``d5dc10c``). The global route's
estimate was thus 5.1 ps low on hold and 14.6 ps low on setup; on the
edit it had been 15.8 ps low on hold.

The top's finish stage (739 s): +14.7 ps setup at SS, +2.9 ps hold at FF,
16,563 cells (one SLVT), 59.6% utilization; ``core_clk`` 2,107 sinks at
466.5 to 566.9 ps at SS (skew 100.5 ps), ``apb_pclk`` 90 sinks. This
machine's build of release 1.0's top had finished at +13.7 ps, +0.4 ps and
16,414 cells; r12's ECO top at +29.0 ps, +4.4 ps and 16,440 cells. The bump
points of the finished top match the configuration's
(``scripts/power_sources.py``: 252 VDD and 162 VSS points).

Sign-off
~~~~~~~~

``make signoff-release RELEASE_CONFIGS=pcs_port_eco THREADS=7
RELEASE_THREADS=4`` (8 threads a run), started on ``3146916`` with the new
release target not yet committed (it is ``6a1d8b4``; no file that sign-off
reads changed until ``d5dc10c``, which changed a comment in the top's
configuration), on the partition above: SIGNOFF PASS with ``--record`` (30 checks; not applicable:
antenna, rebuilt, levels, record). Among them: frozen 6 of 6 (the 1,261
removed cells named in ``except``), equiv 6 of 6, lvs 7 of 7, gatesim 24 of
24 on the ECO netlist, faults 5 of 5, rtl 6 of 6, drc 3 of 3 (36 of 120
windows), ir 2 of 2, slack 84 of 84, setup +4.1 ps and hold +3.5 ps, and
mutants with the survivors of the function checks (8, 28 and 30; control
92, 98 and 112). Its 16 figures are in ``runs/signoff.csv`` (30,358
synthesis cells, 4,767.8 um2 of cells, 176,127 um of wire, 32.378 mW). The
``--release`` run followed in the same folder (it empties it first, so the
record run's per-check figures are kept only in its output) and gave
SIGNOFF PASS with 31 checks, record 18 of 18 among them. Its figures:
frozen 1,672 cells added, 1,261 removed, 68 resized, none moved, 18,704
nets rerouted; mutants 90% (27 of 30) and control 85% (17 of 20); coverage
98.8% of lines and 98.7% of branches; clock slew 29.3 ps at TT; IR drop
0.441% (3.09 mV). The outputs of both runs are in
``runs/excerpts/r13_pcs_port_eco_record.txt`` and
``runs/excerpts/r13_pcs_port_eco_release.txt``.

``make signoff-release RELEASE_CONFIGS=faenzal_pcs_eco THREADS=7
RELEASE_THREADS=5`` at ``1b6875f`` (10 threads a run), after the
partition's release run had written its report: SIGNOFF PASS with
``--record`` (31 checks; not applicable: antenna, rebuilt, record), among
them levels 1 of 1 on the partition's release report, frozen 6 of 6 (logic,
placement, pins and outline of release 1.0 kept, with 149 cells added),
equiv 6 of 6, gatesim 24 of 24, bench 24 of 24, the fault that holds the
log clock gates open caught (faults 1 of 1), slack 84 of 84 with setup
+15.6 ps at SS and hold +2.9 ps at FF, and mutants with survivors 10 and 26
(28 of 30) and control survivors 96, 101, 105, 107 and 109 (15 of 20), as
in the function checks. Its figures are in ``runs/signoff.csv`` (12,711
synthesis cells, 2,280.4 um2 of cells at the top, 332,590 um of wire,
140.73 mW). Its output is in ``runs/excerpts/r13_faenzal_pcs_eco_record.txt``.
The ``--release`` run that the target started next was stopped unfinished at
the end of the session.

Own checks on the ECO'd design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``own-sta`` and ``own-sim`` of ``make eco-own-checks`` ran on the build
above, by hand with the target's variables (``THREADS=4`` and 2), beside
the top's sign-off run.

Flat timing over both levels fails in scan shift and in scan capture at SS:
-10.0 ps each (TNS -19.7 ps) on the 1 ns bound of the asynchronous inputs, from ``core_rst_n``
through the top's two port buffers (188.8 ps), ``u_port3``'s input buffer,
lane 1's receive reset synchronizer bypass, the released NAND ``_5103_``,
the grafted cells ``eco_6500`` and ``eco_6501``, three buffers of the
repair's ``repair_design`` (150 ps) and the grafted ``eco_7610`` to
``eco_7612`` into ``u_port3/u_lane1/u_rx_aligner/out_data[0][16]_reg``. The
partition's constraints give an asynchronous input its whole 1 ns from the
partition pin, with no share kept for the top, so neither level's own
timing sees the path; in r12 the same kind of reset path was the flat
worst at +10.6 ps. The miss is listed (Known weaknesses, Reset path
through the grafted aligner). Func passes (setup +4.1 ps at SS, hold +2.9 ps at FF), and so does hold in
both scan modes (+2.9 ps at FF in scan shift, +17.3 ps at SS in scan
capture) and the FF setup of scan shift.

Of the rest (``check-layout``, ``check-slvt`` and ``check-clock-slew`` were
run again with ``make -k``, since make stopped ``own-sta`` at the failed
flat check): layout passes at both levels, on the database and on the DEF;
the SLVT share is 155 of 33,746 cells in the partition, 1 of 16,669 at the
top and 621 of 151,653 over both (0.4%); the partition's clock-tree pins
pass in every mode at SS, TT and FF, nearest the limit
``u_lane1/u_eb_sram/u_macro/rclk`` at 32.7 of 60.0 ps at TT and 40.0 ps at
SS. Scan shift passes through all 80 chains of the top (and the
partition's), the four-state reset check passes (4 reset sequences), and
the five activity runs (idle, partial, workload, and idle and partial with
the lane resets held) end with BENCH PASS and no bench error, where r12's
idle runs had stopped on the loss of lock after a word strobe. The power
ratios pass at TT on the final netlists of the whole design: idle 7.2%
(5.159 mW) and partial 31.5% (22.625 mW) of full load (71.801 mW), and
7.4% and 31.7% with the L1.2 lanes' PHY resets held (limits 15% and 35%);
the activity runs' SRAM monitors count no SRAM enabled on an idle cycle in
the logs read (idle, partial with the lane resets held). The top's
clock-path slew sessions had not run when the session's runs were stopped,
nor had the top's ``--release`` run finished; their results are not known.

Not run
-------

The top's ``--release`` run, ``power-report-tables`` (it reads the top's
sign-off IR run) and the tables of ``doc/power.rst`` from a clean checkout
of this build were not run in r13, nor was one clean ``make signoff``. The
pair mode of ``make signoff-release`` (a partition's release beside its
top's record) has not run: each ECO configuration was given alone.

Sign-off's
function checks of the partition's ECO configuration passed on the RTL and
bench of ``6a2ce10`` (``make ci`` on a clean clone of ``ecd751c``, which passed in 89 minutes
beside other jobs): design 14
of 14, bench 17 of 17 (the four sign-off faults among them), coverage, and
mutants 27 of 30 and 17 of 20. The surviving mutants are 8 (proved
equivalent by ``make prove-mutant8``), 28 (the deskew's ``step[0]``, the
listed partition mutant 28 of earlier draws) and 30, new in this draw: in
lane 1's ``rx_decoder``, ``lfsr_seeded stuck at 1 in 'lfsr_seeded <=
1'b1;'``. Mutant 30
is held to be equivalent by reasoning only (Known weaknesses, Partition
mutant 30 of the r13 draw). The control
survivors are 92, 98 and 112 (``~hold_gap[1]``, listed). The top's ECO
configuration passed the same checks in that run: bench 24 of 24, mutants
28 of 30 (survivors 10 and 26, listed) and 15 of 20. Its control survivors
are 96, 101, 105, 107 and 109; 105 is new, ``s2_offset != offset`` stuck at
1 in the aligner's candidate logic, and is held to be equivalent by
reasoning (Known weaknesses, Top mutants 10 and 26).
