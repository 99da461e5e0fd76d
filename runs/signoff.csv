name,figure,value
vpu_lane_group,bench_mac_coefficients_per_cycle,8
vpu_lane_group,bench_mbist_cycles,10260
vpu_lane_group,bench_ntt_forward_cycles,3281
vpu_lane_group,bench_ntt_inverse_cycles,3281
vpu_lane_group,cell_area_um2,3530.08
vpu_lane_group,core_area_um2,13854
vpu_lane_group,die_area_um2,14086.4
vpu_lane_group,excepted_endpoints,0
vpu_lane_group,exceptions,4
vpu_lane_group,hold_slack_ns,0.011941
vpu_lane_group,period_ns,0.889
vpu_lane_group,power_mw,45.1687
vpu_lane_group,setup_slack_ns,0.02829
vpu_lane_group,synth_cells,21473
vpu_lane_group,timed_endpoints,20898
vpu_lane_group,wire_length_um,141902
vpu_permute,bench_mac_coefficients_per_cycle,8
vpu_permute,bench_mbist_cycles,10260
vpu_permute,bench_ntt_forward_cycles,3281
vpu_permute,bench_ntt_inverse_cycles,3281
vpu_permute,cell_area_um2,5711.2
vpu_permute,core_area_um2,22346.8
vpu_permute,die_area_um2,22650.6
vpu_permute,excepted_endpoints,0
vpu_permute,exceptions,4
vpu_permute,hold_slack_ns,0.010532
vpu_permute,period_ns,0.889
vpu_permute,power_mw,50.4917
vpu_permute,setup_slack_ns,0.021781
vpu_permute,synth_cells,28023
vpu_permute,timed_endpoints,40248
vpu_permute,wire_length_um,567516
vpu_top,bench_mac_coefficients_per_cycle,8
vpu_top,bench_mbist_cycles,10260
vpu_top,bench_ntt_forward_cycles,3281
vpu_top,bench_ntt_inverse_cycles,3281
vpu_top,cell_area_um2,1622.24
vpu_top,core_area_um2,51657.5
vpu_top,die_area_um2,93643.5
vpu_top,excepted_endpoints,262
vpu_top,exceptions,10
vpu_top,hold_slack_ns,0.021616
vpu_top,max_delays_ns,0.889
vpu_top,period_ns,0.889
vpu_top,power_mw,236.007
vpu_top,setup_slack_ns,0.005278
vpu_top,synth_cells,5398
vpu_top,timed_endpoints,16031
vpu_top,wire_length_um,161280
