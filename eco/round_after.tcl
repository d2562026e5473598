source eco/load.tcl
set round $::env(ROUND)
set reports $level_dir/reports
eco_load $level_dir/round_${round}_routed.odb
set summary [open $reports/round_$round.txt a]

# PARASITICS
proc read_extracted {label} {
  global level_dir round timing_corners
  exec env ROUND_EXTRACT_INPUT=$level_dir/round_${round}_routed.odb ROUND_SPEF=$level_dir/round_${round}_$label \
    openroad -threads $::env(THREADS) -no_init -no_splash -exit eco/extract.tcl \
    > $level_dir/logs/round_${round}_extract_$label.log 2>@1
  eco_read_spef $level_dir/round_${round}_$label
}

# MARKERS
# The held route reports the markers of the routed nets only, so the next round starts from those and
# the ones before
set marker_status 0
if {[file size $level_dir/round_${round}_held.touched]} {
  set route_report $reports/round_${round}_route_drc.rpt
  puts $summary [string trim [exec cat $reports/round_${round}_route.txt]]
  set marker_status [catch {exec $::env(FLOW_PYTHON) flow/scripts/eco_markers.py --before $::env(ROUND_MARKERS) \
    --after $route_report --touched $reports/round_${round}_touched.txt \
    --new-list $reports/round_${round}_new_markers.txt > $reports/round_${round}_markers.txt 2>@1}]
  puts $summary [string trim [exec cat $reports/round_${round}_markers.txt]]
  exec cat $::env(ROUND_MARKERS) $route_report > $reports/round_${round}_all_drc.rpt
} else {
  file copy -force $::env(ROUND_MARKERS) $reports/round_${round}_all_drc.rpt
  puts $summary "no net lost its wires, so the route is unchanged and keeps its markers"
}

# AFTER
read_extracted after
eco_figures $summary after
report_checks -path_delay max -group_path_count 5 -scenes [lindex $timing_corners 0] > $reports/round_${round}_after_setup.txt
report_checks -path_delay min -group_path_count 5 -scenes [lindex $timing_corners end] > $reports/round_${round}_after_hold.txt
close $summary
if {$marker_status} {
  file copy -force $level_dir/round_${round}_routed.odb $level_dir/round_${round}_violations.odb
  error "round $round adds router markers, see $reports/round_${round}_markers.txt"
}
file copy -force $level_dir/round_${round}_routed.odb $::env(ROUND_OUTPUT).tmp
file rename -force $::env(ROUND_OUTPUT).tmp $::env(ROUND_OUTPUT)
