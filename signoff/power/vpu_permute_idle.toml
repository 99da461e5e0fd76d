# Permute partition power over the idle tail of the workload run
include = "signoff/vpu_permute.toml"
name = "vpu_permute-idle"

[power]
workload = "test=workload +power_window=idle"
