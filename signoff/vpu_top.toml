# Vector unit top level, with four lane groups and the permute partition as hardened blocks
include = "signoff/vpu_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vpu_top/vpu_top.v"
def = "build/layout/vpu_top/final.def"
gds = "build/layout/vpu_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/vpu_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/vpu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/vpu_top.sdc"]

# Hardened partitions, with the views that their layouts write
[[macro]]
name = "vpu_lane_group"
lef = "build/layout/vpu_lane_group/vpu_lane_group.lef"
gds = "build/layout/vpu_lane_group/final.gds"
lib = { slow = "build/layout/vpu_lane_group/vpu_lane_group_slow.lib", typical = "build/layout/vpu_lane_group/vpu_lane_group_typical.lib", fast = "build/layout/vpu_lane_group/vpu_lane_group_fast.lib" }

[[macro]]
name = "vpu_permute"
lef = "build/layout/vpu_permute/vpu_permute.lef"
gds = "build/layout/vpu_permute/final.gds"
lib = { slow = "build/layout/vpu_permute/vpu_permute_slow.lib", typical = "build/layout/vpu_permute/vpu_permute_typical.lib", fast = "build/layout/vpu_permute/vpu_permute_fast.lib" }

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and chained after synthesis, and the RTL ties scan_out low"
