# Vector unit top level, with four lane groups and the permute partition as hardened blocks
include = ["signoff/vpu_top.limits.toml", "signoff/vpu_top.sources.toml", "signoff/vpu_top.common.toml"]

# Power and IR over the workload. The workload run prints its window as power_from_ns and
# power_to_ns. The partitions' power comes from their own runs, which add the specification's
# SRAM figures for the IR analysis.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
