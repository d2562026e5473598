source flow/scripts/load.tcl
load_stage floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
source flow/scripts/pdn_$level.tcl
pdngen

# CHECKS
# Every supply pin must sit on its net, and each net must be one piece that reaches the block pins.
set block [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins are on no net, such as [lrange $floating 0 4]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $level_dir/reports/pdn_$net.rpt
}

save_stage pdn.odb
