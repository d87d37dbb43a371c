source flow/setup.tcl

read_db $out_dir/final.odb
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

# VIEWS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
