source eco/load.tcl
eco_load $::env(ROUND_EXTRACT_INPUT)
extract_corners $::env(ROUND_SPEF) $timing_corners
