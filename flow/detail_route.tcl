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
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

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
