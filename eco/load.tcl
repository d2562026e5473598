source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/scripts/extract.tcl
source eco/settings.tcl
source eco/risk.tcl
eco_add_slvt
set ::clock_tree_built 1

# The ECO's database is read with both timing corners, the SLVT cells among them, and its own SDC.
# read_db keeps only the cell libraries that the database holds, so the SLVT LEF, which the frozen
# database lacks, is read after it.
proc eco_load {input} {
  global cell_lefs platform_dir timing_corners dont_use_cells
  source $platform_dir/liberty_suppressions.tcl
  read_db $input
  foreach lef $cell_lefs {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
      read_lef -library $lef
    }
  }
  define_corners {*}$timing_corners
  foreach corner_name $timing_corners {
    foreach lib [corner_libraries $corner_name] {
      read_liberty -corner $corner_name $lib
    }
  }
  read_sdc $::env(ECO_SDC)
  source $platform_dir/setRC.tcl
  foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
  set_routing
}

# The SDC counts its port budgets from at_mean_arrival, which measures the clock tree with whatever
# parasitics are in place when it is read. Read before the SPEF, it took the tree without its wires,
# 297.2 ps against sign-off's 310.6 ps, so the SDC is read again once the SPEF is in.
proc eco_read_spef {prefix} {
  global timing_corners
  foreach corner_name $timing_corners {
    read_spef -corner $corner_name ${prefix}_$corner_name.spef
  }
  read_sdc $::env(ECO_SDC)
}

proc eco_figures {handle label} {
  global timing_corners level eco_known_risk_levels
  set slow [sta::find_scene [lindex $timing_corners 0]]
  set fast [sta::find_scene [lindex $timing_corners end]]
  set line [format "%s: setup WNS %.1f ps, TNS %.2f ns at %s, hold WNS %.1f ps at %s" $label \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] / 1000.0}] [lindex $timing_corners 0] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [lindex $timing_corners end]]
  if {$level in $eco_known_risk_levels} {
    lassign [known_risk [lindex $timing_corners 0]] risk start end
    append line [format ", known risk %.1f ps (%s to %s)" $risk $start $end]
  }
  puts $handle $line
  flush $handle
}
