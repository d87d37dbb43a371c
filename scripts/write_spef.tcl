source flow/setup.tcl

read_db $out_dir/final.odb

# PARASITICS
# The kit has one set of extraction rules, so the files of both corners hold the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/${level}_$corner.spef
