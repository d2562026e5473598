# Set before the constraints are read, so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1
source flow/scripts/load.tcl
source flow/scripts/corners.tcl
load_corners cts.odb $timing_corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $level_dir/reports
set_propagated_clock [all_clocks]

# TOP LAYER
# The floorplan set M7 as the block's top routing layer, and the detailed router follows the block
$block setMaxRoutingLayer [[[[ord::get_db] getTech] findLayer $route_top_layer] getRoutingLevel]

# LAYER ADJUSTMENTS
foreach {layer adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# CENTRE CHANNEL
# Over the slices only M6 takes horizontal wires, so the router sent the egress trunks of the south
# row into the centre channel and laid them there on M2, where a 192 um repeater stage took 367 ps
# (build-top8). Most of M2 is taken out of the channel over the slice columns, which moves them up.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rdc_slice"} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
set channel [list [expr {[[[lindex $slices 0] getBBox] xMin] / double($dbu)}] \
  [expr {[[[lindex $slices 0] getBBox] yMax] / double($dbu)}] \
  [expr {[[[lindex $slices 3] getBBox] xMax] / double($dbu)}] \
  [expr {[[[lindex $slices 4] getBBox] yMin] / double($dbu)}]]
foreach {layer adjustment} $groute_channel_adjustments {
  set_global_routing_region_adjustment $channel -layer $layer -adjustment $adjustment
}

# M6 UNDER THE GRID'S VIA STACKS
# Every V5 and V6 cut of the grid's stacks carries an M6 patch 54 nm tall, which is wide metal and
# needs 72 nm to a wire, so no signal passes on the patch's own track or the tracks beside it
# wherever the stacks cross a row of the die. The router counts none of the patches, and on b16u's
# route 16% of the M6 guides lay in the rows of the slices' M8 straps, where the detailed route
# ended its first pass with 20,000 M6 spacing faults. Those tracks are taken out of the router's
# capacity by obstructions over each span of the die that the stacks cross (the west strip, the
# slice columns with their channels, and the east strip), which are removed again once the route
# is done, since the detailed router sees the patches themselves.
set m6 [[$block getTech] findLayer M6]
lassign [[$block findTrackGrid $m6] getGridPatternY 0] track_origin track_count track_pitch
set wire_half [expr {[$m6 getWidth] / 2}]
set die [$block getDieArea]
set slice_low [[[lindex $slices 0] getBBox] xMin]
set slice_high [[[lindex $slices 3] getBBox] xMax]
set spans [list [list [$die xMin] $slice_low] [list $slice_low $slice_high] [list $slice_high [$die xMax]]]
set blocked [lrepeat 3 {}]
set patches 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} {
        continue
      }
      incr patches
      set reach [expr {[$m6 getSpacing [$box getDY]] + $wire_half}]
      set first [expr {int(floor(double([$box yMin] - $reach - $track_origin) / $track_pitch)) + 1}]
      set last [expr {int(ceil(double([$box yMax] + $reach - $track_origin) / $track_pitch)) - 1}]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set span [expr {$centre < $slice_low ? 0 : ($centre > $slice_high ? 2 : 1)}]
      set tracks [lindex $blocked $span]
      for {set track $first} {$track <= $last} {incr track} {
        dict set tracks $track 1
      }
      lset blocked $span $tracks
    }
  }
}
set stack_obstructions {}
set stack_regions 0
set stack_tracks 0
foreach span $spans tracks $blocked {
  lassign $span x_low x_high
  set run {}
  foreach track [concat [lsort -integer [dict keys $tracks]] end] {
    if {[llength $run] && ($track eq "end" || $track != [lindex $run 1] + 1)} {
      lassign $run first last
      set y_low [expr {$track_origin + $first * $track_pitch - $wire_half}]
      set y_high [expr {$track_origin + $last * $track_pitch + $wire_half}]
      lappend stack_obstructions [odb::dbObstruction_create $block $m6 $x_low $y_low $x_high $y_high]
      incr stack_regions
      incr stack_tracks [expr {$last - $first + 1}]
      set run {}
    }
    if {$track eq "end"} {
      break
    }
    if {[llength $run]} {
      lset run 1 $track
    } else {
      set run [list $track $track]
    }
  }
}
puts [format "M6 patches %d: %d tracks in %d rows taken out of the route" $patches $stack_tracks $stack_regions]

# CLOCK RULES
# The router drops a clock net's non-default rule whenever congestion remains and then starts its
# rounds again, 16 times in top_groute2, so the tree's rules are taken off before it starts.
set rule_count 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rule_count
  }
}
puts "Non-default rules taken off $rule_count nets"

# M6 OVER THE SLICES
# The router halves a layer over every macro that blocks the layer below, if the layer's default via
# is wider than 0.8 of its pitch. VIA67 is 54 nm wide on the 64 nm M6 pitch and the slice abstract
# blocks all of M5, so M6 got a capacity of 4 over the slices where 8 or 9 tracks pass. Once any via
# carries OR_DEFAULT the router takes only those as defaults, so every via but VIA67 is marked for the
# route and unmarked before the database is written.
set default_marks {}
foreach via [[$block getTech] getVias] {
  if {[[$via getBottomLayer] getName] ne "M6"} {
    set mark [odb::dbStringProperty_create $via OR_DEFAULT ""]
    if {$mark eq "NULL"} {
      error "via [$via getName] already carries OR_DEFAULT"
    }
    lappend default_marks $mark
  }
}

# GLOBAL ROUTE
proc route_overflow {log} {
  set report [lindex [regexp -inline {Final congestion report:.*} $log] 0]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $report -> total]} {
    error "global route printed no final congestion table"
  }
  return $total
}
set congestion_file $reports/groute_congestion.rpt
file delete -force $congestion_file
set start [clock seconds]
set route_args [list -congestion_iterations $groute_iterations -congestion_report_file $congestion_file \
  -allow_congestion -verbose]
if {$groute_critical_nets > 0} {
  lappend route_args -resistance_aware -critical_nets_percentage $groute_critical_nets
}
tee -variable route_log [list global_route {*}$route_args]
set minutes [expr {([clock seconds] - $start) / 60.0}]
set first_overflow [route_overflow $route_log]
puts "first route overflow: $first_overflow"

estimate_parasitics -global_routing
set summary [open $reports/groute.txt w]
timing_summary $summary "global route before repair, func, propagated,"

# REPAIR
# The cross-die nets and the egress select fan-out are first seen with their routed layers here,
# so setup and hold are repaired on the route's parasitics, and the changed nets routed again
set repair_log ""
if {$groute_repair} {
  set core_box [$block getCoreArea]
  set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
  source flow/scripts/legalize_rdc_top.tcl
  # The first round's repair met setup on its own estimates (+0.04 ps), and the incremental route of
  # its 4,514 changed nets left -84.1 ps (b17v), so a later round repairs again on that route
  for {set round 1} {$round <= $groute_repair_rounds} {incr round} {
    global_route -start_incremental
    # The incremental router reroutes the nets near every overflow after each change unless
    # congestion is allowed. That took b17u's 78 overflows down to 8, but with b18a's 131
    # repair_design spent 46 minutes in the search without ending, so congestion is allowed
    # above a limit
    if {$first_overflow > $groute_repair_congestion_limit} {
      puts "incremental router allows congestion"
      grt::set_allow_congestion 1
    }
    if {$round == 1} {
      repair_design
    }
    repair_timing -setup -setup_margin $groute_setup_margin -repair_tns $groute_repair_tns -skip_last_gasp
    repair_timing -hold -hold_margin $groute_hold_margin
    gather_free_cells
    detailed_placement -max_displacement $place_max_displacement
    check_placement -verbose
    file delete -force $reports/groute_repair_congestion.rpt
    tee -variable repair_log [list global_route -end_incremental -allow_congestion -verbose \
      -congestion_report_file $reports/groute_repair_congestion.rpt]
    global_connect
    estimate_parasitics -global_routing
    timing_summary $summary "global route after repair round $round, func, propagated,"
  }
}
foreach mark $default_marks {
  odb::dbProperty_destroy $mark
}
foreach obstruction $stack_obstructions {
  odb::dbObstruction_destroy $obstruction
}
# M6 and M7 share a pitch, so their resources before adjustment must agree
if {![regexp -line {^M6\s+Horizontal\s+(\d+)} $route_log -> m6_resource]
    || ![regexp -line {^M7\s+Vertical\s+(\d+)} $route_log -> m7_resource]} {
  error "global route printed no resource table"
}
set taken [expr {double($stack_tracks) / $track_count}]
if {$m6_resource < 0.95 * (1 - $taken) * $m7_resource} {
  error "the router counted M6 short again: resource $m6_resource against $m7_resource on M7,\
    with [format %.1f [expr {100 * $taken}]]% of its tracks taken out under the stacks"
}
# Overflow per layer from the router's final table, after the repair's route if there was one
set final_log [expr {$repair_log ne "" ? $repair_log : $route_log}]
set total_overflow [route_overflow $final_log]
set layer_overflow [dict create]
foreach {- layer overflow} [regexp -all -inline -line {^(M\d+)\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} \
  [lindex [regexp -inline {Final congestion report:.*} $final_log] 0]] {
  dict set layer_overflow $layer $overflow
}
if {[dict size $layer_overflow] == 0} {
  error "global route printed no overflow per layer"
}
set counted_overflow 0
dict for {layer overflow} $layer_overflow {
  if {$layer ni $groute_overflow_exempt} {
    incr counted_overflow $overflow
  }
}

# M6 OVER THE SLICE COLUMNS
# Use is the length of the horizontal M6 guides over a column's slices, against the M6 tracks that
# cross it. Guides are whole routing cells, so the figure slightly overstates the wire.
set m6 [[[ord::get_db] getTech] findLayer M6]
set m6_pitch [$m6 getPitchY]
if {$m6_pitch <= 0} {
  set m6_pitch [$m6 getPitch]
}
set columns {}
for {set column 0} {$column < 4} {incr column} {
  set south [[lindex $slices $column] getBBox]
  set north [[lindex $slices [expr {$column + 4}]] getBBox]
  lappend columns [list [$south xMin] [$south xMax] [list [$south yMin] [$south yMax]] \
    [list [$north yMin] [$north yMax]]]
}
set used [lrepeat 4 0.0]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $m6} {
      continue
    }
    set box [$guide getBox]
    if {[$box dx] < [$box dy]} {
      continue
    }
    for {set column 0} {$column < 4} {incr column} {
      lassign [lindex $columns $column] x_low x_high south north
      set overlap [expr {min([$box xMax], $x_high) - max([$box xMin], $x_low)}]
      if {$overlap <= 0} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach span [list $south $north] {
        lassign $span y_low y_high
        if {$y >= $y_low && $y < $y_high} {
          lset used $column [expr {[lindex $used $column] + $overlap}]
        }
      }
    }
  }
}
puts $summary [format "global route %.1f minutes, overflow %d, %d after the first route" $minutes \
  $total_overflow $first_overflow]
puts $summary [format "M6 tracks taken out under the grid's stacks: %d in %d rows (%d patches)" \
  $stack_tracks $stack_regions $patches]
dict for {layer overflow} $layer_overflow {
  puts $summary [format "overflow on %s %d%s" $layer $overflow \
    [expr {$layer in $groute_overflow_exempt ? " (not counted)" : ""}]]
}
set worst 0.0
for {set column 0} {$column < 4} {incr column} {
  lassign [lindex $columns $column] x_low x_high south north
  set tracks 0
  foreach span [list $south $north] {
    lassign $span y_low y_high
    incr tracks [expr {($y_high - $y_low) / $m6_pitch}]
  }
  set share [expr {[lindex $used $column] / double($x_high - $x_low) / $tracks}]
  set worst [expr {max($worst, $share)}]
  puts $summary [format "column %d horizontal M6 use %.1f%% (limit %.0f%%)" $column \
    [expr {100 * $share}] [expr {100 * $groute_m6_limit}]]
}

# TIMING
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 > $reports/groute_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/groute_hold.txt
timing_summary $summary "global route, func, propagated,"
close $summary

# A result with more overflow than the settings allow, or an M6 column over its limit, is kept under
# another name, so that make does not take it as done
if {$worst > $groute_m6_limit || $counted_overflow > $groute_overflow_limit} {
  write_db $level_dir/groute_congested.odb
  error [format "overflow %d outside %s, horizontal M6 use up to %.1f%% over a column, see %s" \
    $counted_overflow $groute_overflow_exempt [expr {100 * $worst}] $reports/groute.txt]
}
save_stage groute.odb
