# Lane group partition, placed four times (u_group0 to u_group3)
include = ["signoff/vpu_lane_group.limits.toml", "signoff/vpu_lane_group.common.toml"]

# Power and IR over the workload. The workload run prints its window as power_from_ns and
# power_to_ns.
# The IR analysis adds the specification's figure for every 256x64 macro on top of the kit's
# model, whatever the macro's duty. The power table's figures come from the runs in power/, which
# leave this out.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
# The specification states 2.0 mW at 1.125 GHz, scaled here by 1.25/1.125 for the 800 ps clock
macro_mw.fakeram_256x64 = 2.22

# A macro clock gate that never opens must fail March C-: with every collar's gate enable tied to
# 0, the BIST run with one stuck bit reads every macro's flag instead of that bit's alone
[[fault]]
patch = "tests/faults/sram_gate_closed.patch"
fails = "bench:run/test=bist_fault,sram_stuck=u_group3.u_bank1_77_13_1"
