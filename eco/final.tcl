source eco/load.tcl
eco_load $::env(ECO_INPUT)
set block [ord::get_db_block]
set reports $level_dir/reports

# SUPPLY CONNECTIONS
# A round that routes reads its held route back from a DEF, so its database holds no global
# connection rule (round_size on, start.odb has two), and global_connect then joined neither the
# fill nor the ECO's cells (770,348 supply pins on no net in sign-off's grid check, slice_eco16).
# Such a database gets the power grid stage's rules again, as the frozen flow's final stage does.
if {![llength [$block getGlobalConnects]]} {
  puts "eco final: the input database holds no global connection rule, so the grid's rules are added again"
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}

# FILL
set fill_masters {}
foreach vt {L R SL} {
  foreach name $fill_cells {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# DATABASE AND NETLIST
# Written before extraction, which drops the detailed router's patches from the database
write_db $level_dir/final.tmp.odb
write_def $level_dir/final.def
write_verilog -remove_cells $fill_masters $level_dir/final.v
set handle [open $level_dir/final_lefs.txt w]
puts $handle [join [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] "\n"]
close $handle

# PARASITICS
extract_corners $level_dir/final $view_corners $reports/final_spef_corners.txt
eco_read_spef $level_dir/final

# TIMING
set summary [open $reports/final.txt w]
eco_figures $summary final
foreach corner_name $timing_corners {
  report_checks -path_delay max -group_path_count 5 -scenes $corner_name > $reports/final_setup_$corner_name.txt
  report_checks -path_delay min -group_path_count 5 -scenes $corner_name > $reports/final_hold_$corner_name.txt
}
close $summary
file rename -force $level_dir/final.tmp.odb $level_dir/final.odb
