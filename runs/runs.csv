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
place-730832e,730832e,vpu_permute,global placement and repair,24.8,0.0,,0,,10867
place-730832e,730832e,vpu_top,global placement and repair (func constraints),-163.7,-1133.4,,0,,80014
signoff-2c8bfa6-timing,2c8bfa6,vpu_lane_group,routed (timing-only sign-off),27.2,,9.9,,0,
signoff-2c8bfa6,2c8bfa6,vpu_lane_group,routed (whole sign-off FAIL: IR 0.69%),39.0,,9.6,,0,7834
route-f1871bf,f1871bf,vpu_lane_group,routed (router's report; IR sign-off 0.29%),29.6,0.0,9.7,0,0,7899
route-e92b871,e92b871,vpu_permute,routed (router's report; 12 chains),21.2,0.0,10.3,0,0,11544
route-5561bed,5561bed,vpu_top,routed (router's report; flow constraints),-231.1,-11089.9,11.4,0,0,80207
signoff-2ed8afe,2ed8afe,vpu_lane_group,routed (whole sign-off FAIL: gatesim fault; test_mode; record),35.8,,10.0,,0,7751
route-2ed8afe,2ed8afe,vpu_permute,routed (router's report),32.9,0.0,10.4,0,0,11508
route-2ed8afe,2ed8afe,vpu_top,routed (router's report; flow constraints),-121.3,-7035.9,11.3,0,0,80275
place-300a92f,300a92f,vpu_top,global placement and repair (func constraints of d0c8d87),-3.4,-3.4,,,,
signoff-layout_top_r1,e92b871 (RTL),vpu_top,routed (whole sign-off FAIL: limb_out_ready setup -47.2 ps; limb_in_valid port buffer; levels; record),-47.2,,9.9,,0,
signoff-layout_permute_r2,e92b871 (RTL),vpu_permute,routed (whole sign-off FAIL: test_mode unread; record),40.8,,10.0,0,0,
signoff-layout_top_r3,97ea387,vpu_top,routed (whole sign-off FAIL: IR 3.26%; limb_out_ready setup -19.1 ps; levels; record),-19.1,,21.5,,0,
signoff-layout_lane_group_r4,97ea387,vpu_lane_group,routed (whole sign-off FAIL: unused pending row; record),28.3,,11.9,,0,
signoff-layout_permute_r4,97ea387,vpu_permute,routed (whole sign-off OPEN: record),21.8,,10.5,,0,
signoff-top_skid_t,0ca5be3,vpu_top,routed (timing and IR only: IR 2.22%),5.3,,21.6,,,
signoff-layout_lane_group_r5,0ca5be3,vpu_lane_group,routed (whole sign-off PASS),28.3,,11.9,,0,
signoff-layout_permute_r6,4873025,vpu_permute,routed (whole sign-off PASS),21.8,,10.5,,0,
signoff-layout_top_r5,0ca5be3,vpu_top,routed (whole sign-off PASS),5.3,,21.6,,0,
make-signoff-b489644,b489644,all levels,clean make signoff (whole sign-off PASS at every level; own checks PASS; worst of the three levels),5.3,,10.5,,0,
power-before-264e8f5,264e8f5,all levels,routed (power only before clock gating; unit workload 236.2 mW; unit idle 194.8 mW; windows of the workload run),,,,,,
flat-264e8f5,889ceb1,vpu_top,flat timing with 4 x vpu_lane_group and vpu_permute on the layouts of 264e8f5 (extracted parasitics joined at 3074 partition pins; 0 of 2115 nets lack a side; func and mbist alike),18.7,,9.2,,,
hr-5,5e705a6,all levels,routed (RTL of 264e8f5; hold cells 549 a lane group; 2068 permute; 1767 top; unit 144394 cells against 155185),5.5,,12.4,,,
power-after-7aec0fd,7aec0fd,all levels,routed (power of the clock-gated layouts; unit workload 225.0 mW; unit idle 173.9 mW; windows of the workload run),,,,,,
signoff-layout_lane_group_r6,eb4fcc5,vpu_lane_group,routed (whole sign-off PASS; clock gates; hold repair),32.4,,12.3,,0,
signoff-layout_permute_r7,43c4113,vpu_permute,routed (whole sign-off PASS; clock gates; hold repair),25.1,,9.7,,0,
signoff-layout_top_r6,7aec0fd,vpu_top,routed (whole sign-off PASS; levels accepting both partitions' runs),34.7,,21.1,,0,
flat-7aec0fd,7aec0fd,vpu_top,flat timing with 4 x vpu_lane_group and vpu_permute on the clock-gated layouts (0 of 2057 nets lack a side; func and mbist alike; hold SS +26.1 ps),25.2,,9.3,,,
make-signoff-91238e5,91238e5,all levels,release 1.0: clean make signoff (whole sign-off PASS at every level with record compared; own checks and hand-off check PASS; worst of the three levels),25.1,,9.7,,0,
power-v11-065e5d9,065e5d9,all levels,routed layouts of release 1.0 (power with the SRAM limits of release 1.1; unit workload 165.0 mW; unit idle 113.9 mW; top IR fed from 54 bumps 1.60% VDD 0.87% VSS),,,,,,
signoff-layout_lane_group_r7,065e5d9,vpu_lane_group,routed (whole sign-off PASS; SRAM power of release 1.1; layouts of release 1.0),32.4,,12.3,,0,
signoff-layout_permute_r8,065e5d9,vpu_permute,routed (whole sign-off PASS; SRAM power of release 1.1; layouts of release 1.0),25.1,,9.7,,0,
signoff-layout_top_r7,065e5d9,vpu_top,routed (whole sign-off PASS; IR fed from the bump map; levels accepting both partitions' runs),34.7,,21.1,,0,
make-signoff-8f3901f,8f3901f,all levels,release 1.1: clean make signoff (whole sign-off PASS at every level with record compared; top IR fed from the bumps; own checks with the IR sum and bump currents and the hand-off check PASS; layouts of release 1.0 byte for byte; worst of the three levels),25.1,,9.7,,0,
signoff-vpu_lane_group_eco,57c02be,vpu_lane_group,ECO routed (release 1.2: test enable from scan_en alone; whole sign-off PASS with frozen against release 1.1; ECO layouts of 54e61c5),32.4,,12.3,,0,
signoff-vpu_permute_eco,57c02be,vpu_permute,ECO routed (release 1.2; whole sign-off PASS with frozen against release 1.1; ECO layouts of 54e61c5),25.1,,9.7,,0,
signoff-vpu_top_eco,57c02be,vpu_top,ECO routed (release 1.2; whole sign-off PASS with frozen against release 1.1; levels accepting both partitions' ECO runs; ECO layouts of 54e61c5),34.7,,21.1,,0,
make-signoff-433c28f,433c28f,all levels,release 1.2: clean make signoff (release 1.1 rebuilt byte for byte and signed off at every level; the test-enable ECO applied and signed off at every level with frozen against release 1.1; own checks on both; capture check PASS on the ECO and failing on release 1.1 as it must; hand-off check on the ECO's views PASS; worst of the three levels),25.1,,9.7,,0,
signoff-layout_lane_group_r13,7840d6b,vpu_lane_group,routed (release 1.3: SRAM clock gates; whole sign-off every check PASS but record; figures recorded after),22.8,,12.0,,0,
signoff-layout_permute_r13,7840d6b,vpu_permute,routed (release 1.3; whole sign-off every check PASS but record; figures recorded after),25.3,,6.4,,0,
signoff-layout_top_r13a,7840d6b,vpu_top,routed (release 1.3 first top; whole sign-off every check PASS but levels on the partitions' unrecorded runs),1.2,,20.8,,0,
flat-7840d6b,7840d6b,vpu_top,flat timing with 4 x vpu_lane_group and vpu_permute (FAIL: setup SS -1.9 ps on limb_in_valid to limb_in_q; hold SS +26.6 ps),-1.9,,9.4,,,
slack-layout_top_r13,ed15061,vpu_top,routed (release 1.3 top with the routed repair 15 ps past zero; sign-off slack electrical clocks PASS),16.0,,20.1,,,
flat-ed15061,ed15061,vpu_top,flat timing with 4 x vpu_lane_group and vpu_permute (0 of 2068 nets lack a side; func and mbist alike; hold SS +26.6 ps),9.8,,9.4,,,
power-r13-ed15061,ed15061,all levels,routed (power of release 1.3; unit workload 118.7 mW; idle 28.7 mW; SRAM over March C- 26.8 mW; release 1.2 restated 165.0 / 113.9 / 90.4 mW),,,,,,
make-signoff-26f4f5a,26f4f5a,all levels,release 1.3: clean make signoff (whole sign-off PASS at every level with record compared; layouts of ed15061 byte for byte; own checks with the power table PASS; hand-off check on the release 1.3 views PASS; worst of the three levels),16.0,,6.4,,0,
trial-lane-group,d1c5b0f,vpu_lane_group,routed trial at 800 ps (release 1.3 RTL and flow; sign-off slack check PASS; SLVT 28.6%),27.6,,11.5,,,
trial-permute,d1c5b0f,vpu_permute,routed trial at 800 ps (sign-off slack check PASS; SLVT 15.0%),11.4,,7.7,,,
trial-top,d1c5b0f,vpu_top,routed trial at 800 ps (sign-off slack check PASS; partitions by their views),13.0,,20.6,,,
flat-9181780,9181780,vpu_top,flat timing at 800 ps (FAIL: hold FF -4.1 ps on 11 of the top's stream inputs; setup SS +17.5 ps),17.5,,-4.1,,,
flat-153dfd5,153dfd5,vpu_top,flat timing at 800 ps with a 35 ps hold margin at the top (PASS; 5524 hold cells at the top),15.9,,7.1,,,
flat-0196292,0196292,vpu_top,flat timing with the top's stream inputs at -25 ps in every mode (FAIL: hold FF -19.8 ps on 920 ends; flat reads the same SDC),19.6,,-19.8,,,
flat-73a8e32,73a8e32,vpu_top,flat timing with -25 ps on the stream inputs in the flow only (FAIL: hold FF -4.7 ps on scan_in[47] and scan_in[46]),19.6,,-4.7,,,
flat-b6c85c9,b6c85c9,vpu_top,flat timing with -25 ps on every core input in the flow (FAIL: setup SS -8.8 ps on limb_in_valid; the flow's own setup -62.6 ps),-8.8,,8.7,,,
flat-1bdb1fd,1bdb1fd,vpu_top,flat timing at 800 ps with -25 ps on the stream and clk scan inputs in the flow only (PASS; 0 of 2080 nets lack a side),19.6,,5.5,,,
signoff-layout_lane_group_r20,153dfd5,vpu_lane_group,routed (release 2.0 at 800 ps; whole sign-off PASS; figures recorded),26.0,,11.6,,0,3385
signoff-layout_permute_r20,153dfd5,vpu_permute,routed (release 2.0 at 800 ps; whole sign-off PASS; figures recorded),23.7,,10.1,,0,5469
signoff-layout_top_r20,1bdb1fd,vpu_top,routed (release 2.0 at 800 ps; whole sign-off PASS; levels accepting both partitions' runs; figures recorded),3.2,,21.1,,0,1683
power-r20-1bdb1fd,1bdb1fd,all levels,routed (power of release 2.0 at 1.25 GHz; unit workload 132.5 mW; idle 31.7 mW; SRAM over March C- 29.2 mW; bounds 144.4 / 33.3 / 29.9 mW),,,,,,
make-signoff-b13940f,b13940f,all levels,release 2.0: clean make signoff at 800 ps (whole sign-off PASS at every level with record compared; layouts of 153dfd5 and 1bdb1fd byte for byte; own checks with the power table PASS; hand-off check on the release 2.0 views PASS; worst of the three levels),3.2,,10.1,,0,
cts-26f4f5a,26f4f5a,vpu_top,clock tree (release 1.3 rebuilt from a clean clone up to the top's clock-tree stage; own registers' mean clk arrival 505.4 ps at the stage against 596.9 ps for release 2.0; run record Idle power and clock network),0.0,,20.0,,,
cts-swaps-r13-r20,b13940f,vpu_top,clock tree (four runs of the top's clock-tree stage with the placed database and the constraints or views of releases 1.3 and 2.0 exchanged; the placed database sets the tree's length),,,,,,
tree-v0,0459647,vpu_top,clock tree stage (release 2.0 flow on the release 2.1 RTL; clk at the west corner; 14 levels; clk 536.8 ps late at SS),,,,,,
tree-v1,0459647,vpu_top,clock tree stage (working tree: clk in the middle of the north edge; stream inputs' 25 ps kept; 13 levels; clk 416.1 ps),6.0,0.0,20.0,,,
tree-v2,0459647,vpu_top,clock tree stage (working tree: as tree-v1 with the stream inputs' 25 ps out; 14 levels; clk 530.2 ps),-4.9,-4.9,20.0,,,
tree-v3,0459647,vpu_top,clock tree stage (working tree: as tree-v2 with the builder blind to the data paths; clk 523.3 ps),-25.4,-58.4,20.0,,,
tree-v4,0459647,vpu_top,routed (working tree: own partition feed with the permute gate on the first buffer; clk 385.8 ps; slack and electrical PASS; flat setup -5.2 ps FAIL),18.7,,21.3,,,1454
layout_top_r21,11575bd,vpu_top,routed (release 2.1 top: own partition feed; clk 386.3 ps; sign-off slack with electrical and clocks PASS; flat +5.5 / +8.9 ps PASS; 1355 hold cells),11.9,,20.5,,,1436
signoff-layout_lane_group_r21,5229d6a,vpu_lane_group,routed (release 2.0 partition layout byte for byte that of a clean build of release 2.1; whole sign-off PASS with the release 2.1 top bench; figures recorded),26.0,,11.6,,0,3385
signoff-layout_permute_r21,5229d6a,vpu_permute,routed (release 2.0 partition layout byte for byte that of a clean build of release 2.1; whole sign-off PASS with the release 2.1 top bench; figures recorded),23.7,,10.1,,0,5469
signoff-layout_top_r21,5229d6a,vpu_top,routed (release 2.1 top; whole sign-off PASS; levels accepting both partitions runs; clock latency 361.6 ps at SS; figures recorded),11.9,,20.5,,0,1436
power-r21-da11919,da11919,all levels,routed (power of release 2.1 at 1.25 GHz; unit workload 132.1 mW; idle 9.9 mW; SRAM over March C- 29.2 mW; bounds 132.5 / 15.0 / 29.9 mW),,,,,,
gating-bench-da11919,da11919,vpu_top,RTL (gating bench: 7 scenarios beside a copy whose partition gates never close; wake-up 0 cycles in every case; gates shut for 3 cycles in an NTT give 6134 mismatches),,,,,,
make-signoff-da11919,da11919,all levels,release 2.1: clean make signoff at 800 ps (whole sign-off PASS at every level with record compared; layouts byte for byte those of the whole runs layout_*_r21; own checks with the power table PASS; hand-off check on the release 2.1 views PASS; worst of the three levels),11.9,,10.1,,0,
layout_r30_first,17bfff4,all levels,routed (first layouts at the release 3.0 outlines: lane group 117.9 x 104.2 um at density 0.65 +25.5 / +11.8 ps; permute 98.1 x 216.5 um +16.8 / +10.2 ps; top 346.9 x 231.7 um with 74 M7 spacing violations at the north pins),,,,0,74,
tree-r30-west,92872c1,vpu_top,clock tree stage (clk on the west edge at the channel between the lane groups: top registers 674.0 ps late mean at SS; 1316 hold cells; north slot kept at 374.1 ps),-8.0,,-49.6,,,
lane-group-density-r30,707ac6c,vpu_lane_group,routed (power-only sign-off runs of the lane group at placement densities 0.65 / 0.75 / 0.85: 38.72 / 38.19 / 38.54 mW; 0.75 kept),,,,,,
signoff-layout_lane_group_r30,6d1c0c5,vpu_lane_group,routed (release 3.0 lane group at density 0.75; run before 6d1c0c5 on a layout byte for byte that of 6d1c0c5; whole sign-off PASS; figures recorded),40.9,,10.1,,0,3397
signoff-layout_permute_r30,6d1c0c5,vpu_permute,routed (release 3.0 permute partition; run before 6d1c0c5 on a layout byte for byte that of 6d1c0c5; whole sign-off PASS; figures recorded),32.5,,9.9,,0,5457
signoff-layout_top_r30a,ae78399,vpu_top,routed (first release 3.0 top signed off: BUFx12 tree; whole sign-off PASS; unit workload power 132.53 mW over its bound; superseded),23.1,,16.8,,0,1471
signoff-layout_top_r30,6d1c0c5,vpu_top,routed (release 3.0 top: BUFx4 to BUFx12 tree; trims and root delay sized on extracted wires; whole sign-off PASS with levels; 1063 hold cells; flat +19.7 / +9.5 ps),16.8,,16.9,,0,1437
power-r30-6d1c0c5,6d1c0c5,all levels,routed (workload power runs of the release 3.0 layouts: unit 132.20 mW; lane group 24.87; permute 28.36; top own 4.34 mW),,,,,,
ci-9bff3a5,9bff3a5,all levels,CI (.ci/run on a clean clone with an empty HOME: 9 passed; 0 failed; 813 s),,,,,,
make-signoff-9bff3a5,9bff3a5,all levels,release 3.0: clean make signoff at 800 ps in 92 minutes (whole sign-off PASS at every level with record compared; layouts byte for byte those of the whole runs layout_*_r30; own checks with the power table PASS at 132.20 / 9.62 / 29.19 mW; hand-off check 25 of 25 PASS; worst of the three levels),16.8,,9.9,,0,
ci-036aa9d,036aa9d,all levels,CI (.ci/run on a clean clone with an empty HOME: 9 passed; 0 failed; 655 s),,,,,,
ci-5cc09c1,5cc09c1,all levels,CI (.ci/run on a clean clone with an empty HOME on a replaced machine: 9 passed; 0 failed; 973 s),,,,,,
make-signoff-5cc09c1,5cc09c1,all levels,clean make signoff of the release 3.0 design with corrected documents on a replaced machine in 118 minutes (whole sign-off PASS at every level with record compared 24/24 24/24 25/25; own checks with the power table PASS at 132.20 / 9.62 / 29.19 mW; hand-off check 25 of 25 PASS; worst of the three levels),16.8,,9.9,,0,
ci-f863ad6,f863ad6,all levels,CI (.ci/run on a clean clone with an empty HOME: 9 passed; 0 failed; 988 s),,,,,,
