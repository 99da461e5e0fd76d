# Lane group partition settings of the release configuration and of the power runs
design = "designs/vpu_lane_group.json"

[files]
synth = "build/synth/vpu_lane_group/vpu_lane_group.v"
def = "build/vpu_lane_group/final.def"
gds = "build/vpu_lane_group/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/vpu_lane_group.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/vpu_lane_group.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/vpu_lane_group.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Simulated where the top's testbench instantiates it, outside this partition
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and chained after synthesis, and the RTL ties scan_out low"

# Port budgets of the partition (derivation in the constraints' budgets document).
# For each key the first entry that matches binds, so the shift budget of the scan ports comes first.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [-0.027, 2.0]
output_ns = [-0.035, 2.0]

[[timing.port]]
name = ["xfer_in_*", "xfer_out_*"]
input_ns = [0.008, 0.3]
output_ns = [-0.035, 0.531]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.008, 0.3]

[[timing.port]]
name = ["seq_*", "bist_*", "rst_n", "scan_*", "test_mode"]
input_ns = [0.008, 0.4]
output_ns = [-0.035, 0.4]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The partition alone at its ports: NTT-domain loads read back through the lanes, xfer_out
# held outside every read window, zeros on it from the fifteenth edge of a core reset, and BIST
# reads on each macro set that flag only that set and write nothing
[[extra_bench]]
top = "vpu_lane_group_ports_tb"
files = ["tb/vpu_lane_group_ports_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +verilator+rand+reset+2", "+seed=4"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "only the top reads test_mode, to bypass its core reset synchronizer; the partition keeps the pin so that its pins and the top's wiring stay as they are"
