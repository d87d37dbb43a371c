include = "signoff/rf_slice.limits.toml"
design = "designs/rf_slice.json"
patience = 2

# The partition's build folder; a run built outside the make stages names its own with
# -D level_dir=FOLDER.
[vars]
level_dir = "build/rf_slice"

[files]
synth = "$level_dir/synth.v"
odb = "$level_dir/final.odb"
gds = "$level_dir/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rf_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rf_slice.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and the four chains stitched by location during placement, so the RTL has the scan ports only, with scan_out tied low."

# PORT BUDGETS
[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["cmd_*", "wb_valid", "wb_data", "wb_mask", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["op_src0", "op_src1", "op_src2"]
modes = ["func"]
output_ns = [0.0, 0.560]
load_ff = 4.0

[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["cmd_*", "wb_valid", "wb_data", "wb_mask", "rst_n", "scan_en", "scan_in", "op_src0", "op_src1", "op_src2", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
