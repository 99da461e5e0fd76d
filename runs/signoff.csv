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
vpu_lane_group,cell_area_um2,3251.38
vpu_lane_group,core_area_um2,13854
vpu_lane_group,die_area_um2,14086.4
vpu_lane_group,excepted_endpoints,0
vpu_lane_group,exceptions,4
vpu_lane_group,hold_slack_ns,0.012286
vpu_lane_group,period_ns,0.889
vpu_lane_group,power_mw,31.3508
vpu_lane_group,setup_slack_ns,0.0324
vpu_lane_group,synth_cells,21134
vpu_lane_group,timed_endpoints,20934
vpu_lane_group,wire_length_um,141032
vpu_lane_group_eco,bench_idle_end_ns,12125.1
vpu_lane_group_eco,bench_idle_start_ns,10347.1
vpu_lane_group_eco,bench_mac_coefficients_per_cycle,8
vpu_lane_group_eco,bench_mbist_cycles,10260
vpu_lane_group_eco,bench_ntt_forward_cycles,3281
vpu_lane_group_eco,bench_ntt_inverse_cycles,3281
vpu_lane_group_eco,bench_power_from_ns,40.904
vpu_lane_group_eco,bench_power_to_ns,10347.1
vpu_lane_group_eco,bench_workload_end_ns,10347.1
vpu_lane_group_eco,bench_workload_start_ns,40.904
vpu_lane_group_eco,cell_area_um2,3251.38
vpu_lane_group_eco,core_area_um2,13854
vpu_lane_group_eco,die_area_um2,14086.4
vpu_lane_group_eco,excepted_endpoints,0
vpu_lane_group_eco,exceptions,4
vpu_lane_group_eco,hold_slack_ns,0.012286
vpu_lane_group_eco,period_ns,0.889
vpu_lane_group_eco,power_mw,31.3508
vpu_lane_group_eco,setup_slack_ns,0.0324
vpu_lane_group_eco,synth_cells,21225
vpu_lane_group_eco,timed_endpoints,20934
vpu_lane_group_eco,wire_length_um,141032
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
vpu_permute,cell_area_um2,5427.86
vpu_permute,core_area_um2,22346.8
vpu_permute,die_area_um2,22650.6
vpu_permute,excepted_endpoints,0
vpu_permute,exceptions,4
vpu_permute,hold_slack_ns,0.009727
vpu_permute,period_ns,0.889
vpu_permute,power_mw,35.5087
vpu_permute,setup_slack_ns,0.025108
vpu_permute,synth_cells,28678
vpu_permute,timed_endpoints,40266
vpu_permute,wire_length_um,573242
vpu_permute_eco,bench_idle_end_ns,12125.1
vpu_permute_eco,bench_idle_start_ns,10347.1
vpu_permute_eco,bench_mac_coefficients_per_cycle,8
vpu_permute_eco,bench_mbist_cycles,10260
vpu_permute_eco,bench_ntt_forward_cycles,3281
vpu_permute_eco,bench_ntt_inverse_cycles,3281
vpu_permute_eco,bench_power_from_ns,40.904
vpu_permute_eco,bench_power_to_ns,10347.1
vpu_permute_eco,bench_workload_end_ns,10347.1
vpu_permute_eco,bench_workload_start_ns,40.904
vpu_permute_eco,cell_area_um2,5427.86
vpu_permute_eco,core_area_um2,22346.8
vpu_permute_eco,die_area_um2,22650.6
vpu_permute_eco,excepted_endpoints,0
vpu_permute_eco,exceptions,4
vpu_permute_eco,hold_slack_ns,0.009727
vpu_permute_eco,period_ns,0.889
vpu_permute_eco,power_mw,35.5087
vpu_permute_eco,setup_slack_ns,0.025108
vpu_permute_eco,synth_cells,28737
vpu_permute_eco,timed_endpoints,40266
vpu_permute_eco,wire_length_um,573243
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
vpu_top,cell_area_um2,1517.17
vpu_top,core_area_um2,51657.5
vpu_top,die_area_um2,93643.5
vpu_top,excepted_endpoints,262
vpu_top,exceptions,10
vpu_top,hold_slack_ns,0.021094
vpu_top,max_delays_ns,0.889
vpu_top,period_ns,0.889
vpu_top,power_mw,164.983
vpu_top,setup_slack_ns,0.034707
vpu_top,synth_cells,5366
vpu_top,timed_endpoints,16034
vpu_top,wire_length_um,153840
vpu_top_eco,bench_idle_end_ns,12125.1
vpu_top_eco,bench_idle_start_ns,10347.1
vpu_top_eco,bench_mac_coefficients_per_cycle,8
vpu_top_eco,bench_mbist_cycles,10260
vpu_top_eco,bench_ntt_forward_cycles,3281
vpu_top_eco,bench_ntt_inverse_cycles,3281
vpu_top_eco,bench_power_from_ns,40.904
vpu_top_eco,bench_power_to_ns,10347.1
vpu_top_eco,bench_workload_end_ns,10347.1
vpu_top_eco,bench_workload_start_ns,40.904
vpu_top_eco,cell_area_um2,1517.17
vpu_top_eco,core_area_um2,51657.5
vpu_top_eco,die_area_um2,93643.5
vpu_top_eco,excepted_endpoints,262
vpu_top_eco,exceptions,10
vpu_top_eco,hold_slack_ns,0.021094
vpu_top_eco,max_delays_ns,0.889
vpu_top_eco,period_ns,0.889
vpu_top_eco,power_mw,164.983
vpu_top_eco,setup_slack_ns,0.034707
vpu_top_eco,synth_cells,5361
vpu_top_eco,timed_endpoints,16034
vpu_top_eco,wire_length_um,153844
