# Permute partition (u_permute) after the release 1.2 ECO
include = ["signoff/vpu_permute.limits.toml", "signoff/vpu_permute.common.toml"]
design = "build/eco/designs/vpu_permute.json"

# The reference netlist is the patched RTL synthesized as the release was
[files]
synth = "build/eco/synth/vpu_permute/vpu_permute.v"
def = "build/eco/vpu_permute/final.def"
gds = "build/eco/vpu_permute/final.gds"

# The ECO rewires the clock gates' test enable in metal, on the release 1.1 database that make
# rebuilds, so every cell, the clock tree and the pins stay where that release put them
[frozen]
start = "build/vpu_permute/final.def"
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

# The gate that joined test_mode to scan_en stays in place with its output unloaded, so the
# structure check finds no path from test_mode to a register, clock gate, macro or output
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no logic of the partition reads test_mode after the ECO, and the pin stays because the partition's pins are frozen"
