source flow/setup.tcl

read_db $out_dir/grt.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

if {![grt::have_routes]} {
  utl::error FLW 30 "The database has no global route."
}

# SRAM EDGE BANDS
if {$level eq "rf_slice"} {
  source flow/sram_bands.tcl
  sram_edge_bands 8
}

# DETAILED ROUTE
set top_layer [expr {$level eq "sopris_rf" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# Every level routes to the router's own limit of 64 iterations, so that sign-off sees what the
# router can close rather than where a cap stopped it.
set end_iteration 64
# A run that must end in a given time names its last iteration in ROUTE_END_ITER; the run record
# says so.
if {[info exists ::env(ROUTE_END_ITER)]} {
  set end_iteration $::env(ROUTE_END_ITER)
}
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter $end_iteration -verbose 1

if {![design_is_routed]} {
  utl::error FLW 31 "Some nets are not routed."
}

write_db $out_dir/route_unfilled.odb

# FILL
# Fillers only, of every flavor, since the rows take the flavor of their cells. Decap cells
# placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# CHECKPOINT
write_db $out_dir/route.odb
