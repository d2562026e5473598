source flow/scripts/load.tcl
source flow/scripts/post_route_cells.tcl
source flow/scripts/corners.tcl
set mode $::env(HANDOFF_MODE)
set output $level_dir/final.$mode.sdc

# PLAIN SDC
set handle [open $output.tmp]
set text [read $handle]
close $handle
set commands {current_design create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
  set_clock_latency set_clock_transition set_case_analysis set_driving_cell set_load set_input_delay
  set_output_delay set_timing_derate set_max_delay set_min_delay set_false_path set_multicycle_path}
set counts {}
# write_sdc breaks exceptions over lines and gathers their objects in [list]
regsub -all {\\\n\s*} $text { } joined
foreach line [split $joined "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set command [lindex [split $line] 0]
  if {$command ni $commands} {
    error "$output.tmp holds a command that is not plain SDC: $line"
  }
  regsub -all {\{[^\}]*\}} $line {} bare
  foreach query [regexp -all -inline {\[[^\s\]]+} $bare] {
    if {[string range $query 1 end] ni {get_ports get_pins get_clocks get_lib_cells get_cells get_nets list}} {
      error "$output.tmp holds Tcl: $line"
    }
  }
  dict incr counts $command
}
foreach command {create_clock set_input_delay set_output_delay set_load set_timing_derate set_case_analysis} {
  if {![dict exists $counts $command]} {
    error "$output.tmp has no $command"
  }
}
dict for {command count} $counts {
  puts "$mode $command: $count"
}

# NETLIST
# The written SDC is read by a plain sta on the hand-off netlist, with the corners that wrote it,
# since a derate on a hardened block names the block's view of each corner
define_corners {*}$timing_corners
foreach corner_name $timing_corners {
  foreach lib [corner_libraries $corner_name] {
    read_liberty -corner $corner_name $lib
  }
}
read_verilog $level_dir/final.v
link_design $level
read_sdc $output.tmp

# NAMES
# read_sdc only warns on a name that matches nothing, so every name is looked up once more
set names {}
foreach {query command name} [regexp -all -inline {\[(get_\w+) \{([^\}]*)\}\]} $text] {
  dict set names "$command {$name}" 1
}
set missing 0
foreach query [dict keys $names] {
  lassign $query command name
  if {![llength [$command -quiet $name]]} {
    puts "handoff_sdc_check: $command $name matches nothing"
    incr missing
  }
}
if {$missing} {
  error "$output.tmp names $missing objects that $level_dir/final.v does not hold"
}
puts "handoff_sdc_check: [dict size $names] names in $output.tmp found"
file rename -force $output.tmp $output
