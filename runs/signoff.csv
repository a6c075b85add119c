name,figure,value
faenzal_pcs,bench_eq_loop_cycles,10
faenzal_pcs,bench_gen4_line_bits_per_cycle,16
faenzal_pcs,bench_rx_latency_gen1_lane_max,198
faenzal_pcs,bench_rx_latency_gen1_max,196
faenzal_pcs,bench_rx_latency_gen2_lane_max,111
faenzal_pcs,bench_rx_latency_gen2_max,110
faenzal_pcs,bench_rx_latency_gen3_lane_max,58
faenzal_pcs,bench_rx_latency_gen3_max,58
faenzal_pcs,bench_rx_latency_gen4_lane_max,34
faenzal_pcs,bench_rx_latency_gen4_max,33
faenzal_pcs,cell_area_um2,2293.75
faenzal_pcs,core_area_um2,80453.5
faenzal_pcs,die_area_um2,82090.2
faenzal_pcs,excepted_endpoints,8494
faenzal_pcs,exceptions,15
faenzal_pcs,hold_slack_ns,0.00722
faenzal_pcs,max_delays_ns,1
faenzal_pcs,multicycles,19
faenzal_pcs,period_ns,1
faenzal_pcs,power_mw,139.302
faenzal_pcs,setup_slack_ns,0.024025
faenzal_pcs,synth_cells,12513
faenzal_pcs,timed_endpoints,23770
faenzal_pcs,wire_length_um,347654
faenzal_pcs_eco,bench_eq_loop_cycles,10
faenzal_pcs_eco,bench_gen4_line_bits_per_cycle,16
faenzal_pcs_eco,cell_area_um2,2280.37
faenzal_pcs_eco,core_area_um2,78404.4
faenzal_pcs_eco,die_area_um2,80008.8
faenzal_pcs_eco,excepted_endpoints,8840
faenzal_pcs_eco,exceptions,15
faenzal_pcs_eco,hold_slack_ns,0.002864
faenzal_pcs_eco,max_delays_ns,1
faenzal_pcs_eco,multicycles,19
faenzal_pcs_eco,period_ns,1
faenzal_pcs_eco,power_mw,140.733
faenzal_pcs_eco,setup_slack_ns,0.015571
faenzal_pcs_eco,synth_cells,12711
faenzal_pcs_eco,timed_endpoints,23792
faenzal_pcs_eco,wire_length_um,332590
pcs_port,bench_eq_loop_cycles,10
pcs_port,bench_gen4_line_bits_per_cycle,16
pcs_port,bench_rx_latency_gen1_lane_max,198
pcs_port,bench_rx_latency_gen1_max,196
pcs_port,bench_rx_latency_gen2_lane_max,111
pcs_port,bench_rx_latency_gen2_max,110
pcs_port,bench_rx_latency_gen3_lane_max,58
pcs_port,bench_rx_latency_gen3_max,58
pcs_port,bench_rx_latency_gen4_lane_max,34
pcs_port,bench_rx_latency_gen4_max,33
pcs_port,cell_area_um2,5062.06
pcs_port,core_area_um2,10838.5
pcs_port,die_area_um2,11320
pcs_port,excepted_endpoints,18168
pcs_port,exceptions,15
pcs_port,hold_slack_ns,0.008049
pcs_port,max_delays_ns,1
pcs_port,multicycles,19
pcs_port,period_ns,1
pcs_port,power_mw,32.0158
pcs_port,setup_slack_ns,0.029155
pcs_port,synth_cells,32255
pcs_port,timed_endpoints,45403
pcs_port,wire_length_um,180738
pcs_port_eco,bench_eq_loop_cycles,10
pcs_port_eco,bench_gen4_line_bits_per_cycle,16
pcs_port_eco,cell_area_um2,4767.82
pcs_port_eco,core_area_um2,10258.1
pcs_port_eco,die_area_um2,10727
pcs_port_eco,excepted_endpoints,17840
pcs_port_eco,exceptions,15
pcs_port_eco,hold_slack_ns,0.003533
pcs_port_eco,max_delays_ns,1
pcs_port_eco,multicycles,19
pcs_port_eco,period_ns,1
pcs_port_eco,power_mw,32.378
pcs_port_eco,setup_slack_ns,0.004127
pcs_port_eco,synth_cells,30358
pcs_port_eco,timed_endpoints,43745
pcs_port_eco,wire_length_um,176127
