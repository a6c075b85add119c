Run r06: partition, second pass to GDS
======================================

``make pcs_port-abstract THREADS=8`` on commit ``b198f12`` (RTL frozen at
``7448df4``), with the build folder of r03, so that every stage from
synthesis ran again on the changed scripts. The later change to the tree
stage (``83507be``) touches only the top's balancing, and the partition's
stage hash was refreshed for it without a rerun. The full ``signoff run`` of
this database (``build/signoff_runs/pcs_port``) passed every check except
mutants, which the bench decides, and the three pending rows that r03 had
left and r06 no longer fails.

Causes and fixes
----------------

- IR drop. The elastic-buffer register files read and write every cycle (7
  mW each in the workload) and take their supply through M4 pins 6 um long.
  One or two M5 straps of the template SRAM's grid crossed each, and
  sign-off read 2.0% against the partition's 0.6% share at the east one. The
  register files now get their own grid with M5 straps 0.216 um wide every
  1.08 um. On a regridded copy of r03 sign-off's solver read 0.40%.
- Clock slew. The 25 fF read clock pin of the east register file hung on a
  BUFx8 leaf with eight registers, and the farthest of them saw 61.4 ps at
  TT (limit 60). Each SRAM clock pin now gets a buffer of its own beside the
  leaf buffer, fed from the same net.
- Data slew. The scan-enable tree, repaired at a 10% margin on estimated
  wires, reached 0.354 ns at FF once extracted (limit 0.32). The margin is
  now 25% at placement, at global route and in the ECO stage.
- Utilization. The floorplan sized the core at 52% for the scan netlist, and
  the tree and repairs brought r03 to 56.6%, outside 52% +/- 4. The core is
  now sized for 6% more cell area.
- The ECO stage now repairs on the extracted wires by default. Given back
  only its changed nets, the detailed router crashed (``checkConnectivity
  break`` on ``cfg_tpl_wdata[10]``, then a segmentation fault), so every
  signal wire is routed again from the kept guides. That took 37 minutes.

Stage figures
-------------

=============== ======= ============ ========== =========== =========
stage           time    setup SS     hold SS    hold FF     cells
=============== ======= ============ ========== =========== =========
synthesis       33 s                                        30,126
placement       188 s   -15.1 ps     +34.7 ps
clock tree      222 s   +0.2 ps      +18.7 ps   +7.3 ps     33,146
global route            -17.1 ps     -0.2 ps    +1.3 ps
repair at GR            +7.7 ps      +10.4 ps   +8.0 ps     33,199
detailed route  2191 s  (in total)
ECO             2212 s                                      236 hold and 2 slew buffers
finish          201 s   +6.8 ps      +12.7 ps   +9.2 ps     33,423
=============== ======= ============ ========== =========== =========

Routing ended with no overflow and 0 violations, and the ECO route with 0.
The core is 141.43 x 70.47 um, and utilization is 53.5%. One SLVT cell was
used.

============ ===== ===== ===== ===== =====
clock (SS)   sinks min   mean  max   skew
============ ===== ===== ===== ===== =====
core_clk     3735  258.4 270.7 299.5 41.1
phy_rx_clk_0 751   196.3 202.6 238.3 42.0
phy_rx_clk_1 751   195.2 201.6 238.3 43.0
============ ===== ===== ===== ===== =====

Sign-off
--------

``signoff run signoff/pcs_port.toml -j 4``, 45 minutes. Before and after:

================= ============================ =============================
item              r03                          r06
================= ============================ =============================
setup, hold       +6.5 ps SS, +4.4 ps FF        +8.2 ps SS, +9.2 ps FF
IR drop           2.01% VSS, 1.96% VDD          0.43% VSS, 0.53% VDD
clock slew (TT)   61.4 ps, 1 pin over 60        27.0 ps
data slew         0.354 ns FF, 37 pins over     0.227 ns FF, none over
crossings         5,776 unlisted in capture     pass
DRC, LVS          pass                          pass
mutants           25 of 30                      25 of 30 (open)
verdict           FAIL, 22 passed               FAIL, 23 passed
================= ============================ =============================

The run failed only on the rows of ``signoff/pending`` for ir, clock slew
and data slew, which no longer had anything to match, and those rows are
gone. Power on the workload is 32.27 mW at TT (19.37 mW of it in the SRAMs,
an estimate from their Liberty views). The full-load IR report reads:

::

    ir pass drop/VSS 0.42671 % (at most 0.6), 2.99 mV at u_lane1/u_eb_sram/u_macro (139.466, 15.888)
    ir pass drop/VDD 0.52843 % (at most 0.6), 3.7 mV at clkbuf_0_port_clk_regs (78.516, 35.37)

Own checks
----------

``make own-sta OWN_LEVELS=pcs_port`` and ``make own-sim
OWN_SIM_LEVELS=pcs_port`` on this database: flat timing passes in all four
modes at SS and FF (func setup +8.0 ps, hold +9.2 ps at FF), the layout check
passes (53.5%, outline 0.498), SLVT share is 1 cell, clock-path slew passes,
scan shift passes through all 16 chains and the four-state reset check
passes. Standard-cell power at TT on the final netlist, four partitions
without the top's cells: idle 4.18 mW, partial 20.21 mW and full load 68.38
mW, so idle is 6.1% and partial 29.6% of full load (limits 15% and 35%).

The routed picture is ``runs/pictures/pcs_port_routed.png``.
