set slice_floorplan $::env(SLICE_FLOORPLAN)
set slice_design $::env(SLICE_DESIGN)
set top_floorplan $::env(TOP_FLOORPLAN)
set top_design $::env(TOP_DESIGN)
set top_placed $::env(TOP_PLACED)
set bench_logs $::env(BENCH_LOGS)

set failures 0
proc fail {target message} {
  global failures
  puts [format "FAIL %-18s %s" $target $message]
  incr failures
}
proc pass {target message} {
  puts [format "pass %-18s %s" $target $message]
}

# Targets that signoff does not measure, with their limits
set slvt_limit 0.32
set slice_utilization 0.53
set utilization_tolerance 0.01
set channel_limit 12.0
set slice_aspect_limit 1.5
set top_aspect 2.0
set top_aspect_tolerance 0.15
set hit_latency_limit 11
# The strips are placed at the placer's own target density, so a strip above it starts overfull
set strip_limit 0.60

proc open_block {path} {
  if {![file isfile $path]} {
    error "missing input $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    error "cannot read $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "$path holds no design"
  }
  puts "read $path"
  return [$chip getBlock]
}

proc um2 {block value} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($value) / $dbu / $dbu}]
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}
    || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]
    || [string match DECAP* [$master getName]]}]
}

proc aspect {box} {
  set width [expr {double([$box dx])}]
  set height [expr {double([$box dy])}]
  return [expr {$width / $height}]
}

proc run_target {name body} {
  if {[catch {uplevel 1 $body} message]} {
    fail $name "could not be measured: $message"
  }
}

# SLVT SHARE
foreach {level path} [list rdc_slice $slice_design rdc_top $top_design] {
  run_target "slvt $level" {
    set block [open_block $path]
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [is_physical $master]} {
        continue
      }
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
    if {$cells == 0} {
      error "$path has no standard cells"
    }
    set share [expr {double($slvt) / $cells}]
    set figure [format "%.1f%% SLVT (%d of %d cells), limit %.0f%%" [expr {100 * $share}] $slvt $cells \
      [expr {100 * $slvt_limit}]]
    if {$share > $slvt_limit} {
      fail "slvt $level" $figure
    } else {
      pass "slvt $level" $figure
    }
  }
}

# SLICE FLOORPLAN
# Utilization at the floorplan is cells and macros over the core, as the plan sizes it
run_target "slice utilization" {
  set block [open_block $slice_floorplan]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical $master]} {
      continue
    }
    set area [expr {$area + [um2 $block [expr {double([$master getWidth]) * [$master getHeight]}]]}]
  }
  set core [$block getCoreArea]
  set core_area [um2 $block [expr {double([$core dx]) * [$core dy]}]]
  set utilization [expr {$area / $core_area}]
  set figure [format "%.1f%% at the floorplan (%.0f of %.0f um2), target %.0f%% +- %.0f" \
    [expr {100 * $utilization}] $area $core_area [expr {100 * $slice_utilization}] \
    [expr {100 * $utilization_tolerance}]]
  if {abs($utilization - $slice_utilization) > $utilization_tolerance} {
    fail "slice utilization" $figure
  } else {
    pass "slice utilization" $figure
  }

  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set ratio [aspect $die]
  set ratio [expr {max($ratio, 1.0 / $ratio)}]
  set figure [format "die %.2f x %.2f um, aspect %.2f, limit %.1f" [expr {double([$die dx]) / $dbu}] \
    [expr {double([$die dy]) / $dbu}] $ratio $slice_aspect_limit]
  if {$ratio > $slice_aspect_limit} {
    fail "slice aspect" $figure
  } else {
    pass "slice aspect" $figure
  }
}

# TOP FLOORPLAN
run_target "top floorplan" {
  set block [open_block $top_floorplan]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set ratio [aspect $die]
  set low [expr {$top_aspect * (1 - $top_aspect_tolerance)}]
  set high [expr {$top_aspect * (1 + $top_aspect_tolerance)}]
  set figure [format "die %.2f x %.2f um, aspect %.2f east-west, target %.1f:1 within %.0f%% (%.2f to %.2f)" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $ratio $top_aspect \
    [expr {100 * $top_aspect_tolerance}] $low $high]
  if {$ratio < $low || $ratio > $high} {
    fail "top aspect" $figure
  } else {
    pass "top aspect" $figure
  }

  # Channels: the gaps between neighbouring slice columns and between the two rows
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rdc_slice"} {
      lappend slices $inst
    }
  }
  if {[llength $slices] != 8} {
    error "$top_floorplan holds [llength $slices] slices, not 8"
  }
  set columns {}
  set rows {}
  foreach inst $slices {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] $box
    dict lappend rows [$box yMin] $box
  }
  set gaps {}
  foreach {axis groups} [list x $columns y $rows] {
    set edges {}
    foreach start [lsort -integer [dict keys $groups]] {
      set boxes [dict get $groups $start]
      set far [lindex [lsort -integer [lmap box $boxes {expr {$axis eq "x" ? [$box xMax] : [$box yMax]}}]] end]
      lappend edges [list $start $far]
    }
    for {set index 1} {$index < [llength $edges]} {incr index} {
      set gap [expr {double([lindex $edges $index 0] - [lindex $edges [expr {$index - 1}] 1]) / $dbu}]
      lappend gaps [list [expr {$axis eq "x" ? "column $index" : "centre"}] $gap]
    }
  }
  foreach entry $gaps {
    lassign $entry place gap
    set figure [format "%s channel %.3f um, limit %.1f" $place $gap $channel_limit]
    if {$gap > $channel_limit || $gap <= 0} {
      fail "channel" $figure
    } else {
      pass "channel" $figure
    }
  }

  # Strips: the core west of the first column and east of the last
  set core [$block getCoreArea]
  set first [lindex [lsort -integer [dict keys $columns]] 0]
  set last [lindex [lsort -integer [lmap box [concat {*}[dict values $columns]] {$box xMax}]] end]
  set ::strips [list west [list [$core xMin] $first] east [list $last [$core xMax]]]
  set ::strip_rows [list [$core yMin] [$core yMax]]
}

# TOP STRIPS
# The strips start empty at the floorplan, so their starting utilization is read after global
# placement: cell area whose origin lies in the strip, over the strip's core area.
run_target "strip utilization" {
  if {![info exists ::strips]} {
    error "the top floorplan could not be read"
  }
  set block [open_block $top_placed]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::strip_rows bottom top
  set channel_area 0.0
  set strip_area [dict create west 0.0 east 0.0]
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set area [um2 $block [expr {double([$master getWidth]) * [$master getHeight]}]]
    set inside ""
    dict for {side span} $::strips {
      if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
        set inside $side
      }
    }
    if {$inside eq ""} {
      set channel_area [expr {$channel_area + $area}]
    } else {
      dict set strip_area $inside [expr {[dict get $strip_area $inside] + $area}]
    }
  }
  if {$unplaced} {
    error "$unplaced cells of $top_placed are not placed"
  }
  dict for {side span} $::strips {
    set width [expr {double([lindex $span 1] - [lindex $span 0]) / $dbu}]
    set area [expr {$width * double($top - $bottom) / $dbu}]
    set utilization [expr {[dict get $strip_area $side] / $area}]
    set figure [format "%s strip %.1f um wide, %.1f%% (%.0f of %.0f um2), limit %.0f%%" $side $width \
      [expr {100 * $utilization}] [dict get $strip_area $side] $area [expr {100 * $strip_limit}]]
    if {$utilization > $strip_limit} {
      fail "strip utilization" $figure
    } else {
      pass "strip utilization" $figure
    }
  }
  puts [format "note %-18s %.0f um2 of cells lie in the channels" "channels" $channel_area]
}

# HIT LATENCY
# The bench prints 'FIGURE hit_latency_cycles N' in its one_slice run. The newest such log is
# judged, and older ones are named only.
run_target "hit latency" {
  set logs [lsort -command {apply {{a b} {expr {[file mtime $b] - [file mtime $a]}}}} [glob -nocomplain {*}$bench_logs]]
  if {![llength $logs]} {
    error "no bench log matches $bench_logs"
  }
  set log [lindex $logs 0]
  puts "read $log"
  foreach older [lrange $logs 1 end] {
    puts "     older log not judged: $older"
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp -line {^FIGURE hit_latency_cycles\s+(\d+)\s*$} $text -> latency]} {
    error "$log prints no FIGURE hit_latency_cycles"
  }
  set figure "$latency cycles, limit $hit_latency_limit"
  if {$latency > $hit_latency_limit} {
    fail "hit latency" $figure
  } else {
    pass "hit latency" $figure
  }
}

if {$failures} {
  puts "targets: $failures failed"
  exit 1
}
puts "targets: all met"
