include = "signoff/rre4.limits.toml"
design = "designs/rre4.json"
# As rre's: the timing audit at SS outlasts the tools' default time-outs.
patience = 2

# The slice's hand-off views. An early run of the top before they exist can point
# this at other views with -D slice=FOLDER.
[vars]
slice = "build/rre_slice/handoff"

[files]
synth = "build/rre4/synth/rre4.v"
def = "build/rre4/results/asap7/rre4/eco/6_final.def"
gds = "build/rre4/results/asap7/rre4/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rre4_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rre4_shift.sdc"]

# MACROS
# The slice is hardened at its own level and simulated here as its RTL. The kit
# ships no model for two of the fakerams and OR-ing write models for the others, so
# each takes the project's behavioural model, at both levels.
[[macro]]
name = "rre_slice"
lef = "$slice/rre_slice.lef"
gds = "$slice/rre_slice.gds"
lib = { slow = "$slice/rre_slice_ss.lib", typical = "$slice/rre_slice_tt.lib", fast = "$slice/rre_slice_ff.lib" }

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the resets bypass their synchronizers and come straight from the pins, which the tester holds while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_rre.u_csr.u_node.access_request", "u_rre.u_csr.access_ack"]
reason = "request and acknowledge of the four-phase register access, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rre.u_csr.u_node.access_write", "u_rre.u_csr.u_node.access_address", "u_rre.u_csr.u_node.access_wdata", "u_rre.u_csr.access_rdata"]
reason = "held from before the request or acknowledge rises until the other side has seen it through its synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched with the slices' segments into 16 chains after global placement, and the clock gates take test_mode on their test enable; the RTL ties scan_out low and the slices' scan inputs low"

# SEVEN-LAYER PLATFORM
# As rre's: sign-off reads the derived LEFs and cell GDS that the build writes.
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef"]
gds = ["build/platform/asap7_m7/gds/asap7sc7p5t_28_L_220121a.gds", "build/platform/asap7_m7/gds/asap7sc7p5t_28_R_220121a.gds", "build/platform/asap7_m7/gds/asap7sc7p5t_28_SL_220121a.gds", "build/platform/asap7_m7/gds/asap7sc7p5t_28_SRAM_220121a.gds"]

# PORTS THAT THE FUNCTION FIXES
# As rre's ports: a read spans at most 64 packets of 4,096 bytes, 2^18 bytes, so
# lengths keep 19 bits, and host lines are 128-byte aligned.
[[allow]]
what = "unread_input"
names = ["req_length[19]", "req_length[20]", "req_length[21]", "req_length[22]", "req_length[23]", "req_length[24]", "req_length[25]", "req_length[26]", "req_length[27]", "req_length[28]", "req_length[29]", "req_length[30]", "req_length[31]"]
reason = "a registered read is at most 64 packets of 4,096 bytes, so length bits 31:19 are zero by the interface and are not stored"

[[allow]]
what = "constant_output"
names = ["cq_length[19]", "cq_length[20]", "cq_length[21]", "cq_length[22]", "cq_length[23]", "cq_length[24]", "cq_length[25]", "cq_length[26]", "cq_length[27]", "cq_length[28]", "cq_length[29]", "cq_length[30]", "cq_length[31]", "retry_length[19]", "retry_length[20]", "retry_length[21]", "retry_length[22]", "retry_length[23]", "retry_length[24]", "retry_length[25]", "retry_length[26]", "retry_length[27]", "retry_length[28]", "retry_length[29]", "retry_length[30]", "retry_length[31]"]
reason = "lengths of completions and reissues come from the stored 19 bits, so bits 31:19 are zero"

[[allow]]
what = "constant_output"
names = ["hw_tuser[0]", "hw_tuser[1]", "hw_tuser[2]", "hw_tuser[3]", "hw_tuser[4]", "hw_tuser[5]", "hw_tuser[6]"]
reason = "the host-write address in tuser is 128-byte aligned, so its low seven bits are zero"
