source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/scripts/eco_report.tcl
set ::clock_tree_built 1
load_corners groute.odb $timing_corners
set block [ord::get_db_block]
set reports $level_dir/reports
if {![grt::have_routes]} {
  error "groute.odb holds no global route"
}

# ANTENNAS BEFORE ROUTING
# The ASAP7 technology LEF states no antenna rules, so the check finds nothing to repair. It runs
# anyway, so that a kit with rules would stop here.
set antenna_before [check_antennas -report_file $reports/groute_antennas.txt]

# DETAILED ROUTE
# A trial may stop the router after DROUTE_ITERATIONS iterations. Its markers then fail the stage, so
# its database never stands in for a finished route. The router counts its last iteration from 0.
if {[info exists ::env(DROUTE_ITERATIONS)]} {
  set droute_iterations [expr {$::env(DROUTE_ITERATIONS) - 1}]
}
set start [clock seconds]
# A marker report every few iterations shows where a slow route stands before it ends
detailed_route -output_drc $reports/droute_drc.rpt -output_maze $reports/droute_maze.log \
  -droute_end_iter $droute_iterations -drc_report_iter_step $droute_report_step -verbose 1
set minutes [expr {([clock seconds] - $start) / 60.0}]

# The router's report holds one block per marker, each opened by a line that names its rule
if {![file exists $reports/droute_drc.rpt]} {
  error "detailed_route wrote no $reports/droute_drc.rpt"
}
set violations [count_markers $reports/droute_drc.rpt]
set antenna_after [check_antennas -report_file $reports/droute_antennas.txt]

set summary [open $reports/droute.txt w]
puts $summary [format "detailed route %.1f minutes, %d violations" $minutes $violations]
puts $summary "antenna violations: $antenna_before after global route, $antenna_after after detailed route"
if {$violations && $violations <= $droute_markers_to_eco} {
  puts $summary "$violations markers passed on to the eco stage, which routes the block again"
}
close $summary
# At a level whose eco stage routes the whole block again (droute_markers_to_eco), a few markers
# that the router no longer moves are passed on to it, and its route must end with none. b15s's
# route kept 2 markers beside a data macro pin for 60 iterations, and routing their net again on
# the routed block let the router rework hundreds of others (387 markers after one iteration).
if {$violations > $droute_markers_to_eco} {
  write_db $level_dir/routed_violations.odb
  error "$violations routing violations remain, see $reports/droute_drc.rpt"
}

save_stage routed.odb
