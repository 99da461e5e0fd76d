name,figure,value
vpu_lane_group,bench_idle_end_ns,10911.2
vpu_lane_group,bench_idle_start_ns,9311.21
vpu_lane_group,bench_mac_coefficients_per_cycle,8
vpu_lane_group,bench_mbist_cycles,10261
vpu_lane_group,bench_ntt_forward_cycles,3281
vpu_lane_group,bench_ntt_inverse_cycles,3281
vpu_lane_group,bench_power_from_ns,36.81
vpu_lane_group,bench_power_to_ns,9311.21
vpu_lane_group,bench_workload_end_ns,9311.21
vpu_lane_group,bench_workload_start_ns,36.81
vpu_lane_group,cell_area_um2,3396.6
vpu_lane_group,core_area_um2,12074.8
vpu_lane_group,die_area_um2,12291.3
vpu_lane_group,excepted_endpoints,0
vpu_lane_group,exceptions,4
vpu_lane_group,hold_slack_ns,0.010121
vpu_lane_group,period_ns,0.8
vpu_lane_group,power_mw,38.194
vpu_lane_group,setup_slack_ns,0.040936
vpu_lane_group,synth_cells,23990
vpu_lane_group,timed_endpoints,20952
vpu_lane_group,wire_length_um,139411
vpu_permute,bench_idle_end_ns,10911.2
vpu_permute,bench_idle_start_ns,9311.21
vpu_permute,bench_mac_coefficients_per_cycle,8
vpu_permute,bench_mbist_cycles,10261
vpu_permute,bench_ntt_forward_cycles,3281
vpu_permute,bench_ntt_inverse_cycles,3281
vpu_permute,bench_power_from_ns,36.81
vpu_permute,bench_power_to_ns,9311.21
vpu_permute,bench_workload_end_ns,9311.21
vpu_permute,bench_workload_start_ns,36.81
vpu_permute,cell_area_um2,5456.94
vpu_permute,core_area_um2,20942.7
vpu_permute,die_area_um2,21234.8
vpu_permute,excepted_endpoints,0
vpu_permute,exceptions,4
vpu_permute,hold_slack_ns,0.00994
vpu_permute,period_ns,0.8
vpu_permute,power_mw,41.924
vpu_permute,setup_slack_ns,0.032544
vpu_permute,synth_cells,29214
vpu_permute,timed_endpoints,40278
vpu_permute,wire_length_um,573567
vpu_top,bench_idle_end_ns,10911.2
vpu_top,bench_idle_start_ns,9311.21
vpu_top,bench_mac_coefficients_per_cycle,8
vpu_top,bench_mbist_cycles,10261
vpu_top,bench_ntt_forward_cycles,3281
vpu_top,bench_ntt_inverse_cycles,3281
vpu_top,bench_power_from_ns,36.81
vpu_top,bench_power_to_ns,9311.21
vpu_top,bench_workload_end_ns,9311.21
vpu_top,bench_workload_start_ns,36.81
vpu_top,cell_area_um2,1437.27
vpu_top,core_area_um2,43755.2
vpu_top,die_area_um2,80762.2
vpu_top,excepted_endpoints,262
vpu_top,exceptions,10
vpu_top,hold_slack_ns,0.016866
vpu_top,max_delays_ns,0.8
vpu_top,period_ns,0.8
vpu_top,power_mw,199.042
vpu_top,setup_slack_ns,0.016783
vpu_top,synth_cells,5381
vpu_top,timed_endpoints,16085
vpu_top,wire_length_um,146589
