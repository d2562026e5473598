set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
source flow/scripts/legalize_rdc_top.tcl

proc is_register {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL"}
}

# ROW TRUNKS
# Every ingress bit reaches all eight slices. As one net it turned toward both rows in each column
# channel, where a bit's pins on the south slice and on its mirrored north twin stand up to 170 um
# apart, and the 622 such nets overfilled the vertical tracks at the slice edges by up to 403 in one
# routing cell (top_place5). The north row now gets a buffer of its own in the west strip, so that
# each row is fed by its own trunk and the bits turn north only once, in the strip.
set west_box [dict get $fence_boxes west_strip]
set trunk_location [list [expr {([lindex $west_box 0] + [lindex $west_box 2]) / 2.0 / $dbu}] \
  [expr {([lindex $core 1] + [lindex $core 3]) / 2.0 / $dbu}]]
set trunk_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getName] in {clk scan_en}} {
    continue
  }
  set north_pins {}
  set south_count 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "rdc_slice" || ![$iterm isInputSignal]} {
      continue
    }
    if {[[$inst getBBox] yMin] > ([lindex $core 1] + [lindex $core 3]) / 2} {
      lappend north_pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    } else {
      incr south_count
    }
  }
  if {![llength $north_pins] || !$south_count || ($driver ne "" && [string match TIE* [$driver getName]])} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer_cell -net [sta::find_net [$net getName]] \
    -load_pins $north_pins -location $trunk_location -buffer_name north_trunk
  incr trunk_count
}
puts "Row trunks: $trunk_count nets split into a south and a north trunk"

# STRIP REGISTERS
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set name [$inst getName]
  foreach {region patterns} $place_fences {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set fence([$inst getId]) $region
        break
      }
    }
    if {[info exists fence([$inst getId])]} {
      break
    }
  }
}

# STRIP LOGIC
# A logic cell joins the fence of the registers that its outputs reach. A cell that reaches only
# slice pins or ports joins the fence of the registers that feed it, and a cell that reaches both
# strips stays free.
proc cone_fences {inst direction} {
  global fence cone
  set key $direction,[$inst getId]
  if {[info exists cone($key)]} {
    return $cone($key)
  }
  set cone($key) {}
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
        continue
      }
      set next [$other getInst]
      if {[info exists fence([$next getId])]} {
        lappend found $fence([$next getId])
      } elseif {$next ne $inst && ![[$next getMaster] isBlock] && ![is_register $next]} {
        lappend found {*}[cone_fences $next $direction]
      }
    }
  }
  set cone($key) [lsort -unique $found]
  return $cone($key)
}

foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[info exists fence($id)] || ![is_movable $inst] || [is_register $inst]} {
    continue
  }
  set found [cone_fences $inst forward]
  if {![llength $found]} {
    set found [cone_fences $inst backward]
  }
  if {[llength $found] == 1} {
    set fence($id) [lindex $found 0]
  }
}

# FENCES
foreach inst [$block getInsts] {
  if {[info exists fence([$inst getId])]} {
    [dict get $fence_groups $fence([$inst getId])] addInst $inst
  }
}
dict for {name group} $fence_groups {
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lassign [dict get $fence_boxes $name] x_low y_low x_high y_high
  set box_area [expr {double($x_high - $x_low) * ($y_high - $y_low) / $dbu / $dbu}]
  puts [format "Fence %s: %d cells, %.0f um2 in %.0f um2" $name [llength [$group getInsts]] \
    $area $box_area]
}
array unset fence
array unset cone

# ARBITER CLUSTER
# Placed by wire length, the egress arbiter's logic followed its ports over the east strip's height:
# its worst path of 20 levels ran from y = 156 to 288 um and back, and took 1.40 ns on the global
# route against 0.71 ns on the netlist without wires (build-grid7/p1w). After global placement the
# registers of a cluster and the logic whose outputs reach only those registers are gathered into
# one block of the strip, at their own centre and in their own order along each axis. Its worst
# path then took 1.04 ns on the global route (build-top8).
proc gather_clusters {args} {
  global block dbu fence cone place_clusters place_cluster_density fence_boxes core
  trace remove execution buffer_ports enter gather_clusters
  foreach inst [$block getInsts] {
    if {[is_register $inst]} {
      set strip [cluster_of [$inst getName]]
      set fence([$inst getId]) [expr {$strip eq "" ? "other" : $strip}]
    }
  }
  foreach {strip patterns} $place_clusters {
    set members {}
    set register_count 0
    foreach inst [$block getInsts] {
      if {![is_movable $inst]} {
        continue
      }
      if {[is_register $inst]} {
        if {$fence([$inst getId]) eq $strip} {
          lappend members $inst
          incr register_count
        }
      } elseif {[cone_fences $inst forward] eq [list $strip]} {
        lappend members $inst
      }
    }
    if {!$register_count} {
      error "no register matches the $strip cluster"
    }

    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    set low_y ""
    set high_y ""
    foreach inst $members {
      set box [$inst getBBox]
      set area [expr {$area + double([$box getDX]) * [$box getDY]}]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      set low_y [expr {$low_y eq "" ? [$box yMin] : min($low_y, [$box yMin])}]
      set high_y [expr {$high_y eq "" ? [$box yMax] : max($high_y, [$box yMax])}]
    }
    lassign [dict get $fence_boxes $strip] strip_x_low - strip_x_high -
    set room [expr {$area / $place_cluster_density}]
    set width [expr {min($strip_x_high - $strip_x_low - 2 * $dbu, sqrt($room))}]
    set height [expr {$room / $width}]
    set count [llength $members]
    set x_low [expr {min(max($sum_x / $count - $width / 2, $strip_x_low + $dbu), $strip_x_high - $dbu - $width)}]
    set y_low [expr {min(max($sum_y / $count - $height / 2, [lindex $core 1]), [lindex $core 3] - $height)}]

    # Each cell keeps its rank along each axis
    set by_x [lsort -real -index 1 [lmap inst $members {list $inst [expr {[[$inst getBBox] xMin] + [[$inst getBBox] getDX] / 2.0}]}]]
    set by_y [lsort -real -index 1 [lmap inst $members {list $inst [expr {[[$inst getBBox] yMin] + [[$inst getBBox] getDY] / 2.0}]}]]
    set rank 0
    foreach item $by_x {
      set new_x([[lindex $item 0] getId]) [expr {$x_low + ($rank + 0.5) * $width / $count}]
      incr rank
    }
    set rank 0
    foreach item $by_y {
      set new_y([[lindex $item 0] getId]) [expr {$y_low + ($rank + 0.5) * $height / $count}]
      incr rank
    }
    foreach inst $members {
      set box [$inst getBBox]
      $inst setLocation [expr {round($new_x([$inst getId]) - [$box getDX] / 2.0)}] \
        [expr {round($new_y([$inst getId]) - [$box getDY] / 2.0)}]
    }
    array unset new_x
    array unset new_y
    puts [format "Cluster %s: %d registers and %d logic cells, %.0f um2, from y = %.1f to %.1f um into %.1f x %.1f um at (%.1f, %.1f) um" \
      $strip $register_count [expr {$count - $register_count}] [expr {$area / $dbu / $dbu}] \
      [expr {$low_y / double($dbu)}] [expr {$high_y / double($dbu)}] [expr {$width / $dbu}] [expr {$height / $dbu}] \
      [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}]]
  }
  array unset fence
  array unset cone
}

# SCAN ORDER
# The stitch orders flops in stripes across the whole die, so every stripe hopped between the west
# and east strips (about 750 um) and the scan inputs missed func-mode setup by up to 170 ps. The
# top's chains are stitched again strip by strip, in stripes that run north and south, and each
# chain's scan ports move to the die edge next to its first and last flop.
proc chain_members {port} {
  global block
  set members {}
  set net [[$block findBTerm scan_in\[$port\]] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set inst [$iterm getInst]
        lappend members $inst
        set next [[$inst findITerm QN] getNet]
      }
    }
    set net $next
  }
  return $members
}

proc strip_order {members} {
  global dbu scan_stripe
  set stripe_dbu [expr {round($scan_stripe * $dbu)}]
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set stripe [expr {$x / $stripe_dbu}]
    lappend keyed [list $stripe [expr {$stripe % 2 ? -$y : $y}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# A pin on the north or south edge, whichever is nearer, above or below the flop and clear of the
# pins already there
proc move_scan_pin {name inst} {
  global block dbu used_pin_x
  set bterm [$block findBTerm $name]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  set die [$block getDieArea]
  lassign [$inst getLocation] x y
  set edge [expr {$y > ([$die yMin] + [$die yMax]) / 2 ? "north" : "south"}]
  set pitch [expr {round(1.0 * $dbu)}]
  set margin [expr {round(3.0 * $dbu)}]
  set low [expr {([$die xMin] + $margin + $pitch - 1) / $pitch * $pitch}]
  set high [expr {([$die xMax] - $margin) / $pitch * $pitch}]
  set wanted [expr {min(max($x, $low), $high) / $pitch * $pitch}]
  for {set step 0} {$step < 4 * ($high - $low) / $pitch} {incr step} {
    set x [expr {$wanted + ($step % 2 ? -($step + 1) / 2 : $step / 2) * $pitch}]
    if {$x >= $low && $x <= $high && ![dict exists $used_pin_x $edge,$x]} {
      break
    }
  }
  dict set used_pin_x $edge,$x 1
  set tracks [[$block findTrackGrid $layer] getGridX]
  set x [lindex $tracks [expr {max(0, [lsearch -integer -sorted -bisect $tracks $x])}]]
  odb::dbBox_destroy $box
  set y_low [expr {$edge eq "north" ? [$die yMax] - $height : [$die yMin]}]
  odb::dbBox_create $pin $layer [expr {$x - $width / 2}] $y_low [expr {$x - $width / 2 + $width}] \
    [expr {$y_low + $height}]
}

proc restitch_scan_chains {args} {
  global block dbu scan_chains scan_max_length scan_sync_first_stage level_dir used_pin_x
  trace remove execution buffer_ports enter restitch_scan_chains
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]

  # Pins already on the north and south edges
  # Only the ports of the chains stitched here are left out, because the other scan ports keep
  # their pins on the edges. A moved pin goes to the track at or below its slot, so a pin marks the
  # next slot as well: scan_out[181] and [182] landed on scan_in[88] and [31] (h-top14, GRT-0080).
  set restitched {}
  foreach {clock_name port_range} $scan_chains {
    lassign $port_range first_port last_port
    for {set port $first_port} {$port <= $last_port} {incr port} {
      lappend restitched scan_in\[$port\] scan_out\[$port\]
    }
  }
  set pitch [expr {round(1.0 * $dbu)}]
  set used_pin_x {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $restitched} {
      continue
    }
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      foreach {edge at_edge} [list north [expr {[$box yMax] >= [$die yMax]}] \
          south [expr {[$box yMin] <= [$die yMin]}]] {
        if {$at_edge} {
          set slot [expr {([$box xMin] + [$box xMax]) / 2 / $pitch * $pitch}]
          dict set used_pin_x $edge,$slot 1
          dict set used_pin_x $edge,[expr {$slot + $pitch}] 1
        }
      }
    }
  }

  set report [open $level_dir/reports/scan_chains.txt w]
  puts $report [format "%-6s %-8s %6s  %s" chain clock flops "first ... last"]
  foreach {clock_name port_range} $scan_chains {
    lassign $port_range first_port last_port
    set chain_count [expr {$last_port - $first_port + 1}]

    # Flops of the domain by strip
    set sides [dict create west {} east {}]
    for {set port $first_port} {$port <= $last_port} {incr port} {
      foreach inst [chain_members $port] {
        dict lappend sides [expr {[lindex [$inst getLocation] 0] < $middle ? "west" : "east"}] $inst
        [$inst findITerm SI] disconnect
      }
    }
    set total [expr {[llength [dict get $sides west]] + [llength [dict get $sides east]]}]

    # Chains shared by the strips in proportion to their flops
    set west_count [llength [dict get $sides west]]
    set east_count [llength [dict get $sides east]]
    set west_least [expr {($west_count + $scan_max_length - 1) / $scan_max_length}]
    set east_least [expr {($east_count + $scan_max_length - 1) / $scan_max_length}]
    if {$west_least + $east_least <= $chain_count} {
      set west_chains [expr {round(double($chain_count) * $west_count / $total)}]
      set west_chains [expr {min(max($west_chains, $west_least), $chain_count - $east_least)}]
      set groups [list [strip_order [dict get $sides west]] $west_chains \
        [strip_order [dict get $sides east]] [expr {$chain_count - $west_chains}]]
    } else {
      # Too few chains to keep each strip apart, so one chain crosses between them
      set groups [list [strip_order [concat [dict get $sides west] [dict get $sides east]]] $chain_count]
    }

    set port $first_port
    foreach {ordered count} $groups {
      set flop_count [llength $ordered]
      if {$flop_count > $count * $scan_max_length} {
        error "$flop_count $clock_name scan flops on $count chains of $scan_max_length"
      }
      for {set chain 0} {$chain < $count} {incr chain} {
        set links [lrange $ordered [expr {($chain * $flop_count) / $count}] \
          [expr {(($chain + 1) * $flop_count) / $count - 1}]]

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

        set net [[$block findBTerm scan_in\[$port\]] getNet]
        foreach inst $links {
          [$inst findITerm SI] connect $net
          set net [[$inst findITerm QN] getNet]
        }
        set scan_out [$block findBTerm scan_out\[$port\]]
        $scan_out disconnect
        $scan_out connect $net
        move_scan_pin scan_in\[$port\] [lindex $links 0]
        move_scan_pin scan_out\[$port\] [lindex $links end]
        puts $report [format "%-6d %-8s %6d  %s ... %s" $port $clock_name [llength $links] \
          [[lindex $links 0] getName] [[lindex $links end] getName]]
        incr port
      }
    }
  }
  close $report
  puts "Scan chains stitched again strip by strip"
  estimate_parasitics -placement
}

# RESET TREE
# The synchronous reset reaches both strips from one synchronizer, and the buffer tree that
# synthesis gave it ignores placement: its paths crossed the die twice and arrived 1.1 ns late.
# Its buffers are removed, the synchronizer goes midway between the strips, and each strip gets a
# leaf buffer for every few reset gates in height order and a branch buffer for every few leaves.
# Electrical repair then buffers the trunks.
proc build_reset_tree {args} {
  global block core fence_boxes place_reset_driver place_reset_leaf place_reset_branch
  set driver ""
  foreach inst [$block getInsts] {
    if {[string match $place_reset_driver [$inst getName]]} {
      set driver $inst
    }
  }
  if {$driver eq ""} {
    error "no reset synchronizer matches $place_reset_driver"
  }

  # Synthesis buffers out, inverters kept
  set buffers {}
  set inverters {}
  set nets [list [[$driver findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
        continue
      }
      lappend [expr {$kind eq "BUF" ? "buffers" : "inverters"}] $inst
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $buffers]} {
    remove_buffers {*}[lmap inst $buffers {$inst getName}]
  }

  # Synchronizer midway between the strips, with the gates between its stages
  set synchronizer [list $driver]
  set input [$driver findITerm D]
  while {$input ne "NULL" && [$input getNet] ne "NULL"} {
    set source ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      break
    }
    lappend synchronizer $source
    set input [expr {[is_register $source] ? "NULL" : [$source findITerm A]}]
  }
  set west [dict get $fence_boxes west_strip]
  set east [dict get $fence_boxes east_strip]
  set x [expr {([lindex $west 0] + [lindex $west 2] + [lindex $east 0] + [lindex $east 2]) / 4}]
  set y [expr {([lindex $core 1] + [lindex $core 3]) / 2}]
  foreach inst [concat $synchronizer $inverters] {
    $inst setLocation $x $y
  }

  # Leaves and branches
  set count 0
  foreach inst [concat [list $driver] $inverters] {
    set net [[$inst findITerm [expr {$inst eq $driver ? "QN" : "Y"}]] getNet]
    set net_name [$net getName]
    set sinks {}
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {[$iterm isInputSignal] && [$sink getGroup] ne "NULL"} {
        lassign [$sink getLocation] sink_x sink_y
        set pin [$sink getName]/[[$iterm getMTerm] getName]
        dict lappend sinks [[$sink getGroup] getName] [list $sink_y $sink_x $pin]
      }
    }
    dict for {strip gates} $sinks {
      set leaves {}
      set gates [lsort -integer -index 0 $gates]
      for {set first 0} {$first < [llength $gates]} {incr first $place_reset_leaf} {
        set last [expr {$first + $place_reset_leaf - 1}]
        set leaf [insert_reset_buffer $net_name [lrange $gates $first $last]]
        lassign [$leaf getLocation] leaf_x leaf_y
        lappend leaves [list $leaf_y $leaf_x [$leaf getName]/A]
        incr count
      }
      for {set first 0} {$first < [llength $leaves]} {incr first $place_reset_branch} {
        set last [expr {$first + $place_reset_branch - 1}]
        insert_reset_buffer $net_name [lrange $leaves $first $last]
        incr count
      }
    }
  }
  puts "Reset tree: [llength $buffers] synthesis buffers removed, $count buffers added"
  estimate_parasitics -placement
}

# A buffer at the centre of its loads
proc insert_reset_buffer {net_name loads} {
  global dbu port_buffer_cell
  set x 0.0
  set y 0.0
  set pins {}
  foreach load $loads {
    lassign $load load_y load_x pin
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    lappend pins [sta::find_pin $pin]
  }
  set count [llength $loads]
  set location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [sta::find_net $net_name] \
    -load_pins $pins -location $location -buffer_name reset_tree]
  return [sta::sta_to_db_inst $buffer]
}

# CHANNEL REPEATERS
# With place_channel_repeater set, a net that crosses the slice columns gets one repeater in each
# column channel that it crosses, on the straight line from its driver to its loads beyond that
# channel, before electrical repair.
# The channels are 198.8 um apart, close to the best pitch for these repeaters on M6 and M7 (42.6
# and 39.0 ps per 100 um at SS, against 41.7 and 38.5 ps at 150 um), and repair alone left its
# repeaters in pairs a few um apart wherever the legalizer moved them off the slices (build-s5t).
# Marked dont_touch, they stopped electrical repair on their input nets (RSZ-3006), so repair may
# still size or remove them.
proc channel_repeaters {args} {
  global block dbu place_channel_repeater place_channel_clearance
  set channels {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rdc_slice"} {
      lappend boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set boxes [lsort -unique -integer -index 0 $boxes]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    lappend channels [expr {([lindex $boxes [expr {$index - 1}] 1] + [lindex $boxes $index 0]) / 2}]
  }
  set clearance [expr {round($place_channel_clearance * $dbu)}]
  set count 0
  set net_count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getName] in {clk reg_clk scan_en}} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y [[$inst getMaster] getName]]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list $x $y [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {$driver eq "" || ![llength $loads] || [string match TIE* [lindex $driver 2]]} {
      continue
    }
    lassign $driver driver_x driver_y

    # Channels between the driver and its farthest load, farthest first
    set far_x $driver_x
    foreach load $loads {
      if {abs([lindex $load 0] - $driver_x) > abs($far_x - $driver_x)} {
        set far_x [lindex $load 0]
      }
    }
    set crossed {}
    foreach channel $channels {
      if {abs($channel - $driver_x) > $clearance && ($channel - $driver_x) * ($far_x - $channel) > 0} {
        lappend crossed $channel
      }
    }
    if {![llength $crossed]} {
      continue
    }
    set crossed [lsort -decreasing -command [list apply {{origin a b} {
      expr {abs($a - $origin) - abs($b - $origin)}}} $driver_x] $crossed]
    set name [$net getName]
    foreach channel $crossed {
      set beyond {}
      set sum_x 0.0
      set sum_y 0.0
      foreach load $loads {
        lassign $load x y pin
        if {($x - $channel) * ($channel - $driver_x) > 0} {
          lappend beyond [sta::find_pin $pin]
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
      }
      if {![llength $beyond]} {
        continue
      }
      set load_x [expr {$sum_x / [llength $beyond]}]
      set load_y [expr {$sum_y / [llength $beyond]}]
      set y [expr {$driver_y + ($load_y - $driver_y) * double($channel - $driver_x) / ($load_x - $driver_x)}]
      set location [list [expr {$channel / double($dbu)}] [expr {$y / double($dbu)}]]
      set net_args [expr {[llength $beyond] > 1 ? [list -net [sta::find_net $name]] : {}}]
      set repeater [insert_buffer -buffer_cell $place_channel_repeater {*}$net_args -load_pins $beyond \
        -location $location -buffer_name channel_repeater]
      set inst [sta::sta_to_db_inst $repeater]
      set kept {}
      foreach load $loads {
        if {([lindex $load 0] - $channel) * ($channel - $driver_x) <= 0} {
          lappend kept $load
        }
      }
      set loads [concat $kept [list [list $channel [expr {round($y)}] [$inst getName]/A]]]
      incr count
    }
    incr net_count
  }
  puts "Channel repeaters: $count on $net_count nets"
  estimate_parasitics -placement
}

# LONG WIRES
# Electrical repair alone leaves a 600 um steer net unbuffered at the slew limit (930 ps). Once its
# buffers are off the slices, further passes put repeaters on every wire longer than the limit and
# repair the wires that the moves stretched, until few repeaters land on a slice. The parasitics
# are estimated again after each move, because the estimate does not follow cells moved in the
# database: setup repair on a stale estimate ended 240 ps better than the placement it left.
proc repair_long_wires {args} {
  global place_max_wire_length
  for {set pass 0} {[gather_free_cells] > 200 && $pass < 3} {incr pass} {
    estimate_parasitics -placement
    repair_design -max_wire_length $place_max_wire_length
  }
  straighten_exits
  legalize
  estimate_parasitics -placement
  trace add execution detailed_placement leave resize_after_legalization
}

# STRAIGHT EXITS
# Every cell in the west strip that drives slice inputs moves onto the mean row of those pins, so
# that its trunk leaves the strip straight east and the turn north or south is made on its input,
# inside the strip. Placed by wire length, 918 of the 1,474 drivers of the west column's inputs
# stood more than 20 um off their pins' rows, in a band beside the centre channel, and the global
# route overflowed where their trunks turned at the strip's east edge (build-grid7/base).
proc straighten_exits {} {
  global block fence_boxes
  set strip_east [lindex [dict get $fence_boxes west_strip] 2]
  set moved 0
  foreach inst [$block getInsts] {
    if {![is_movable $inst] || [string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $strip_east} {
      continue
    }
    set pin_sum 0.0
    set pin_count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
          set pin [$load getBBox]
          set pin_sum [expr {$pin_sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
          incr pin_count
        }
      }
    }
    if {$pin_count == 0} {
      continue
    }
    $inst setLocation [$box xMin] [expr {round($pin_sum / $pin_count - [$box getDY] / 2.0)}]
    incr moved
  }
  puts "Straight exits: $moved slice input drivers moved onto their pin rows"
}

# LAST REPAIR
# Setup repair places its new buffers over the slices too, and moved off them they cost up to
# 110 ps. After the last legalization the worst paths are repaired again by sizing alone.
proc resize_after_legalization {args} {
  global place_repair_tns
  estimate_parasitics -placement
  repair_timing -setup -repair_tns $place_repair_tns -skip_last_gasp -skip_buffering \
    -skip_gate_cloning
  legalize
}

# Repeaters gather in the channels on the rows of their nets, beside the slices' pin windows, and
# the legalizer's default reach of 100 rows left 7 of them unplaced once the strips were widened
# (build-s4t). A failed legalization keeps its database for the picture.
proc legalize {} {
  global place_max_displacement level_dir
  if {[catch {detailed_placement -max_displacement $place_max_displacement} message]} {
    write_db $level_dir/placed_failed.odb
    error $message
  }
}

# The reset tree first, so that its trunks get channel repeaters too
proc prepare_repair {args} {
  global place_channel_repeater
  trace remove execution repair_design enter prepare_repair
  build_reset_tree
  if {$place_channel_repeater ne ""} {
    channel_repeaters
  }
}

# STEPS
# place.tcl sources this file before global placement and has no later hook, so the steps above
# run from traces on its commands: the chains stitched again just before port buffering, the
# reset tree and the channel repeaters just before electrical repair, the long wires and a first legalization just after it,
# the gathering before every detailed placement, and the last repair after the detailed placement
# that follows setup repair.
trace add execution buffer_ports enter restitch_scan_chains
# Enter traces run last added first, so the clusters are gathered before the chains are stitched
if {[llength $place_clusters]} {
  trace add execution buffer_ports enter gather_clusters
}
trace add execution repair_design enter prepare_repair
trace add execution repair_design leave repair_long_wires
trace add execution detailed_placement enter gather_free_cells
