source flow/scripts/load.tcl
load_stage placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $level_dir/reports

# GLOBAL ROUTE
# Congestion that remains is written to the report rather than stopping the router, and is
# judged below in the data pin channels
set congestion_file $reports/groute_congestion.rpt
file delete -force $congestion_file
global_route -congestion_iterations $groute_iterations -congestion_report_file $congestion_file \
  -allow_congestion -verbose

# PIN CHANNELS
# A data macro in R0 or MX has its pins on its west edge, facing the channel of its pair
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] in {R0 MX}} {
    set box [$inst getBBox]
    set width [expr {round($data_channel * $dbu)}]
    lappend channels [list [$inst getName] [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
  }
}
set markers {}
if {[file exists $congestion_file]} {
  set handle [open $congestion_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)(.*)} $line -> x1 y1 x2 y2 rest]} {
      lappend markers [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] [string trim $rest]]
    }
  }
  close $handle
}
set summary [open $reports/groute.txt w]
puts $summary "congested cells [llength $markers]"
set overflowing 0
foreach channel $channels {
  lassign $channel name cx1 cy1 cx2 cy2
  set count 0
  foreach marker $markers {
    lassign $marker x1 y1 x2 y2
    if {$x1 < $cx2 && $cx1 < $x2 && $y1 < $cy2 && $cy1 < $y2} {
      incr count
    }
  }
  puts $summary [format "channel west of %s: %d congested cells" $name $count]
  incr overflowing $count
}

# TIMING
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 > $reports/groute_setup.txt
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps (SS, func)" [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $summary

# A congested result is kept under another name, so that make does not take it as done
if {$overflowing} {
  write_db $level_dir/groute_congested.odb
  error "$overflowing congested cells in the data pin channels, see $reports/groute.txt"
}
save_stage groute.odb
