# Top level power over the idle tail of the workload run. The power table counts the top's own
# cells from it and adds the partitions' own idle runs.
include = "signoff/vpu_top.toml"
name = "vpu_top-idle"

[power]
workload = "test=workload +power_window=idle"
