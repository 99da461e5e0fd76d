name,figure,value
vpu_lane_group,bench_idle_end_ns,12125.1
vpu_lane_group,bench_idle_start_ns,10347.1
vpu_lane_group,bench_mac_coefficients_per_cycle,8
vpu_lane_group,bench_mbist_cycles,10260
vpu_lane_group,bench_ntt_forward_cycles,3281
vpu_lane_group,bench_ntt_inverse_cycles,3281
vpu_lane_group,bench_power_from_ns,40.904
vpu_lane_group,bench_power_to_ns,10347.1
vpu_lane_group,bench_workload_end_ns,10347.1
vpu_lane_group,bench_workload_start_ns,40.904
vpu_lane_group,cell_area_um2,3321.06
vpu_lane_group,core_area_um2,13854
vpu_lane_group,die_area_um2,14086.4
vpu_lane_group,excepted_endpoints,0
vpu_lane_group,exceptions,4
vpu_lane_group,hold_slack_ns,0.011966
vpu_lane_group,period_ns,0.889
vpu_lane_group,power_mw,34.0377
vpu_lane_group,setup_slack_ns,0.022765
vpu_lane_group,synth_cells,21651
vpu_lane_group,timed_endpoints,20952
vpu_lane_group,wire_length_um,142081
vpu_permute,bench_idle_end_ns,12125.1
vpu_permute,bench_idle_start_ns,10347.1
vpu_permute,bench_mac_coefficients_per_cycle,8
vpu_permute,bench_mbist_cycles,10260
vpu_permute,bench_ntt_forward_cycles,3281
vpu_permute,bench_ntt_inverse_cycles,3281
vpu_permute,bench_power_from_ns,40.904
vpu_permute,bench_power_to_ns,10347.1
vpu_permute,bench_workload_end_ns,10347.1
vpu_permute,bench_workload_start_ns,40.904
vpu_permute,cell_area_um2,5515.89
vpu_permute,core_area_um2,22346.8
vpu_permute,die_area_um2,22650.6
vpu_permute,excepted_endpoints,0
vpu_permute,exceptions,4
vpu_permute,hold_slack_ns,0.006404
vpu_permute,period_ns,0.889
vpu_permute,power_mw,38.3975
vpu_permute,setup_slack_ns,0.025314
vpu_permute,synth_cells,28756
vpu_permute,timed_endpoints,40278
vpu_permute,wire_length_um,592072
vpu_top,bench_idle_end_ns,12125.1
vpu_top,bench_idle_start_ns,10347.1
vpu_top,bench_mac_coefficients_per_cycle,8
vpu_top,bench_mbist_cycles,10260
vpu_top,bench_ntt_forward_cycles,3281
vpu_top,bench_ntt_inverse_cycles,3281
vpu_top,bench_power_from_ns,40.904
vpu_top,bench_power_to_ns,10347.1
vpu_top,bench_workload_end_ns,10347.1
vpu_top,bench_workload_start_ns,40.904
vpu_top,cell_area_um2,1457.97
vpu_top,core_area_um2,51657.5
vpu_top,die_area_um2,93643.5
vpu_top,excepted_endpoints,262
vpu_top,exceptions,10
vpu_top,hold_slack_ns,0.02011
vpu_top,max_delays_ns,0.889
vpu_top,period_ns,0.889
vpu_top,power_mw,178.668
vpu_top,setup_slack_ns,0.016002
vpu_top,synth_cells,5400
vpu_top,timed_endpoints,16034
vpu_top,wire_length_um,155194
