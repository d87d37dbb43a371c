# MODE
if {[info exists ::env(SIGNOFF_MODE)]} {
    set ::mode $::env(SIGNOFF_MODE)
} elseif {![info exists ::mode]} {
    set ::mode func
}
if {$::mode ni {func shift}} {
    error "rf_slice.sdc: unknown mode $::mode"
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

# The SRAM has a typical view only, so its delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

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
    # stations and reset distribution register in the channel
    set_input_delay {*}$outside -max 250 [get_ports {cmd_* wb_valid wb_data* wb_mask* rst_n}]

    # operands to the east port buffers
    set_output_delay {*}$outside -max 560 [get_ports {op_src0* op_src1* op_src2*}]

    # scan ports routed from the south-west corner
    set_input_delay {*}$outside -max 750 [get_ports {scan_en scan_in*}]
    set_output_delay {*}$outside -max 750 [get_ports scan_out*]
} else {
    set_input_delay {*}$outside -max 4500 $inputs
    set_output_delay {*}$outside -max 4500 [all_outputs]
}

set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -min 0 [all_outputs]
