Run r01: trial synthesis and placement
======================================

Commit ``8a440c7``, ``make pcs_port-place faenzal_pcs-place THREADS=4`` on a
clean export of the commit. The partition's deskew depth was also synthesized
at 12 (the planned value) on the same commit with only the parameter changed.

Cell counts
-----------

We counted cells at the first synthesis of each level (Yosys, ASAP7 LVT at the
slow corner, hierarchical, clock gates inferred, flops before the scan swap).

=========== ============ ========= ========== ============== ==========
level       DESKEW_DEPTH cells     area (um2) flops          estimate
=========== ============ ========= ========== ============== ==========
pcs_port    12           28,366    4,236      5,078          22,000
pcs_port    8            27,188    4,053      4,790          22,000
faenzal_pcs              12,717    2,977      2,195          12,000
=========== ============ ========= ========== ============== ==========

The partition stays about 24% over its estimate at the smallest depth, so we
set ``DESKEW_DEPTH`` to 8 and record the gap. Each depth step moves the
partition by about 300 cells. The excess sits in the lane datapaths (about
8,200 cells a lane, of which 1,578 flops) and in the deskew (about 3,700 cells
at depth 8), which hold two symbols a cycle through several pipeline stages
for 1 GHz. Nothing was padded or removed to move the count. The top is 6% over
its estimate. Both are under the locked ceilings (44,000 and 24,000).

Placed timing
-------------

``pcs_port`` placed at 51% utilization (4,401 um2 of cells on a 136.9 x 69.4 um
core) with WNS +35.2 ps, TNS 0 and worst hold +32.3 ps at SS (0.63 V, 100 C),
ideal clocks, with scan flops, clock gates, 5% derates (10% on the SRAMs) and
30 ps uncertainty. The worst paths, read from ``3_place_timing.rpt``:

=========================================== ================================================ ==========
start                                       end                                              slack (ps)
=========================================== ================================================ ==========
``mac_tx_os_1[2]``                          ``u_lane1/u_tx_coder/gen_state[1]_reg/D``        35.2
``mac_tx_os_1[2]``                          ``u_lane1/u_tx_coder/slot_now_reg/D``            39.5
``mac_tx_os_1[2]``                          ``u_lane1/u_tx_coder/strobe_now_reg/D``          43.3
``u_lane1/u_rx_decoder/e1_data[10]_reg/QN`` ``u_lane1/u_rx_decoder/e2_set_kind[0][2]_reg/D`` 49.9
=========================================== ================================================ ==========

The worst path runs from a MAC input port through the 500 ps input budget into
the transmit request decode. The decoder's set-kind compare is the worst
internal path. Both meet, so no RTL change was made for timing in this round.

The top was placed against the placed partition's abstract and its Liberty
views (one session per corner). It reached WNS +3.2 ps, TNS 0 and worst hold
+36.5 ps at SS, 59% utilization of its 580.2 x 123.7 um core. Its worst paths
all go from a MAC input (``mac_tx_os_<n>``) through the top's input buffer to
the partition pin, where the 500 ps budget of each level leaves the top only
its own buffer and wire. That is the first path to watch after the clock tree.

Not run here: clock tree, routing and sign-off timing with extracted
parasitics. The placed figures use ideal clocks.
