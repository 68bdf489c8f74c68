name,figure,value
link_subsystem,bench_ack_turnaround_cycles,14
link_subsystem,bench_avoidable_idl_dwords,0
link_subsystem,bench_nak_replay_cycles,12
link_subsystem,bench_rx_lane_bits_per_cycle,126.03
link_subsystem,bench_small_tlp_bits_per_cycle,103.81
link_subsystem,bench_tlp_goodput_bits_per_cycle,113.82
link_subsystem,bench_tx_lane_bits_per_cycle,126.03
link_subsystem,cell_area_um2,3893.43
link_subsystem,core_area_um2,210518
link_subsystem,die_area_um2,211444
link_subsystem,excepted_endpoints,156
link_subsystem,exceptions,8
link_subsystem,hold_slack_ns,0.013418
link_subsystem,max_delays_ns,1.35
link_subsystem,period_ns,1
link_subsystem,power_mw,335.56
link_subsystem,setup_slack_ns,0.049977
link_subsystem,synth_cells,16723
link_subsystem,timed_endpoints,29746
link_subsystem,wire_length_um,639713
link_subsystem_eco,bench_ack_turnaround_cycles,14
link_subsystem_eco,bench_avoidable_idl_dwords,0
link_subsystem_eco,bench_nak_replay_cycles,12
link_subsystem_eco,bench_rx_lane_bits_per_cycle,126.03
link_subsystem_eco,bench_small_tlp_bits_per_cycle,103.81
link_subsystem_eco,bench_tlp_goodput_bits_per_cycle,113.82
link_subsystem_eco,bench_tx_lane_bits_per_cycle,126.03
link_subsystem_eco,cell_area_um2,4228.33
link_subsystem_eco,core_area_um2,210518
link_subsystem_eco,die_area_um2,211444
link_subsystem_eco,excepted_endpoints,160
link_subsystem_eco,exceptions,8
link_subsystem_eco,hold_slack_ns,0.01459
link_subsystem_eco,max_delays_ns,1.35
link_subsystem_eco,period_ns,1
link_subsystem_eco,power_mw,350.47
link_subsystem_eco,setup_slack_ns,0.014781
link_subsystem_eco,synth_cells,16681
link_subsystem_eco,timed_endpoints,29616
link_subsystem_eco,wire_length_um,649603
link_subsystem_eco2,bench_ack_turnaround_cycles,14
link_subsystem_eco2,bench_avoidable_idl_dwords,0
link_subsystem_eco2,bench_nak_replay_cycles,12
link_subsystem_eco2,bench_rx_lane_bits_per_cycle,126.03
link_subsystem_eco2,bench_small_tlp_bits_per_cycle,103.81
link_subsystem_eco2,bench_tlp_goodput_bits_per_cycle,113.82
link_subsystem_eco2,bench_tx_lane_bits_per_cycle,126.03
link_subsystem_eco2,cell_area_um2,4228.33
link_subsystem_eco2,core_area_um2,210518
link_subsystem_eco2,die_area_um2,211444
link_subsystem_eco2,excepted_endpoints,160
link_subsystem_eco2,exceptions,8
link_subsystem_eco2,hold_slack_ns,0.01459
link_subsystem_eco2,max_delays_ns,1.35
link_subsystem_eco2,period_ns,1
link_subsystem_eco2,power_mw,351.384
link_subsystem_eco2,setup_slack_ns,0.014781
link_subsystem_eco2,synth_cells,16681
link_subsystem_eco2,timed_endpoints,29616
link_subsystem_eco2,wire_length_um,649603
link_tile,bench_ack_turnaround_cycles,14
link_tile,bench_avoidable_idl_dwords,0
link_tile,bench_nak_replay_cycles,12
link_tile,bench_rx_lane_bits_per_cycle,126.03
link_tile,bench_small_tlp_bits_per_cycle,103.81
link_tile,bench_tlp_goodput_bits_per_cycle,113.82
link_tile,bench_tx_lane_bits_per_cycle,126.03
link_tile,cell_area_um2,7450.02
link_tile,core_area_um2,19312.3
link_tile,die_area_um2,19432.6
link_tile,excepted_endpoints,1024
link_tile,exceptions,22
link_tile,hold_slack_ns,0.011664
link_tile,max_delays_ns,1.35
link_tile,period_ns,1
link_tile,power_mw,39.3433
link_tile,setup_slack_ns,0.005444
link_tile,synth_cells,40340
link_tile,timed_endpoints,38954
link_tile,wire_length_um,333899
link_tile_eco,bench_ack_turnaround_cycles,14
link_tile_eco,bench_avoidable_idl_dwords,0
link_tile_eco,bench_nak_replay_cycles,12
link_tile_eco,bench_rx_lane_bits_per_cycle,126.03
link_tile_eco,bench_small_tlp_bits_per_cycle,103.81
link_tile_eco,bench_tlp_goodput_bits_per_cycle,113.82
link_tile_eco,bench_tx_lane_bits_per_cycle,126.03
link_tile_eco,cell_area_um2,7606.15
link_tile_eco,core_area_um2,19312.3
link_tile_eco,die_area_um2,19432.6
link_tile_eco,excepted_endpoints,944
link_tile_eco,exceptions,18
link_tile_eco,hold_slack_ns,0.008686
link_tile_eco,max_delays_ns,1.35
link_tile_eco,period_ns,1
link_tile_eco,power_mw,41.1583
link_tile_eco,setup_slack_ns,0.010162
link_tile_eco,synth_cells,50913
link_tile_eco,timed_endpoints,38146
link_tile_eco,wire_length_um,356208
link_tile_eco2,bench_ack_turnaround_cycles,14
link_tile_eco2,bench_avoidable_idl_dwords,0
link_tile_eco2,bench_nak_replay_cycles,12
link_tile_eco2,bench_rx_lane_bits_per_cycle,126.03
link_tile_eco2,bench_small_tlp_bits_per_cycle,103.81
link_tile_eco2,bench_tlp_goodput_bits_per_cycle,113.82
link_tile_eco2,bench_tx_lane_bits_per_cycle,126.03
link_tile_eco2,cell_area_um2,7642.31
link_tile_eco2,core_area_um2,19312.3
link_tile_eco2,die_area_um2,19432.6
link_tile_eco2,excepted_endpoints,944
link_tile_eco2,exceptions,18
link_tile_eco2,hold_slack_ns,0.008686
link_tile_eco2,max_delays_ns,1.35
link_tile_eco2,period_ns,1
link_tile_eco2,power_mw,41.2725
link_tile_eco2,setup_slack_ns,0.010162
link_tile_eco2,synth_cells,51272
link_tile_eco2,timed_endpoints,38146
link_tile_eco2,wire_length_um,360353
