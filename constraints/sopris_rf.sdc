# MODE
if {[info exists ::env(SIGNOFF_MODE)]} {
    set ::mode $::env(SIGNOFF_MODE)
} elseif {![info exists ::mode]} {
    set ::mode func
}
if {$::mode ni {func shift}} {
    error "sopris_rf.sdc: unknown mode $::mode"
}

# CLOCKS
set period [dict get {func 1111 shift 10000} $::mode]
create_clock -name clk -period $period [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs sit inside the slices and are seen here only in a flat run. They have a typical view only,
# so their delays take 10% each way.
set srams [get_lib_cells -quiet */fakeram7_64x256]
if {[llength $srams]} {
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late -cell_delay 1.10 $srams
}

# TEST MODE
# Scan shift holds scan_en high for the whole run, functional operation holds it low.
set_case_analysis [dict get {func 0 shift 1} $::mode] [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival cfg_clk]

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set control_scan_in [get_ports "scan_in\[22\]"]
set control_scan_out [get_ports "scan_out\[22\]"]

set core_inputs [get_ports {instr_valid instr_data* wb_*}]
set core_outputs [get_ports {instr_ready op_*}]
set control_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set control_outputs [get_ports {cfg_ack cfg_rdata*}]

# core clock, west and east edges
if {$::mode eq "func"} {
    set_input_delay {*}$core -max 440 [get_ports {instr_valid instr_data*}]
    set_output_delay {*}$core -max 440 [get_ports instr_ready]
    set_input_delay {*}$core -max 610 [get_ports wb_*]
    set_output_delay {*}$core -max 445 [get_ports op_*]
} else {
    set_input_delay {*}$core -max [expr {0.4 * $period}] $core_inputs
    set_output_delay {*}$core -max [expr {0.4 * $period}] $core_outputs
}
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -min 0 $core_outputs

# control port, north edge
set_input_delay {*}$control -max 5000 $control_inputs
set_input_delay {*}$control -min 0 $control_inputs
set_output_delay {*}$control -max 5000 $control_outputs
set_output_delay {*}$control -min 0 $control_outputs

# scan, south edge
set_input_delay {*}$core -max [expr {0.4 * $period}] [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$core -min 0 [concat [get_ports scan_en] $core_scan_in]
set_output_delay {*}$core -max [expr {0.4 * $period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$control -max 4000 $control_scan_in
set_input_delay {*}$control -min 0 $control_scan_in
set_output_delay {*}$control -max 4000 $control_scan_out
set_output_delay {*}$control -min 0 $control_scan_out

# RESETS
# The zero input delays keep the resets on their own clocks for check_setup. The bounds below time them.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]

# rst_n is asynchronous and reaches only its two-flop synchronizer. The bound keeps the wire short
# enough that the first stage has most of a core cycle to settle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# No hold relation exists for an asynchronous reset, a late change is taken one cycle later.
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is asynchronous and reaches only its two-flop synchronizer on cfg_clk, bounded as rst_n.
set_max_delay 1000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# No hold relation exists for an asynchronous reset, a late change is taken one cycle later.
set_false_path -hold -from [get_ports cfg_rst_n]

# CONTROL PORT CROSSINGS
set request [get_cells u_cfg_port.request*]
set request_sync [get_cells u_cfg_bridge.u_req_sync.meta*]
set core_ack [get_cells u_cfg_bridge.core_ack*]
set ack_sync [get_cells u_cfg_port.u_ack_sync.meta*]
set held_fields [get_cells {u_cfg_port.held_write* u_cfg_port.held_addr* u_cfg_port.held_wdata*}]
set csr_fields [get_cells {u_cfg_bridge.csr_write* u_cfg_bridge.csr_addr* u_cfg_bridge.csr_wdata*}]
set core_rdata [get_cells u_cfg_bridge.core_rdata*]
set cfg_rdata [get_cells u_cfg_port.cfg_rdata*]

# The request level enters the core through rf_sync. The bound leaves the first stage most of a core cycle to settle.
set_max_delay 1000 -ignore_clock_latency -from $request -to $request_sync
# The synchronizer takes a level that misses one core edge at the next, so no hold check applies.
set_false_path -hold -from $request -to $request_sync

# The acknowledge level returns to cfg_clk through rf_sync, bounded as the request.
set_max_delay 1000 -ignore_clock_latency -from $core_ack -to $ack_sync
# The synchronizer takes a level that misses one cfg_clk edge at the next, so no hold check applies.
set_false_path -hold -from $core_ack -to $ack_sync

# The held fields load with the request and stay fixed until the transfer ends. The core loads them at least
# two core cycles after the request rises, so one core cycle bounds their settling.
set_max_delay 1000 -ignore_clock_latency -from $held_fields -to $csr_fields
# The fields do not change while the core loads them, so no hold check applies.
set_false_path -hold -from $held_fields -to $csr_fields

# The core holds its read data while its acknowledge is high, and cfg_clk takes them two cfg_clk cycles after
# the acknowledge rises, so one core cycle bounds their settling.
set_max_delay 1000 -ignore_clock_latency -from $core_rdata -to $cfg_rdata
# The read data do not change while cfg_clk loads them, so no hold check applies.
set_false_path -hold -from $core_rdata -to $cfg_rdata
