# MODES
[[mode]]
name = "func"
sdc = ["sdc/pcs_port_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/pcs_port_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["sdc/pcs_port_scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/pcs_port_mbist.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL declares the ports with outputs tied low"

# PORT BUDGETS
# The partition's own budgets at its pins, matching the top's for each interface.
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "phy_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# PORTS THAT THE INTERFACE LEAVES UNUSED
[[allow]]
what = "unread_input"
names = ["mac_tx_start_block_0", "mac_tx_start_block_1"]
reason = "each lane keeps its own 128b/130b block grid and neither uses nor checks the MAC's start-of-block flag (Faenzal-PCS interface, MAC words)"

[[allow]]
what = "unread_input"
names = ["bist_cmd_mem[0]", "bist_cmd_mem[1]"]
reason = "the partition applies every BIST command to all three SRAMs, so the memory select is driven 0 and ignored (Faenzal-PCS interface, Partition control interface)"

[[allow]]
what = "unread_input"
names = ["cfg_ctrl[10]", "cfg_ctrl[12]", "cfg_ctrl[13]", "cfg_ctrl[14]", "cfg_ctrl[15]", "cfg_ctrl[16]", "cfg_ctrl[17]",
         "cfg_ctrl[18]", "cfg_ctrl[19]", "cfg_ctrl[20]", "cfg_ctrl[21]", "cfg_ctrl[22]", "cfg_ctrl[23]", "cfg_ctrl[24]",
         "cfg_ctrl[25]", "cfg_ctrl[26]", "cfg_ctrl[27]", "cfg_ctrl[28]", "cfg_ctrl[29]", "cfg_ctrl[30]", "cfg_ctrl[31]"]
reason = "PORT_CTRL bit 10 reaches the partition as cg_port_req, and bits 31 to 12 are reserved (Faenzal-PCS interface, Registers)"

[[allow]]
what = "constant_output"
names = ["cfg_status[25]", "cfg_status[26]", "cfg_status[27]", "cfg_status[28]", "cfg_status[29]", "cfg_status[30]", "cfg_status[31]"]
reason = "bits 31 to 25 of PORT_STATUS read 0 (Faenzal-PCS interface, PORT_STATUS)"
