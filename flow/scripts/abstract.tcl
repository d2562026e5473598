set ::timing_view 1
source flow/scripts/load.tcl
load_stage placed.odb
file mkdir $level_dir/views

# LEF ABSTRACT
write_abstract_lef -bloat_occupied_layers $level_dir/views/rdc_slice.lef

# TIMING VIEW
# One corner per session, so that no other corner's clock-to-output leaks into the view
estimate_parasitics -placement
write_timing_model -library_name rdc_slice_$corner -cell_name rdc_slice $level_dir/views/rdc_slice_$corner.lib
