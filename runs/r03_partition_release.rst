Run r03: partition to GDS on the frozen RTL
===========================================

``make pcs_port-finish pcs_port-abstract THREADS=8`` on commit ``51ecf3e``
(RTL frozen at ``7448df4``), in an empty build folder. It is the first
partition run on committed files from synthesis to the hand-off views, and
the one whose views the top is built on next.

Stage figures
-------------

Timing is the flow's own, at SS (0.63 V, 100 C) and FF, in all the
functional clocks, after each stage.

=============== ======= ============ ========== =========== =========
stage           time    setup SS     hold SS    hold FF     cells
=============== ======= ============ ========== =========== =========
synthesis       40 s                                        30,126
placement       300 s   +1.2 ps      +31.6 ps
clock tree      310 s   +3.3 ps      +11.2 ps   +8.7 ps     33,816
global route            -15.5 ps     0          +2.8 ps
repair at GR            -0.7 ps      +10.0 ps   +7.5 ps
detailed route  3438 s  (in total)
finish          141 s   +6.5 ps      +7.1 ps    +4.4 ps     33,881
=============== ======= ============ ========== =========== =========

Global routing ended with no overflow, detailed routing with 0 violations,
and the antenna check with 0 nets. Utilization is 56.6% of the core. No SLVT
cell was needed. The ECO stage found no hold miss in any mode (mbist
included, now that the clock gates' views pass the held enable) and 37 slew
violations, which it reports without repair.

Clock latency at the slow corner, read by ``scripts/clock_report.tcl``:

============ ===== ===== ===== ===== =====
clock        sinks min   mean  max   skew
============ ===== ===== ===== ===== =====
core_clk     3735  267.0 289.3 321.9 54.9
phy_rx_clk_0 751   196.4 202.3 215.1 18.7
phy_rx_clk_1 751   194.6 201.4 215.1 20.5
============ ===== ===== ===== ===== =====

At the fast corner the core clock arrives at 168.8 ps on average (skew 37.8
ps). The sixteen scan chains hold 309 to 375 flops.

Diagnosis
---------

The run before this one (on older RTL, outside the committed history) failed
sign-off on hold in mbist mode by 115 ps, between ``bist_wen`` and the
elastic-buffer SRAM's write enable. The write clock passes the mode mux to
the SRAM, and the kit's clock-gate view passes no rising edge when its enable
is held at 1, so the flow never timed the registers behind the gates in
mbist. The flow now reads a run-time copy of the view without that
condition, and hold repair at global route fixed the path. The SRAM write
clock mux was changed from AO22x1 to AO22x2, because the own clock-slew check
measured 234 ps at the SRAM clock pin against its 227 ps limit.

The routed picture is ``runs/pictures/pcs_port_routed.png``.

Own checks on this database
---------------------------

``make own-sta OWN_LEVELS=pcs_port`` and ``make own-sim
OWN_SIM_LEVELS=pcs_port`` on the r03 results:

- flat timing passes in all four modes at SS and FF (func setup +5.9 ps at
  SS, hold +4.4 ps at FF; mbist hold +15.3 ps at SS, +5.7 ps at FF);
- SLVT share 0 of 34,007 cells; clock-path slew at most 121.3 ps against the
  SRAM clock pin's 227 ps at SS;
- the layout check fails on utilization only: 56.6% against 52% +/- 4, the
  floorplan target, since the tree, hold and slew repair added 12% to the
  synthesized cells; outline, channels, layers and the M6 bands pass (390 of
  1,110 tracks, 35.1%);
- scan shift passes through all 16 chains (309 to 375 flops), and the
  four-state reset check passes in its four sequences;
- standard-cell power at TT, four partitions on their final netlist (the
  top's own cells left out): idle 4.21 mW, partial 20.09 mW, full load 67.81
  mW, so idle is 6.2% and partial 29.6% of full load (limits 15% and 35%).

Sign-off
--------

``signoff run signoff/pcs_port.toml`` on this build: SIGNOFF FAIL with 22
checks passed, including slack in all four modes at every corner, drc, lvs,
gatesim, equiv, bench and coverage. It fails crossings (the reset bypass in
scan_capture), ir (2.01% against 0.6%), clocks (one pin at 61.4 ps against
60 at TT), electrical (slew on the scan-enable net, up to 0.354 ns against
0.32 at FF) and record, and mutants are open at 25 of 30. Each is a row of
``signoff/pending``.
