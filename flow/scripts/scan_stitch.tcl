# Flops of each clock domain are ordered along a serpentine over the die and cut into chains of
# near-equal length, one chain per scan port of that domain.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Removes a cell left with no load, and the tie or buffer that fed only it
proc remove_dangling {inst} {
  while {$inst ne "NULL"} {
    set next "NULL"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          return
        }
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set next [$driver getInst]
        }
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    set inst $next
  }
}

# SCAN FLOPS BY DOMAIN
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] ""
  }
}
set domains {}
foreach {clock_name port_range} $scan_chains {
  set members {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {![dict exists $scan_flops $name]} {
      continue
    }
    if {[dict get $scan_flops $name] ne ""} {
      error "$name is clocked by both [dict get $scan_flops $name] and $clock_name"
    }
    dict set scan_flops $name $clock_name
    lappend members $inst
  }
  dict set domains $clock_name $members
}
dict for {name clock_name} $scan_flops {
  if {$clock_name eq ""} {
    error "scan flop $name has no clock of a scan domain"
  }
}

# CHAINS
set report [open $level_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %-8s %6s  %s" chain clock flops "first ... last"]
foreach {clock_name port_range} $scan_chains {
  lassign $port_range first_port last_port
  set chain_count [expr {$last_port - $first_port + 1}]
  set members [dict get $domains $clock_name]
  set flop_count [llength $members]
  if {$flop_count > $chain_count * $scan_max_length} {
    error "$clock_name has $flop_count scan flops, over $chain_count chains of $scan_max_length"
  }

  # Serpentine order: stripes from south to north, alternately west to east and east to west
  set keyed {}
  set stripe_dbu [expr {round($scan_stripe * $dbu)}]
  foreach inst $members {
    lassign [$inst getLocation] x y
    set stripe [expr {$y / $stripe_dbu}]
    set along [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [expr {$first_port + $chain}]
    set start [expr {($chain * $flop_count) / $chain_count}]
    set end [expr {(($chain + 1) * $flop_count) / $chain_count - 1}]
    set links [lrange $ordered $start $end]
    if {![llength $links]} {
      continue
    }

    # A chain never ends on a synchronizer's first stage
    set last [expr {[llength $links] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![regexp $scan_sync_first_stage [[lindex $links $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "chain $port holds only synchronizer first stages"
    }
    if {$index != $last} {
      set keep [lindex $links $index]
      set links [lreplace $links $index $index]
      lappend links $keep
    }

    # SI of each flop from the port or the previous flop's QN, and the last QN to the port
    set bterm [port_net $block scan_in\[$port\]]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_in\[$port\]]
      $bterm connect $net
    }
    foreach inst $links {
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst QN]
    }
    set bterm [port_net $block scan_out\[$port\]]
    set old_net [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old_net ne "NULL"} {
      set old_driver "NULL"
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set old_driver [$iterm getInst]
        }
      }
      if {[llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
        if {$old_driver ne "NULL"} {
          remove_dangling $old_driver
        } else {
          odb::dbNet_destroy $old_net
        }
      }
    }
    puts $report [format "%-6d %-8s %6d  %s ... %s" $port $clock_name [llength $links] \
      [[lindex $links 0] getName] [[lindex $links end] getName]]
  }
}
close $report
