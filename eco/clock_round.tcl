# LEAF CLOCK BUFFERS
# Useful skew at the leaves of the frozen tree: a leaf buffer one size down clocks its registers
# later, which gives their captured paths time, and one size up clocks them earlier, which gives
# their launched paths time. A resize is kept only where it lowers the slow corner's TNS, leaves the
# fast corner's hold WNS no worse and adds no slew or capacitance violation.
set eco_leaf_ladder {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}

# Registers and clock gates clocked from a leaf, through buffers but not through gates
proc leaf_sinks {inst} {
  set sinks {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {[$master isBlock]} {
        continue
      }
      set output [$sink findITerm Y]
      if {$output ne "NULL" && ![$master isSequential]} {
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } else {
        lappend sinks $sink
      }
    }
  }
  return $sinks
}

# Pin slacks come in the SDC's unit, ps
proc pins_slack {sinks names min_max} {
  set worst 1e9
  foreach sink $sinks {
    foreach name $names {
      set pin [get_pins -quiet "[$sink getName]/$name"]
      if {[llength $pin]} {
        set slack [get_property $pin [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
        if {[string is double -strict $slack] && $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

proc design_state {} {
  global timing_corners
  set slow [sta::find_scene [lindex $timing_corners 0]]
  set fast [sta::find_scene [lindex $timing_corners end]]
  return [list [sta::total_negative_slack_scene_cmd $slow max] [sta::worst_slack_scene $fast min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc eco_clock_round {handle} {
  global eco_leaf_ladder
  set block [ord::get_db_block]
  set margin 10.0
  set kept 0
  set tried 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} $master_name -> size suffix]} {
      continue
    }
    set step [lsearch -exact $eco_leaf_ladder $size]
    if {$step < 0} {
      continue
    }
    set sinks [leaf_sinks $inst]
    set capture [pins_slack $sinks {D SE SI ENA} max]
    set launch [pins_slack $sinks {Q QN GCLK} max]

    # Later clock for a failing capture with room on the launch side, earlier for the reverse
    if {$capture < 0 && $launch > -$capture + $margin && $step > 0} {
      set target [lindex $eco_leaf_ladder [expr {$step - 1}]]
    } elseif {$launch < 0 && $capture > -$launch + $margin && $step < [llength $eco_leaf_ladder] - 1} {
      set target [lindex $eco_leaf_ladder [expr {$step + 1}]]
    } else {
      continue
    }
    set new_master [[ord::get_db] findMaster $target$suffix]
    if {$new_master eq "NULL"} {
      continue
    }
    incr tried
    lassign [design_state] tns hold slews caps

    # A round holds every clock cell with dont_touch, which swapMaster refuses with ODB-0368, so
    # the leaf is released for its own resize only
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old_master [$inst getMaster]
    $inst swapMaster $new_master
    lassign [design_state] new_tns new_hold new_slews new_caps
    if {$new_tns > $tns && $new_hold >= min($hold, 0.0) && $new_slews <= $slews && $new_caps <= $caps} {
      incr kept
      puts $handle [format "leaf %s %s to %s, capture %.1f ps, launch %.1f ps, TNS %.2f to %.2f ns" \
        [$inst getName] $size $target $capture $launch \
        [expr {$tns * 1e9}] [expr {$new_tns * 1e9}]]
    } else {
      $inst swapMaster $old_master
    }
    $inst setDoNotTouch $held
  }
  puts $handle "leaf clock buffers resized: $kept of $tried tried"
}
