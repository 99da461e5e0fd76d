# Permute partition settings of the release configuration and of the power runs
design = "designs/vpu_permute.json"

[files]
synth = "build/synth/vpu_permute/vpu_permute.v"
def = "build/vpu_permute/final.def"
gds = "build/vpu_permute/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/vpu_permute.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/vpu_permute.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/vpu_permute.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Simulated where the top's testbench instantiates it, outside this partition
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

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
name = ["g0_in_*", "g1_in_*", "g2_in_*", "g3_in_*", "g0_out_*", "g1_out_*", "g2_out_*", "g3_out_*"]
input_ns = [0.008, 0.3]
output_ns = [-0.035, 0.531]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.008, 0.3]

[[timing.port]]
name = ["limb_in_*", "limb_out_*", "seq_*", "bist_*", "rst_n", "scan_*", "test_mode"]
input_ns = [0.008, 0.4]
output_ns = [-0.035, 0.4]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The partition alone at its ports: stream, last-stage and store routes, group outputs held
# while the group side is idle, transpose stage 2 held between its windows, zeros on both
# from a core reset, coefficient-domain automorphisms through both passes, and BIST reads
# that flag every transpose macro and write nothing
[[extra_bench]]
top = "vpu_permute_ports_tb"
files = ["tb/vpu_permute_ports_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +verilator+rand+reset+2", "+seed=3"]

# BIST cycles that leave the transpose macros unselected: contents read back through limb_out,
# drains under BIST mode that must not carry a macro's word, flags held clear
[[extra_bench]]
top = "vpu_permute_bist_tb"
files = ["tb/vpu_permute_bist_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +verilator+rand+reset+2", "+seed=3"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "only the top reads test_mode, to bypass its core reset synchronizer; the partition keeps the pin so that its pins and the top's wiring stay as they are"
