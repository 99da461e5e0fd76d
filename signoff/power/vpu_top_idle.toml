# Top level power over the idle tail of the workload run
include = "signoff/vpu_top.toml"
name = "vpu_top-idle"

# The partitions count as nothing here, so that power_mw is the top's own. Their idle power comes
# from their own idle runs, which the power table adds in.
[power]
workload = "test=workload +power_window=idle"
macro_mw.vpu_lane_group = 0.0
macro_mw.vpu_permute = 0.0
