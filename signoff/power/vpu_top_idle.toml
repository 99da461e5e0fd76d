# Top level power over the idle tail of the workload run, without the specification's SRAM figures
include = ["signoff/vpu_top.limits.toml", "signoff/vpu_top.sources.toml", "signoff/vpu_top.common.toml"]
name = "vpu_top-idle"

# The power table takes the top's own cells from this run and the partitions from their own.
[power]
workload = "test=workload +power_window=idle"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
