# Lane group power over the idle tail of the workload run
include = "signoff/vpu_lane_group.toml"
name = "vpu_lane_group-idle"

[power]
workload = "test=workload +power_window=idle"
