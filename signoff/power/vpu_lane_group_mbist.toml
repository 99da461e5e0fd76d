# Lane group power over one whole March C- run, without the specification's SRAM figures
include = ["signoff/vpu_lane_group.limits.toml", "signoff/vpu_lane_group.common.toml"]
name = "vpu_lane_group-mbist"

# The bench prints no times for the BIST run, so the window is fixed. It was read off an RTL
# simulation of +test=bist_fault: the start write's address phase is counted at the clk edge of
# 43.117 ns (bench cycle 49) and cmd_idle rises again at the edge of 9164.257 ns (cycle 10309),
# which are the two ends of the bench's mbist_cycles figure (10260 cycles). The run is
# deterministic, and a stuck bit does not move either edge. The power table checks the window's
# length against mbist_cycles. The bench's list has this test only with a stuck bit, so the
# workload is given as plusargs, which runs it clean.
# The run is that of u_group0. Every lane group has its limb banks in one BIST group and its
# twiddle banks in another, so over the whole run each copy draws what u_group0 draws.
[power]
workload = "+test=bist_fault +period_ns=0.8"
from_ns = 43.117
to_ns = 9164.257
