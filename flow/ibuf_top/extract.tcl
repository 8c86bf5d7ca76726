source flow/scripts/setup.tcl
read_db $build_dir/routed.odb

# Extraction drops the router's patches, so this session writes no database.
# The kit has one set of extraction rules, so every corner reads this file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/routed.spef
