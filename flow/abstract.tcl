source flow/setup.tcl

# An early view for a trial top can be written from the global route (EARLY_VIEW=1); its wires
# are then estimated from the placement, and it goes to the folder early, since the GDS step
# reads every LEF beside the database.
set early [expr {[info exists ::env(EARLY_VIEW)] && $::env(EARLY_VIEW)}]
read_db $out_dir/[expr {$early ? "grt" : "final"}].odb
set ::clock_tree_built 1

# CONSTRAINTS
# write_timing_model adds the clock port's driving cell to every arc, so the view is written
# from a copy of the SDC without set_driving_cell.
set channel [open $::env(SDC_FILE)]
set sdc_text [read $channel]
close $channel
regsub -all -line {^[ \t]*set_driving_cell([^\n]*\\\n)*[^\n]*$} $sdc_text "" sdc_text
set abstract_sdc $out_dir/abstract_$corner.sdc
set channel [open $abstract_sdc w]
puts -nonewline $channel $sdc_text
close $channel
read_constraints $abstract_sdc

# The top derates the model's arcs itself, so the view is written without derates.
unset_timing_derate

# PARASITICS
# extract_parasitics fills the database but not the timer, so the result is read back from a SPEF.
# Without it the view was timed with no wires at all, and the slice's outputs came 151 to 443 ps early
# at SS, its clock tree included.
if {$early} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
  file mkdir $out_dir/early
  write_timing_model -library_name ${level}_$corner $out_dir/early/${level}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/early/$level.lef
  }
  exit
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef_file $out_dir/abstract_$corner.spef
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

# A driver without loads, such as a clock tree's dummy load cell, has no net to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
    $annotation -> unannotated_count unannotated_list partial_count]} {
  utl::error FLW 63 "report_parasitic_annotation gave no driver counts."
}
set unannotated_names [regexp -all -inline -line {^ \S+$} $unannotated_list]
if {[llength $unannotated_names] != $unannotated_count} {
  utl::error FLW 64 "report_parasitic_annotation listed [llength $unannotated_names] of $unannotated_count drivers."
}
set unannotated $partial_count
foreach name $unannotated_names {
  set pin [get_pins -quiet [string trim $name]]
  if {[llength $pin] != 1} {
    incr unannotated
    continue
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  utl::error FLW 65 "$unannotated drivers with loads have no parasitics after extraction."
}

# VIEWS
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
