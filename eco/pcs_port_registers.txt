# Registers whose next state the patched RTL changes: INSTANCE REGISTER, or REGISTER:gate for the
# enable of the clock gate that clocks the register. Written by eco/graft.py --write-registers from
# the two synthesis netlists, for the instances listed here; every graft run checks the list again.
u_lane0/u_rx_aligner candidate_valid
u_lane0/u_rx_aligner carry[0]
u_lane0/u_rx_aligner carry[1]
u_lane0/u_rx_aligner carry[2]
u_lane0/u_rx_aligner carry[3]
u_lane0/u_rx_aligner carry[4]
u_lane0/u_rx_aligner carry[5]
u_lane0/u_rx_aligner carry[6]
u_lane0/u_rx_aligner carry[7]
u_lane0/u_rx_aligner carry[8]
u_lane0/u_rx_aligner carry[9]
u_lane0/u_rx_aligner carry[10]
u_lane0/u_rx_aligner carry[11]
u_lane0/u_rx_aligner carry[12]
u_lane0/u_rx_aligner carry_valid
u_lane0/u_rx_aligner flush_item[26]
u_lane0/u_rx_aligner flush_item[26]:gate
u_lane0/u_rx_aligner flush_item[27]
u_lane0/u_rx_aligner flush_item[28]
u_lane0/u_rx_aligner flush_item[29]
u_lane0/u_rx_aligner flush_item[30]
u_lane0/u_rx_aligner flush_item[31]
u_lane0/u_rx_aligner flush_item[32]
u_lane0/u_rx_aligner flush_item[33]
u_lane0/u_rx_aligner flush_item[34]
u_lane0/u_rx_aligner flush_item[35]
u_lane0/u_rx_aligner flush_item[38]
u_lane0/u_rx_aligner flush_item[39]
u_lane0/u_rx_aligner flush_item[40]
u_lane0/u_rx_aligner flush_item[41]
u_lane0/u_rx_aligner flush_item[42]
u_lane0/u_rx_aligner flush_item[43]
u_lane0/u_rx_aligner flush_item[44]
u_lane0/u_rx_aligner flush_item[45]
u_lane0/u_rx_aligner flush_item[46]
u_lane0/u_rx_aligner flush_item[47]
u_lane0/u_rx_aligner flush_item[48]
u_lane0/u_rx_aligner flush_item[51]
u_lane0/u_rx_aligner offset[0]
u_lane0/u_rx_aligner offset[1]
u_lane0/u_rx_aligner offset[2]
u_lane0/u_rx_aligner offset[3]
u_lane0/u_rx_aligner out_data[0][0]
u_lane0/u_rx_aligner out_data[0][1]
u_lane0/u_rx_aligner out_data[0][2]
u_lane0/u_rx_aligner out_data[0][3]
u_lane0/u_rx_aligner out_data[0][4]
u_lane0/u_rx_aligner out_data[0][5]
u_lane0/u_rx_aligner out_data[0][6]
u_lane0/u_rx_aligner out_data[0][7]
u_lane0/u_rx_aligner out_data[0][8]
u_lane0/u_rx_aligner out_data[0][9]
u_lane0/u_rx_aligner out_data[0][10]
u_lane0/u_rx_aligner out_data[0][11]
u_lane0/u_rx_aligner out_data[0][12]
u_lane0/u_rx_aligner out_data[0][13]
u_lane0/u_rx_aligner out_data[0][14]
u_lane0/u_rx_aligner out_data[0][15]
u_lane0/u_rx_aligner out_data[0][16]
u_lane0/u_rx_aligner out_data[0][17]
u_lane0/u_rx_aligner out_data[0][18]
u_lane0/u_rx_aligner out_data[0][19]
u_lane0/u_rx_aligner out_data[0][41]
u_lane0/u_rx_aligner out_data[0][42]
u_lane0/u_rx_aligner out_data[0][43]
u_lane0/u_rx_aligner out_data[0][44]
u_lane0/u_rx_aligner out_data[0][45]
u_lane0/u_rx_aligner out_data[0][46]
u_lane0/u_rx_aligner out_data[0][47]
u_lane0/u_rx_aligner out_data[0][48]
u_lane0/u_rx_aligner out_data[0][49]
u_lane0/u_rx_aligner out_data[0][50]
u_lane0/u_rx_aligner out_data[0][51]
u_lane0/u_rx_aligner out_data[0][52]
u_lane0/u_rx_aligner out_data[0][53]
u_lane0/u_rx_aligner out_data[0][54]
u_lane0/u_rx_aligner out_data[0][55]
u_lane0/u_rx_aligner out_data[0][56]
u_lane0/u_rx_aligner out_data[0][57]
u_lane0/u_rx_aligner out_data[0][58]
u_lane0/u_rx_aligner out_data[0][59]
u_lane0/u_rx_aligner out_data[0][60]
u_lane0/u_rx_aligner out_data[0][61]
u_lane0/u_rx_aligner out_data[0][62]
u_lane0/u_rx_aligner out_data[0][63]
u_lane0/u_rx_aligner out_data[0][64]
u_lane0/u_rx_aligner out_data[0][86]
u_lane0/u_rx_aligner out_data[0][87]
u_lane0/u_rx_aligner out_data[0][88]
u_lane0/u_rx_aligner out_data[0][89]
u_lane0/u_rx_aligner out_data[1][0]
u_lane0/u_rx_aligner out_data[1][0]:gate
u_lane0/u_rx_aligner out_data[1][1]
u_lane0/u_rx_aligner out_data[1][2]
u_lane0/u_rx_aligner out_data[1][3]
u_lane0/u_rx_aligner out_data[1][4]
u_lane0/u_rx_aligner out_data[1][5]
u_lane0/u_rx_aligner out_data[1][6]
u_lane0/u_rx_aligner out_data[1][7]
u_lane0/u_rx_aligner out_data[1][8]
u_lane0/u_rx_aligner out_data[1][9]
u_lane0/u_rx_aligner out_data[1][41]
u_lane0/u_rx_aligner out_valid[0][0]
u_lane0/u_rx_aligner out_valid[0][1]
u_lane0/u_rx_aligner out_valid[0][2]
u_lane0/u_rx_aligner pair_valid
u_lane0/u_rx_aligner pend_remove0
u_lane0/u_rx_aligner pend_remove1
u_lane0/u_rx_aligner prev_com[0]
u_lane0/u_rx_aligner prev_com[1]
u_lane0/u_rx_aligner prev_live[0]
u_lane0/u_rx_aligner prev_live[1]
u_lane0/u_rx_aligner prev_skp0
u_lane0/u_rx_aligner prev_skp1
u_lane0/u_rx_aligner prev_valid
u_lane0/u_rx_aligner run_active
u_lane0/u_rx_aligner run_count[0]
u_lane0/u_rx_aligner run_count[1]
u_lane0/u_rx_aligner run_count[2]
u_lane0/u_rx_aligner run_removed
u_lane0/u_rx_aligner tail_idle[0]
u_lane0/u_rx_aligner tail_idle[1]
u_lane1/u_rx_aligner candidate_valid
u_lane1/u_rx_aligner carry[0]
u_lane1/u_rx_aligner carry[1]
u_lane1/u_rx_aligner carry[2]
u_lane1/u_rx_aligner carry[3]
u_lane1/u_rx_aligner carry[4]
u_lane1/u_rx_aligner carry[5]
u_lane1/u_rx_aligner carry[6]
u_lane1/u_rx_aligner carry[7]
u_lane1/u_rx_aligner carry[8]
u_lane1/u_rx_aligner carry[9]
u_lane1/u_rx_aligner carry[10]
u_lane1/u_rx_aligner carry[11]
u_lane1/u_rx_aligner carry[12]
u_lane1/u_rx_aligner carry_valid
u_lane1/u_rx_aligner flush_item[26]
u_lane1/u_rx_aligner flush_item[26]:gate
u_lane1/u_rx_aligner flush_item[27]
u_lane1/u_rx_aligner flush_item[28]
u_lane1/u_rx_aligner flush_item[29]
u_lane1/u_rx_aligner flush_item[30]
u_lane1/u_rx_aligner flush_item[31]
u_lane1/u_rx_aligner flush_item[32]
u_lane1/u_rx_aligner flush_item[33]
u_lane1/u_rx_aligner flush_item[34]
u_lane1/u_rx_aligner flush_item[35]
u_lane1/u_rx_aligner flush_item[38]
u_lane1/u_rx_aligner flush_item[39]
u_lane1/u_rx_aligner flush_item[40]
u_lane1/u_rx_aligner flush_item[41]
u_lane1/u_rx_aligner flush_item[42]
u_lane1/u_rx_aligner flush_item[43]
u_lane1/u_rx_aligner flush_item[44]
u_lane1/u_rx_aligner flush_item[45]
u_lane1/u_rx_aligner flush_item[46]
u_lane1/u_rx_aligner flush_item[47]
u_lane1/u_rx_aligner flush_item[48]
u_lane1/u_rx_aligner flush_item[51]
u_lane1/u_rx_aligner offset[0]
u_lane1/u_rx_aligner offset[1]
u_lane1/u_rx_aligner offset[2]
u_lane1/u_rx_aligner offset[3]
u_lane1/u_rx_aligner out_data[0][0]
u_lane1/u_rx_aligner out_data[0][1]
u_lane1/u_rx_aligner out_data[0][2]
u_lane1/u_rx_aligner out_data[0][3]
u_lane1/u_rx_aligner out_data[0][4]
u_lane1/u_rx_aligner out_data[0][5]
u_lane1/u_rx_aligner out_data[0][6]
u_lane1/u_rx_aligner out_data[0][7]
u_lane1/u_rx_aligner out_data[0][8]
u_lane1/u_rx_aligner out_data[0][9]
u_lane1/u_rx_aligner out_data[0][10]
u_lane1/u_rx_aligner out_data[0][11]
u_lane1/u_rx_aligner out_data[0][12]
u_lane1/u_rx_aligner out_data[0][13]
u_lane1/u_rx_aligner out_data[0][14]
u_lane1/u_rx_aligner out_data[0][15]
u_lane1/u_rx_aligner out_data[0][16]
u_lane1/u_rx_aligner out_data[0][17]
u_lane1/u_rx_aligner out_data[0][18]
u_lane1/u_rx_aligner out_data[0][19]
u_lane1/u_rx_aligner out_data[0][41]
u_lane1/u_rx_aligner out_data[0][42]
u_lane1/u_rx_aligner out_data[0][43]
u_lane1/u_rx_aligner out_data[0][44]
u_lane1/u_rx_aligner out_data[0][45]
u_lane1/u_rx_aligner out_data[0][46]
u_lane1/u_rx_aligner out_data[0][47]
u_lane1/u_rx_aligner out_data[0][48]
u_lane1/u_rx_aligner out_data[0][49]
u_lane1/u_rx_aligner out_data[0][50]
u_lane1/u_rx_aligner out_data[0][51]
u_lane1/u_rx_aligner out_data[0][52]
u_lane1/u_rx_aligner out_data[0][53]
u_lane1/u_rx_aligner out_data[0][54]
u_lane1/u_rx_aligner out_data[0][55]
u_lane1/u_rx_aligner out_data[0][56]
u_lane1/u_rx_aligner out_data[0][57]
u_lane1/u_rx_aligner out_data[0][58]
u_lane1/u_rx_aligner out_data[0][59]
u_lane1/u_rx_aligner out_data[0][60]
u_lane1/u_rx_aligner out_data[0][61]
u_lane1/u_rx_aligner out_data[0][62]
u_lane1/u_rx_aligner out_data[0][63]
u_lane1/u_rx_aligner out_data[0][64]
u_lane1/u_rx_aligner out_data[0][86]
u_lane1/u_rx_aligner out_data[0][87]
u_lane1/u_rx_aligner out_data[0][88]
u_lane1/u_rx_aligner out_data[0][89]
u_lane1/u_rx_aligner out_data[1][0]
u_lane1/u_rx_aligner out_data[1][0]:gate
u_lane1/u_rx_aligner out_data[1][1]
u_lane1/u_rx_aligner out_data[1][2]
u_lane1/u_rx_aligner out_data[1][3]
u_lane1/u_rx_aligner out_data[1][4]
u_lane1/u_rx_aligner out_data[1][5]
u_lane1/u_rx_aligner out_data[1][6]
u_lane1/u_rx_aligner out_data[1][7]
u_lane1/u_rx_aligner out_data[1][8]
u_lane1/u_rx_aligner out_data[1][9]
u_lane1/u_rx_aligner out_data[1][41]
u_lane1/u_rx_aligner out_valid[0][0]
u_lane1/u_rx_aligner out_valid[0][1]
u_lane1/u_rx_aligner out_valid[0][2]
u_lane1/u_rx_aligner pair_valid
u_lane1/u_rx_aligner pend_remove0
u_lane1/u_rx_aligner pend_remove1
u_lane1/u_rx_aligner prev_com[0]
u_lane1/u_rx_aligner prev_com[1]
u_lane1/u_rx_aligner prev_live[0]
u_lane1/u_rx_aligner prev_live[1]
u_lane1/u_rx_aligner prev_skp0
u_lane1/u_rx_aligner prev_skp1
u_lane1/u_rx_aligner prev_valid
u_lane1/u_rx_aligner run_active
u_lane1/u_rx_aligner run_count[0]
u_lane1/u_rx_aligner run_count[1]
u_lane1/u_rx_aligner run_count[2]
u_lane1/u_rx_aligner run_removed
u_lane1/u_rx_aligner tail_idle[0]
u_lane1/u_rx_aligner tail_idle[1]
u_lane_deskew aligned
u_lane_deskew high_next[0]
u_lane_deskew high_next[1]
u_lane_deskew position[0][0]
u_lane_deskew position[0][0]:gate
u_lane_deskew position[0][1]
u_lane_deskew position[0][2]
u_lane_deskew position[0][3]
u_lane_deskew position[0][4]
u_lane_deskew position[0][5]
u_lane_deskew position[0][6]
u_lane_deskew position[0][7]
u_lane_deskew position[0][8]
u_lane_deskew position[1][0]
u_lane_deskew position[1][0]:gate
u_lane_deskew position[1][1]
u_lane_deskew position[1][2]
u_lane_deskew position[1][3]
u_lane_deskew position[1][4]
u_lane_deskew position[1][5]
u_lane_deskew position[1][6]
u_lane_deskew position[1][7]
u_lane_deskew position[1][8]
