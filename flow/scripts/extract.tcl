# RC EXTRACTION
# Every corner takes one extraction with the kit's rules unscaled, because sign-off extracts each
# corner that way and the kit gives no temperature dependence for its wires. The first corner's
# SPEF is extracted and the others are copies of it. With a report, scripts/spef_corners.py then
# checks every file against the database.
proc extract_corners {prefix corner_names {report ""}} {
  global platform_dir
  if {![info exists ::rc_rules_defined]} {
    define_process_corner -ext_model_index 0 rules
    set ::rc_rules_defined 1
  }
  set block [ord::get_db_block]
  set extracted ${prefix}_[lindex $corner_names 0].spef
  foreach corner_name $corner_names {
    file delete ${prefix}_$corner_name.spef
  }

  # Every net with wires except the supplies is written
  set wired_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr wired_nets
    }
  }

  set start [clock seconds]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $extracted
  # write_spef only warns when it has nothing to write
  if {![file exists $extracted]} {
    error "extraction wrote no $extracted"
  }
  foreach corner_name [lrange $corner_names 1 end] {
    file copy -force $extracted ${prefix}_$corner_name.spef
  }
  puts "extraction: [file tail $extracted] of $wired_nets nets, copied to the other corners"

  if {$report ne ""} {
    set spef_args {}
    foreach corner_name $corner_names {
      lappend spef_args $corner_name=${prefix}_$corner_name.spef
    }
    exec $::env(FLOW_PYTHON) scripts/spef_corners.py --design [$block getName] --nets $wired_nets \
      --after $start {*}$spef_args > $report 2>@1
  }
}
