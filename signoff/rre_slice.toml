include = "signoff/rre_slice.limits.toml"
design = "designs/rre_slice.json"

[files]
synth = "build/rre_slice/synth/rre_slice.v"
def = "build/rre_slice/results/asap7/rre_slice/eco/6_final.def"
gds = "build/rre_slice/results/asap7/rre_slice/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rre_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rre_slice_shift.sdc"]

# PORT BUDGETS, FUNCTIONAL
# Time outside the slice, counted from its registers' mean clock arrival. Inputs come
# from the top's registers and outputs leave the slice's registers, but query_row
# passes to query_full through a 64-row select with no register between.
[[timing.port]]
name = ["rst_n", "disp_valid", "disp_psn*", "disp_opcode*", "disp_error", "ctl_valid", "ctl_read", "ctl_flush", "ctl_open", "ctl_walk", "ctl_write", "ctl_context*", "ctl_mark*", "ctl_entry*", "free_valid", "walk_valid"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["disp_row*", "ctl_row*", "free_row*", "walk_row*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["query_row*"]
modes = ["func"]
input_ns = [0.0, 0.210]

[[timing.port]]
name = ["query_full"]
modes = ["func"]
output_ns = [0.0, 0.210]

[[timing.port]]
name = ["cleared", "reg_open", "seq_count*", "reg_pmtu*", "walk_head*", "walk_count*", "walk_entries*", "busy_rows*", "res_*"]
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS
# The kit ships no model for these, so each takes the project's behavioural model.
[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into two chains after global placement, and the clock gates take test_mode on their test enable; the RTL ties scan_out low"

# SUPPLY
# The slice's supply pins are its M6 straps, and the top's M7 stripes drop onto them
# where they cross: VDD at x = 5.4 + 21.6 k um, VSS at x = 16.2 + 21.6 k um. The points
# are written by flow/rre_slice/supply_sources.py from the layout, and make
# check-supply holds them to it.
[power]
sources.VDD = [
  ["M6", 5.4, 3.240], ["M6", 27.0, 3.240], ["M6", 48.6, 3.240], ["M6", 70.2, 3.240], ["M6", 91.8, 3.240],
  ["M6", 5.4, 5.940], ["M6", 27.0, 5.940], ["M6", 48.6, 5.940], ["M6", 70.2, 5.940], ["M6", 91.8, 5.940],
  ["M6", 5.4, 8.640], ["M6", 27.0, 8.640], ["M6", 48.6, 8.640], ["M6", 70.2, 8.640], ["M6", 91.8, 8.640],
  ["M6", 5.4, 11.340], ["M6", 27.0, 11.340], ["M6", 48.6, 11.340], ["M6", 70.2, 11.340], ["M6", 91.8, 11.340],
  ["M6", 5.4, 14.040], ["M6", 27.0, 14.040], ["M6", 48.6, 14.040], ["M6", 70.2, 14.040], ["M6", 91.8, 14.040],
  ["M6", 5.4, 16.740], ["M6", 27.0, 16.740], ["M6", 48.6, 16.740], ["M6", 70.2, 16.740], ["M6", 91.8, 16.740],
  ["M6", 5.4, 19.440], ["M6", 27.0, 19.440], ["M6", 48.6, 19.440], ["M6", 70.2, 19.440], ["M6", 91.8, 19.440],
  ["M6", 5.4, 22.140], ["M6", 27.0, 22.140], ["M6", 48.6, 22.140], ["M6", 70.2, 22.140], ["M6", 91.8, 22.140],
  ["M6", 5.4, 24.840], ["M6", 27.0, 24.840], ["M6", 48.6, 24.840], ["M6", 70.2, 24.840], ["M6", 91.8, 24.840],
  ["M6", 5.4, 27.540], ["M6", 27.0, 27.540], ["M6", 48.6, 27.540], ["M6", 70.2, 27.540], ["M6", 91.8, 27.540],
  ["M6", 5.4, 30.240], ["M6", 27.0, 30.240], ["M6", 48.6, 30.240], ["M6", 70.2, 30.240], ["M6", 91.8, 30.240],
  ["M6", 5.4, 32.940], ["M6", 27.0, 32.940], ["M6", 48.6, 32.940], ["M6", 70.2, 32.940], ["M6", 91.8, 32.940],
  ["M6", 5.4, 35.640], ["M6", 27.0, 35.640], ["M6", 48.6, 35.640], ["M6", 70.2, 35.640], ["M6", 91.8, 35.640],
  ["M6", 5.4, 38.340], ["M6", 27.0, 38.340], ["M6", 48.6, 38.340], ["M6", 70.2, 38.340], ["M6", 91.8, 38.340],
  ["M6", 5.4, 41.040], ["M6", 27.0, 41.040], ["M6", 48.6, 41.040], ["M6", 70.2, 41.040], ["M6", 91.8, 41.040],
  ["M6", 5.4, 43.740], ["M6", 27.0, 43.740], ["M6", 48.6, 43.740], ["M6", 70.2, 43.740], ["M6", 91.8, 43.740],
  ["M6", 5.4, 46.440], ["M6", 27.0, 46.440], ["M6", 48.6, 46.440], ["M6", 70.2, 46.440], ["M6", 91.8, 46.440],
  ["M6", 5.4, 49.140], ["M6", 27.0, 49.140], ["M6", 48.6, 49.140], ["M6", 70.2, 49.140], ["M6", 91.8, 49.140],
  ["M6", 5.4, 51.840], ["M6", 27.0, 51.840], ["M6", 48.6, 51.840], ["M6", 70.2, 51.840], ["M6", 91.8, 51.840],
  ["M6", 5.4, 54.540], ["M6", 27.0, 54.540], ["M6", 48.6, 54.540], ["M6", 70.2, 54.540], ["M6", 91.8, 54.540],
  ["M6", 5.4, 57.240], ["M6", 27.0, 57.240], ["M6", 48.6, 57.240], ["M6", 70.2, 57.240], ["M6", 91.8, 57.240],
  ["M6", 5.4, 59.940], ["M6", 27.0, 59.940], ["M6", 48.6, 59.940], ["M6", 70.2, 59.940], ["M6", 91.8, 59.940],
  ["M6", 5.4, 62.640], ["M6", 27.0, 62.640], ["M6", 48.6, 62.640], ["M6", 70.2, 62.640], ["M6", 91.8, 62.640],
  ["M6", 5.4, 65.340], ["M6", 27.0, 65.340], ["M6", 48.6, 65.340], ["M6", 70.2, 65.340], ["M6", 91.8, 65.340],
  ["M6", 5.4, 68.040], ["M6", 27.0, 68.040], ["M6", 48.6, 68.040], ["M6", 70.2, 68.040], ["M6", 91.8, 68.040],
  ["M6", 5.4, 70.740], ["M6", 27.0, 70.740], ["M6", 48.6, 70.740], ["M6", 70.2, 70.740], ["M6", 91.8, 70.740],
  ["M6", 5.4, 73.440], ["M6", 27.0, 73.440], ["M6", 48.6, 73.440], ["M6", 70.2, 73.440], ["M6", 91.8, 73.440],
  ["M6", 5.4, 76.140], ["M6", 27.0, 76.140], ["M6", 48.6, 76.140], ["M6", 70.2, 76.140], ["M6", 91.8, 76.140],
  ["M6", 5.4, 78.840], ["M6", 27.0, 78.840], ["M6", 48.6, 78.840], ["M6", 70.2, 78.840], ["M6", 91.8, 78.840],
  ["M6", 5.4, 81.540], ["M6", 27.0, 81.540], ["M6", 48.6, 81.540], ["M6", 70.2, 81.540], ["M6", 91.8, 81.540],
  ["M6", 5.4, 84.240], ["M6", 27.0, 84.240], ["M6", 48.6, 84.240], ["M6", 70.2, 84.240], ["M6", 91.8, 84.240],
  ["M6", 5.4, 86.940], ["M6", 27.0, 86.940], ["M6", 48.6, 86.940], ["M6", 70.2, 86.940], ["M6", 91.8, 86.940],
  ["M6", 5.4, 89.640], ["M6", 27.0, 89.640], ["M6", 48.6, 89.640], ["M6", 70.2, 89.640], ["M6", 91.8, 89.640],
  ["M6", 5.4, 92.340], ["M6", 27.0, 92.340], ["M6", 48.6, 92.340], ["M6", 70.2, 92.340], ["M6", 91.8, 92.340],
  ["M6", 5.4, 95.040], ["M6", 27.0, 95.040], ["M6", 48.6, 95.040], ["M6", 70.2, 95.040], ["M6", 91.8, 95.040],
  ["M6", 5.4, 97.740], ["M6", 27.0, 97.740], ["M6", 48.6, 97.740], ["M6", 70.2, 97.740], ["M6", 91.8, 97.740],
  ["M6", 5.4, 100.440], ["M6", 27.0, 100.440], ["M6", 48.6, 100.440], ["M6", 70.2, 100.440], ["M6", 91.8, 100.440],
  ["M6", 5.4, 103.140], ["M6", 27.0, 103.140], ["M6", 48.6, 103.140], ["M6", 70.2, 103.140], ["M6", 91.8, 103.140],
  ["M6", 5.4, 105.840], ["M6", 27.0, 105.840], ["M6", 48.6, 105.840], ["M6", 70.2, 105.840], ["M6", 91.8, 105.840],
]
sources.VSS = [
  ["M6", 16.2, 1.890], ["M6", 37.8, 1.890], ["M6", 59.4, 1.890], ["M6", 81.0, 1.890], ["M6", 102.6, 1.890],
  ["M6", 16.2, 4.590], ["M6", 37.8, 4.590], ["M6", 59.4, 4.590], ["M6", 81.0, 4.590], ["M6", 102.6, 4.590],
  ["M6", 16.2, 7.290], ["M6", 37.8, 7.290], ["M6", 59.4, 7.290], ["M6", 81.0, 7.290], ["M6", 102.6, 7.290],
  ["M6", 16.2, 9.990], ["M6", 37.8, 9.990], ["M6", 59.4, 9.990], ["M6", 81.0, 9.990], ["M6", 102.6, 9.990],
  ["M6", 16.2, 12.690], ["M6", 37.8, 12.690], ["M6", 59.4, 12.690], ["M6", 81.0, 12.690], ["M6", 102.6, 12.690],
  ["M6", 16.2, 15.390], ["M6", 37.8, 15.390], ["M6", 59.4, 15.390], ["M6", 81.0, 15.390], ["M6", 102.6, 15.390],
  ["M6", 16.2, 18.090], ["M6", 37.8, 18.090], ["M6", 59.4, 18.090], ["M6", 81.0, 18.090], ["M6", 102.6, 18.090],
  ["M6", 16.2, 20.790], ["M6", 37.8, 20.790], ["M6", 59.4, 20.790], ["M6", 81.0, 20.790], ["M6", 102.6, 20.790],
  ["M6", 16.2, 23.490], ["M6", 37.8, 23.490], ["M6", 59.4, 23.490], ["M6", 81.0, 23.490], ["M6", 102.6, 23.490],
  ["M6", 16.2, 26.190], ["M6", 37.8, 26.190], ["M6", 59.4, 26.190], ["M6", 81.0, 26.190], ["M6", 102.6, 26.190],
  ["M6", 16.2, 28.890], ["M6", 37.8, 28.890], ["M6", 59.4, 28.890], ["M6", 81.0, 28.890], ["M6", 102.6, 28.890],
  ["M6", 16.2, 31.590], ["M6", 37.8, 31.590], ["M6", 59.4, 31.590], ["M6", 81.0, 31.590], ["M6", 102.6, 31.590],
  ["M6", 16.2, 34.290], ["M6", 37.8, 34.290], ["M6", 59.4, 34.290], ["M6", 81.0, 34.290], ["M6", 102.6, 34.290],
  ["M6", 16.2, 36.990], ["M6", 37.8, 36.990], ["M6", 59.4, 36.990], ["M6", 81.0, 36.990], ["M6", 102.6, 36.990],
  ["M6", 16.2, 39.690], ["M6", 37.8, 39.690], ["M6", 59.4, 39.690], ["M6", 81.0, 39.690], ["M6", 102.6, 39.690],
  ["M6", 16.2, 42.390], ["M6", 37.8, 42.390], ["M6", 59.4, 42.390], ["M6", 81.0, 42.390], ["M6", 102.6, 42.390],
  ["M6", 16.2, 45.090], ["M6", 37.8, 45.090], ["M6", 59.4, 45.090], ["M6", 81.0, 45.090], ["M6", 102.6, 45.090],
  ["M6", 16.2, 47.790], ["M6", 37.8, 47.790], ["M6", 59.4, 47.790], ["M6", 81.0, 47.790], ["M6", 102.6, 47.790],
  ["M6", 16.2, 50.490], ["M6", 37.8, 50.490], ["M6", 59.4, 50.490], ["M6", 81.0, 50.490], ["M6", 102.6, 50.490],
  ["M6", 16.2, 53.190], ["M6", 37.8, 53.190], ["M6", 59.4, 53.190], ["M6", 81.0, 53.190], ["M6", 102.6, 53.190],
  ["M6", 16.2, 55.890], ["M6", 37.8, 55.890], ["M6", 59.4, 55.890], ["M6", 81.0, 55.890], ["M6", 102.6, 55.890],
  ["M6", 16.2, 58.590], ["M6", 37.8, 58.590], ["M6", 59.4, 58.590], ["M6", 81.0, 58.590], ["M6", 102.6, 58.590],
  ["M6", 16.2, 61.290], ["M6", 37.8, 61.290], ["M6", 59.4, 61.290], ["M6", 81.0, 61.290], ["M6", 102.6, 61.290],
  ["M6", 16.2, 63.990], ["M6", 37.8, 63.990], ["M6", 59.4, 63.990], ["M6", 81.0, 63.990], ["M6", 102.6, 63.990],
  ["M6", 16.2, 66.690], ["M6", 37.8, 66.690], ["M6", 59.4, 66.690], ["M6", 81.0, 66.690], ["M6", 102.6, 66.690],
  ["M6", 16.2, 69.390], ["M6", 37.8, 69.390], ["M6", 59.4, 69.390], ["M6", 81.0, 69.390], ["M6", 102.6, 69.390],
  ["M6", 16.2, 72.090], ["M6", 37.8, 72.090], ["M6", 59.4, 72.090], ["M6", 81.0, 72.090], ["M6", 102.6, 72.090],
  ["M6", 16.2, 74.790], ["M6", 37.8, 74.790], ["M6", 59.4, 74.790], ["M6", 81.0, 74.790], ["M6", 102.6, 74.790],
  ["M6", 16.2, 77.490], ["M6", 37.8, 77.490], ["M6", 59.4, 77.490], ["M6", 81.0, 77.490], ["M6", 102.6, 77.490],
  ["M6", 16.2, 80.190], ["M6", 37.8, 80.190], ["M6", 59.4, 80.190], ["M6", 81.0, 80.190], ["M6", 102.6, 80.190],
  ["M6", 16.2, 82.890], ["M6", 37.8, 82.890], ["M6", 59.4, 82.890], ["M6", 81.0, 82.890], ["M6", 102.6, 82.890],
  ["M6", 16.2, 85.590], ["M6", 37.8, 85.590], ["M6", 59.4, 85.590], ["M6", 81.0, 85.590], ["M6", 102.6, 85.590],
  ["M6", 16.2, 88.290], ["M6", 37.8, 88.290], ["M6", 59.4, 88.290], ["M6", 81.0, 88.290], ["M6", 102.6, 88.290],
  ["M6", 16.2, 90.990], ["M6", 37.8, 90.990], ["M6", 59.4, 90.990], ["M6", 81.0, 90.990], ["M6", 102.6, 90.990],
  ["M6", 16.2, 93.690], ["M6", 37.8, 93.690], ["M6", 59.4, 93.690], ["M6", 81.0, 93.690], ["M6", 102.6, 93.690],
  ["M6", 16.2, 96.390], ["M6", 37.8, 96.390], ["M6", 59.4, 96.390], ["M6", 81.0, 96.390], ["M6", 102.6, 96.390],
  ["M6", 16.2, 99.090], ["M6", 37.8, 99.090], ["M6", 59.4, 99.090], ["M6", 81.0, 99.090], ["M6", 102.6, 99.090],
  ["M6", 16.2, 101.790], ["M6", 37.8, 101.790], ["M6", 59.4, 101.790], ["M6", 81.0, 101.790], ["M6", 102.6, 101.790],
  ["M6", 16.2, 104.490], ["M6", 37.8, 104.490], ["M6", 59.4, 104.490], ["M6", 81.0, 104.490], ["M6", 102.6, 104.490],
  ["M6", 16.2, 107.190], ["M6", 37.8, 107.190], ["M6", 59.4, 107.190], ["M6", 81.0, 107.190], ["M6", 102.6, 107.190],
]

# SEVEN-LAYER PLATFORM
# The layout's clock rule has no M8 or M9, so sign-off reads the derived LEFs and
# cell GDS that the build writes, not the kit's nine-layer set.
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef"]
gds = ["build/platform/asap7_m7/gds/asap7sc7p5t_28_L_220121a.gds", "build/platform/asap7_m7/gds/asap7sc7p5t_28_R_220121a.gds", "build/platform/asap7_m7/gds/asap7sc7p5t_28_SL_220121a.gds", "build/platform/asap7_m7/gds/asap7sc7p5t_28_SRAM_220121a.gds"]
