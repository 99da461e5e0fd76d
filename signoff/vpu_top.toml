# Vector unit top level, with four lane groups and the permute partition as hardened blocks
include = ["signoff/vpu_top.limits.toml", "signoff/vpu_top.sources.toml", "signoff/vpu_top.common.toml"]
design = "design.json"

[vars]
views = "build"

[files]
synth = "build/synth/vpu_top/vpu_top.v"
def = "build/vpu_top/final.def"
gds = "build/vpu_top/final.gds"

# Hardened partitions, with the views that their layouts write
[[macro]]
name = "vpu_lane_group"
lef = "$views/vpu_lane_group/vpu_lane_group.lef"
gds = "build/vpu_lane_group/final.gds"
lib = { slow = "$views/vpu_lane_group/vpu_lane_group_slow.lib", typical = "$views/vpu_lane_group/vpu_lane_group_typical.lib", fast = "$views/vpu_lane_group/vpu_lane_group_fast.lib" }

[[macro]]
name = "vpu_permute"
lef = "$views/vpu_permute/vpu_permute.lef"
gds = "build/vpu_permute/final.gds"
lib = { slow = "$views/vpu_permute/vpu_permute_slow.lib", typical = "$views/vpu_permute/vpu_permute_typical.lib", fast = "$views/vpu_permute/vpu_permute_fast.lib" }

# SRAMs inside the partitions. They stay in each top configuration, after the partitions, so that
# the macro list keeps its order.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
