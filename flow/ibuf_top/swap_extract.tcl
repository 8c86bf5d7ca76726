source flow/scripts/setup.tcl
read_db $build_dir/eco.odb

# Extraction drops the router's patches, so this session writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
