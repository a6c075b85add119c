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

The sign-off run on this database is recorded in the run table when it
completes. The routed picture is ``runs/pictures/pcs_port_routed.png``.
