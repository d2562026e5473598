source flow/scripts/load.tcl
source flow/scripts/corners.tcl
set ::clock_tree_built 1
load_corners $::env(ECO_INPUT) $timing_corners

# The kit has one set of extraction rules, so one SPEF serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
