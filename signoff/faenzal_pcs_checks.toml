# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
to = ["u_core_reset_sync.stage*_n_reg", "u_apb_reset_sync.stage*_n_reg"]
modes = ["func"]
reason = "each reset asserts the two flops of a reset_sync asynchronously, and they release it on the clock that uses it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
to = ["u_core_reset_sync.stage*_n_reg", "u_apb_reset_sync.stage*_n_reg"]
modes = ["mbist"]
reason = "scan_mode is low in BIST, so the reset synchronizers work as in functional mode"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn", "phy_rx_rst_n_*"]
modes = ["scan_capture"]
reason = "in scan capture scan_mode passes each port reset straight through its reset_sync, at the top and in the partitions, so the resets are direct asynchronous controls of the tester, and the two sync_2ff copies at the APB crossing sample them as data. The test protocol holds them inactive while capture clocks pulse and changes them only with every clock stopped. Not checked by structure."

# APB HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_core_reset_apb_sync.stage1_reg"]
reason = "the core reset as a level on apb_pclk, through a sync_2ff without asynchronous assertion, so that it changes on an apb_pclk edge for every flop it qualifies. While it is low the APB side refuses every transfer with PSLVERR and starts no request."

[[crossing]]
scheme = "synchroniser"
from = ["apb_presetn"]
to = ["u_apb_reset_core_sync.stage1_reg"]
reason = "the APB reset as a level on core_clk, through a sync_2ff without asynchronous assertion, so that the accept and the DONE exit see it change on one core_clk edge. While it is low the core accepts no request and ends a finished one."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req_reg"]
to = ["u_apb_regs.u_req_sync.stage1_reg"]
reason = "four-phase request level from apb_pclk. The core accepts a request only after seeing the level low since its last reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.core_ack_reg", "u_apb_regs.core_busy_reg"]
to = ["u_apb_regs.u_core_sync.stage1[*]_reg"]
reason = "acknowledge and busy levels from the core. The APB side completes on the acknowledge and starts a request only with both seen low."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_word[*]_reg", "u_apb_regs.hold_write_reg", "u_apb_regs.hold_wdata[*]_reg", "u_apb_regs.hold_strb[*]_reg"]
reason = "address, direction, data and strobes are loaded with the request, on the start alone and without reset, and held until the acknowledge has cleared. The core captures them on accept, which follows the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_err_reg", "u_apb_regs.core_rdata[*]_reg"]
reason = "the response is set before the acknowledge rises and held until the next accept, through a core reset too since it has no reset. The APB side takes it only with the synchronized acknowledge."

# ASYNCHRONOUS INPUTS INTO THE PARTITIONS
[[crossing]]
scheme = "other"
from = ["alt_req_*", "alt_sel_*", "pm_clkreq_n_*", "phy_rx_elec_idle_*"]
to = ["u_port*.alt_req_*", "u_port*.alt_sel_*", "u_port*.pm_clkreq_n", "u_port*.phy_rx_elec_idle_*"]
reason = "the ports go straight to pcs_port pins and are synchronized inside the partition by sync_2ff, which the partition's own crossings check verifies"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "phy_rx_rst_n_*"]
to = ["u_port*.core_rst_n", "u_port*.phy_rx_rst_n_*"]
modes = ["func", "mbist"]
reason = "the resets go straight to pcs_port pins and are released inside the partition by reset_sync, which the partition's own crossings check verifies. scan_mode is low in both modes."

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_penable"]
reason = "the byte offset and PPROT are ignored by the register bank, and a transfer starts on the edge that ends the setup phase, so PENABLE is not needed"
