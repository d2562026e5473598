# ROUTER MARKERS
proc count_markers {path} {
  if {![file exists $path]} {
    error "no router marker report $path"
  }
  set count 0
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
    }
  }
  close $handle
  return $count
}

# PARASITICS
# Extraction rewrites every wire and drops the detailed router's patches, which the incremental route
# would then have to make again. It therefore runs in a session of its own on a copy of the database,
# and this session reads back the SPEF.
proc eco_round_prefix {round} {
  return [expr {$round == 1 ? "eco" : "eco$round"}]
}

proc read_extracted {label {input ""}} {
  global level_dir timing_corners eco_prefix
  set scratch $level_dir/${eco_prefix}_$label.odb
  if {$input eq ""} {
    write_db $scratch
  } else {
    file copy -force $input $scratch
  }
  exec env STAGE=eco_extract ECO_INPUT=[file tail $scratch] ECO_SPEF=$level_dir/${eco_prefix}_$label \
    openroad -threads $::env(THREADS) -no_init -no_splash -exit flow/scripts/run.tcl \
    > $level_dir/logs/${eco_prefix}_extract_$label.log 2>@1
  file delete $scratch
  foreach corner_name $timing_corners {
    read_spef -corner $corner_name $level_dir/${eco_prefix}_${label}_$corner_name.spef
  }
  # The port budgets count from at_mean_arrival, which read before the SPEF took the tree without its
  # wires (297.2 against sign-off's 310.6 ps, r34), so the SDC is read again
  read_constraints
}

# Pins over a limit at one corner, from the report's lines. The counts must agree with the total
# over both corners that STA gives, so that a report in another layout cannot read as clean.
proc limit_violations {check total} {
  global timing_corners
  set counts {}
  foreach corner_name $timing_corners {
    tee -quiet -variable text [list report_check_types $check -violators -scenes $corner_name -no_line_splits]
    lappend counts [regexp -all {\(VIOLATED\)} $text]
  }
  if {$total < [tcl::mathfunc::max {*}$counts] || $total > [tcl::mathop::+ {*}$counts]} {
    error "report_check_types $check gave $counts pins against $total in all"
  }
  return $counts
}

proc eco_figures {path label markers} {
  global timing_corners
  set handle [open $path w]
  timing_summary $handle $label
  puts $handle [format "%s: %d hold endpoints and %d setup endpoints violated" $label \
    [sta::endpoint_violation_count min] [sta::endpoint_violation_count max]]
  set slews [limit_violations -max_slew [sta::max_slew_violation_count]]
  set caps [limit_violations -max_capacitance [sta::max_capacitance_violation_count]]
  foreach corner_name $timing_corners slew $slews cap $caps {
    puts $handle "$label $corner_name: $slew pins over max slew, $cap over max capacitance"
  }
  puts $handle "$label: $markers router markers"
  lassign [slvt_share] slvt cells
  puts $handle [format "%s: %d SLVT cells of %d (%.2f%%)" $label $slvt $cells [expr {100.0 * $slvt / $cells}]]
  close $handle
}

# SLVT cells among the level's cells, taps and fill aside, as the specification's share counts them
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}
