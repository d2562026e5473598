source flow/scripts/load.tcl
source flow/scripts/post_route_cells.tcl
source flow/scripts/corners.tcl
source flow/scripts/extract.tcl
set ::clock_tree_built 1

# The repaired database once the eco stage has run, the detailed route otherwise
set final_input routed.odb
if {[info exists ::env(FINAL_INPUT)]} {
  set final_input $::env(FINAL_INPUT)
}
puts "final stage input: $final_input"
load_corners $final_input $timing_corners
set block [ord::get_db_block]
set reports $level_dir/reports

# SUPPLY CONNECTIONS
# The eco stage's full route reads its database from a DEF, which carries no global connection
# rules, so the fill that this stage places joined no supply net (815,774 supply pins on no net in
# sign-off's grid check, slice12, r38). Nor did the two slow-load buffers that the eco stage made
# through odb (eco_split_5 and eco_split_8 there), since global_connect passes over dont-touch
# cells and DEF keeps no dont-touch mark. Such a database gets the power grid stage's rules again;
# global_connect after the fill then joins every cell.
if {![llength [$block getGlobalConnects]]} {
  puts "final stage: the input database holds no global connection rule, so the grid's rules are added again"
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}

# FILL
# Each Vt has its own implant layer, so every row gap is filled from the cells of its neighbours' Vt
set fill_masters {}
foreach vt $vt_list {
  foreach name $fill_cells {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# NET NAMES
# The floorplan's write bus buffers share their names with nets, and the SPEF reader then takes
# those nets' nodes for instance pins and drops their parasitics (STA-1652). Such nets are renamed.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# DATABASE AND NETLIST
# Written before extraction, which drops the detailed router's patches from the database
write_db $level_dir/final.tmp.odb
write_def $level_dir/final.def
# No regular net may have wiring above the level's top routing layer (flow/scripts/def_layers.py)
set routing_layer_names {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layer_names [$layer getName]
  }
}
exec $::env(FLOW_PYTHON) flow/scripts/def_layers.py --def $level_dir/final.def --top $route_top_layer \
  --layers [join $routing_layer_names ,] > $reports/final_layers.txt 2>@1
write_verilog -remove_cells $fill_masters $level_dir/final.v
set handle [open $level_dir/final_lefs.txt w]
puts $handle [join [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] "\n"]
close $handle

# PARASITICS
extract_corners $level_dir/final $view_corners $reports/final_spef_corners.txt
foreach corner_name $timing_corners {
  read_spef -corner $corner_name $level_dir/final_$corner_name.spef
}
read_constraints

# TIMING
set summary [open $reports/final.txt w]
timing_summary $summary "extracted"
foreach corner_name $timing_corners {
  report_checks -path_delay max -group_path_count 5 -scenes $corner_name > $reports/final_setup_$corner_name.txt
  report_checks -path_delay min -group_path_count 5 -scenes $corner_name > $reports/final_hold_$corner_name.txt
}
report_clock_skew > $reports/final_skew.txt
tee -quiet -variable area_text {report_design_area}
puts $summary [string trim $area_text]
close $summary

file rename -force $level_dir/final.tmp.odb $level_dir/final.odb

# PICTURE
set lef_args {}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] {
  lappend lef_args --lef $lef
}
exec $::env(FLOW_PYTHON) flow/scripts/image.py --def $level_dir/final.def {*}$lef_args \
  --layers $platform_dir/KLayout/asap7.lyp $reports/final.png
