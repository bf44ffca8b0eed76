include = "signoff/rre.limits.toml"
design = "design.json"
# The timing audits at SS take an hour to an hour and a half a mode on this layout,
# past the default time-out of an hour, so every tool gets four times its default.
patience = 4

[files]
synth = "build/rre/synth/rre.v"
def = "build/rre/results/asap7/rre/eco/6_final.def"
gds = "build/rre/results/asap7/rre/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rre_shift.sdc"]

# MACROS
# The kit ships no model for two of these and OR-ing write models for the others,
# so each takes the project's behavioural model.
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
from = ["u_csr.u_node.access_request", "u_csr.access_ack"]
reason = "request and acknowledge of the four-phase register access, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_node.access_write", "u_csr.u_node.access_address", "u_csr.u_node.access_wdata", "u_csr.access_rdata"]
reason = "held from before the request or acknowledge rises until the other side has seen it through its synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement, and the clock gates take test_mode on their test enable; the RTL ties scan_out low"

# SEVEN-LAYER PLATFORM
# The layout's clock rule has no M8 or M9, so sign-off reads the derived LEFs and
# cell GDS that the build writes, not the kit's nine-layer set.
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef"]
gds = ["build/platform/asap7_m7/gds/asap7sc7p5t_28_L_220121a.gds", "build/platform/asap7_m7/gds/asap7sc7p5t_28_R_220121a.gds", "build/platform/asap7_m7/gds/asap7sc7p5t_28_SL_220121a.gds", "build/platform/asap7_m7/gds/asap7sc7p5t_28_SRAM_220121a.gds"]

# PORTS THAT THE FUNCTION FIXES
# A read spans at most 64 packets of 4,096 bytes, 2^18 bytes, so lengths keep 19
# bits, and host lines are 128-byte aligned.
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

# FAULTS
# Sign-off runs faults side by side under its -j, so each build and command takes
# one thread. The crossing faults need no layout, so each build synthesizes the
# patched RTL and writes its netlist over the ECO DEF of the copy.
[[fault]]
patch = "tests/faults/request_one_flop.patch"
build = "make fault-netlist FAULT_COPY=1 SYNTH_THREADS=1 FLOW_THREADS=1"
fails = "crossings:synchroniser/u_csr.u_node.access_request"
needs = [
  "build/platform/asap7_m7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "build/platform/asap7_m7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "build/platform/asap7_m7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "build/platform/asap7_m7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "build/platform/asap7_m7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "build/platform/asap7_m7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "build/platform/asap7_m7/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
  "build/platform/asap7_m7/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
  "build/platform/asap7_m7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
]

[[fault]]
patch = "tests/faults/reset_bypass_mux.patch"
build = "make fault-netlist FAULT_COPY=1 SYNTH_THREADS=1 FLOW_THREADS=1"
fails = "crossings:reset/core_rst_n"
needs = [
  "build/platform/asap7_m7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "build/platform/asap7_m7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "build/platform/asap7_m7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "build/platform/asap7_m7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "build/platform/asap7_m7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "build/platform/asap7_m7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "build/platform/asap7_m7/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
  "build/platform/asap7_m7/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
  "build/platform/asap7_m7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
]

# The crossings check judges only paths into registers, and passes a raw reset pin
# that gates a port. The bench sees the port rise as the pin is released with the
# core clock stopped.
[[fault]]
patch = "tests/faults/port_gate_raw_reset.patch"
fails = "bench:run/test=resets,seed=10"

[[fault]]
patch = "tests/faults/range_last_packet.patch"
fails = "bench:run/test=workload,seed=1"

# The damaged copies inside scan-shift fail on a clean copy too. Only a failed
# simulation of the layout's own netlist prints that netlist's full path.
[[fault]]
name = "clock_gate_test_enable_tied"
build = "python3 tests/faults/tie_test_enable.py build/rre/results/asap7/rre/eco/6_final.v build/rre/results/asap7/rre/eco/6_final.v"
command = "make scan-shift SCAN_THREADS=1"
says = "/build/rre/results/asap7/rre/eco/6_final.v"
needs = [
  "build/rre/results/asap7/rre/eco/6_final.v",
  "build/rre/results/asap7/rre/base/scan_chains.txt",
]

# REBUILT
# The committed hand-off views against the ones that make handoff has just written.
[[rebuilt]]
committed = "handoff/rre.lef"
built = "build/rre/handoff/rre.lef"

[[rebuilt]]
committed = "handoff/rre_pins.csv"
built = "build/rre/handoff/rre_pins.csv"

[[rebuilt]]
committed = "handoff/rre_*.lib"
built = "build/rre/handoff/rre_*.lib"

[[rebuilt]]
committed = "handoff/rre_*_*.sdc"
built = "build/rre/handoff/rre_*_*.sdc"
