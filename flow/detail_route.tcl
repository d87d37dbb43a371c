source flow/setup.tcl

read_db $out_dir/grt.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

if {![grt::have_routes]} {
  utl::error FLW 30 "The database has no global route."
}

# DETAILED ROUTE
set top_layer [expr {$level eq "sopris_rf" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# The slice's global route still overflows at its SRAM pin edges and over the SRAMs (R11), so its
# detailed route stops after 16 iterations with the violations that are left.
set end_iteration [expr {$level eq "rf_slice" ? 16 : 64}]
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter $end_iteration -verbose 1

if {![design_is_routed]} {
  utl::error FLW 31 "Some nets are not routed."
}

# FILL
# Fillers only. Decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# CHECKPOINT
write_db $out_dir/route.odb
