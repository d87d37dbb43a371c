include = "signoff/rf_sched.limits.toml"
design = "designs/rf_sched.json"
patience = 2

# The partition's build folder; a run built outside the make stages names its own with
# -D level_dir=FOLDER.
[vars]
level_dir = "build/rf_sched"

[files]
synth = "$level_dir/synth.v"
odb = "$level_dir/final.odb"
gds = "$level_dir/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rf_sched.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rf_sched.sdc"]

# MACROS
# The bench simulates the slices' RTL around the scheduler, and with it their SRAMs.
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
name = ["instr_valid", "instr_data"]
modes = ["func"]
input_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["instr_ready"]
modes = ["func"]
output_ns = [0.0, 0.550]
load_ff = 4.0

[[timing.port]]
name = ["wb_valid", "wb_warp", "wb_reg", "wb_mask", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["csr_valid", "csr_write", "csr_addr", "csr_wdata"]
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["csr_rdata"]
modes = ["func"]
output_ns = [0.0, 0.400]
load_ff = 4.0

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
output_ns = [-0.057, 0.350]
load_ff = 4.0

[[timing.port]]
name = ["op_valid", "op_tag"]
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
name = ["instr_valid", "instr_data", "wb_valid", "wb_warp", "wb_reg", "wb_mask", "rst_n", "csr_valid", "csr_write", "csr_addr", "csr_wdata", "scan_en", "scan_in", "instr_ready", "csr_rdata", "cmd_*", "op_valid", "op_tag", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["cmd_evict_line[3]"]
reason = "Line numbers are four bits wide for up to twelve lines; with ACTIVE_WARPS 2 there are six, so the top bit is always 0."

[[allow]]
what = "constant_output"
names = ["cmd_op_bus[0]", "cmd_op_bus[1]", "cmd_op_bus[3]"]
reason = "Source N is served by its own lookup or an earlier one, so source 0 always reads bus 0 and source 1 never reads a bus above 1."
