# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "phy_rx_rst_n_0", "phy_rx_rst_n_1"]
to = ["u_core_reset_sync.stage*_n_reg", "u_lane*.u_rx_reset_sync.stage*_n_reg"]
modes = ["func"]
reason = "each port reset asserts the two flops of a reset_sync asynchronously, and they release it on the clock of its domain. A lane's receive reset is the AND of its PHY reset and core_rst_n."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "phy_rx_rst_n_0", "phy_rx_rst_n_1"]
to = ["u_core_reset_sync.stage*_n_reg", "u_lane*.u_rx_reset_sync.stage*_n_reg"]
modes = ["mbist"]
reason = "scan_mode is low in BIST, so the reset synchronizers work as in functional mode"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "phy_rx_rst_n_0", "phy_rx_rst_n_1"]
modes = ["scan_capture"]
reason = "in scan capture scan_mode passes each port reset straight through its reset_sync, so the resets are direct asynchronous controls of the tester. The test protocol holds them inactive while capture clocks pulse and changes them only with every clock stopped. Not checked by structure."

# ASYNCHRONOUS INPUTS
[[crossing]]
scheme = "synchroniser"
from = ["pm_clkreq_n", "phy_rx_elec_idle_0", "phy_rx_elec_idle_1"]
to = ["u_port_power.u_async_sync.stage1[*]_reg"]
reason = "CLKREQ# and the receivers' electrical idle are levels from the PHY and the link, each sampled by its own sync_2ff bit on the free-running core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["phy_rx_elec_idle_0"]
to = ["u_lane0.u_rx_control_sync.stage1[0]_reg"]
reason = "electrical idle is also synchronized on the lane's recovered clock, where the aligner drops lock on it"

[[crossing]]
scheme = "synchroniser"
from = ["phy_rx_elec_idle_1"]
to = ["u_lane1.u_rx_control_sync.stage1[0]_reg"]
reason = "electrical idle is also synchronized on the lane's recovered clock, where the aligner drops lock on it"

[[crossing]]
scheme = "synchroniser"
from = ["alt_req_0", "alt_req_1", "alt_sel_0", "alt_sel_1"]
to = ["u_lane_handover.u_request_sync.stage1[*]_reg"]
reason = "four-phase handover handshake, in which alt_req passes a sync_2ff and alt_gnt answers it. alt_sel is stable while alt_req is high, and outside core reset it is taken three cycles after the synchronized request rises."

# ELASTIC-BUFFER POINTERS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.u_rx_elastic.wr_gray[*]_reg", "u_lane1.u_rx_elastic.wr_gray[*]_reg"]
to = ["u_lane*.u_rx_elastic.u_wr_gray_sync.stage1[*]_reg"]
reason = "the write pointer is registered in Gray code on the recovered clock and moves by one per push, so the core side sees the old or the new value"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.u_rx_elastic.rd_gray[*]_reg", "u_lane1.u_rx_elastic.rd_gray[*]_reg"]
to = ["u_lane*.u_rx_elastic.u_rd_gray_sync.stage1[*]_reg"]
reason = "the read pointer is registered in Gray code on core_clk and moves by one per read, so the write side sees the old or the new value"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.u_rx_elastic.wr_generation_reg", "u_lane1.u_rx_elastic.wr_generation_reg"]
to = ["u_lane*.u_rx_elastic.u_generation_sync.stage1_reg"]
reason = "the generation of the newest entry is one flop on the recovered clock that changes with the write pointer at the first entry of a new lock, and the core side only times the wait of that entry from its change, so an edge seen a cycle late shifts the read start by at most a cycle"

# LANE STATUS INTO THE CORE
[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.u_rx_aligner.locked_reg", "u_lane1.u_rx_aligner.locked_reg"]
to = ["u_lane*.u_locked_sync.stage1_reg"]
reason = "lock is a level of the receive domain. In the core it enables buffer reads and marks the lane locked for deskew and status."

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.ready_shift[5]_reg", "u_lane1.ready_shift[5]_reg"]
to = ["u_lane*.u_ready_sync.stage1[0]_reg"]
reason = "lane-ready level of the reset handshake, synchronized on the free-running core_clk. The core side is released only after it has been seen low and then high."

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.u_rx_reset_sync.stage2_n_reg", "u_lane1.u_rx_reset_sync.stage2_n_reg"]
to = ["u_lane*.u_ready_sync.stage1[1]_reg"]
modes = ["func", "mbist"]
reason = "the synchronized receive reset is sampled as a level by a sync_2ff on the free-running core_clk, which holds the lane's core side and opens its clock gate"

# CONTROL INTO THE RECOVERED CLOCKS
[[crossing]]
scheme = "synchroniser"
from = ["u_port_power.rx_gate_enable[*]_reg"]
to = ["u_rx_gate_sync_*.stage1_reg"]
reason = "the recovered-clock gate enable is registered in port_power and synchronized on the ungated recovered clock beside the gate, so it arrives 2 to 3 edges late as planned"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_power.phy_rate[*]_reg"]
to = ["u_lane*.u_rx_control_sync.stage1[2]_reg", "u_lane*.u_rx_control_sync.stage1[3]_reg"]
reason = "quasi-static. phy_rate changes only at a rate change, and the aligner drops lock on any change of the synchronized rate. Within a coding only bit 0 moves. Both bits move only between 8b/10b and 128b/130b, which the MAC does after the receive side has drained, so a mixed code for one edge only clears lock."

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.rx_enable_core_reg"]
to = ["u_lane*.u_rx_control_sync.stage1[1]_reg"]
reason = "the lane's receive enable is one flop on the free-running core clock, sampled by a two-flop synchronizer on the recovered clock"
