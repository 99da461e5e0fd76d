# Lane group power over one whole March C- run, without the specification's SRAM figures
include = ["signoff/vpu_lane_group.limits.toml", "signoff/vpu_lane_group.common.toml"]
name = "vpu_lane_group-mbist"

# The bench prints no times for the BIST run, so the window is fixed. It was read off an RTL
# simulation of +test=bist_fault at: the start write's address phase is counted at
# the clk edge of 38.800 ns (bench cycle 49) and cmd_idle rises again at the edge of 8247.600 ns
# (cycle 10310), which are the two ends of the bench's mbist_cycles figure (10261 cycles). The run
# is deterministic, and a stuck bit does not move either edge. The power table checks the window's
# length against mbist_cycles. The bench's list has this test only with a stuck bit, so the
# workload is given as plusargs, which runs it clean.
# At 889 ps the window was 10260 cycles. The start write takes one clk cycle more to cross from
# hclk at 800 ps (9 instead of 8), while the March C- run itself stays at 10252 (BIST_CYCLES).
# The run is that of u_group0. Every lane group has its limb banks in one BIST group and its
# twiddle banks in another, so over the whole run each copy draws what u_group0 draws.
[power]
workload = "+test=bist_fault"
from_ns = 38.8
to_ns = 8247.6
