source flow/scripts/load.tcl
load_stage scan.odb
set block [ord::get_db_block]

# TIE CELLS
repair_tie_fanout -separation 5 [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout -separation 5 [get_lib_pins */$tie_high_cell/H]

if {[file exists flow/scripts/place_$level.tcl]} { source flow/scripts/place_$level.tcl }

# GLOBAL PLACEMENT
set_placement_padding -global -left $place_padding -right $place_padding
set place_args [list -density $place_density]
if {$place_bins ne ""} {
  lappend place_args -bin_grid_count $place_bins
}
if {$place_routability} {
  lappend place_args -routability_driven
}
# One timing-driven round, because each round rebuffers the whole netlist
if {$place_timing_driven} {
  lappend place_args -timing_driven -timing_driven_net_reweight_overflow $place_timing_overflow \
    -keep_resize_below_overflow $place_keep_resize_below
}
global_placement {*}$place_args

# SCAN CHAINS
source flow/scripts/scan_stitch.tcl

# ELECTRICAL REPAIR
# scan_en is freed for this step, because neither port buffering nor repair touches a net under
# case analysis, and its tree to every scan flop needs buffers. Timing is then judged in func mode.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
repair_design
set_case_analysis 0 [get_ports scan_en]

# SETUP REPAIR
# Worst paths only: the clock tree and its repair come later
repair_timing -setup -repair_tns $place_repair_tns -skip_last_gasp

# DETAILED PLACEMENT
set legalize_args {}
if {[info exists place_max_displacement]} {
  set legalize_args [list -max_displacement $place_max_displacement]
}
detailed_placement {*}$legalize_args
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set reports $level_dir/reports
check_setup -verbose -unconstrained_endpoints > $reports/place_check_setup.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.txt
report_cell_usage -file $reports/place_cells.txt
tee -quiet -variable area_text {report_design_area}
set summary [open $reports/place.txt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps (SS, func)" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold WNS %.1f ps (SS, func)" [sta::worst_slack -min]]
puts $summary [string trim $area_text]
puts $summary "instances [llength [$block getInsts]]"
close $summary

save_stage placed.odb

# PICTURE
write_def $level_dir/placed.def
set lef_args {}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] {
  lappend lef_args --lef $lef
}
exec $::env(FLOW_PYTHON) flow/scripts/image.py --def $level_dir/placed.def {*}$lef_args \
  --layers $platform_dir/KLayout/asap7.lyp $reports/placed.png
