# Registers whose next state the patched RTL changes: INSTANCE REGISTER, or REGISTER:gate for the
# enable of the clock gate that clocks the register
u_lane0/u_rx_aligner tail_idle[0]
u_lane0/u_rx_aligner tail_idle[1]
u_lane1/u_rx_aligner tail_idle[0]
u_lane1/u_rx_aligner tail_idle[1]
u_lane_deskew aligned
u_lane_deskew high_next[0]
u_lane_deskew position[0][0]
u_lane_deskew position[0][1]
u_lane_deskew position[0][2]
u_lane_deskew position[0][3]
u_lane_deskew position[0][4]
u_lane_deskew position[0][5]
u_lane_deskew position[0][6]
u_lane_deskew position[0][7]
u_lane_deskew position[0][8]
u_lane_deskew high_next[1]
u_lane_deskew position[1][0]
u_lane_deskew position[1][1]
u_lane_deskew position[1][2]
u_lane_deskew position[1][3]
u_lane_deskew position[1][4]
u_lane_deskew position[1][5]
u_lane_deskew position[1][6]
u_lane_deskew position[1][7]
u_lane_deskew position[1][8]
u_lane_deskew position[0][0]:gate
u_lane_deskew position[1][0]:gate
