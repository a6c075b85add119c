r17: the receive mends laid out; the partition over its outline
================================================================

Run r17 lays out the RTL of runs r14 to r16 at both levels and signs it
off. ``make signoff THREADS=8`` ran from an empty build folder at
``67ab426`` (the partition's stage inputs are those of ``49d0366``; the top
strip's height is the only change). It was stopped at its first sign-off
step, and the steps of ``make signoff`` then ran by hand on the same build,
the command with ``--record`` in place of a plain run: ``signoff run
signoff/pcs_port.toml --record -j 6`` beside the top's layout, the bump
point check, ``signoff run signoff/faenzal_pcs.toml --record -j 8``, and
``make check-floorplan check-scan own-sta own-sim power-report-tables``.

Partition outline
-----------------

The partition's die is sized at 52% utilization from the scan netlist's
cells (the floorplan's log)::

    floorplan: cells 4580.8 um2, macros 555.4 um2, taps about 63.7 um2, core 147.04 x 73.71 um
    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 149.202 75.870 ) um

That is 11,320 um2, over the goal's maximum of 10,950 um2 (sign-off's
``goals: die_area_um2/max``). A die of 10,950 um2 leaves a 2:1 core of about
10,476 um2, which at 52% holds about 4,410 um2 of scan-netlist cells with
the 9.5% allowance, the macros and the taps: the cells are about 170 um2
(3.9%) too many. Synthesis gives 4,185 um2 of cells against 3,926 in
release 1.0, whose die was 10,727 um2. By unit (``doc/unit_cells.rst``
against release 1.0's table): ``lane_deskew`` 873 um2 against 701 (10
entries a lane, and the r14 to r16 hold and pairing logic), ``rx_elastic``
141 against 77 (the run age, symbol wait and read delay of r16),
``rx_decoder`` 779 against 752, and ``rx_aligner`` 1,114 against 1,121. The
area comes from the repairs and mends, each of which has a test that fails
without it, and no unit was changed to shrink it. The miss stands in
``signoff/pending`` with its figure; the partition keeps 52%.

One change to the sizing was tried and left out. ABC builds fanout trees of
BUFx2 before anything is placed (3,290 buffers in the scan netlist, about
240 um2). Removing them at the floorplan, as the stock flow does before a
timing-driven placement, sized the die at 145.96 x 73.98 um (10,798 um2),
within the goal. After placement the design held 5,112 um2 of cells,
macros and taps against 5,128 um2 with the buffers kept (the placer's
repair put 690 buffers back, and the port buffers and ties came as before),
so the routed partition would have been about 54.7% of its core instead of
52%. The placement was better (-22.1 ps and -570 ps TNS at SS before the
tree, against -24.0 and -953; half-perimeter wire length 88 against 110
mm), but the change would have met the outline by counting fewer cells
than the partition holds. It was run to placement only, in a build of its
own, and is not in the flow.

The top follows the partition: four partitions of 149.20 um with their
channels make it 629.48 um wide, and a 75.87 um partition under a 50 um
strip would have made it 132.3 um high, over the floorplan check's 125 um
+/- 5%. The strip is now 48 um, 3 um above and below each 42 um log SRAM,
and the die is 629.48 x 130.41 um.

Partition layout
----------------

========================= ============ ============ =========== ==============================
stage                     setup SS     hold         cells       note
========================= ============ ============ =========== ==============================
place (before the tree)   -24.0 ps     +33.6 ps                 TNS -952.7 ps, MAC transmit inputs
clock tree                +24.0 ps     +15.7 ps SS
global route              -12.6 ps     -0.0 ps SS               no overflow
global route, repaired    +22.8 ps     -0.7 ps SS  36,109       52.1%
detailed route                                                  0 DRC, 0 antenna, 4,455 s
repair stage (eco)                                              170 hold buffers, 0 DRC, 3,926 s
finish                    +29.3 ps     +8.0 ps FF  36,129       52.2%, 100 SLVT (0.3%)
========================= ============ ============ =========== ==============================

The repair stage routes every net again from its guides (35,813 nets), so
it takes as long as the detailed route.

Partition sign-off
------------------

``signoff run signoff/pcs_port.toml --record -j 6`` (about 1 hour 55
minutes, beside the top's layout; the command's lines are in
``excerpts/r17_pcs_port_record.txt``)::

    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2/max: 11320 (at most 10950) [open: ...]
    PASS  faults       18 of 18 items passed, 1920 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pcs_port (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passes: timing in all four modes at SS, TT and FF (setup
+29.2 ps at SS, hold +8.0 ps at FF), drc, lvs, routing, ir (0.44%), the
bench (17 of 17, 122 s), gate-level simulation, coverage (99.6% lines,
99.2% branches), mutants (27 of 30 and 18 of 20; survivors 2, 8 and 21, and
control 92 and 108) and the 18 planted faults, among them the two of r16
(``read_delay_ignored``, ``hold_before_step``) and the five made again for
its RTL. The run's figures are the partition's rows of
``runs/signoff.csv``: cell area 5,062.1 um2, core 10,838.5 um2, die 11,320
um2, 32,255 synthesis cells, 180,738 um of wire, 32.0 mW. They replace the
rows of release 1.0's partition (cell area 4,727.1, core 10,258.1 and die
10,727 um2), which a layout of this RTL no longer matches.

Top layout
----------

The top's floorplan on the new partition gives 629.48 x 130.41 um, and the
floorplan check passes at both levels on the placed databases (``make
check-floorplan``: utilization 51.8% grown, outline 629.5 x 130.4 um
against about 629 x 125, channels 10.01 um, M6 reservation 35.4%).

========================= ============ ============ =========== ==============================
stage                     setup SS     hold         cells       note
========================= ============ ============ =========== ==============================
place (before the tree)   +12.2 ps     -25.0 ps
clock tree                +10.9 ps     +6.5 ps FF   16,192      61.0%
global route              -61.8 ps     +3.1 ps FF               no overflow
global route, repaired    -21.2 ps     -20.8 ps FF  16,380      the repair's own timing read no
                                                                setup or hold miss
detailed route                                                  0 DRC, 0 antenna, 4,050 s
========================= ============ ============ =========== ==============================

The repair stage (349 hold buffers, every net routed again from its
guides) was killed by the machine's memory limit at 80% of its detailed
route's first optimization pass: it held 21.7 GB while the partition's
sign-off run built its fault benches beside it. It ran again alone (3,901
s, 0 DRC), and the finish stage (563 s) gave +23.2 ps setup at SS and -2.6
ps hold at FF on the flow's own extraction (TNS -3.1 ps), with 16,778
standard cells, none SLVT, at 61.0%.

Top sign-off and own checks
---------------------------

``signoff run signoff/faenzal_pcs.toml --record -j 10`` (lines in
``excerpts/r17_faenzal_pcs_record.txt``) ends with SIGNOFF FAIL: 28 checks
pass, ``clocks`` fails and ``levels`` is open, since the partition's run says
OPEN. Timing passes in every mode and corner (setup +24.0 ps at SS, hold
+7.2 ps at FF), as do drc, lvs, routing, ir (1.40%), the bench (24 of 24),
gate-level simulation, coverage (99.6% lines, 99.3% branches), mutants
(28 of 30 and 17 of 20) and its fault. ``clocks`` fails on one register,
``u_clock_gate_ctrl/cg_port_req[0]_reg``: 129.9 ps of clock slew at TT
(limit 60) and 74.4 ps of port skew at SS (limit 50), in every mode. Its
two rows were added to ``signoff/pending`` while the run went on, so the
run printed FAIL; with them the verdict is OPEN. The bump points changed
with the wider die and were written to ``signoff/faenzal_pcs_common.toml``
(``scripts/power_sources.py --write``, as ``make power-sources``) before the
run. The top's rows of ``runs/signoff.csv`` are this run's (die 82,090
um2, cell area 2,293.8 um2, 139.3 mW).

Flat timing over both levels (``make own-sta``'s ``check-flat-sta``) fails
at SS in scan shift and scan capture by 40.4 ps (TNS -581.8 ps), on the
reset path from ``core_rst_n`` through the top's port buffer, three wire
buffers across the die, ``u_port3``'s input buffer and reset synchronizer
bypass into ``u_port3/u_lane0/u_tx_coder/queue_word[0][18]_reg/D``: 1,019.1
ps against the asynchronous inputs' 1 ns bound. The flow and sign-off time
each level alone, and the bound is not divided between the levels. Func passes
(+14.6 ps setup at SS, +1.6 ps hold at FF), as does mbist. Since ``make
own-sta`` stops at its first failing check, its layout, SLVT share and
clock-path slew checks were then run on their own (``make -k check-layout
check-slvt check-clock-slew``). The layout check fails on the top's
channels: each log SRAM stands 2.97 um above the partitions, under the
check's 4.0 um, since the 48 um strip centres the 42 um SRAM (3 um above
and below, less rounding to the row grid). Everything else in it passes at
both levels, among them the partition's 52.2% (52% +/- 1) and the top's
outline (629.5 x 130.4 um).

Scan shift passes through all 80 chains of the top, the reset check passes,
and the power ratios pass (idle 7.5%, partial 31.9%; with the L1.2 lanes'
PHY resets held 7.7% and 32.1%). ``make power-report-tables RUN=r17`` wrote
the tables of ``doc/power.rst``: VDD 2.33% and VSS 2.58% at 1.25 times full
load (limit 3%).

What is open
------------

- The partition's die area, listed in ``signoff/pending``. Meeting it at
  52% needs about 170 um2 fewer scan-netlist cells, or the specification's
  outline moved with the cells.
- The top's clock pin slew and port skew on ``cg_port_req[0]_reg``, listed
  in ``signoff/pending``. A repeater on that register's clock wire (an ECO on
  the routed top, or a reach under 61 um in the tree stage) is the next
  step; it was not made in r17.
- The top's log SRAM channels (2.97 um against 4.0): the floorplan should
  place each log SRAM at least 4 um above the partitions within the 48 um
  strip (2 um from the core's north edge); not made in r17.
- Flat timing in both scan modes at SS (-40.4 ps, above).
- No ``--release`` run; ``make signoff-release`` cannot pass with open
  items.
