source flow/common.tcl

# Extraction drops the router's patches from the database in memory, so it runs in a session
# of its own that writes nothing but the parasitics.
set stage $::env(EXTRACT_STAGE)
load_stage $stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$stage.spef
