include = "signoff/rre.limits.toml"
design = "design.json"

[files]
synth = "build/rre/synth/rre.v"
def = "build/rre/results/asap7/rre/base/6_final.def"
gds = "build/rre/results/asap7/rre/base/6_final.gds"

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
