# Top-level settings of the release configuration and of the power runs
design = "design.json"

[vars]
views = "build"

[files]
synth = "build/synth/vpu_top/vpu_top.v"
def = "build/vpu_top/final.def"
gds = "build/vpu_top/final.gds"

# Hardened partitions, with the views that their layouts write
[[macro]]
name = "vpu_lane_group"
lef = "$views/vpu_lane_group/vpu_lane_group.lef"
gds = "build/vpu_lane_group/final.gds"
lib = { slow = "$views/vpu_lane_group/vpu_lane_group_slow.lib", typical = "$views/vpu_lane_group/vpu_lane_group_typical.lib", fast = "$views/vpu_lane_group/vpu_lane_group_fast.lib" }

[[macro]]
name = "vpu_permute"
lef = "$views/vpu_permute/vpu_permute.lef"
gds = "build/vpu_permute/final.gds"
lib = { slow = "$views/vpu_permute/vpu_permute_slow.lib", typical = "$views/vpu_permute/vpu_permute_typical.lib", fast = "$views/vpu_permute/vpu_permute_fast.lib" }

# SRAMs inside the partitions. They stay in each top configuration, after the partitions, so that
# the macro list keeps its order.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/vpu_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/vpu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/vpu_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and chained after synthesis, and the RTL ties scan_out low"

# Budgets that the specification leaves to the project: hresetn, the scan ports outside shift,
# and the functional ports in shift, all as in the constraints
[[timing.port]]
name = ["hresetn"]
input_ns = [0.0, 0.8]

# Outside shift the tester holds the scan and test ports still, so they get a nominal 100 ps
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["cmd_*", "limb_in_*", "limb_out_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["shift"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

# Crossings. Scan shift takes the core reset straight from the pin (test_mode), so that mode has
# an entry of its own ahead of the functional one.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, and the tester holds rst_n still while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through u_reset.u_sync, the only flops with an asynchronous clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.request_q"]
reason = "four-phase request of the register access, hclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.acknowledge_q", "u_crossing.up_q"]
reason = "four-phase acknowledge and the core's reset state, clk to hclk, sampled on the same edge"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.host_write_q", "u_crossing.host_addr_q", "u_crossing.host_wdata_q"]
reason = "held while the request is up, and loaded by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.core_rdata_q"]
reason = "held while the acknowledge is up, and read by the fabric side on the synchronized acknowledge"

# Coverage: code that no input reaches
[[coverage.exclude]]
module = "vpu_sequencer"
text = ["if (xpose_read_tap(op, phase) > tap)"]
reason = "xpose_read_tap is TAP_XPOSE_READ (0) only for an operation and phase whose write_tap is TAP_WRITE_DRAIN (7), which is already in tap, and -1 otherwise"

[[coverage.exclude]]
module = "vpu_sequencer"
text = ["default: state <= IDLE;"]
reason = "state_t has six codes in three bits and every assignment to state, the reset included, is one of them, so after a reset no input reaches codes 6 and 7"

# Port bits that the function never reads
[[allow]]
what = "unread_input"
names = ["cmd_data[0]", "cmd_data[1]", "cmd_data[2]", "cmd_data[3]", "cmd_data[4]", "cmd_data[5]",
  "cmd_data[6]", "cmd_data[7]", "cmd_data[8]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]",
  "cmd_data[12]", "cmd_data[13]", "cmd_data[14]", "cmd_data[15]", "cmd_data[32]", "cmd_data[45]",
  "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]",
  "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]"]
reason = "bits that the command format leaves unused or fixes (q[15:0] is 0x0001, bit 32 of the Galois element is 1), as the interface states"

[[allow]]
what = "unread_input"
names = ["hwdata[1]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]",
  "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]",
  "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]",
  "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]",
  "hwdata[29]", "hwdata[30]", "hwdata[31]", "htrans[0]"]
reason = "BIST_CTRL is the only writable register and has one bit; SEQ and NONSEQ transfers are handled alike, so htrans[1] alone tells an active transfer"
