Run r05: top to GDS on the frozen RTL
=====================================

``make faenzal_pcs-finish THREADS=8`` on commit ``51ecf3e`` (RTL frozen at
``7448df4``), in the build folder of r03, so the top is built on the r03
partition views (LEF, Liberty per corner, GDS).

Stage figures
-------------

Cells are the top's own, without the four partitions.

=============== ======= ============ ========== =========== ========
stage           time    setup SS     hold SS    hold FF     cells
=============== ======= ============ ========== =========== ========
placement       221 s   +13.2 ps     -2.4 ps
clock tree      177 s   +11.8 ps     +10.2 ps   +7.4 ps
global route            -83.4 ps     +7.4 ps    -7.6 ps
repair at GR            -4.3 ps      +10.3 ps   -0.4 ps
route, total    2008 s
finish          349 s   +0.9 ps      -9.4 ps    -22.6 ps    16,624
=============== ======= ============ ========== =========== ========

Global routing ended with no overflow, detailed routing with 0 violations
and the antenna check with 0 nets, at 57.9% of the free core. Three SLVT
cells were placed by setup repair. The core clock reaches the top's
registers at 434.9 ps on average at SS (skew 122.2 ps) and 256.2 ps at FF.
The flow's vectorless drop analysis from the bumps (50 um pitch per rail on
M9) read 1.14% on VDD and 1.79% on VSS.

Diagnosis
---------

Hold after extraction misses at FF by up to 22.6 ps (TNS -1,792 ps) and at SS
by 9.4 ps. The ECO stage reports misses in three modes and 9 slew
violations. A report on the final database at FF in func mode puts the worst
endpoints on MAC inputs of ``u_port0`` (``mac_tx_os_0``, ``mac_tx_data_0``,
``mac_powerdown``, about -24 ps), as in r04. The repair at global route had
left hold at -0.4 ps, so the extracted wires and trunk account for the rest.
The ECO repair (``ECO_REPAIR=1``) reroutes the whole top and was not run in
this session.

The routed picture is ``runs/pictures/faenzal_pcs_routed.png``.

Sign-off
--------

``signoff run signoff/faenzal_pcs.toml`` on this build, with every check but
drc and mutants (CI judges mutants; drc at the top was left for a later
run): 19 checks pass, among them lvs, equiv, bench, coverage, gatesim,
power, sdc, constrained, exceptions and routing. Open are hold (-24.0 ps at
FF on 168 endpoints into ``u_port0``, -8.3 ps at SS on ``scan_in[49]`` into
``u_port3``), clock slew (109.9 ps against 60 ps at TT at the log SRAM read
registers), electrical slew (0.614 ns at ``u_mbist_ctrl``), the scan_capture
reset crossings (1,842), ir (VSS 4.40% against 1.8%, and VDD not judged
because one bump point of the configuration lies on no VDD wire of this
grid), levels (the partition's run fails) and record. Each is a row of
``signoff/pending``.
