# MODE
if {[info exists ::env(SIGNOFF_MODE)]} {
    set ::mode $::env(SIGNOFF_MODE)
} elseif {![info exists ::mode]} {
    set ::mode func
}
if {$::mode ni {func shift}} {
    error "rf_sched.sdc: unknown mode $::mode"
}

# CLOCK
set period [dict get {func 1111 shift 10000} $::mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST MODE
# Scan shift holds scan_en high for the whole run, functional operation holds it low.
set_case_analysis [dict get {func 0 shift 1} $::mode] [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]

if {$::mode eq "func"} {
    # west port buffers
    set_input_delay {*}$outside -max 550 [get_ports {instr_valid instr_data*}]
    set_output_delay {*}$outside -max 550 [get_ports instr_ready]

    # writeback input register and reset distribution register
    set_input_delay {*}$outside -max 250 [get_ports {wb_valid wb_warp* wb_reg* wb_mask* rst_n}]

    # control bridge at the north-west corner
    set_input_delay {*}$outside -max 400 [get_ports {csr_valid csr_write csr_addr* csr_wdata*}]
    set_output_delay {*}$outside -max 400 [get_ports csr_rdata*]

    # spine stations, up to one slice away on M7
    set_output_delay {*}$outside -max 350 [get_ports cmd_*]

    # east port buffers
    set_output_delay {*}$outside -max 560 [get_ports {op_valid op_tag*}]

    # scan ports routed from the south-west corner
    set_input_delay {*}$outside -max 750 [get_ports {scan_en scan_in*}]
    set_output_delay {*}$outside -max 750 [get_ports scan_out*]
} else {
    set_input_delay {*}$outside -max 4500 $inputs
    set_output_delay {*}$outside -max 4500 [all_outputs]
}

set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -min 0 [all_outputs]

if {$::mode eq "func"} {
    # spine stations: their registers see the clock up to 52.8 ps after the scheduler's
    # reference register at FF, so cmd_* must hold 57 ps past the edge (Partition budgets)
    set_output_delay {*}$outside -min -57 [get_ports cmd_*]
}
