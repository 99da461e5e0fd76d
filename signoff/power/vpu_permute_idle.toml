# Permute partition power over the idle tail of the workload run, without the specification's SRAM figures
include = ["signoff/vpu_permute.limits.toml", "signoff/vpu_permute.common.toml"]
name = "vpu_permute-idle"

[power]
workload = "test=workload +power_window=idle"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
# Each 256x128 macro counts the kit's model plus 0.5 mW, as releases 1.1 and 1.2 counted it, so
# that the power table compares with their figures. No IR analysis rests on this run.
macro_mw.fakeram_256x128 = 0.5
