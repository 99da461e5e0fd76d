# Permute partition (u_permute)
include = ["signoff/vpu_permute.limits.toml", "signoff/vpu_permute.common.toml"]

# Power and IR over the workload. The workload run prints its window as power_from_ns and
# power_to_ns.
# The IR analysis adds the specification's figure for every 256x128 macro on top of the kit's
# model, whatever the macro's duty. The power table's figures come from the runs in power/, which
# leave this out.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
# The specification states 3.5 mW at 1.125 GHz, scaled here by 1.25/1.125 for the 800 ps clock
macro_mw.fakeram_256x128 = 3.89
