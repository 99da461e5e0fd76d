run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
ci-eedb007,eedb007,vpu_lane_group,synthesis (estimate),2,,,,,7162.3
ci-eedb007,eedb007,vpu_permute,synthesis (estimate),15,,,,,9681.5
ci-eedb007,eedb007,vpu_top,synthesis (estimate),10,,,,,642.7
ci-eedb007,eedb007,vpu_lane_group,global placement and repair,10.3,0.0,,0,,7616
ci-639b50c,639b50c,vpu_lane_group,synthesis (estimate),2,,,,,7162.3
ci-639b50c,639b50c,vpu_permute,synthesis (estimate),-8,,,,,9683.8
ci-639b50c,639b50c,vpu_top,synthesis (estimate),8,,,,,641.9
ci-639b50c,639b50c,vpu_lane_group,global placement and repair,8.1,0.0,,0,,7640
ci-2ed8afe,2ed8afe,vpu_lane_group,synthesis (estimate),4,,,,,7070.3
ci-2ed8afe,2ed8afe,vpu_permute,synthesis (estimate),3,,,,,9632.3
ci-2ed8afe,2ed8afe,vpu_top,synthesis (estimate),6,,,,,639.1
ci-2ed8afe,2ed8afe,vpu_lane_group,global placement and repair,10.9,0.0,,0,,7559
