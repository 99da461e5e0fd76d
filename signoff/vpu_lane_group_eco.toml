# Lane group partition after the release 1.2 ECO, placed four times (u_group0 to u_group3)
include = ["signoff/vpu_lane_group.limits.toml", "signoff/vpu_lane_group.common.toml"]
design = "build/eco/designs/vpu_lane_group.json"

# The reference netlist is the patched RTL synthesized as the release was
[files]
synth = "build/eco/synth/vpu_lane_group/vpu_lane_group.v"
def = "build/eco/vpu_lane_group/final.def"
gds = "build/eco/vpu_lane_group/final.gds"

# The ECO rewires the clock gates' test enable in metal, on the release 1.1 database that make
# rebuilds, so every cell, the clock tree and the pins stay where that release put them
[frozen]
start = "build/vpu_lane_group/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
# Every layer but the ECO's: its cut and jumper are V1 vias and M2 wires, and a V1 via counts on
# M1 too, though its M1 enclosure lies inside the cell's pin and the M1 mask stays the same.
layers = ["M3", "M4", "M5", "M6", "M7", "M8", "M9", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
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

# The gate that joined test_mode to scan_en stays in place with its output unloaded, so the
# structure check finds no path from test_mode to a register, clock gate, macro or output
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no logic of the partition reads test_mode after the ECO, and the pin stays because the partition's pins are frozen"
