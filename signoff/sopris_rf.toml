include = "signoff/sopris_rf.limits.toml"
design = "designs/sopris_rf.json"
patience = 3

[files]
synth = "build/sopris_rf/synth.v"
odb = "build/sopris_rf/final.odb"
gds = "build/sopris_rf/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sopris_rf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sopris_rf.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "rf_slice"
lef = "build/rf_slice/rf_slice.lef"
gds = "build/rf_slice/final.gds"
lib = { slow = "build/rf_slice/rf_slice_slow.lib", typical = "build/rf_slice/rf_slice_typical.lib", fast = "build/rf_slice/rf_slice_fast.lib" }

[[macro]]
name = "rf_sched"
lef = "build/rf_sched/rf_sched.lef"
gds = "build/rf_sched/final.gds"
lib = { slow = "build/rf_sched/rf_sched_slow.lib", typical = "build/rf_sched/rf_sched_typical.lib", fast = "build/rf_sched/rf_sched_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "Both resets are asynchronous inputs. Each enters its own two-flop rf_sync, and the core reset then passes one distribution register per partition."

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "In shift every flop, the reset synchronizers included, loads its scan input, so neither reset reaches a register."

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request*", "u_cfg_bridge.core_ack*"]
reason = "Request and acknowledge are the levels of the four-phase control handshake. Each is held until the other side answers and enters a two-flop rf_sync."

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_write*", "u_cfg_port.held_addr*", "u_cfg_port.held_wdata*", "u_cfg_bridge.core_rdata*"]
reason = "The held fields load with the request and stay fixed until the transfer ends, and the core loads them on the synchronized request. The core holds its read data while its acknowledge is high, and cfg_clk loads them on the synchronized acknowledge."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and the chains stitched by location during placement, so the RTL has the scan ports only, with the outputs of the top's own chains tied low."
