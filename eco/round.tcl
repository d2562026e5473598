source eco/load.tcl
source flow/scripts/eco_route.tcl
source eco/clock_round.tcl
set round $::env(ROUND)
set reports $level_dir/reports
file mkdir $reports
set round_start [clock seconds]
eco_load $::env(ROUND_INPUT)
set block [ord::get_db_block]
set summary [open $reports/round_$round.txt w]
puts $summary "round $round on $::env(ROUND_INPUT), [llength [$block getInsts]] instances"

# The signed-off database holds fill, which goes before any cell moves and comes back at the end
remove_fillers

# NET NAMES
# As in the final stage, nets named like an instance would lose their parasitics in the SPEF reader
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts $summary "nets renamed apart from instances: $renamed"

# PARASITICS
# Extraction drops the router's patches, so it runs on a copy in a session of its own
proc read_extracted {label} {
  global level_dir round timing_corners
  set scratch $level_dir/round_${round}_$label.odb
  write_db $scratch
  exec env ROUND_EXTRACT_INPUT=$scratch ROUND_SPEF=$level_dir/round_${round}_$label \
    openroad -threads $::env(THREADS) -no_init -no_splash -exit eco/extract.tcl \
    > $level_dir/logs/round_${round}_extract_$label.log 2>@1
  file delete $scratch
  eco_read_spef $level_dir/round_${round}_$label
}

foreach {layer adjustment} $eco_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal M2-$route_top_layer -clock $eco_clock_layers
estimate_parasitics -placement
read_extracted before
eco_figures $summary before
report_checks -path_delay max -group_path_count 5 -scenes [lindex $timing_corners 0] > $reports/round_${round}_before_setup.txt

# FROZEN CELLS
# The clock tree, the macros and the scan ports' buffers keep their cells. Leaf clock buffers may
# only be resized, and only in the clock round.
set frozen_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
      lappend frozen_cells $inst
      break
    }
  }
}
foreach inst $frozen_cells {
  $inst setDoNotTouch 1
}
puts $summary "clock cells held: [llength $frozen_cells]"

# ROUND
# Without the global router's incremental mode, its callbacks stop repair_timing with a segmentation
# fault, so every round starts it. Vt swaps keep every wire, so the swap round never ends it.
eco_snapshot
eco_save_wires
global_route -start_incremental
set incremental [expr {$round ni {swap vt}}]
switch $round {
  swap - vt {
    # Vt swaps keep every footprint, so this round needs no routing
    repair_timing -setup -sequence vt_swap -setup_margin $eco_round_setup_margin -repair_tns $eco_round_setup_tns -max_passes $eco_round_setup_passes \
      -skip_last_gasp
  }
  size {
    repair_timing -setup -sequence "sizeup,swap" -setup_margin $eco_round_setup_margin -repair_tns $eco_round_setup_tns \
      -max_passes $eco_round_setup_passes -skip_last_gasp
  }
  buffer {
    repair_timing -setup -sequence "buffer,split,clone" -setup_margin $eco_round_setup_margin -repair_tns $eco_round_setup_tns \
      -max_passes $eco_round_setup_passes -skip_last_gasp
  }
  clock {
    eco_clock_round $summary
  }
  default {
    error "no ECO round $round"
  }
}
if {$round in $eco_hold_rounds} {
  repair_timing -hold -hold_margin $eco_round_hold_margin -max_buffer_percent $eco_round_hold_buffer_percent
}
foreach inst $frozen_cells {
  $inst setDoNotTouch 0
}
eco_figures $summary "after repair, changed nets estimated"

# SLVT SHARE
set level_cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr level_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $level_cells}]
puts $summary [format "SLVT cells %d of %d (%.2f%%)" $slvt $level_cells $slvt_share]
if {$slvt_share > $eco_slvt_percent} {
  error [format "round %s leaves %.2f%% SLVT cells, over %.1f%%" $round $slvt_share $eco_slvt_percent]
}

# LEGALIZATION AND ROUTE
eco_legalize
set changes [eco_changes]
set share [expr {100.0 / [dict size $eco_masters]}]
foreach kind {added removed resized swapped moved} {
  set count [llength [dict get $changes $kind]]
  puts $summary [format "cells %s %d (%.2f%%)" $kind $count [expr {$count * $share}]]
}
set touched [eco_destroy_touched $changes]
puts $summary "wires restored to nets whose cells were only swapped: [eco_restore_wires $touched]"
if {$incremental} {
  eco_save_wires
  global_route -end_incremental -congestion_report_file $reports/round_${round}_congestion.rpt
  puts $summary "wires restored after the global route: [eco_restore_wires $touched]"
}
set stripped [lsort -unique [concat $touched [unrouted_nets]]]
puts $summary "nets rerouted: [llength $stripped], [llength $touched] of them with changed pins or cells"
set touched $stripped
flush $summary

# ROUTE INPUTS
# The route runs after this session (eco_held.py route), so that the router has the memory to itself,
# and eco/round_after.tcl reads its database. A round that touched no net is its own result.
set base $level_dir/round_${round}_held
set handle [open $base.touched w]
puts -nonewline $handle [join $touched "\n"]
close $handle
if {[llength $touched]} {
  write_def $base.def
  write_guides $base.guide
  set handle [open $base.lefs w]
  puts $handle [join [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] "\n"]
  close $handle
  write_touched $reports/round_${round}_touched.txt $touched
} else {
  write_db $level_dir/round_${round}_routed.odb
}
close $summary
