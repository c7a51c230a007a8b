source flow/scripts/top_open.tcl
open_stage detail_route

# extraction drops the router's patches, so it runs in a session of its own that writes no database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/fix_extracted.spef
