# Lane group power over the workload window, without the specification's SRAM figures
include = ["signoff/vpu_lane_group.limits.toml", "signoff/vpu_lane_group.common.toml"]
name = "vpu_lane_group-workload"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
