Run r04: first routed top
=========================

The top was taken to GDS once, on the flow scripts of commit ``f9c174b`` with
the ECO and finish stages of ``51ecf3e``, on the RTL of ``153798d`` (before
the last lane, deskew and aligner repairs) and on the views of a partition
routed from that same RTL. Its stages were run one by one while the scripts
changed, so the figures below show where the top stands, and the run is
repeated on the frozen RTL and the r03 views by the next ``make signoff``.

Stage figures
-------------

=============== ======= ============ ========== =========== ========
stage           time    setup SS     hold SS    hold FF     cells
=============== ======= ============ ========== =========== ========
placement       336 s   +32.5 ps     +5.8 ps
clock tree      276 s   +20.4 ps     +10.3 ps   +9.4 ps     16,136
global route            -32.1 ps     +8.0 ps    -0.8 ps
repair at GR            +0.7 ps      +10.0 ps   +9.3 ps
detailed route  48 min
finish          527 s   +15.3 ps     +6.0 ps    -18.4 ps    16,285
=============== ======= ============ ========== =========== ========

Cells are the top's own, without the four partitions, at 57.6% of the free
core. Global routing ended with no overflow, detailed routing with 0
violations and the antenna check with 0 nets. The core clock arrives at its
registers at 439.0 ps on average at SS (skew 128.7 ps) and 259.0 ps at FF.
The flow's vectorless drop analysis from the bumps read 1.13% on VDD and
1.87% on VSS.

Diagnosis
---------

Detailed routing took five iterations. The first attempts at the clock tree stopped with RSZ-0060 after 3,825 hold
buffers, on the partitions' ``phy_rx_data`` and ``scan_in`` pins. The top has
no register on a recovered clock, so its constraints timed those ports from
the ideal clock edge, while the partition view needs the data one pin arrival
plus its own tree later (about 120 plus 201 ps at SS). A virtual clock for
each lane now carries that latency, read from the partition view of each
loaded corner. The tree then needed 1,675 hold buffers and the PHY inputs kept
42 to 55 ps of hold at FF.

The four partition clock pins first arrived 164 to 251 ps after the port.
Delay buffers on the early branches bring them within 15 ps. The south port
buffers first landed in the channels between partitions, and global routing
overflowed by 34,478 over the partitions. A 4.32 um band of rows under the
partitions holds them now, and the overflow is 0.

After extraction, 101 endpoints from ``mac_tx_data_0`` into ``u_port0``
miss hold at FF by up to 18.4 ps (TNS -835 ps). The scripted ECO stage
reports them. Its repair (``ECO_REPAIR=1``) reroutes the whole top and was
not run.

The routed picture is ``runs/pictures/faenzal_pcs_routed.png``.
