set level $::env(ECO_LEVEL)
set frozen_path $::env(ECO_FROZEN)
set result_path $::env(ECO_RESULT)
set report_path $::env(ECO_REPORT)
source flow/settings/common.tcl
source flow/settings/$level.tcl
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source eco/settings.tcl
source eco/risk.tcl
eco_add_slvt
if {[info exists ::env(ECO_LIMITS)]} {
  lassign $::env(ECO_LIMITS) eco_changed_percent eco_moved_percent eco_slvt_percent
}

set failures {}
set report [open $report_path w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}

# Fill and taps are no part of a level's instances
proc level_cell {master} {
  return [expr {[$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

proc base_name {master_name} {
  regsub {_ASAP7_75t_(L|R|SL|SRAM)$} $master_name {} base
  return $base
}

# INSTANCES OF EACH DATABASE
foreach path [list $frozen_path $result_path] {
  if {![file exists $path]} {
    error "eco_check: no database $path"
  }
}
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $frozen_path
set frozen_block [[$frozen_db getChip] getBlock]
set frozen {}
set macros {}
foreach inst [$frozen_block getInsts] {
  set master [$inst getMaster]
  if {[level_cell $master]} {
    dict set frozen [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$master isBlock]} {
      lappend macros [$inst getName]
    }
  }
}

# Supply wiring as one signature, so that a grid change of any shape shows
proc grid_signature {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          set name [$layer getName]
        } elseif {[$box getTechVia] ne "NULL"} {
          set name [[$box getTechVia] getName]
        } else {
          set name [[$box getBlockVia] getName]
        }
        lappend shapes [list [$net getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list [llength $shapes] [lsort $shapes]]
}
set frozen_grid [grid_signature $frozen_block]

# Signal nets of two or more pins without wires, once the frozen database is routed
proc unrouted {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}
set frozen_routed 0
foreach net [$frozen_block getNets] {
  if {[$net getWire] ne "NULL"} {
    set frozen_routed 1
    break
  }
}
odb::dbDatabase_destroy $frozen_db

# The result is read with the liberty of every timing corner, for the timing below
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
define_corners {*}$timing_corners
foreach corner_name $timing_corners {
  foreach lib [corner_libraries $corner_name] {
    read_liberty -corner $corner_name $lib
  }
}
read_db $result_path
set block [ord::get_db_block]
set result {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[level_cell $master]} {
    dict set result [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

# CHANGES
set kinds {added removed resized swapped moved}
foreach kind $kinds {
  set counts($kind) 0
}
set changed 0
set slvt 0
set macro_moves {}
dict for {name entry} $result {
  if {[string match *_ASAP7_75t_SL [lindex $entry 0]]} {
    incr slvt
  }
  if {![dict exists $frozen $name]} {
    incr counts(added)
    incr changed
    continue
  }
  set old [dict get $frozen $name]
  set new_master [lindex $entry 0]
  set old_master [lindex $old 0]
  if {$new_master ne $old_master} {
    incr changed
    if {[base_name $new_master] eq [base_name $old_master]} {
      incr counts(swapped)
    } else {
      incr counts(resized)
    }
  }
  if {[lrange $old 1 end] ne [lrange $entry 1 end]} {
    incr counts(moved)
    if {$name in $macros} {
      lappend macro_moves $name
    }
  }
}
dict for {name entry} $frozen {
  if {![dict exists $result $name]} {
    incr counts(removed)
    incr changed
  }
}

set total [dict size $frozen]
if {!$total} {
  error "eco_check: $frozen_path holds no instances"
}
set level_cells [dict size $result]
say "$level: frozen $frozen_path, ECO $result_path"
say [format "%-10s %8s %8s" change count share]
foreach kind $kinds {
  say [format "%-10s %8d %7.2f%%" $kind $counts($kind) [expr {100.0 * $counts($kind) / $total}]]
}
set changed_share [expr {100.0 * $changed / $total}]
set moved_share [expr {100.0 * $counts(moved) / $total}]
set slvt_share [expr {100.0 * $slvt / $level_cells}]
say "limits:"
say [format "%-10s %8d %7.2f%% (at most %.1f%%)" "changed" $changed $changed_share $eco_changed_percent]
say [format "%-10s %8d %7.2f%% (at most %.1f%%)" "moved" $counts(moved) $moved_share $eco_moved_percent]
say [format "%-10s %8d %7.2f%% of %d (at most %.1f%%)" SLVT $slvt $slvt_share $level_cells $eco_slvt_percent]
say "level instances, fill and taps aside: $total frozen, $level_cells after the ECO"

if {$changed_share > $eco_changed_percent} {
  lappend failures [format "changed %.2f%% over %.1f%%" $changed_share $eco_changed_percent]
}
if {$moved_share > $eco_moved_percent} {
  lappend failures [format "moved %.2f%% over %.1f%%" $moved_share $eco_moved_percent]
}
if {$slvt_share > $eco_slvt_percent} {
  lappend failures [format "SLVT %.2f%% over %.1f%%" $slvt_share $eco_slvt_percent]
}
if {[llength $macro_moves]} {
  lappend failures "macros moved: [join $macro_moves]"
}
if {[grid_signature $block] ne $frozen_grid} {
  lappend failures "the supply wiring differs from the frozen database"
}
if {$frozen_routed} {
  set open_nets [unrouted $block]
  say "nets of two or more pins without wires: $open_nets"
  if {$open_nets} {
    lappend failures "$open_nets nets without wires"
  }
}

# TIMING
# Setup at the slow corner and hold at the fast one, in func at the ECO period. ECO_SPEF=extract
# extracts as sign-off does, with the kit's rules unscaled, and ECO_SPEF=none times the self-test's
# unrouted cases on placement estimates. Either says so.
if {[info exists ::env(ECO_TIMING)] && $::env(ECO_TIMING)} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  source $platform_dir/setRC.tcl
  if {$::env(ECO_SPEF) eq "none"} {
    estimate_parasitics -placement
    say "parasitics: placement estimates (no routing)"
  } elseif {$::env(ECO_SPEF) eq "extract"} {
    source flow/scripts/extract.tcl
    extract_corners $level_dir/eco_check $timing_corners
    foreach corner_name $timing_corners {
      read_spef -corner $corner_name $level_dir/eco_check_$corner_name.spef
    }
    # Read again so that at_mean_arrival measures the extracted clock tree, as sign-off does
    read_sdc $::env(ECO_SDC)
    say "parasitics: extracted here with the kit's rules unscaled"
  } else {
    foreach corner_name $timing_corners {
      read_spef -corner $corner_name $::env(ECO_SPEF)_$corner_name.spef
    }
    read_sdc $::env(ECO_SDC)
    say "parasitics: $::env(ECO_SPEF)_<corner>.spef"
  }
  set period [sta::time_sta_ui [[lindex [all_clocks] 0] period]]
  set slow [sta::find_scene [lindex $timing_corners 0]]
  set fast [sta::find_scene [lindex $timing_corners end]]
  say [format "clock period %.1f ps" $period]
  say [format "setup WNS %.1f ps, TNS %.1f ns at %s; hold WNS %.1f ps at %s" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] / 1000.0}] \
    [lindex $timing_corners 0] [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [lindex $timing_corners end]]
  # The self-test's small design has no such loop, so it sets ECO_RISK=0
  if {[info exists ::env(ECO_RISK)] && !$::env(ECO_RISK)} {
    say "known risk: not reported (ECO_RISK=0)"
  } elseif {$level in $eco_known_risk_levels} {
    lassign [known_risk [lindex $timing_corners 0]] risk start end
    say [format "known risk %.1f ps at %s, %s to %s" $risk [lindex $timing_corners 0] $start $end]
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    say "eco_check: FAIL, $failure"
  }
  close $report
  exit 1
}
say "eco_check: PASS"
close $report
