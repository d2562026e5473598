source flow/scripts/load.tcl
source flow/scripts/post_route_cells.tcl
source flow/scripts/corners.tcl
set ::clock_tree_built 1
set mode $::env(HANDOFF_MODE)
if {$mode ni {func shift}} {
  error "no SDC for mode $mode"
}

# LIBRARIES AND DATABASE
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
define_corners {*}$timing_corners
foreach corner_name $timing_corners {
  foreach lib [corner_libraries $corner_name] {
    read_liberty -corner $corner_name $lib
  }
}
read_db $level_dir/final.odb

# PARASITICS
# Read ahead of the SDC, so that the port budgets take their reference register from the extracted
# clock tree, as in sign-off
foreach corner_name $timing_corners {
  read_spef -corner $corner_name $level_dir/final_$corner_name.spef
}

# CONSTRAINTS
read_sdc flow/constraints/$level.$mode.sdc
set output $level_dir/final.$mode.sdc
write_sdc -no_timestamp -digits 3 $output.tmp
