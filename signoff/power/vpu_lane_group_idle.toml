# Lane group power over the idle tail of the workload run, without the specification's SRAM figures
include = ["signoff/vpu_lane_group.limits.toml", "signoff/vpu_lane_group.common.toml"]
name = "vpu_lane_group-idle"

[power]
workload = "test=workload +power_window=idle"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
