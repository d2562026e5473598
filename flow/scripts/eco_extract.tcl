source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/scripts/extract.tcl
source flow/scripts/post_route_cells.tcl
set ::clock_tree_built 1
load_corners $::env(ECO_INPUT) $timing_corners

extract_corners $::env(ECO_SPEF) $timing_corners
