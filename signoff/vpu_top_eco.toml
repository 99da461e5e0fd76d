# Vector unit top level after the release 1.2 ECO, with both partitions taken from their ECO layouts
include = ["signoff/vpu_top.limits.toml", "signoff/vpu_top.sources.toml", "signoff/vpu_top.common.toml"]
design = "build/eco/design.json"

[vars]
views = "build/eco"

# The reference netlist is the patched RTL synthesized as the release was
[files]
synth = "build/eco/synth/vpu_top/vpu_top.v"
def = "build/eco/vpu_top/final.def"
gds = "build/eco/vpu_top/final.gds"

# Hardened partitions, with the views that their ECO layouts write and the reports of their ECO runs
[[macro]]
name = "vpu_lane_group"
lef = "$views/vpu_lane_group/vpu_lane_group.lef"
gds = "build/eco/vpu_lane_group/final.gds"
lib = { slow = "$views/vpu_lane_group/vpu_lane_group_slow.lib", typical = "$views/vpu_lane_group/vpu_lane_group_typical.lib", fast = "$views/vpu_lane_group/vpu_lane_group_fast.lib" }
report = "build/signoff/vpu_lane_group_eco/report.json"

[[macro]]
name = "vpu_permute"
lef = "$views/vpu_permute/vpu_permute.lef"
gds = "build/eco/vpu_permute/final.gds"
lib = { slow = "$views/vpu_permute/vpu_permute_slow.lib", typical = "$views/vpu_permute/vpu_permute_typical.lib", fast = "$views/vpu_permute/vpu_permute_fast.lib" }
report = "build/signoff/vpu_permute_eco/report.json"

# SRAMs inside the partitions, as in the release configuration
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The ECO rewires the BIST controller's clock gate in metal, on the release 1.1 database that make
# rebuilds, so every cell, the clock tree and the pins stay where that release put them
[frozen]
start = "build/vpu_top/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
# Every layer but the ECO's: with no scan_en pin on the open end's M2 track, its wiring takes V1,
# M2, V2 and M3. A V1 via counts on M1 too, though the M1 mask stays the same.
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.2 is a metal-only change that drives each clock gate's test enable from scan_en alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Recorded only
[[goal]]
figure = "nets_rerouted"
