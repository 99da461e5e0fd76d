# Lane group partition, placed four times (u_group0 to u_group3)
include = ["signoff/vpu_lane_group.limits.toml", "signoff/vpu_lane_group.common.toml"]
design = "designs/vpu_lane_group.json"

[files]
synth = "build/synth/vpu_lane_group/vpu_lane_group.v"
def = "build/vpu_lane_group/final.def"
gds = "build/vpu_lane_group/final.gds"
