# The views are written from the SDC without its driving cell, because write_timing_model counts the
# clock port's driver into every arc
set ::timing_view 1
set ::clock_tree_built 1
source flow/scripts/load.tcl
source flow/scripts/post_route_cells.tcl
source flow/scripts/corners.tcl

# One corner per session, so that no other corner's clock-to-output leaks into the view
set view_corner $::env(VIEW_CORNER)
set view_stage $::env(VIEW_STAGE)
if {$view_stage ni {cts groute final}} {
  error "views are written from the clock tree stage or later, not from $view_stage"
}
load_corners $view_stage.odb [list $view_corner]
if {$view_stage eq "final"} {
  read_spef -corner $view_corner $level_dir/final_$view_corner.spef
} else {
  set_clock_wire
  estimate_parasitics -placement
}
file mkdir $level_dir/views

# LEF ABSTRACT
if {$view_corner eq $corner} {
  write_abstract_lef -bloat_occupied_layers $level_dir/views/$level.lef
}

# TIMING VIEW
write_timing_model -library_name ${level}_$view_corner -cell_name $level $level_dir/views/${level}_$view_corner.lib
